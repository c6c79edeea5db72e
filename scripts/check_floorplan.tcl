source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/scan.tcl
read_db $flow_dir/$::env(STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

proc area_um2 {box} {
  expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# LIMITS
# The locked limits give the routing layers that the flow's settings must keep.
set channel [open $project_dir/signoff/$block_name.limits.toml]
set limits [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  fault "no top_layer in the limits of $block_name"
  set top_layer ""
}
set top_supply_layer $top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# ROUTING LAYERS
if {$max_routing_layer ne $top_layer} {
  fault "the settings route to $max_routing_layer, the limits to $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fault "the database routes to level [$block getMaxRoutingLayer], not $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "port [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
        fault "supply net [$net getName] has wires on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}

# UTILIZATION
# Cells over the core that macros leave, within the range that the settings give: for a
# partition its starting utilization with room for repair buffers on top. Spare cells (the
# settings' spare prefix) are counted apart and left out of the range.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
set core [$block getCoreArea]
set core_area [area_um2 $core]
set cell_area 0.0
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string first $spare_prefix [$inst getName]] == 0} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "Utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core, %.0f um2 of macros)" \
  $utilization $cell_area $core_area $macro_area]
puts [format "Spare cells: %d of %.1f um2, %.1f%% with them" $spare_cells $spare_area \
  [expr {100.0 * ($cell_area + $spare_area) / ($core_area - $macro_area)}]]
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
  fault [format "utilization %.1f%% is outside %.0f%% to %.0f%%" $utilization $least $most]
}

# OUTLINE
# Once frozen, the die must be the frozen polygon, vertex for vertex.
if {[info exists frozen_outline]} {
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  # A rectangular die's polygon repeats its first vertex at the end.
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set frozen {}
  foreach {x y} $frozen_outline {
    lappend frozen [format "%.3f %.3f" $x $y]
  }
  if {[lsort $points] ne [lsort $frozen]} {
    fault "the die ([join $points {, }]) is not the frozen outline ([join $frozen {, }])"
  } else {
    puts "Outline: the frozen polygon, [llength $frozen] vertices"
  }
}

# PIN SIDES
# Every signal port is on the side that the settings give it, in the order given, west to
# east or south to north.
set die [$block getDieArea]
set placed_ports {}
dict for {side ports} $pin_sides {
  set previous -1
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fault "no port $port"
      continue
    }
    dict set placed_ports $port 1
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $side {
      bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
      top    { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
      left   { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
      right  { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
      default {
        lassign [pin_face $side] x0 y0 x1 y1
        set on [expr {([$box xMin] <= $x0 * $dbu && [$box xMax] >= $x0 * $dbu && $x0 == $x1) ||
                      ([$box yMin] <= $y0 * $dbu && [$box yMax] >= $y0 * $dbu && $y0 == $y1)}]
        set along [expr {$x0 == $x1 ? [$box yMin] : [$box xMin]}]
      }
    }
    if {!$on} {
      fault "port $port is not on the $side side"
    }
    if {$along <= $previous} {
      fault "port $port is out of order on the $side side"
    }
    set previous $along
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed_ports [$bterm getName]]} {
    fault "port [$bterm getName] has no side in the settings"
  }
}

# MACROS AND KEEP-OUTS
# Macros are fixed in an orientation that the settings allow, and no row reaches into the
# keep-out around them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set allowed R0
  foreach {pattern orientations} $macro_orientations {
    if {[string match $pattern $name]} {
      set allowed $orientations
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    fault "macro $name is [$inst getOrient], not one of $allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is not fixed"
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fault "row [$row getName] reaches into the keep-out of $name"
      break
    }
  }
}

