set fast_corner 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $::env(CROSSTALK_AIM)
set hold_at_loads $eco_hold_at_loads
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
set hold_scenes {FF SS}
if {$eco_forecast} {
  read_db $flow_dir/9_detail_route.odb
  set_mode func
  read_constraints

  # Shift mode is timed beside the functional one, in scenes of its own, because the
  # router's crosstalk forecast asks more hold at the partitions' lane bus pins in that mode.
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene SS_shift -mode shift -liberty $::env(LIBERTY)
  define_scene FF_shift -mode shift -liberty $::env(LIBERTY_FF)
  lappend hold_scenes FF_shift SS_shift
} else {
  load_stage 9_detail_route
}

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# The timer sees the routed wires only through a SPEF, so every extraction is written and
# read back.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $::flow_dir/$name.spef
  read_spef $::flow_dir/$name.spef
}

# The couplings of every pair of nets, extracted by the hook that the tool folder names. Setup
# is timed with every coupling doubled and hold with every coupling removed, the clock nets'
# too, which is the specification's crosstalk target. Each reading comes from a file read
# anew, so the coupled figures are those of two timings.
proc extract_coupled {name} {
  set ::spef $::flow_dir/$name.spef
  uplevel #0 [list source $::env(COUPLING_EXTRACT)]
}

proc coupled_figures {} {
  timing_view doubled
  set setup [eco_figures]
  timing_view removed
  set hold [eco_figures]
  dict merge $hold [dict filter $setup key setup_*]
}

# The router's crosstalk forecast on the same extraction, which weighs each neighbour by
# whether its timing window meets the victim's and by the victim's own edge.
proc forecast_figures {} {
  timing_view forecast
  set figures [eco_figures]
  timing_view extracted
  return $figures
}

proc timing_view {name} {
  forecast_off
  switch $name {
    extracted { read_spef $::spef }
    doubled { read_spef -coupling_reduction_factor 2 $::spef }
    removed { read_spef -coupling_reduction_factor 0 $::spef }
    forecast {
      read_spef $::spef
      forecast_on
    }
    plain {}
  }
}

proc violators {check corner} {
  with_output_to_variable text { report_check_types $check -violators -corner $corner }
  regexp -all {VIOLATED} $text
}

# Setup at SS, hold at both corners and the electrical limits at SS, in ps and pin counts.
proc eco_figures {} {
  set figures {}
  foreach {corner side key} {SS max setup_ss FF min hold_ff SS min hold_ss FF_shift min hold_ff_shift
      SS_shift min hold_ss_shift} {
    if {$corner ni $::hold_scenes && $corner ne "SS"} {
      dict set figures ${key}_wns 1e6
      dict set figures ${key}_tns 0.0
      continue
    }
    set scene [sta::find_scene $corner]
    dict set figures ${key}_wns [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    dict set figures ${key}_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  set worst [find_timing_paths -path_delay max -corner SS -group_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    dict set figures setup_ss_endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
  }
  dict set figures slew_ss [violators -max_slew SS]
  dict set figures capacitance_ss [violators -max_capacitance SS]
  dict set figures fanout_ss [violators -max_fanout SS]
  return $figures
}

proc timing_failing {figures} {
  set failing [expr {[dict get $figures setup_ss_wns] < $::eco_setup_margin}]
  foreach key {hold_ff hold_ss hold_ff_shift hold_ss_shift} {
    if {[dict get $figures ${key}_wns] < $::hold_margin} {
      set failing 1
    }
  }
  return $failing
}

# Setup and hold under every estimate that the ECO repairs on.
proc coupled_failing {} {
  expr {[timing_failing $::coupled] || ($::eco_forecast && [timing_failing $::forecast])}
}

proc still_failing {figures} {
  expr {[timing_failing $figures] || [dict get $figures slew_ss] > 0
    || [dict get $figures capacitance_ss] > 0 || [dict get $figures fanout_ss] > 0}
}

# BEFORE
extract_routed 10_eco_before
set before [eco_figures]
puts "eco before: $before"
extract_coupled 10_eco_coupled_before
set coupled_before [coupled_figures]
puts "eco before, coupled: $coupled_before"
set forecast_before {}
if {$eco_forecast} {
  set forecast_before [forecast_figures]
  puts "eco before, forecast: $forecast_before"
}

# REPAIR SCOPE
# A repair on the routed layout changes only the nets and cells of what fails. Every other
# net and cell is set dont_touch while it runs, because the repairs otherwise buffer
# thousands of nets that meet their limits, in channels that the router had barely closed.
proc confine {nets insts} {
  set ::confined {}
  foreach net [$::block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend ::confined $net
    }
  }
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $insts [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend ::confined $inst
    }
  }
  puts "eco: repair confined to [dict size $nets] nets and [dict size $insts] cells"
}

