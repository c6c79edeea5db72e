set fast_corner 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1

# The constraints as sign-off reads them, in functional mode, without the flow's path delays
# on the transport routes.
read_db $flow_dir/final.odb
read_constraints $::env(SDC_FUNC)

# EXTRACTION WITH COUPLING PAIRS
# The flow's SPEF lists only part of the couplings and grounds the rest. The layout is
# extracted again with the couplings of every pair of nets over all layers, into a file of its
# own. Shapes without a signal net (the supply grid and the obstructions of the partitions and
# memories) are reported apart as unnamed metal.
set spef $::env(COUPLING_SPEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -pairs
write_spef $spef
read_spef -keep_capacitive_coupling $spef

# TRANSPORT PINS
# The partition's core ports, as its own constraints list them
set inputs {fill_pop degrade realign_toggle dec_in_* dec_read_buffer dec_read_row*}
set outputs {fill_valid fill_cw_start fill_sf_start fill_data* lane_locked lane_clock_lost lane_alternate overflow_event
  underflow_event dec_out_* dec_read_data*}

set partitions [get_cells u_lane*]
if {[llength $partitions] != 8} {
  error "[llength $partitions] partitions found, 8 expected"
}
set pins {}
foreach partition $partitions {
  foreach pattern [concat $inputs $outputs] {
    set matched [get_pins -quiet [get_full_name $partition]/$pattern]
    if {[llength $matched] == 0} {
      error "no pin [get_full_name $partition]/$pattern"
    }
    lappend pins {*}$matched
  }
}

# Nets that the drivers of a path drive, from the launching register to the capturing one
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return $nets
}

proc worst_path {pin delay} {
  if {$delay eq "max"} {
    return [find_timing_paths -through $pin -path_delay max -corner SS]
  }
  return [find_timing_paths -through $pin -path_delay min]
}

set timed {}
set untimed {}
set path_nets [dict create]
foreach pin $pins {
  set path [worst_path $pin max]
  if {$path eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  lappend timed $pin
  dict set path_nets [get_full_name $pin] [path_nets $path]
}
if {[llength $timed] == 0} {
  error "no timed path through the partitions' core ports"
}

# COUPLINGS OF EACH NET
set transport_nets [dict create]
dict for {pin nets} $path_nets {
  foreach net $nets {
    dict lappend transport_nets $net $pin
  }
}

set block [ord::get_db_block]
set slow_corner [sta::cmd_corner]
set coupling [dict create]
foreach net [dict keys $transport_nets] {
  with_output_to_variable text { report_net_couplings [get_nets $net] }
  set lines [split [string trimright $text \n] \n]
  if {![regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} [lindex $lines 0] -> name wire coupled unnamed]
      || $name ne $net} {
    error "unparsed coupling report of $net: [lindex $lines 0]"
  }
  set named 0.0
  set to_transport 0.0
  set neighbour ""
  set neighbour_ff 0.0
  foreach line [lrange $lines 1 end] {
    if {![regexp {^  (\S+) ([0-9.]+)$} $line -> other value]} {
      error "unparsed coupling line of $net: $line"
    }
    set named [expr {$named + $value}]
    if {[dict exists $transport_nets $other]} {
      set to_transport [expr {$to_transport + $value}]
    }
    if {$value > $neighbour_ff} {
      set neighbour $other
      set neighbour_ff $value
    }
  }
  # Parts are printed to 0.1 aF, so their sum may stray by that much a line. The coupling to
  # unnamed metal comes on top of the named parts.
  if {abs($named - $coupled) > 0.0001 * [llength $lines] + 0.001} {
    error "couplings of $net add up to $named fF, not $coupled fF"
  }
  set coupled [expr {$coupled + $unnamed}]
  set db_net [$block findNet $net]
  set wire_shapes [$db_net getWire]
  set length [expr {$wire_shapes eq "NULL" ? 0.0 : [$wire_shapes getLength] / double([$block getDefUnits])}]
  set pin_ff [expr {[[get_nets $net] pin_capacitance $slow_corner max] * 1e15}]
  dict set coupling $net [dict create wire $wire pin $pin_ff coupled $coupled unnamed $unnamed \
    transport $to_transport neighbour $neighbour neighbour_ff $neighbour_ff length $length]
}
if {[dict size $coupling] == 0} {
  error "no net on the transport paths"
}
set unrouted [dict keys [dict filter $coupling script {net values} {expr {[dict get $values length] == 0}}]]
if {[llength $unrouted]} {
  error "[llength $unrouted] nets on the transport paths have no routed wire: [lrange $unrouted 0 9]"
}
set uncoupled [dict keys [dict filter $coupling script {net values} {expr {[dict get $values coupled] == 0}}]]
if {[llength $uncoupled] == [dict size $coupling]} {
  error "no net on the transport paths is coupled to another"
}

