# SPARE CELLS
# Groups of spare gates and scan flip-flops, spread over the standard-cell area by a base
# grid and placed more densely where the control registers lie, away from the tiles that
# carry the most wire. Every spare input sits on a tie cell of its group and every output
# is open, so a later fix can rewire them in metal alone. A spare flip-flop's clock pin is
# on the ungated clock of the design flip-flop nearest to it, so the tree builder balances
# it now and a metal change that takes it into use leaves the tree as it is.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc box_um {box} {
  set dbu $::dbu
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# BLOCKED AREA
# Macros with a margin, the channels between partitions, which carry the top's routes to
# the upper row and the south arm, and the hard placement blockages of the floorplan.
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set margin $spare_macro_margin
  if {[info exists partition_master] && [$master getName] eq $partition_master} {
    set margin $spare_partition_margin
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
# The region of the bank array, with a margin that takes in its lane bus strip and the rows
# just above it. The rotators' cells fill its channels, and global routing crowds it most.
if {[info exists spare_clear_macros]} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $spare_clear_macros} {
      lappend boxes [box_um [$inst getBBox]]
    }
  }
  if {[llength $boxes]} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend blocked [list [expr {$x0 - $spare_clear_margin}] [expr {$y0 - $spare_clear_margin}] \
      [expr {$x1 + $spare_clear_margin}] [expr {$y1 + $spare_clear_margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  lappend blocked [box_um [$blockage getBBox]]
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_um [$row getBBox]]
}

# WIRE DEMAND
# Each signal net spreads its bounding box's half perimeter evenly over the box (RUDY), in
# tiles of spare_tile um. The tiles of the highest demand are kept clear of spares, since
# global routing needs them most: on the earlier layouts its overflow lay where this
# estimate was highest.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_tile))}]
set tile_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_tile))}]
array set demand {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  set pins [expr {[llength $iterms] + [llength [$net getBTerms]]}]
  if {$pins < 2 || $pins > $spare_demand_fanout} continue
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
  }
  foreach bterm [$net getBTerms] {
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [expr {max([tcl::mathfunc::max {*}$xs], $x0 + $spare_tile)}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [expr {max([tcl::mathfunc::max {*}$ys], $y0 + $spare_tile)}]
  set density [expr {(($x1 - $x0) + ($y1 - $y0)) / (($x1 - $x0) * ($y1 - $y0))}]
  set c0 [expr {max(0, int(($x0 - $core_x0) / $spare_tile))}]
  set c1 [expr {min($columns - 1, int(($x1 - $core_x0) / $spare_tile))}]
  set r0 [expr {max(0, int(($y0 - $core_y0) / $spare_tile))}]
  set r1 [expr {min($tile_rows - 1, int(($y1 - $core_y0) / $spare_tile))}]
  for {set c $c0} {$c <= $c1} {incr c} {
    set tx0 [expr {$core_x0 + $c * $spare_tile}]
    set overlap_x [expr {min($x1, $tx0 + $spare_tile) - max($x0, $tx0)}]
    for {set r $r0} {$r <= $r1} {incr r} {
      set ty0 [expr {$core_y0 + $r * $spare_tile}]
      set overlap_y [expr {min($y1, $ty0 + $spare_tile) - max($y0, $ty0)}]
      set share [expr {$density * $overlap_x * $overlap_y / ($spare_tile * $spare_tile)}]
      if {[info exists demand($c,$r)]} {
        set demand($c,$r) [expr {$demand($c,$r) + $share}]
      } else {
        set demand($c,$r) $share
      }
    }
  }
}

# CANDIDATE TILES
# A tile takes a group if its centre lies on a row, outside every blocked area, and its
# demand is below the keep-clear share of the highest.
set candidates {}
set demands {}
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $tile_rows} {incr r} {
    set x [expr {$core_x0 + ($c + 0.5) * $spare_tile}]
    set y [expr {$core_y0 + ($r + 0.5) * $spare_tile}]
    if {![inside $x $y $rows] || [inside $x $y $blocked]} continue
    set value [expr {[info exists demand($c,$r)] ? $demand($c,$r) : 0.0}]
    lappend candidates [list $x $y $value]
    lappend demands $value
  }
}
if {[llength $candidates] == 0} {
  error "spare cells: no tile can take a group"
}
set sorted [lsort -real $demands]
set threshold [lindex $sorted [expr {int((1.0 - $spare_keep_clear) * ([llength $sorted] - 1))}]]
set open_tiles {}
foreach candidate $candidates {
  if {[lindex $candidate 2] < $threshold} {
    lappend open_tiles $candidate
  }
}
puts [format "spare cells: %d tiles can take a group, %d kept clear above a demand of %.3f" \
  [llength $open_tiles] [expr {[llength $candidates] - [llength $open_tiles]}] $threshold]

# The open tile nearest to a point, within a reach.
proc nearest_tile {x y reach} {
  set best {}
  set best_distance $reach
  foreach tile $::open_tiles {
    lassign $tile tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance <= $best_distance} {
      set best [list $tx $ty]
      set best_distance $distance
    }
  }
  return $best
}

