source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_db $flow_dir/$::env(STAGE).odb

set faults {}

# CONSTRAINTS
# read_constraints stops at any constraint that matches nothing or does nothing.
read_constraints $::env(CHECK_SDC)
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set report $flow_dir/reports/$::env(STAGE)_$mode.check_setup.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set text [read [set channel [open $report]]]
close $channel
set unconstrained {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)$} $line -> warning]} {
    set listing [regexp {unconstrained endpoints?\.$} $warning]
    if {!$listing} {
      lappend faults "$mode: $warning"
    }
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unconstrained $pin
  } else {
    set listing 0
  }
}

# SPARE ENDPOINTS
# A spare flip-flop (the settings' spare prefix) has D, SI and SE on a spare tie cell, and
# such a pin is listed apart. Any other unconstrained endpoint is a fault. The router's timer
# takes pins on a tie cell for constants and does not list them, but another timer may.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
proc is_spare_endpoint {name prefix} {
  if {![regexp {(?:^|/)([^/]+)/[^/]+$} $name -> instance] || [string first $prefix $instance] != 0} {
    return 0
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    return 0
  }
  set drivers {}
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      lappend drivers [get_cells -of_objects $other]
    }
  }
  if {[llength $drivers] != 1} {
    return 0
  }
  set tie [lindex $drivers 0]
  expr {[string first $prefix [lindex [split [get_full_name $tie] /] end]] == 0 &&
        [string match TIE* [get_property $tie ref_name]]}
}

set spare_endpoints 0
foreach pin $unconstrained {
  if {[is_spare_endpoint $pin $spare_prefix]} {
    puts "spare endpoint $pin"
    incr spare_endpoints
  } else {
    lappend faults "$mode: unconstrained endpoint $pin"
  }
}
puts "$::env(STAGE), $mode: $spare_endpoints unconstrained endpoints of spare flip-flops on their tie cells"

# MACROS
# Every macro is fixed inside the core on the manufacturing grid, upright or mirrored, and
# overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Every supply pin of every cell and macro is on a supply net, and both grids are joined.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
# Before detailed placement the cells are off their rows, so only the grid itself is checked.
set grid_options {}
if {![regexp {detail|cts|route|final} $::env(STAGE)]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $flow_dir/reports/$::env(STAGE)_$net.grid.rpt} message]} {
    lappend faults "grid $net: $message"
  }
}

# VERDICT
set summary [llength $faults]
foreach fault $faults {
  puts "FAULT $fault"
}
if {$summary} {
  error "$::env(STAGE), $mode: $summary faults"
}
puts "$::env(STAGE), $mode: no faults"
