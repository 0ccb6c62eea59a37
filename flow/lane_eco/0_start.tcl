source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_ECO_FLOW)/eco_procs.tcl
set out $::env(LANE_ECO_DIR)
set_thread_count $::env(LANE_ECO_THREADS)

read_db $out/e0_start.odb.new
set block [ord::get_db_block]

# START LISTS
write_start_lists $block $out/e0_start.cells $out/e0_start.nets

# The DEF written from the copied database must be the released one, which proves that
# the database and the checked DEF are the same layout.
write_def $out/e0_start.check.def

set cells 0
set logic 0
foreach inst [$block getInsts] {
  incr cells
  if {[is_logic $inst]} {
    incr logic
  }
}
puts "start: $cells instances, $logic logic cells, [llength [$block getNets]] nets"
