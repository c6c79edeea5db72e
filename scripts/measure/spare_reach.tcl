source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1

# INPUTS
set congestion_reports $::env(CONGESTION_REPORTS)
if {[llength $congestion_reports] == 0} {
  error "spare reach: no congestion report named"
}
set route_stamp $::env(ROUTE_STAMP)
foreach file [list $flow_dir/final.odb $flow_dir/final.spef $route_stamp] {
  if {![file exists $file]} {
    error "spare reach: missing $file"
  }
}
read_db $flow_dir/final.odb
read_constraints $::env(SDC_FUNC)
read_spef $flow_dir/final.spef

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc area {master} {
  expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}

proc function_of {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)x} $master_name -> function]} {
    error "spare reach: no function in the cell name $master_name"
  }
  return $function
}

# SPARE MIX
set functions {}
dict set function_masters $spare_tie_cell tie
foreach {master count} $spare_group {
  set function [function_of $master]
  dict set function_masters $master $function
  if {$function ni $functions} {
    lappend functions $function
  }
}

# CELLS
# A spare is free while every input but a flip-flop's clock sits on a net of the spares' own.
set design_cells {}
set design_area 0.0
set spare_area 0.0
set spare_count 0
set tie_count 0
set used {}
set groups [dict create]
set decaps [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set master_name [$master getName]
  if {[string match ${spare_prefix}* $name]} {
    if {![regexp "^${spare_prefix}g(\\d+)_" $name -> group]} {
      error "spare reach: unparsed spare name $name"
    }
    if {![dict exists $function_masters $master_name]} {
      error "spare reach: $name is a $master_name, which the group mix does not hold"
    }
    set function [dict get $function_masters $master_name]
    set spare_area [expr {$spare_area + [area $master]}]
    dict lappend groups $group [list $inst $master_name $function]
    if {$function eq "tie"} {
      incr tie_count
      continue
    }
    incr spare_count
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK")} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && ![string match ${spare_prefix}* [$net getName]]} {
        lappend used $name
        break
      }
    }
  } elseif {[string match DECAP* $master_name]} {
    dict lappend decaps $master_name $inst
  } elseif {[string match FILLER* $master_name] || [string match TAPCELL* $master_name]} {
    continue
  } else {
    lappend design_cells $inst
    set design_area [expr {$design_area + [area $master]}]
  }
}
if {[dict size $groups] == 0} {
  error "spare reach: no cell named ${spare_prefix}* in $flow_dir/final.odb"
}

set report [open $::env(REPORT) w]
puts $report "$block_name: spare cells on the final layout, setup at SS on its extracted parasitics\n"

