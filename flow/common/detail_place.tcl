source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 5_global_place

# Density limits steer global placement only. They are taken off here, since the placement
# check counts the taps under them as blocked.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
# scan_en is held by case analysis in functional mode, so it gets its buffer tree only when
# repair takes in the ports under case analysis.
# Every port that switches gets a buffer of its own, so the outside sees one known cell.
buffer_ports
estimate_parasitics -placement
if {[info exists place_max_fanout]} {
  set_max_fanout $place_max_fanout [current_design]
}
repair_design -case_ports

# Setup repair before the tree sizes the long transport wires that the placer left on
# chains of small buffers.
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place

# REPORTS
estimate_parasitics -placement
file mkdir $flow_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $flow_dir/reports/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $flow_dir/reports/6_hold.rpt
report_worst_slack -max > $flow_dir/reports/6_summary.rpt
report_tns >> $flow_dir/reports/6_summary.rpt
report_design_area >> $flow_dir/reports/6_summary.rpt
