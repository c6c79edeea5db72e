source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/scan.tcl
load_stage 3_scan_swap

# FIRST PLACEMENT
# A quick placement gives the flip-flops' places, by which the chains are ordered.
global_placement -density $place_density

# CHAINS
set block [ord::get_db_block]
set units_by_chain [scan_units $block $scan_chains]
set report [open $flow_dir/scan_chains.txt w]
set chain 0
foreach {clock scan_in scan_out} $scan_chains {
  set flops [scan_order [dict get $units_by_chain $chain]]
  stitch_chain $block $flops $scan_in $scan_out
  puts "Scan chain $scan_in to $scan_out on $clock: [llength $flops] flip-flops"
  puts $report "chain $chain $clock $scan_in $scan_out [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  incr chain
}
close $report

save_stage 4_scan_stitch