# GROUPS
set group_places [dict create]
set group_boxes [dict create]
set per_group [dict create]
dict for {group cells} $groups {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set counts [dict create]
  foreach cell $cells {
    lassign $cell inst master_name function
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
    dict incr counts $master_name
  }
  dict set group_places $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict set group_boxes $group [list $x0 $y0 $x1 $y1]
  foreach master_name [dict keys $function_masters] {
    dict lappend per_group $master_name [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
  }
}
set widest 0.0
set tallest 0.0
dict for {group box} $group_boxes {
  lassign $box x0 y0 x1 y1
  set widest [expr {max($widest, $x1 - $x0)}]
  set tallest [expr {max($tallest, $y1 - $y0)}]
}
puts $report [format "groups: %d, with %d spare gates and flip-flops (%d in use) and %d tie cells" \
  [dict size $groups] $spare_count [llength $used] $tie_count]
puts $report [format "largest group extent: %.2f um wide, %.2f um tall" $widest $tallest]
puts $report [format "%-24s %10s %10s %8s" master "per group" "all" "um2"]
dict for {master_name counts} $per_group {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set total [tcl::mathop::+ {*}$counts]
  puts $report [format "%-24s %10s %10d %8.1f" $master_name [expr {$low == $high ? $low : "$low-$high"}] $total \
    [expr {$total * [area [$db findMaster $master_name]]}]]
}
puts $report [format "spare area: %.1f um2, %.2f%% of the design cell area of %.1f um2 (%d cells)" \
  $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area [llength $design_cells]]
puts $report "design cells: every standard cell that is not a spare, decoupling, filler or tap cell"

set decap_total 0
set decap_area 0.0
puts $report [format "\n%-24s %10s %10s" "decoupling cell" count um2]
foreach master_name [lsort [dict keys $decaps]] {
  set count [llength [dict get $decaps $master_name]]
  set cell_area [expr {$count * [area [$db findMaster $master_name]]}]
  puts $report [format "%-24s %10d %10.1f" $master_name $count $cell_area]
  incr decap_total $count
  set decap_area [expr {$decap_area + $cell_area}]
}
puts $report [format "%-24s %10d %10.1f" all $decap_total $decap_area]

# REACH
# Functions held by the same groups share one search.
set holders [dict create]
foreach function $functions {
  set holding {}
  dict for {group cells} $groups {
    foreach cell $cells {
      lassign $cell inst master_name cell_function
      if {$cell_function eq $function && [$inst getName] ni $used} {
        lappend holding $group
        break
      }
    }
  }
  if {[llength $holding] == 0} {
    error "spare reach: no group holds a free $function"
  }
  dict lappend holders $holding $function
}

set places {}
foreach inst $design_cells {
  lappend places [concat [centre $inst] [list $inst]]
}
set reach [dict create]
dict for {holding function_list} $holders {
  set anchors [lmap group $holding {dict get $group_places $group}]
  set worst -1.0
  foreach place $places {
    lassign $place x y inst
    set nearest 1e9
    foreach anchor $anchors {
      lassign $anchor gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest $place
    }
  }
  foreach function $function_list {
    dict set reach $function [list $worst [llength $holding] {*}$farthest]
  }
}

puts $report "\nlargest Manhattan distance from a design cell's centre to the centre of the nearest group with a free gate"
puts $report [format "%-8s %7s %10s  %-22s  %s" function groups "reach um" "cell at (x, y) um" "design cell"]
foreach function $functions {
  lassign [dict get $reach $function] worst count x y inst
  puts $report [format "%-8s %7d %10.1f  (%8.2f, %8.2f)  %s" $function $count $worst $x $y [$inst getName]]
}

# WIRE COST
# The extracted delay of design nets, each driven by an x1 or x2 cell and loaded by one input
# pin of another, as a spare and the small gates of the control units would be: the wire from
# driver output to load pin, plus what the long wire adds to the driver's own delay over the
# median of the same cell on nets of at most short_net um. Nets within a window around the
# reach give its cost directly. Where the reach is longer than such nets run, the cost comes
# from a fit over all of them, the driver's part linear in length and the wire's quadratic.
set short_net 2.0                       ;# um
set windows {0.1 0.2 0.3}               ;# share of the length, widened until enough nets fall inside
set enough_nets 5
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match ${spare_prefix}* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1} continue
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {![regexp {x[12]_ASAP7_75t_} $driver_master]} continue
  set load_inst [[lindex $loads 0] getInst]
  if {![regexp {x[12]_ASAP7_75t_} [[$load_inst getMaster] getName]]} continue
  lassign [centre $driver_inst] dx dy
  lassign [centre $load_inst] lx ly
  lappend nets [list [expr {abs($dx - $lx) + abs($dy - $ly)}] $driver_master \
    "[$driver_inst getName]/[[$driver getMTerm] getName]" "[$load_inst getName]/[[[lindex $loads 0] getMTerm] getName]"]
}

# Database names keep their escapes, which the timer reads as literal brackets.
proc timing_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "spare reach: no single timing pin $name"
  }
  return $pin
}

proc driver_delay {pin} {
  set delay -1e9
  foreach edge [get_timing_edges -to $pin] {
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value]} {
        set delay [expr {max($delay, $value)}]
      }
    }
  }
  return $delay
}

