source $::env(LANE_FLOW)/settings.tcl
set out $::env(LANE_R12_DIR)
set_thread_count $::env(LANE_R12_THREADS)

read_db $out/e0_start.odb.new
set block [ord::get_db_block]

# The DEF written from the copied database must be the released one, which proves that
# the database and the checked DEF are the same layout.
write_def $out/e0_start.check.def

puts "start: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
