source $::env(LANE_FLOW)/settings.tcl
source $::env(LANE_FLOW)/lefs.tcl
read_def $::env(LANE_PICTURE_FROM)

# The M1 and M2 rails would cover the cells.
set resolution 0.09
if {[info exists ::env(LANE_PICTURE_RESOLUTION)]} {
  set resolution $::env(LANE_PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(LANE_PICTURE)