# TIMING
# Every transport pin is timed as extracted, with the named couplings doubled and removed
# (every neighbour switching against the wire or with it, clock nets included, while unnamed
# metal stays grounded), and with the router's crosstalk forecast.
proc slacks {label} {
  foreach delay {max min} {
    foreach pin $::timed {
      set path [worst_path $pin $delay]
      if {$path eq ""} {
        error "$label: no $delay path through [get_full_name $pin]"
      }
      dict set ::slack $label $delay [get_full_name $pin] [get_property $path slack]
    }
    dict set ::design $label $delay [list [expr {[sta::worst_slack_cmd $delay] * 1e12}] \
      [sta::endpoint_violation_count $delay]]
    failing_groups $label $delay
  }
}

# Endpoints of the whole top that fail, counted by register or pin with the bit and unit
# numbers taken out
proc failing_groups {label delay} {
  set counts [dict create]
  set corner [expr {$delay eq "max" ? [list -corner SS] : {}}]
  foreach path [find_timing_paths -path_delay $delay {*}$corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set group [regsub -all {[0-9]+} [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] ""] N]
    dict incr counts $group
  }
  dict set ::groups $label $delay [lsort -integer -decreasing -index 1 [lmap {group count} $counts {list $group $count}]]
}

set slack [dict create]
set design [dict create]
set groups [dict create]
slacks extracted

read_spef -coupling_reduction_factor 2 $spef
slacks doubled
read_spef -coupling_reduction_factor 0 $spef
slacks removed
read_spef $spef

# The forecast keeps its other terms neutral, which the control run shows: without its
# crosstalk terms it must give every slack as extracted.
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
slacks control
foreach delay {max min} {
  dict for {pin value} [dict get $slack control $delay] {
    set reference [dict get $slack extracted $delay $pin]
    if {abs($value - $reference) > 0.05} {
      error "forecast without crosstalk moves $delay slack at $pin from $reference to $value ps"
    }
  }
}
set_signoff_parts -crosstalk_terms 1
slacks forecast
set_signoff_aim -off

# REPORT
proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

proc worst {label delay} {
  set worst_pin ""
  set worst_value Inf
  set failing 0
  dict for {pin value} [dict get $::slack $label $delay] {
    if {$value < 0} {
      incr failing
    }
    if {$value < $worst_value} {
      set worst_pin $pin
      set worst_value $value
    }
  }
  list $worst_value $failing $worst_pin
}

set report [open $::env(REPORT) w]
puts $report "layout [file normalize $flow_dir/final.odb], extracted again with coupling pairs"
puts $report [format "transport pins %d, timed %d, not timed %d%s" [llength $pins] [llength $timed] [llength $untimed] \
  [expr {[llength $untimed] ? " ([join [lrange $untimed 0 9] {, }])" : ""}]]

set totals [dict create wire 0.0 pin 0.0 coupled 0.0 unnamed 0.0 transport 0.0 length 0.0]
set shares {}
dict for {net values} $coupling {
  foreach key [dict keys $totals] {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $values $key]}]
  }
  set total [expr {[dict get $values wire] + [dict get $values pin]}]
  if {$total > 0} {
    lappend shares [expr {100.0 * [dict get $values coupled] / $total}]
  }
}
lassign [dict values $totals] wire pin_ff coupled unnamed to_transport length
set net_total [expr {$wire + $pin_ff}]
set to_other [expr {$coupled - $to_transport - $unnamed}]
puts $report [format "nets on the worst setup paths %d, wire %.0f um" [dict size $coupling] $length]
puts $report [format "capacitance %.1f fF (wire %.1f, pins %.1f), coupled %.1f fF (%.1f%%)" \
  $net_total $wire $pin_ff $coupled [expr {100.0 * $coupled / $net_total}]]
puts $report [format "coupled to other transport nets %.1f fF (%.1f%%), to unnamed metal %.1f fF (%.1f%%), to other nets %.1f fF (%.1f%%)" \
  $to_transport [expr {100.0 * $to_transport / $coupled}] $unnamed [expr {100.0 * $unnamed / $coupled}] \
  $to_other [expr {100.0 * $to_other / $coupled}]]
puts $report [format "coupled share of a net: median %.1f%%, 90th percentile %.1f%%, largest %.1f%%" \
  [percentile $shares 0.5] [percentile $shares 0.9] [percentile $shares 1.0]]
set longest [lindex [lsort -real -decreasing -index 1 [lmap {net values} $coupling {list $net [dict get $values length]}]] 0]
puts $report [format "longest net %s, %.1f um, on the path of %s" {*}$longest [lindex [dict get $transport_nets [lindex $longest 0]] 0]]

puts $report "\nmost coupled nets (fF, um)"
puts $report [format "%-12s %-36s %7s %7s %8s %6s %8s  %s" net pin length wire coupled share unnamed "largest neighbour"]
set by_coupling [lsort -real -decreasing -index 1 [lmap {net values} $coupling {list $net [dict get $values coupled]}]]
foreach entry [lrange $by_coupling 0 19] {
  set net [lindex $entry 0]
  set values [dict get $coupling $net]
  set share [expr {100.0 * [dict get $values coupled] / ([dict get $values wire] + [dict get $values pin])}]
  puts $report [format "%-12s %-36s %7.1f %7.2f %8.2f %5.1f%% %8.2f  %s %.2f" $net [lindex [dict get $transport_nets $net] 0] \
    [dict get $values length] [dict get $values wire] [dict get $values coupled] $share [dict get $values unnamed] \
    [dict get $values neighbour] [dict get $values neighbour_ff]]
}

