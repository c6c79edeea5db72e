set fast_corner 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 10_eco

# FILL
# A row takes the implant of the flavor beside it, so every flavor that the ECO has placed
# brings its own fillers.
set fillers $filler_cells
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
    lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    break
  }
}
filler_placement $fillers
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
