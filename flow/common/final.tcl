set fast_corner 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage $::env(ECO_STAGE)

# SPARE CELLS
# Every spare that the detailed placement stage listed must still stand where it was fixed,
# as the same cell.
set block [ord::get_db_block]
set spare_list [open $flow_dir/spares.txt]
set listed 0
while {[gets $spare_list line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name was removed"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "spare $name is a [[$inst getMaster] getName], not a $master"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "spare $name is [$inst getPlacementStatus], not fixed"
  }
  incr listed
}
close $spare_list
puts "spare cells: $listed in place"

# ROUTED NETS
# Every signal net with two pins or more must have wires.
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "[llength $unwired] signal nets have no wires, the first [lindex $unwired 0]"
}
puts "signal nets without wires: 0"

# FILL
# Decoupling cells take every gap that one fits, and fillers the rest, in one pass, since a
# gap must be filled whole. A row takes the
# implant of the flavor beside it, so every flavor that the ECO has placed brings its own
# fillers.
set decaps $decap_cells
set fillers $filler_cells
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
    lappend decaps {*}[string map {_R _SL} [lsearch -all -inline $decap_cells *_R]]
    lappend fillers FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    break
  }
}
filler_placement [concat $decaps $fillers]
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