# Timing repairs go where they need to, outside the congestion. Cells in it, and their nets,
# are set dont_touch while they run. Confined to the failing paths alone, setup repair had
# sized only some sixty cells a round, since it may not touch the loads beside a path.
proc fence_congestion {} {
  set ::confined {}
  set nets {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch] || ![in_congestion [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend ::confined $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
    lappend ::confined $net
  }
  puts "eco: timing repair fenced off [llength $::confined] cells and nets in congestion"
}

# Hold repair that may only add delay cells. Allowed to resize, it turned port and slew
# buffers on the lane buses into delay cells, whose slews then reached 960 ps.
proc hold_cells_only {} {
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::confined $inst
    }
  }
}

proc release {} {
  foreach object $::confined {
    $object setDoNotTouch 0
  }
  set ::confined {}
}

# CONGESTION
# Cells in or next to the places where global routing left the most overflow are kept out
# of the limits repair, and out of the timing repairs unless the block's settings let them
# in. The router closed those places only by detours, and new buffers there had once left
# thousands of violations that it could not clear. A place is a square of 5 um, and it is
# left out where its gcells lacked 20 tracks or more in all.
set congestion_bin 5.0                  ;# um
set congestion_limit 20                 ;# tracks
set dbu [$block getDbUnitsPerMicron]
set overflow {}
# Global routing writes its report only where overflow is left.
set congestion_report $reports/8_congestion_final.rpt
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  foreach {match capacity usage x y} [regexp -all -inline {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\)} [read $channel]] {
    dict incr overflow [expr {int($x / $congestion_bin)}],[expr {int($y / $congestion_bin)}] [expr {$usage - $capacity}]
  }
  close $channel
}
set congested {}
dict for {bin tracks} $overflow {
  if {$tracks < $congestion_limit} continue
  lassign [split $bin ,] i j
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      dict set congested [expr {$i + $di}],[expr {$j + $dj}] 1
    }
  }
}
puts "eco: [dict size $congested] squares of $congestion_bin um left out for congestion"

set congestion_kept 1
proc in_congestion {cell_name} {
  if {!$::congestion_kept} {
    return 0
  }
  set inst [$::block findInst $cell_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  lassign [$inst getLocation] x y
  set i [expr {int($x / $::dbu / $::congestion_bin)}]
  set j [expr {int($y / $::dbu / $::congestion_bin)}]
  dict exists $::congested $i,$j
}

# The net of a pin and the cells that drive it, unless one of the net's cells lies in
# congestion.
proc add_pin_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    return
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return
  }
  set drivers {}
  foreach net_pin [get_pins -quiet -of_objects $net] {
    set cell [get_full_name [get_cells -of_objects $net_pin]]
    if {[in_congestion $cell]} {
      dict set ::left $pin_name 1
      return
    }
    if {[get_property $net_pin direction] eq "output"} {
      lappend drivers $cell
    }
  }
  dict set ::scope_nets [get_full_name $net] 1
  foreach cell $drivers {
    dict set ::scope_insts $cell 1
  }
}

# Pins over a limit, or within its margin, at SS.
proc limit_scope {check margin} {
  with_output_to_variable text { report_check_types $check -corner SS -max_count 100000 }
  foreach line [split $text \n] {
    lassign $line pin limit value
    if {[string is double -strict $limit] && [string is double -strict $value]
        && $value > (1.0 - $margin / 100.0) * $limit} {
      add_pin_net $pin
    }
  }
}

# The data path of every endpoint under the slack, startpoint's clock pin excluded.
proc path_scope {delay corner slack} {
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $slack] {
    set start [get_full_name [$path_end startpoint]]
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {$name eq $start} break
      add_pin_net $name
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && ![in_congestion [get_full_name $cell]]} {
        dict set ::scope_insts [get_full_name $cell] 1
      }
    }
  }
}

