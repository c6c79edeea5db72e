set fast_corner 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 7_cts

# GLOBAL ROUTE
# The lower layers lose part of their tracks to pin access and the supply rails, so the
# router is told to leave them that room.
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment M4-$max_routing_layer $route_adjustment_upper
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# SPACED NETS
# The nets in the logic cones of the registers that the block lists are drawn at twice the
# spacing, which halves their coupling. A cone ends at registers, clock gates and macros.
proc cone_nets {iterms depth} {
  set nets [dict create]
  set frontier $iterms
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  dict values $nets
}

if {[info exists spaced_registers] || [info exists spaced_pins]} {
  create_ndr -name spaced -spacing [list M2:$max_routing_layer *2]
}

if {[info exists spaced_registers]} {
  set data_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $spaced_registers {
      if {[string match $pattern [$inst getName]]} {
        set pin [$inst findITerm D]
        if {$pin ne "NULL"} {
          lappend data_pins $pin
        }
        break
      }
    }
  }
  if {![llength $data_pins]} {
    error "no register matches spaced_registers"
  }
  set spaced_nets [cone_nets $data_pins $spaced_depth]
  foreach net $spaced_nets {
    assign_ndr -ndr spaced -net [$net getName]
  }
  puts "[llength $spaced_nets] nets in the cones of [llength $data_pins] registers at twice the spacing"
}

# The routes into the macro pins that the block lists go at twice the spacing too, from the
# pin back through their repeaters to the port or register that drives them.
if {[info exists spaced_pins]} {
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      foreach pattern $spaced_pins {
        if {[string match $pattern $name]} {
          lappend macro_pins $iterm
          break
        }
      }
    }
  }
  if {![llength $macro_pins]} {
    error "no macro pin matches spaced_pins"
  }
  set pin_nets [cone_nets $macro_pins $spaced_depth]
  foreach net $pin_nets {
    assign_ndr -ndr spaced -net [$net getName]
  }
  puts "[llength $pin_nets] nets on the routes into [llength $macro_pins] macro pins at twice the spacing"
}

file mkdir $flow_dir/reports
file delete $flow_dir/reports/8_congestion.rpt $flow_dir/reports/8_congestion_final.rpt
global_route -congestion_report_file $flow_dir/reports/8_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# Wires are now priced by the layers of their routes.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin

# The repairs moved cells, so their nets are placed and routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/8_congestion_final.rpt
check_placement -verbose

# The router writes a congestion report only where gcells overflow, so a clean route gets
# one that says so, for the measurements that read it.
foreach name {8_congestion 8_congestion_final} {
  if {![file exists $flow_dir/reports/$name.rpt]} {
    set channel [open $flow_dir/reports/$name.rpt w]
    puts $channel "no congestion"
    close $channel
  }
}

save_stage 8_global_route

# REPORTS
estimate_parasitics -global_routing
stage_reports 8_global_route
