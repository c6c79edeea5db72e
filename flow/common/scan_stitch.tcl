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

  # The registers that the skew schedule clocks late lead their chain, so that one hop, from
  # the port, pays the offset's hold at FF, not every hop into one of them from an earlier
  # clocked register.
  if {[info exists late_registers]} {
    set late {}
    set others {}
    foreach flop $flops {
      set name [$flop getName]
      set is_late 0
      foreach {pattern label} $late_registers {
        if {[string match $pattern $name]} {
          set is_late 1
          break
        }
      }
      if {$is_late} {
        lappend late $flop
      } else {
        lappend others $flop
      }
    }
    set flops [concat $late $others]
  }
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