# The data paths from input ports and to output ports under the slack.
proc macro_path_scope {slack} {
  if {![info exists ::bank_macro]} return
  set macros [get_cells -quiet -filter "ref_name == $::bank_macro" *]
  if {![llength $macros]} {
    error "no instance of $::bank_macro"
  }
  foreach path_end [find_timing_paths -from $macros -path_delay max -corner SS -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $slack] {
    foreach pin [[$path_end path] pins] {
      add_pin_net [get_full_name $pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $cell ref_name] ne $::bank_macro && ![in_congestion [get_full_name $cell]]} {
        dict set ::scope_insts [get_full_name $cell] 1
      }
    }
  }
}
proc port_path_scope {slack} {
  foreach ports [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    foreach path_end [find_timing_paths {*}$ports -path_delay max -corner SS -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $slack] {
      foreach pin [[$path_end path] pins] {
        add_pin_net [get_full_name $pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && ![in_congestion [get_full_name $cell]]} {
          dict set ::scope_insts [get_full_name $cell] 1
        }
      }
    }
  }
}

# A cell that changed only its threshold flavor keeps its layout, so its wires stay.
proc layout_name {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}
}

proc unwired_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}

proc destroy_wires {net_names} {
  foreach name $net_names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_eco {name} {
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -output_drc $::reports/10_eco_drc_$name.rpt -verbose 1
}

# Signal nets of the router's violations. Violations without a signal net, such as supply
# straps against a partition's obstruction, come from the floorplan and are counted apart.
proc violation_nets {report} {
  set nets {}
  set others 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set signal {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend signal $name
      }
    }
    if {[llength $signal]} {
      lappend nets {*}$signal
    } else {
      incr others
    }
  }
  close $channel
  list [lsort -unique $nets] $others
}

# DRIVERS FOR THEIR LOAD
# Setup repair sizes for the period's price in area, and under the crosstalk forecast it
# left buffers of size 2 and 3 driving 11 to 18 fF of bus wire, where a buffer of size 8
# gained 108 ps on one path. On the worst path of each endpoint under the margin, every
# buffer, inverter and scan flip-flop is therefore given at least the size that its load
# calls for, in the low threshold flavor. The rotators' select cells are sized so too, since
# a size 1 select that ends a rotator's chain drove 11 fF to its register at a 174 ps slew.
set driver_sizes {
  BUF {6 4 10 6f 16 8 25 12f}
  INV {6 4 10 6 16 8 25 11}
  SDFH {4 2 8 3 12 4}
  AO32 {6 2}
  AO22 {6 2}
  AO21 {6 2}
}
# A port's delay counts from a reference register that the constraints choose when they are
# read, and sign-off, reading them on the final layout, chose one whose clock came 20 ps
# later. Paths from and to ports are therefore sized with a wider margin.
set port_margin 30                      ;# ps
proc size_drivers {margin} {
  set resized 0
  set seen {}
  set path_ends [find_timing_paths -path_delay max -corner SS -group_path_count 300 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $margin]
  foreach ports [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    lappend path_ends {*}[find_timing_paths {*}$ports -path_delay max -corner SS -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$margin + $::port_margin}]]
  }
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    with_output_to_variable text {
      report_checks -path_delay max -corner SS -to $endpoint -fields {cap slew} -digits 2
    }
    foreach {match load inst master} [regexp -all -inline -line \
        {^\s+([\d.]+)\s+[\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)$} $text] {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {![regexp {^(BUF|INV|SDFH|AO32|AO22|AO21)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast flavor]} continue
      set wanted ""
      foreach {least target} [dict get $::driver_sizes $kind] {
        if {$load >= $least} {
          set wanted $target
        }
      }
      if {$wanted eq "" || [string trimright $wanted f] <= $size} continue
      replace_cell $inst ${kind}x${wanted}_ASAP7_75t_L
      incr resized
    }
  }
  puts "eco: $resized drivers sized for their load"
}