# GROUP PLACES
# The base grid first, then one more group on each control tile that holds enough control
# registers and has no group near it.
set anchors {}
for {set x [expr {$core_x0 + $spare_pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_y0 + $spare_pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    set tile [nearest_tile $x $y $spare_pitch]
    if {$tile ne "" && $tile ni $anchors} {
      lappend anchors $tile
    }
  }
}
set base_groups [llength $anchors]

# A control register is one of a unit's registers whose bus is at most spare_control_width
# bits wide: states, counters, pointers and flags, not the data words that the units pass.
array set width {}
array set control_places {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  set unit_match 0
  foreach unit $spare_control_units {
    if {[string match "$unit.*" $name]} {
      set unit_match 1
      break
    }
  }
  if {!$unit_match} continue
  # The database keeps the netlist's escapes, so a bit index reads as \[3\] or [3].
  regsub {(\\?\[\d+\\?\])?\$.*$} $name {} bus
  regsub {\\?\[\d+\\?\]$} $bus {} bus
  if {[info exists width($bus)]} {incr width($bus)} else {set width($bus) 1}
  lappend registers [list $bus $inst]
}
foreach entry $registers {
  lassign $entry bus inst
  if {$width($bus) > $spare_control_width} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set key "[expr {int(($x0 - $core_x0) / $spare_control_tile)}],[expr {int(($y0 - $core_y0) / $spare_control_tile)}]"
  lappend control_places($key) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set control_groups 0
foreach key [lsort [array names control_places]] {
  set places $control_places($key)
  if {[llength $places] < $spare_control_registers} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach place $places {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  set near 0
  foreach anchor $anchors {
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) < $spare_control_spacing} {
      set near 1
      break
    }
  }
  if {$near} continue
  set tile [nearest_tile $x $y $spare_control_tile]
  if {$tile ne "" && $tile ni $anchors} {
    lappend anchors $tile
    incr control_groups
  }
}

# CLOCK OF A SPARE FLIP-FLOP
# The net of the clock port behind each design flip-flop, through any clock gate.
proc clock_root {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0 && $seen < 8} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
    incr seen
  }
  if {[llength [$net getBTerms]] == 0} {
    return ""
  }
  return $net
}

set clocked {}
array set roots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set key [$net getName]
  if {![info exists roots($key)]} {
    set roots($key) [clock_root $net]
  }
  if {$roots($key) eq ""} continue
  lassign [box_um [$inst getBBox]] x0 y0
  lappend clocked [list $x0 $y0 $roots($key)]
}

proc nearest_clock {x y} {
  set best ""
  set best_distance 1e9
  foreach entry $::clocked {
    lassign $entry fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# GROUPS
# A group's cells stand side by side in rows of about spare_row_length um, centred on its
# place, and legalization puts them on free sites close by.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set ties_per_group 0
set spare_count 0
set group 0
set spare_list [open $flow_dir/spares.txt w]
foreach anchor $anchors {
  lassign $anchor x y
  set prefix [format "%sg%03d" $spare_prefix $group]

  set cells {}
  foreach {master count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $master
    }
  }

  set total 0.0
  foreach master $cells {
    set total [expr {$total + [[$db findMaster $master] getWidth] / double($dbu)}]
  }
  set lines [expr {max(1, int(ceil($total / $spare_row_length)))}]
  set cursor_x [expr {$x - $spare_row_length / 2.0}]
  set line 0
  set line_y [expr {$y - $lines * $row_height / 2.0}]

  set ties {}
  set tie_loads 0
  set flop 0
  set index 0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    regsub {(x\d+(p\d+)?f?)?_ASAP7_75t_[A-Z]+$} $master_name {} function
    set name [format "%s_%s_%d" $prefix [string tolower $function] $index]
    set inst [odb::dbInst_create $block $master $name]
    set cell_width [expr {[$master getWidth] / double($dbu)}]
    if {$cursor_x + $cell_width > $x + $spare_row_length / 2.0 && $cursor_x > $x - $spare_row_length / 2.0} {
      incr line
      set cursor_x [expr {$x - $spare_row_length / 2.0}]
    }
    $inst setLocation [expr {round($cursor_x * $dbu)}] [expr {round(($line_y + $line * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $cell_width}]

    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set iterm [$inst findITerm [$mterm getName]]
      if {[$master isSequential] && [$mterm getName] eq "CLK"} {
        set clock [nearest_clock $x $y]
        if {$clock eq ""} {
          error "spare cells: no clock near $name"
        }
        $iterm connect $clock
        continue
      }
      if {[llength $ties] == 0 || $tie_loads >= $spare_tie_fanout} {
        set tie_name [format "%s_tie%d" $prefix [llength $ties]]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] $tie_name]
        $tie setLocation [expr {round($cursor_x * $dbu)}] [expr {round(($line_y + $line * $row_height) * $dbu)}]
        $tie setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [[$tie getMaster] getWidth] / double($dbu)}]
        set tie_net [odb::dbNet_create $block ${tie_name}_out]
        foreach tie_mterm [[$tie getMaster] getMTerms] {
          if {[$tie_mterm getSigType] eq "SIGNAL" && [$tie_mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$tie_mterm getName]] connect $tie_net
          }
        }
        lappend ties $tie
        puts $spare_list "$tie_name $spare_tie_cell"
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
    puts $spare_list "$name $master_name"
    incr spare_count
    incr index
  }
  set ties_per_group [expr {max($ties_per_group, [llength $ties])}]
  incr group
}
close $spare_list
global_connect

puts [format "spare cells: %d groups (%d on the base grid of %.0f um, %d by the control registers), %d spares and up to %d tie cells a group" \
  $group $base_groups $spare_pitch $control_groups $spare_count $ties_per_group]

# The gates and tie cells are held from here on. The flip-flops are held once the tree is
# built, since the tree builder must connect their clock pins.
set held {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets "${spare_prefix}*"]
