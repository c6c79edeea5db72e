source $project_dir/flow/$block_name/skew_schedule.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros on a tree of their own, which clocks the banks well ahead of
# the registers beside them. The SRAM clock pins are therefore taken off core_clk for the
# tree, and the SRAMs later get a tree of their own, hung from one point of the register
# tree.
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_macro $payload_macro]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk clk}} {
      dict lappend sram_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "[dict size $sram_pins] SRAMs off the tree"

# CLOCK TREES
set_routing_layers -clock M4-M7
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable

# ROUTED ESTIMATE
# Placement estimates of the top's clock wires miss their routed delay by 13 ps (sigma) and
# up to 50 ps, most where the wires cross the crowded rows by the banks. Global routes priced
# by the extraction rules foretell the extracted clock to 2 ps, so the tree is evened out and
# measured on them. Every measurement below follows a whole new global route: incremental
# routes of the changed nets missed the later full route by up to 40 ps. These routes only
# price the clock, so one that ends with overflow still serves; the global route stage
# judges congestion.
set_global_routing_layer_adjustment M2 $route_adjustment_m2
set_global_routing_layer_adjustment M3 $route_adjustment_m3
set_global_routing_layer_adjustment M4-$max_routing_layer $route_adjustment_upper
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -allow_congestion
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -global_routing
unset_timing_derate
repair_clock_tree -no_timing -max_skew $clock_max_skew

# The register tree of core_clk, ungated buffers and their arrivals at SS.
proc core_tree {} {
  set clock [get_clocks core_clk]
  set registers {}
  set taps {}
  set frontier [list [get_property $clock sources] 0]
  while {[llength $frontier]} {
    set next {}
    foreach {drivers gated} $frontier {
      foreach driver $drivers {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
          set passed [lmap output $outputs {
            if {$clock ni [get_property $output clocks]} continue
            set output
          }]
          if {![llength $passed]} {
            lappend registers $load
            continue
          }
          set behind_gate [expr {$gated || [string match ICG* [get_property $cell ref_name]]}]
          if {!$behind_gate} {
            lappend taps {*}$passed
          }
          lappend next $passed $behind_gate
        }
      }
    }
    set frontier $next
  }
  list $registers $taps
}

proc scheduled_offset {name} {
  foreach entry $::skew_schedule {
    if {[string match [lindex $entry 0] $name]} {
      return [lindex $entry 1]
    }
  }
  return 0
}

