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

# MACRO FANOUT
# The sequencer's write enable reaches the mask pins of 16 banks, 1,040 pins in all, and on
# some placements repair left that net whole, at a 7 ns slew. A data net over the fanout
# limit that reaches several SRAMs first gets one buffer in front of each SRAM, at the
# centre of that SRAM's pins, and repair builds the rest of its tree.
if {[info exists place_max_fanout]} {
  set macro_buffer BUFx12f_ASAP7_75t_L
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wide_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] <= $place_max_fanout} continue
    lappend wide_nets $net
  }
  foreach net $wide_nets {
    set by_macro {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in [list $bank_macro $payload_macro]
          && ![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
        dict lappend by_macro [$inst getName] $iterm
      }
    }
    if {[dict size $by_macro] < 2} continue
    dict for {macro iterms} $by_macro {
      set xs {}
      set ys {}
      set pins {}
      foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend pins [get_pins $macro/[[$iterm getMTerm] getName]]
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      insert_buffer -buffer_cell $macro_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name macro_fanout -net_name macro_fanout
    }
    puts "macro fanout: [$net getName] buffered in front of [dict size $by_macro] macros"
  }
}

repair_design -case_ports

# Setup repair before the tree sizes the long transport wires that the placer left on
# chains of small buffers.
repair_timing -setup

# SPARE CELLS
source $project_dir/flow/common/spares.tcl

# DETAILED PLACEMENT
# The spares are fixed once legal, so that no later step moves them.
detailed_placement
optimize_mirroring
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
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