proc wire_delay {driver load} {
  set delay -1e9
  foreach property {arrival_max_rise arrival_max_fall} {
    set from [get_property $driver $property]
    set to [get_property $load $property]
    if {[string is double -strict $from] && [string is double -strict $to] && abs($from) < 1e6 && abs($to) < 1e6} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  return $delay
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set timed {}
set short_delays [dict create]
foreach entry $nets {
  lassign $entry length master driver_name load_name
  set driver [timing_pin $driver_name]
  set delay [driver_delay $driver]
  if {$delay < -1e8} continue
  if {$length <= $short_net} {
    dict lappend short_delays $master $delay
    continue
  }
  set wire [wire_delay $driver [timing_pin $load_name]]
  if {$wire > -1e8} {
    lappend timed [list $length $master $wire $delay $driver_name $load_name]
  }
}
set short_medians [dict map {master delays} $short_delays {median $delays}]

set samples {}
foreach entry $timed {
  lassign $entry length master wire delay driver_name load_name
  if {[dict exists $short_medians $master]} {
    set extra [expr {$delay - [dict get $short_medians $master]}]
    lappend samples [list [expr {$wire + $extra}] $wire $extra $length $driver_name $load_name]
  }
}
if {[llength $samples] < $enough_nets} {
  error "spare reach: [llength $samples] timed nets whose driver cell also drives a short net, $enough_nets needed"
}

# Least squares through the origin
set square_sum 0.0
set fourth_sum 0.0
set driver_sum 0.0
set wire_sum 0.0
set longest 0.0
foreach sample $samples {
  lassign $sample cost wire extra length
  set square_sum [expr {$square_sum + $length ** 2}]
  set fourth_sum [expr {$fourth_sum + $length ** 4}]
  set driver_sum [expr {$driver_sum + $extra * $length}]
  set wire_sum [expr {$wire_sum + $wire * $length ** 2}]
  set longest [expr {max($longest, $length)}]
}
set driver_slope [expr {$driver_sum / $square_sum}]
set wire_slope [expr {$wire_sum / $fourth_sum}]

# The cost of one length: window, nets, median and largest cost, and the net of the largest.
proc wire_cost {length} {
  foreach window $::windows {
    set inside {}
    foreach sample $::samples {
      if {abs([lindex $sample 3] - $length) <= $window * $length} {
        lappend inside $sample
      }
    }
    if {[llength $inside] >= $::enough_nets} {
      set inside [lsort -real -index 0 $inside]
      return [list $window [llength $inside] [median [lmap sample $inside {lindex $sample 0}]] [lindex $inside end]]
    }
  }
  return {}
}

set lengths {}
foreach function $functions {
  set length [format %.1f [lindex [dict get $reach $function] 0]]
  if {$length ni $lengths} {
    lappend lengths $length
  }
}
puts $report "\ncost at SS of a new wire of the reach, from design nets driven and loaded by x1 or x2 cells"
puts $report [format "fit over %d nets of %.0f to %.1f um: driver %.3f ps/um, wire %.5f ps/um2" \
  [llength $samples] $short_net $longest $driver_slope $wire_slope]
puts $report [format "%8s %7s %5s %9s %9s %8s  %s" length window nets "median ps" "worst ps" "fit ps" \
  "worst net: wire + driver, length, driver -> load"]
set compared_cost 0.0
foreach length $lengths {
  set fit [expr {$driver_slope * $length + $wire_slope * $length * $length}]
  set found [wire_cost $length]
  if {[llength $found]} {
    lassign $found window count typical worst
    lassign $worst cost wire extra net_length driver_name load_name
    puts $report [format "%8.1f %6.0f%% %5d %9.1f %9.1f %8.1f  %.1f + %.1f ps, %.1f um, %s -> %s" $length [expr {100 * $window}] \
      $count $typical $cost $fit $wire $extra $net_length $driver_name $load_name]
    set compared_cost [expr {max($compared_cost, $cost)}]
  } else {
    puts $report [format "%8.1f %7s %5d %9s %9s %8.1f  fewer than %d nets within %.0f%%%s" $length - 0 - - $fit $enough_nets \
      [expr {100 * [lindex $windows end]}] [expr {$length > $longest ? ", the fit carried past its longest net" : ""}]]
    set compared_cost [expr {max($compared_cost, $fit)}]
  }
}
puts $report [format "compared below: %.1f ps, the worst net of the window, or the fit where no window holds enough nets" \
  $compared_cost]

# CONTROL PATHS
# Control registers as the spare placement defines them: in the units of spare_control_units,
# on a bus of at most spare_control_width bits. The database keeps an escape before each
# bracket of a name, and the index is taken off with or without it.
set width [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name]} continue
  set unit_match 0
  foreach unit $spare_control_units {
    if {[string match "$unit.*" $name]} {
      set unit_match 1
      break
    }
  }
  if {!$unit_match} continue
  regsub {(\\?\[\d+\\?\])?\$.*$} $name {} bus
  regsub {\\?\[\d+\\?\]$} $bus {} bus
  dict incr width $bus
  lappend registers [list $bus $name]
}
set slacks {}
set unconstrained 0
set worst_register ""
foreach entry $registers {
  lassign $entry bus name
  if {[dict get $width $bus] > $spare_control_width} continue
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} continue
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  if {$slack > 1e8} {
    incr unconstrained
    continue
  }
  lappend slacks $slack
  if {$worst_register eq "" || $slack < [lindex $worst_register 0]} {
    set worst_register [list $slack $name]
  }
}
if {[llength $slacks] == 0} {
  error "spare reach: no timed control register in $spare_control_units"
}
set below 0
foreach slack $slacks {
  if {$slack < $compared_cost} {
    incr below
  }
}
puts $report "\nsetup at SS of the control registers (data pins, scan pins left out)"
puts $report [format "control registers: %d of the %d registers in %s, %d with no timed data pin" \
  [expr {[llength $slacks] + $unconstrained}] [llength $registers] $spare_control_units $unconstrained]