# HOLD CELLS AT PINS
# Hold repair can leave an endpoint that it will not pay for, such as a partition's lane bus
# pin at FF under the forecast in shift mode. Each endpoint still under the hold margin gets
# a delay cell in front of its pin, where the setup slack there covers the cell's delay at SS
# with the setup margin to spare. That slack is read with every coupling doubled, the
# specification's setup bound, because under the forecast the flow's own limits on the lane
# routes read below zero where the sign-off constraints leave hundreds of ps. A pin with too
# little room for the delay cell gets a small buffer, and later rounds add more where the
# miss remains.
set pin_hold_cells {HB1xp67_ASAP7_75t_R 80 BUFx2_ASAP7_75t_L 20}   ;# cell, delay in ps at SS
proc hold_cells_at_pins {hold_view} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach scene $::hold_scenes {
    foreach path_end [find_timing_paths -path_delay min -corner $scene -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::hold_margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {$name in $pins || [get_ports -quiet $name] ne ""} continue
      lappend pins $name
    }
  }

  if {$::eco_timing_view eq "coupled"} {
    timing_view doubled
  }
  set added 0
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} continue
    set cell ""
    foreach {candidate delay} $::pin_hold_cells {
      if {$setup >= $delay + $::eco_setup_margin} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pin -net_name hold_pin
    incr added
  }
  timing_view $hold_view
  puts "eco: $added delay cells at hold endpoints"
}

# DELAY CELLS ON LONG WIRES
# Earlier hold repair turned port buffers and repeaters of the lane buses into delay cells
# that drive long wires, and crosstalk brings such a cell's slow edge forward by up to half
# its delay. Every delay cell whose loads spread over more than the span of a moved delay
# cell becomes a buffer again, and hold repair then puts its delay next to the loads.
set long_wire_buffer BUFx4_ASAP7_75t_R
proc delay_cells_off_long_wires {} {
  set dbu [$::block getDbUnitsPerMicron]
  set swapped 0
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::hold_cells [[$inst getMaster] getName]] < 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach other [concat [$net getITerms] [$net getBTerms]] {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] < 2} continue
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= $::hold_load_span * $dbu} continue
    replace_cell [$inst getName] $::long_wire_buffer
    incr swapped
  }
  puts "eco: $swapped delay cells on long wires made buffers"
}

