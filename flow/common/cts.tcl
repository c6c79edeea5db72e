source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 6_detail_place

# CLOCK TREE
# The skew bound keeps the tree builder from spending skew on timing. Scheduled offsets are
# set apart, each with its path, and not left to the builder.
clock_tree_synthesis -max_skew $clock_max_skew

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival of each clock at its registers, which the
# constraints measure only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 7_cts

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $flow_dir/reports/7_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $flow_dir/reports/7_hold.rpt
report_clock_skew > $flow_dir/reports/7_skew.rpt
report_worst_slack -max > $flow_dir/reports/7_summary.rpt
report_tns >> $flow_dir/reports/7_summary.rpt
report_worst_slack -min >> $flow_dir/reports/7_summary.rpt