# Mean arrival at the top's registers without a scheduled offset. Derates are off, so the
# late arrival is that of SS and the early one that of FF.
proc register_mean {registers {property arrival_max_rise}} {
  set sum 0.0
  set count 0
  foreach pin $registers {
    set name [get_full_name $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fec_lane"} continue
    if {[scheduled_offset $name] != 0 || [scheduled_offset [file dirname $name]] != 0} continue
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
  }
  expr {$sum / $count}
}

# LATE REGISTERS
# The read registers of the read stage and the write registers of the inverse stage are
# clocked one buffer stage late: every leaf net that reaches them gets a buffer in front of
# their clock pins. Delay cells of the schedule are named offset_*, which the hold buffer
# count reports apart.
lassign [core_tree] registers taps
set late_groups [dict create]
foreach pin $registers {
  set name [get_full_name $pin]
  foreach {pattern label} $late_registers {
    if {[string match $pattern $name]} {
      dict lappend late_groups [list [get_full_name [get_nets -of_objects $pin]] $label] $name
      break
    }
  }
}
set late_buffers {}
dict for {group pins} $late_groups {
  set label [lindex $group 1]
  lappend late_buffers [insert_buffer -buffer_cell $late_offset_buffer -load_pins $pins \
    -buffer_name offset_${label}_clock -net_name offset_${label}_clock]
}
puts "[llength $late_buffers] late register clock buffers"

# PARTITION INSERTION
# The partition's own tree is read from its timing view, at the slew of its clock pin.
set view [lsearch -inline -glob $::env(LIBERTY) */fec_lane_SS.lib]
set channel [open $view]
set text [read $channel]
close $channel
set start [string first {pin("core_clk")} $text]
set body [string range $text $start [string first {pin("core_rst_n")} $text $start]]
regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $body -> template values
regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
set insertion_slews [split $index ,]
set insertion_delays [split $values ,]

proc partition_insertion {slew} {
  set slews $::insertion_slews
  set delays $::insertion_delays
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
  lassign [lrange $delays $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc partition_arrival {name} {
  set pin [get_pins $name/core_clk]
  expr {[get_property $pin arrival_max_rise] + [partition_insertion [get_property $pin slew_max_rise]]}
}

proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SRAM CLOCK TREE
# The banks stand in pairs of columns whose clock pins face each other across the pair's
# channel. Every bank has its own buffer just outside its keep-out, level with its clock
# pins, since one buffer for the eight pins of a pair (200 fF) gave 200 ps edges whose delay
# followed every detour of the wires. The four bank buffers of a pair hang from one pair
# buffer in the channel, level with the midpoint between the lower and upper bank, and the
# pair buffers are the leaves of a binary tree along the row just above the banks. Every
# buffer of the tree stands midway between the two that it drives, and every level has one
# cell, so the 32 bank clocks match by construction and move as a whole with the choice of
# the tree's one tap on the register tree. The two payload buffers share one buffer beside
# their clock pins.
set sram_buffers {}

proc clock_buffer {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  # The net takes a name of its own, since a netlist may not give one name to a cell and a
  # wire.
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::sram_buffers $inst
  dict set ::planned_locations $name [list $x $y]
  return $inst
}

proc drive {driver iterms} {
  set net [[$driver findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Banks are grouped by the x of their clock pins. The two columns of a pair face each
# other, so consecutive pin columns from the west make the pairs.
set pin_columns [dict create]
set pin_rows {}
dict for {name iterms} $sram_pins {
  if {[[[$block findInst $name] getMaster] getName] ne $bank_macro} continue
  lassign [location [lindex $iterms 0]] x y
  dict lappend pin_columns [format %.3f $x] $name
  lappend pin_rows $y
}
set pin_xs [lsort -real [dict keys $pin_columns]]
set pair_count [expr {[llength $pin_xs] / 2}]
if {[llength $pin_xs] % 2 || $pair_count & ($pair_count - 1)} {
  error "bank clock pins stand in [llength $pin_xs] columns, not a power of two of pairs"
}
set pair_y [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]
set bank_top 0
dict for {name iterms} $sram_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $bank_macro} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set trunk_y [expr {$bank_top + $macro_halo + $row_height}]

# A place just outside an SRAM's keep-out, level with its clock pins, on their side.
proc beside_pins {name} {
  set box [[$::block findInst $name] getBBox]
  set iterms [dict get $::sram_pins $name]
  lassign [location [lindex $iterms 0]] x y0
  lassign [location [lindex $iterms end]] x y1
  set left [expr {[$box xMin] / double($::dbu)}]
  set right [expr {[$box xMax] / double($::dbu)}]
  set margin [expr {$::macro_halo + 1.0}]
  if {$x - $left < $right - $x} {
    return [list [expr {$left - $margin}] [expr {($y0 + $y1) / 2}]]
  }
  list [expr {$right + $margin}] [expr {($y0 + $y1) / 2}]
}

# BANK AND PAIR BUFFERS
set level {}
set index 0
foreach {west east} $pin_xs {
  if {$east - $west > 2 * $bank_channel} {
    error "bank clock pins at x $west and $east do not face each other across a channel"
  }
  set x [expr {($west + $east) / 2}]
  set pair [clock_buffer sram_clock_pair$index $trunk_buffer_cell $x $pair_y]
  foreach name [concat [dict get $pin_columns $west] [dict get $pin_columns $east]] {
    regexp {u_(\w+)\.u_memory$} $name -> bank
    set buffer [clock_buffer sram_clock_$bank $bank_buffer_cell {*}[beside_pins $name]]
    drive $buffer [dict get $sram_pins $name]
    drive $pair [list [$buffer findITerm A]]
  }
  lappend level [list $x $pair]
  incr index
}

# TRUNK
set depth 0
while {[llength $level] > 1} {
  incr depth
  set next {}
  set index 0
  foreach {west east} $level {
    set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
    set buffer [clock_buffer sram_clock_trunk${depth}_$index $trunk_buffer_cell $x $trunk_y]
    drive $buffer [list [[lindex $west 1] findITerm A] [[lindex $east 1] findITerm A]]
    lappend next [list $x $buffer]
    incr index
  }
  set level $next
}
set bank_root [lindex $level 0 1]

# The router's detours through the crowded rows above the banks, on wires of the usual
# width, set the east half of the tree 11 ps behind the west half. The trunk and pair nets
# are therefore drawn at twice the width and spacing, which halved that.
create_ndr -name sram_clock -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach inst $sram_buffers {
  if {[regexp {^sram_clock_(trunk|pair)} [$inst getName]]} {
    assign_ndr -ndr sram_clock -net [[[$inst findITerm Y] getNet] getName]
  }
}
puts [format "bank clock tree: %d pairs, %d trunk levels, trunk at y %.2f um, pair buffers at y %.2f um" \
  $pair_count $depth $trunk_y $pair_y]

# PAYLOAD BUFFERS
# They stand one above the other with their clock pins on the same edge.
set payload_names {}
set payload_ys {}
dict for {name iterms} $sram_pins {
  if {[[[$block findInst $name] getMaster] getName] ne $payload_macro} continue
  lappend payload_names $name
  lassign [beside_pins $name] payload_x y
  lappend payload_ys $y
}
set payload_y [expr {([tcl::mathfunc::min {*}$payload_ys] + [tcl::mathfunc::max {*}$payload_ys]) / 2}]
set payload_root [clock_buffer sram_clock_payload $bank_buffer_cell $payload_x $payload_y]
foreach name $payload_names {
  drive $payload_root [dict get $sram_pins $name]
}

# Each root, the SRAMs below it and the first guess of its delay to them, by root cell.
set sram_roots [dict create \
  $bank_root [list [lmap name [dict keys $sram_pins] {
    if {$name in $payload_names} continue
    set name
  }] [list $trunk_buffer_cell $bank_tree_delay]] \
  $payload_root [list $payload_names [list $bank_buffer_cell $payload_tree_delay]]]

# EARLY REGISTERS
# The registers that the schedule clocks early leave the tree for one buffer at their
# centroid, which is tapped like an SRAM root.
set early_names {}
set early_xs {}
set early_ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $early_registers {
    if {![string match $pattern $name]} continue
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    dict lappend sram_pins $name $iterm
    lappend early_names $name
    lassign [location $iterm] x y
    lappend early_xs $x
    lappend early_ys $y
    break
  }
}
if {![llength $early_names]} {
  error "no register matches early_registers"
}
set early_x [expr {[tcl::mathop::+ {*}$early_xs] / [llength $early_xs]}]
set early_y [expr {[tcl::mathop::+ {*}$early_ys] / [llength $early_ys]}]
set early_root [clock_buffer offset_early $early_buffer_cell $early_x $early_y]
drive $early_root [concat {*}[lmap name $early_names {dict get $sram_pins $name}]]
dict set sram_roots $early_root [list $early_names [list $early_buffer_cell $early_tree_delay]]
puts [format "%d early registers on one buffer at %.1f %.1f um" [llength $early_names] $early_x $early_y]

# The tree's buffers are set where their wires balance, and legalizing moves them a little.
# They are then fixed, so that no later placement moves one branch and not its twin.
detailed_placement
set moved 0.0
foreach inst $sram_buffers {
  lassign [dict get $planned_locations [$inst getName]] x y
  lassign [location $inst] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
  $inst setPlacementStatus FIRM
}
puts [format "%d SRAM clock buffers placed, at most %.2f um from their planned places" [llength $sram_buffers] $moved]

# TAP POINTS
# A root is fed from a pin of an ungated net of the register tree, the one whose arrival,
# plus the wire to the root and the delay from the root to its SRAMs, is nearest their
# target. The root's cell is picked with the tap, since the upper nets of the register
# tree, the only ones early enough, lie about 24 ps apart, and the root cells fill those
# steps. After each round the delay from the estimate at the chosen tap point to the SRAMs
# is measured for every root cell on the same routes, so that the estimate of that tap
# point is right in the next round.
proc tap_points {} {
  set points {}
  foreach tap $::taps {
    set driver [get_cells -of_objects $tap]
    if {[regexp {^(offset_|partition_clock|sram_clock)} [get_full_name $driver]]} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects $tap]] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {$ref eq "fec_lane" || [regexp {^(offset_|sram_clock)} [get_full_name $cell]]} continue
      set inst [$::block findInst [get_full_name $cell]]
      lappend points [list $pin {*}[location [$inst findITerm [get_property $pin lib_pin_name]]] \
        [get_property $pin arrival_max_rise]]
    }
  }
  return $points
}

# The reach widens step by step where no tap point near the root lands within the tolerance.
proc pick_tap {root target delays} {
  lassign [location $root] x y
  set best ""
  set best_error inf
  foreach reach $::tap_reach {
    foreach point $::points {
      lassign $point pin tap_x tap_y arrival
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance > $reach} continue
      foreach {cell delay} $delays {
        set error [expr {abs($arrival + $::tap_wire_linear * $distance + $delay - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $pin $cell $distance]
        }
      }
    }
    if {$best_error <= $::tap_tolerance} break
  }
  lassign $best pin cell distance
  dict set ::tap_choices $root [list [get_full_name $pin] $distance]
  return [list [get_full_name [get_nets -of_objects $pin]] $cell]
}

proc hang_root {root net cell} {
  set input [$root findITerm A]
  $input disconnect
  $input connect [$::block findNet $net]
  $root swapMaster [[ord::get_db] findMaster $cell]
}

proc sram_arrival {name {property arrival_max_rise}} {
  set iterm [lindex [dict get $::sram_pins $name] 0]
  get_property [get_pins $name/[[$iterm getMTerm] getName]] $property
}

proc sram_target {name mean} {
  set iterm [lindex [dict get $::sram_pins $name] 0]
  expr {$mean + [scheduled_offset $name/[[$iterm getMTerm] getName]]}
}

# Mean arrival at a root's SRAMs, and their mean target.
proc root_figures {root mean {property arrival_max_rise}} {
  set names [lindex [dict get $::sram_roots $root] 0]
  set arrival 0.0
  set target 0.0
  foreach name $names {
    set arrival [expr {$arrival + [sram_arrival $name $property] / [llength $names]}]
    set target [expr {$target + [sram_target $name $mean] / [llength $names]}]
  }
  list $arrival $target
}

lassign [core_tree] registers taps
set mean [register_mean $registers]
set points [tap_points]
set root_delays [dict create]
set tap_choices [dict create]
set best_taps [dict create]
dict for {root entry} $sram_roots {
  lassign $entry names delays
  set target [lindex [root_figures $root $mean] 1]
  hang_root $root {*}[pick_tap $root $target $delays]
}

for {set round 1} {$round <= $tap_rounds} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  lassign [core_tree] registers taps
  set mean [register_mean $registers]
  set off {}
  dict for {root entry} $sram_roots {
    lassign [root_figures $root $mean] arrival target
    set tap_pin [get_pins -of_objects [get_nets -of_objects [get_pins [$root getName]/A]] -filter "direction == output"]
    set error [expr {$arrival - $target}]
    puts [format "tap round %d: %s (%s) mean %.1f ps against %.1f ps (register mean %.1f ps), error %+.1f ps, fed by %s" \
      $round [$root getName] [[$root getMaster] getName] $arrival $target $mean $error [get_full_name $tap_pin]]
    set cell [[$root getMaster] getName]
    if {![dict exists $best_taps $root] || abs($error) < [lindex [dict get $best_taps $root] 0]} {
      dict set best_taps $root [list [expr {abs($error)}] [get_full_name [get_nets -of_objects [get_pins [$root getName]/A]]] $cell]
    }
    lassign [dict get $tap_choices $root] tap_point distance
    set estimate [expr {[get_property [get_pins $tap_point] arrival_max_rise] + $tap_wire_linear * $distance}]
    set delays {}
    foreach candidate $root_buffer_cells {
      $root swapMaster [[ord::get_db] findMaster $candidate]
      lappend delays $candidate [expr {[lindex [root_figures $root $mean] 0] - $estimate}]
    }
    $root swapMaster [[ord::get_db] findMaster $cell]
    dict set root_delays $root $delays
    if {abs($error) > $tap_tolerance} {
      lappend off $root
    }
  }
  if {![llength $off]} break
  set points [tap_points]
  foreach root $off {
    if {$round == $tap_rounds} {
      hang_root $root {*}[lrange [dict get $best_taps $root] 1 2]
      continue
    }
    set target [lindex [root_figures $root $mean] 1]
    hang_root $root {*}[pick_tap $root $target [dict get $root_delays $root]]
  }
}
global_route -allow_congestion
estimate_parasitics -global_routing

