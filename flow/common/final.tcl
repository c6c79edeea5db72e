set fast_corner 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 10_eco

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage final
write_verilog $flow_dir/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. A layout that the
# router left with violations is still extracted, for its timing, and the violations stand
# in the route report.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef

# REPORTS
stage_reports final
report_clock_skew > $flow_dir/reports/final_skew.rpt
report_clock_latency > $flow_dir/reports/final_latency.rpt