# SCAN CHAINS
# Every flip-flop but the reset synchronizers is a scan flip-flop whose enable comes from
# scan_en through a buffer tree. Each chain runs from its scan input to its scan output on
# one clock, takes each synchronizer's first stage straight into its second, and has the
# length written at stitching. Spare flip-flops are on no chain, with SI and SE on a spare
# tie cell and the clock from a clock port.
set scan_enable [$block findNet scan_en]
if {[llength [$scan_enable getITerms]] > 64} {
  fault "scan_en drives [llength [$scan_enable getITerms]] pins without a buffer tree"
}
proc from_scan_enable {net} {
  while {$net ne $::scan_enable} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return 1
}
proc on_spare_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  expr {$driver ne "NULL" && [string first $::spare_prefix [[$driver getInst] getName]] == 0 &&
        [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}
}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst] && [string first $spare_prefix [$inst getName]] == 0} {
    dict set spare_flops $inst 0
    foreach pin {SI SE} {
      if {![on_spare_tie [$inst findITerm $pin]]} {
        fault "spare flip-flop [$inst getName] has $pin off a spare tie cell"
      }
    }
    if {[clock_port [$inst findITerm CLK]] eq ""} {
      fault "spare flip-flop [$inst getName] has no clock port behind CLK"
    }
  } elseif {[is_scan_flop $inst]} {
    dict set scan_flops $inst 0
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![from_scan_enable $enable]} {
      fault "scan enable of [$inst getName] does not come from scan_en"
    }
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match DFFASRHQNx1_* $master] && ![string match ICG* $master]} {
    fault "flip-flop [$inst getName] is a $master, not a scan flip-flop"
  }
}

set expected {}
set channel [open $flow_dir/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
    dict set expected $chain $length
  }
}
close $channel

# Follows scan data from a net to the next scan input, through repeaters.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_repeater $inst] && ![llength [[output_net_of $inst] getBTerms]]} {
      set found [next_scan_input [output_net_of $inst]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
proc reaches_port {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && [reaches_port [output_net_of $inst] $port]} {
      return 1
    }
  }
  return 0
}

set chain 0
foreach {clock scan_in scan_out} $scan_chains {
  set out_port [$block findBTerm $scan_out]
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last NULL
  while 1 {
    set flop [next_scan_input $net]
    if {$flop eq "NULL"} break
    if {[dict exists $spare_flops $flop]} {
      fault "chain $chain takes the spare flip-flop [$flop getName]"
      break
    }
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      fault "chain $chain meets [$flop getName] twice or off the scan flip-flops"
      break
    }
    dict set scan_flops $flop 1
    if {[clock_port [$flop findITerm CLK]] ne $clock} {
      fault "chain $chain on $clock takes [$flop getName], which is on another clock"
    }
    if {$last ne "NULL" && [regexp {^(.*)\.first((?:\\?\[[0-9]+\\?\])?(?:\$.*)?)$} [$last getName] -> prefix suffix] &&
        [$flop getName] ne "$prefix.second$suffix"} {
      fault "chain $chain goes from [$last getName] to [$flop getName], not to its second stage"
    }
    set last $flop
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  if {$last ne "NULL" && [regexp {\.first(?:\\?\[[0-9]+\\?\])?(?:\$.*)?$} [$last getName]]} {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$last eq "NULL" || ![reaches_port $net $out_port]} {
    fault "chain $chain does not reach $scan_out"
  }
  if {![dict exists $expected $chain] || [dict get $expected $chain] != $length} {
    fault "chain $chain has $length flip-flops, the stitching wrote [expr {[dict exists $expected $chain] ? [dict get $expected $chain] : 0}]"
  }
  puts "Chain $scan_in to $scan_out on $clock: $length flip-flops"
  incr chain
}
dict for {flop seen} $scan_flops {
  if {!$seen} {
    fault "scan flip-flop [$flop getName] is on no chain"
  }
}
puts "Spare flip-flops on no chain: [dict size $spare_flops]"

# VERDICT
if {[llength $faults]} {
  error "$block_name $::env(STAGE): [llength $faults] floorplan faults"
}
puts "$block_name $::env(STAGE): floorplan and scan as set"