puts $report [format "worst slack: %.1f ps at %s" {*}$worst_register]
puts $report [format "below the wire cost of %.1f ps: %d" $compared_cost $below]

# CONGESTION
# A group counts where any of its cells overlaps a gcell that global routing reported. Global
# routing writes no report where it leaves no overflow, and the report of an earlier run then
# stays beside the new layout. A report older than the stamp of the stage's inputs is such a
# one. A missing or older report fails the measurement once the rest is written.
puts $report "\ngroups in the gcells of the congestion reports"
set missing {}
foreach file $congestion_reports {
  if {![file exists $file]} {
    puts $report "[file tail $file]: missing, not measured"
    lappend missing $file
    continue
  }
  if {[file mtime $file] < [file mtime $route_stamp]} {
    puts $report "[file tail $file]: older than [file tail $route_stamp], so from an earlier run, not measured"
    lappend missing $file
    continue
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set gcells {}
  set violations 0
  set number 0
  set clean [expr {[lsearch -all -inline -not [lmap line $lines {string trim $line}] {}] eq {{no congestion}}}]
  if {$clean} {
    set lines {}
  }
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {[string match "violation type: *" $line]} {
      incr violations
      continue
    }
    if {$line eq "" || [regexp {^(srcs|comment): } $line]} continue
    if {![regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$} $line -> x0 y0 x1 y1]} {
      error "spare reach: unparsed line $number of $file: $line"
    }
    lappend gcells [list $x0 $y0 $x1 $y1]
  }
  if {(!$clean && [llength $gcells] == 0) || [llength $gcells] != $violations} {
    error "spare reach: $file lists $violations violations and [llength $gcells] gcells"
  }
  set touched 0
  set touched_cells 0
  dict for {group box} $group_boxes {
    lassign $box bx0 by0 bx1 by1
    set near {}
    foreach gcell $gcells {
      lassign $gcell x0 y0 x1 y1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        lappend near $gcell
      }
    }
    if {![llength $near]} continue
    set inside 0
    foreach cell [dict get $groups $group] {
      set cell_box [[lindex $cell 0] getBBox]
      set cx0 [expr {[$cell_box xMin] / $dbu}]
      set cy0 [expr {[$cell_box yMin] / $dbu}]
      set cx1 [expr {[$cell_box xMax] / $dbu}]
      set cy1 [expr {[$cell_box yMax] / $dbu}]
      foreach gcell $near {
        lassign $gcell x0 y0 x1 y1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
          incr inside
          break
        }
      }
    }
    if {$inside} {
      incr touched
      incr touched_cells $inside
    }
  }
  puts $report [format "%s: %d gcells, groups in them %d of %d (%d cells)" \
    [file tail $file] [llength $gcells] $touched [dict size $groups] $touched_cells]
}
close $report
if {[llength $missing]} {
  error "spare reach: no current congestion report in [join $missing {, }]"
}
