# Views are written from the routed layout. An early check may take them from the placed
# one instead, before the partition is routed.
set stage $::env(ABSTRACT_STAGE)
set ::clock_tree_built [expr {$stage eq "final"}]
source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_db $flow_dir/$stage.odb

# CONSTRAINTS
# The model counts a port's driving cell into every arc from it, so the views are written
# from a copy of the constraints without the driving cells. The top supplies its own.
set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
set channel [open $::env(SDC_FUNC)]
set lines [lmap line [split [read $channel] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  set line
}]
close $channel
set sdc $abstract_dir/fec_lane.views.sdc.$corner
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
read_constraints $sdc

# TIMING VIEW
# One corner is loaded in this session, so the view holds that corner's delays alone.
if {$stage eq "final"} {
  read_spef $flow_dir/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name fec_lane_$corner -cell_name fec_lane $abstract_dir/fec_lane_$corner.lib

# LEF VIEW
# Every layer that the partition uses is blocked over its whole area, so the top crosses it
# on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/fec_lane.lef
}