# ROUNDS
# Each round repairs what fails, places and routes the changes, and extracts again. The
# limits are repaired on the flow's own extraction, as sign-off reads them, and setup and
# hold on the coupled one. The block's settings choose the scope of the timing repairs:
# the failing paths alone (paths), or everything outside the congestion (fence).
set eco_rounds $eco_round_limit
set rounds_run 0
set changed_total 0
set flavor_swaps_total 0
set removed_total 0
set left_limits 0
set left_paths 0
set rerouted 0
set signal_violations 0
set other_violations 0
set coupled $coupled_before
set forecast $forecast_before
set plain $before
set plain_spef $flow_dir/10_eco_before.spef
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {![still_failing $plain] && ($eco_timing_view ne "coupled" || ![coupled_failing])} break
  incr rounds_run

  # Every cell's master and place and every signal pin's net, to find what the repairs change.
  set cells_before {}
  set pin_nets_before {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells_before $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pin_nets_before $name/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }

  if {$round == 1 && $eco_hold_at_loads} {
    delay_cells_off_long_wires
  }

  set_global_routing_layer_adjustment M2 $route_adjustment_m2
  set_global_routing_layer_adjustment M3 $route_adjustment_m3
  set_global_routing_layer_adjustment M4-$max_routing_layer $route_adjustment_upper
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  global_route -start_incremental

  # Limits first, since a slow edge on a long wire also costs setup. Where the block's timing
  # repairs go into the congestion, so do these, since a delay cell added there in an
  # earlier round can drive its wire within the margin of the slew limit.
  read_spef $plain_spef
  set congestion_kept [expr {!$eco_timing_in_congestion}]
  set left {}
  set scope_nets {}
  set scope_insts {}
  limit_scope -max_slew $eco_slew_margin
  limit_scope -max_capacitance $eco_cap_margin
  limit_scope -max_fanout 0
  confine $scope_nets $scope_insts
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  release
  set congestion_kept 1
  set left_limits [dict size $left]

  # Setup at SS with the couplings doubled, then hold at both corners with them removed, then
  # both again under the forecast. Hold repair keeps the setup that it sees there, and a
  # setup miss that it leaves is the next round's.
  set views {plain plain}
  if {$eco_timing_view eq "coupled"} {
    set views {doubled removed}
    if {$eco_forecast} {
      lappend views forecast forecast
    }
  }
  foreach {setup_view hold_view} $views {
    timing_view $setup_view
    if {$eco_repair_scope eq "paths"} {
      set congestion_kept [expr {!$eco_timing_in_congestion}]
      set scope_nets {}
      set scope_insts {}
      path_scope max SS $eco_setup_margin
      confine $scope_nets $scope_insts
      repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
      release
      if {$eco_size_drivers} {
        size_drivers $eco_setup_margin

        # Port paths are repaired to the wider margin too, with buffers, since a long wire
        # from a port can be cut where no driver is small.
        set scope_nets {}
        set scope_insts {}
        port_path_scope [expr {$eco_setup_margin + $port_margin}]
        if {[dict size $scope_nets]} {
          confine $scope_nets $scope_insts
          repair_timing -setup -setup_margin [expr {$eco_setup_margin + $port_margin}]
          release
        }

        # Paths from the SRAMs' outputs are repaired with buffers as well, because a bank
        # output drives its 80 to 95 fF of wire to the first mux level alone, and with every
        # coupling doubled that wire and the first mux can take 460 ps.
        set scope_nets {}
        set scope_insts {}
        macro_path_scope $eco_setup_margin
        if {[dict size $scope_nets]} {
          confine $scope_nets $scope_insts
          repair_timing -setup -setup_margin $eco_setup_margin
          release
        }
      }

      # A change of threshold flavor keeps a cell's layout and wires, so it may also be made
      # in the congestion, where the paths through the corner region keep their slowest cells.
      if {$eco_flavor_swaps} {
        set congestion_kept 0
        set scope_nets {}
        set scope_insts {}
        path_scope max SS $eco_setup_margin
        confine $scope_nets $scope_insts
        if {$eco_slvt_swaps} {
          unset_dont_use $slvt_cells
          set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $slvt_cells]
        }
        repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
        if {$eco_slvt_swaps} {
          set_dont_use $slvt_cells
        }
        release
        set congestion_kept [expr {!$eco_timing_in_congestion}]
      }

      timing_view $hold_view
      set scope_nets {}
      set scope_insts {}
      foreach scene $hold_scenes {
        path_scope min $scene $hold_margin
      }
      confine $scope_nets [expr {$eco_hold_resize ? $scope_insts : {}}]
      repair_hold -hold_margin $hold_margin
      release
      if {$hold_view eq [lindex $views end]} {
        hold_cells_at_pins $hold_view
      }
      set congestion_kept 1
    } else {
      fence_congestion
      repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
      if {$eco_size_drivers} {
        release
        size_drivers $eco_setup_margin
        fence_congestion
      }
      timing_view $hold_view
      if {!$eco_hold_resize} {
        hold_cells_only
      }
      repair_hold -hold_margin $hold_margin
      release
    }
  }
  timing_view [lindex $views 1]
  set left_paths [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]

  # CHANGES
  set changed {}
  set touched_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
      dict set changed $name $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master_name} {
      if {[layout_name [lindex [dict get $cells_before $name] 0]] eq [layout_name $master_name]} {
        incr flavor_swaps_total
      } else {
        dict set changed $name $inst
      }
    }
  }
  foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_total
    }
  }
  incr changed_total [dict size $changed]

  # LEGALIZATION
  # Unchanged cells are locked, so that only new and resized cells move and the routed wires
  # of all others stay valid.
  if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # TOUCHED NETS
  # A net is routed again where one of its pins moved, changed cell or changed net.
  foreach inst [dict values $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
  dict for {pin net_name} $pin_nets_before {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      if {[$block findNet $net_name] ne "NULL"} {
        dict set touched_nets $net_name 1
      }
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      if {[$block findNet $net_name] ne "NULL"} {
        dict set touched_nets $net_name 1
      }
    } elseif {[$net getName] ne $net_name} {
      dict set touched_nets [$net getName] 1
      if {[$block findNet $net_name] ne "NULL"} {
        dict set touched_nets $net_name 1
      }
    }
  }
  dict for {name cell} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $cell 1 3]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched_nets [$net getName] 1
        }
      }
    }
  }

  # A repair removes the detailed wires of each net that it changes, which the comparison
  # above can miss, so every signal net left without wires is routed again too.
  foreach name [unwired_nets] {
    dict set touched_nets $name 1
  }

  # ROUTING
  if {[dict size $touched_nets]} {
    destroy_wires [dict keys $touched_nets]
    incr rerouted [dict size $touched_nets]
    global_route -end_incremental -congestion_report_file $reports/10_eco_congestion_$round.rpt
    route_eco ${round}_1
    lassign [violation_nets $reports/10_eco_drc_${round}_1.rpt] nets other_violations
    set signal_violations [llength $nets]

    # The router can stop on pins without access on nets that were not touched. Their wires
    # are taken out and the route is run once more.
    if {$signal_violations} {
      puts "eco: [llength $nets] signal nets with violations, routed again"
      destroy_wires $nets
      incr rerouted [llength $nets]
      route_eco ${round}_2
      lassign [violation_nets $reports/10_eco_drc_${round}_2.rpt] nets other_violations
      set signal_violations [llength $nets]
    }
  } else {
    global_route -end_incremental
  }
  if {$signal_violations} break

  extract_routed 10_eco_round$round
  set plain_spef $flow_dir/10_eco_round$round.spef
  set plain [eco_figures]
  puts "eco round $round: $plain"
  extract_coupled 10_eco_coupled_round$round
  set coupled [coupled_figures]
  puts "eco round $round, coupled: $coupled"
  if {$eco_forecast} {
    set forecast [forecast_figures]
    puts "eco round $round, forecast: $forecast"
  }
  if {![dict size $touched_nets]} break
}