# PARTITION CLOCK PINS
# A partition whose flip-flops the balanced tree clocks early by more than half a buffer
# stage gets that many buffers in front of its core_clk pin. None can be made earlier
# without taking it off the tree, and none was late by that much on the layouts so far.
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fec_lane"} continue
  $inst getName
}]
lassign [core_tree] registers taps
set mean [register_mean $registers]
set partition_buffers {}
foreach name $partitions {
  set stages [expr {round(($mean - [partition_arrival $name]) / $partition_stage_delay)}]
  lassign [location [[$block findInst $name] findITerm core_clk]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend partition_buffers [insert_buffer -buffer_cell $partition_delay_buffer -load_pins $name/core_clk \
      -location [list $x $y] -buffer_name partition_clock -net_name partition_clock]
  }
}
global_route -allow_congestion
estimate_parasitics -global_routing
puts "[llength $partition_buffers] partition clock pin buffers"

# Repairs and later steps size or remove cells of the tree, and keep those put in by hand
# only when told to.
foreach buffer [concat $sram_buffers $late_buffers $partition_buffers] {
  set_dont_touch [get_cells [$buffer getName]]
}

# CLOCK REPORT
# Arrivals on the last global routes without derates, at SS (late) and FF (early), against
# the register mean of the same corner plus the scheduled offset.
lassign [core_tree] registers taps
set mean [register_mean $registers]
set fast_mean [register_mean $registers arrival_min_rise]
set report [open $flow_dir/reports/7_cts_sram_clocks.rpt w]
proc report_line {text} {
  puts $text
  puts $::report $text
}

