set fast_corner 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 6_detail_place

# CLOCK TREE
source $project_dir/flow/$block_name/clock.tcl

# The spare flip-flops are on the tree now and are held like the other spares.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops [$inst getName]
  }
}
set_dont_touch [get_cells $spare_flops]

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival of each clock at its registers, which the
# constraints measure only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Setup at SS first, then hold at FF, which must not cost setup.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 7_cts

# REPORTS
estimate_parasitics -placement
stage_reports 7_cts
report_clock_skew > $flow_dir/reports/7_cts_skew.rpt