set unwired [unwired_nets]
if {[llength $unwired]} {
  error "[llength $unwired] signal nets have no wires after the ECO, the first [lindex $unwired 0]"
}
save_stage 10_eco

# AFTER
extract_routed 10_eco
set after [eco_figures]
puts "eco after: $after"
extract_coupled 10_eco_coupled
set coupled_after [coupled_figures]
puts "eco after, coupled: $coupled_after"
set forecast_after {}
if {$eco_forecast} {
  set forecast_after [forecast_figures]
  puts "eco after, forecast: $forecast_after"
  forecast_off
}
read_spef $flow_dir/10_eco.spef

# REPORT
set report [open $reports/10_eco.rpt w]
puts $report "ECO on 9_detail_route of $block_name, setup margin $eco_setup_margin ps, hold margin $hold_margin ps, slew margin $eco_slew_margin %"
puts $report "coupled: every coupling between nets doubled for setup and removed for hold"
puts $report "forecast: the router's crosstalk forecast on the extraction with every coupling"
puts $report ""
puts $report [format "%-30s %10s %10s %10s %10s %10s %10s" figure before after "coupled" "coupled" "forecast" "forecast"]
puts $report [format "%-30s %10s %10s %10s %10s %10s %10s" "" "" "" before after before after]
foreach {key label} {
  setup_ss_wns "setup WNS at SS (ps)"
  setup_ss_tns "setup TNS at SS (ps)"
  hold_ff_wns "hold WNS at FF (ps)"
  hold_ff_tns "hold TNS at FF (ps)"
  hold_ss_wns "hold WNS at SS (ps)"
  hold_ss_tns "hold TNS at SS (ps)"
  hold_ff_shift_wns "shift hold WNS at FF (ps)"
  hold_ss_shift_wns "shift hold WNS at SS (ps)"
} {
  set line [format "%-30s %10.1f %10.1f %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key] \
    [dict get $coupled_before $key] [dict get $coupled_after $key]]
  if {$eco_forecast} {
    append line [format " %10.1f %10.1f" [dict get $forecast_before $key] [dict get $forecast_after $key]]
  }
  puts $report $line
}
foreach {key label} {
  slew_ss "max slew pins at SS"
  capacitance_ss "max capacitance pins at SS"
  fanout_ss "max fanout pins at SS"
} {
  puts $report [format "%-28s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
puts $report ""
puts $report "rounds: $rounds_run of $eco_rounds"
puts $report "cells added or resized: $changed_total, flavor swaps: $flavor_swaps_total, removed: $removed_total"
puts $report "squares of $congestion_bin um left out for congestion: [dict size $congested]"
puts $report "pins over a limit left in congestion, last round: $left_limits"
puts $report "hold endpoints below 0 with the couplings removed, last round: $left_paths"
puts $report "nets routed again: $rerouted"
puts $report "router violations on signal nets: $signal_violations"
puts $report "router violations without a signal net: $other_violations"
close $report
puts [read [set channel [open $reports/10_eco.rpt]]]
close $channel

stage_reports 10_eco

if {$signal_violations} {
  error "eco: $signal_violations signal nets with router violations, see the route reports 10_eco_drc_*.rpt"
}