report_line [format "core_clk register mean %.1f ps at SS and %.1f ps at FF on global routes" $mean $fast_mean]
dict for {root entry} $sram_roots {
  set names [lindex $entry 0]
  set tap_pin [get_pins -of_objects [get_nets -of_objects [get_pins [$root getName]/A]] -filter "direction == output"]
  report_line [format "%s: %d sinks, fed by %s at %.1f ps" [$root getName] [llength $names] \
    [get_full_name $tap_pin] [get_property $tap_pin arrival_max_rise]]
  foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} corner_mean [list $mean $fast_mean] {
    set arrivals [lmap name $names {sram_arrival $name $property}]
    lassign [root_figures $root $corner_mean $property] arrival target
    report_line [format "  %s: arrivals %.1f to %.1f ps, spread %.1f ps, mean %.1f ps against %.1f ps, error %+.1f ps" \
      $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $arrival $target \
      [expr {$arrival - $target}]]
  }
}
foreach name [lsort -dictionary [dict keys $sram_pins]] {
  report_line [format "  %-42s SS target %6.1f arrival %6.1f ps, FF target %6.1f arrival %6.1f ps" $name \
    [sram_target $name $mean] [sram_arrival $name] [sram_target $name $fast_mean] [sram_arrival $name arrival_min_rise]]
}
foreach name $partitions {
  report_line [format "  %-42s SS target %6.1f arrival %6.1f ps with its own tree" $name $mean [partition_arrival $name]]
}
foreach buffer $late_buffers {
  set pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/Y]] -filter "direction == input"] 0]
  report_line [format "  %-42s SS target %6.1f arrival %6.1f ps" [get_full_name $pin] \
    [expr {$mean + [scheduled_offset [get_full_name [get_cells -of_objects $pin]]]}] [get_property $pin arrival_max_rise]]
}
close $report