puts $report "\ntransport paths, worst slack (ps) and paths below 0"
puts $report [format "%-10s %-22s %9s %6s  %s" check timing slack below pin]
foreach {delay check labels} {max "setup SS" {extracted doubled forecast} min "hold both" {extracted removed forecast}} {
  foreach label $labels {
    lassign [worst $label $delay] value failing pin
    puts $report [format "%-10s %-22s %+9.1f %6d  %s" $check $label $value $failing $pin]
  }
}

# Largest loss of each timing against the extracted one
foreach {delay label} {max doubled max forecast min removed min forecast} {
  set loss 0.0
  set loss_pin ""
  dict for {pin value} [dict get $slack $label $delay] {
    set change [expr {[dict get $slack extracted $delay $pin] - $value}]
    if {$change > $loss} {
      set loss $change
      set loss_pin $pin
    }
  }
  puts $report [format "largest %s loss, %s: %.1f ps at %s (%+.1f to %+.1f)" [expr {$delay eq "max" ? "setup" : "hold"}] \
    $label $loss $loss_pin [dict get $slack extracted $delay $loss_pin] [dict get $slack $label $delay $loss_pin]]
}

puts $report "\nby partition, worst slack (ps): setup extracted, doubled, forecast; hold extracted, removed, forecast"
foreach partition $partitions {
  set name [get_full_name $partition]
  set outline [[$block findInst $name] getBBox]
  set units [$block getDefUnits]
  set row [format "%-8s (%5.1f, %5.1f)" $name [expr {[$outline xMin] / double($units)}] [expr {[$outline yMin] / double($units)}]]
  foreach {delay label} {max extracted max doubled max forecast min extracted min removed min forecast} {
    set values [dict values [dict filter [dict get $slack $label $delay] key $name/*]]
    append row [format " %+7.1f" [tcl::mathfunc::min {*}$values]]
  }
  puts $report $row
}

# Path sums of the nets on each path
set path_sums [dict create]
foreach pin $timed {
  set name [get_full_name $pin]
  set sums [dict create length 0.0 wire 0.0 pin 0.0 coupled 0.0 unnamed 0.0]
  foreach net [dict get $path_nets $name] {
    foreach key [dict keys $sums] {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $coupling $net $key]}]
    }
  }
  dict set path_sums $name $sums
}

puts $report "\nlongest transport paths: wire (um), coupled share, setup slack (ps) extracted, doubled, forecast"
set by_length [lsort -real -decreasing -index 1 [lmap {name sums} $path_sums {list $name [dict get $sums length]}]]
foreach entry [lrange $by_length 0 11] {
  set name [lindex $entry 0]
  set sums [dict get $path_sums $name]
  puts $report [format "%-32s %7.1f %5.1f%% %+7.1f %+7.1f %+7.1f" $name [dict get $sums length] \
    [expr {100.0 * [dict get $sums coupled] / ([dict get $sums wire] + [dict get $sums pin])}] \
    [dict get $slack extracted max $name] [dict get $slack doubled max $name] [dict get $slack forecast max $name]]
}

puts $report "\nwhole top, worst slack (ps) and endpoints below 0"
foreach label {extracted doubled removed forecast} {
  lassign [dict get $design $label max] setup setup_failing
  lassign [dict get $design $label min] hold hold_failing
  puts $report [format "%-10s setup %+8.1f %5d   hold %+8.1f %5d" $label $setup $setup_failing $hold $hold_failing]
}

puts $report "\nwhole top, endpoints below 0 by register or pin"
foreach {label delay} {doubled max forecast max removed min forecast min} {
  set listed [dict get $groups $label $delay]
  set total [tcl::mathop::+ 0 {*}[lmap entry $listed {lindex $entry 1}]]
  if {$total != [lindex [dict get $design $label $delay] 1]} {
    error "$label $delay: [lindex [dict get $design $label $delay] 1] endpoints fail, $total listed"
  }
  set shown [lmap entry [lrange $listed 0 7] {format "%s %d" {*}$entry}]
  puts $report [format "%-9s %-5s %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] [join $shown ", "]]
}
close $report

# Every timed path, for sorting
set table [open $::env(TABLE) w]
puts $table [join {pin length_um wire_fF coupled_fF unnamed_fF setup_extracted setup_doubled setup_forecast
  hold_extracted hold_removed hold_forecast} \t]
dict for {name sums} $path_sums {
  set row [list $name {*}[lmap key {length wire coupled unnamed} {format %.2f [dict get $sums $key]}]]
  foreach {delay label} {max extracted max doubled max forecast min extracted min removed min forecast} {
    lappend row [format %.1f [dict get $slack $label $delay $name]]
  }
  puts $table [join $row \t]
}
close $table
