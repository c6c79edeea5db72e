set fast_corner 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set report [open $::env(REPORT) a]
proc result {text} {
  puts $text
  puts $::report $text
}
proc cannot_run {text} {
  result "$::block_name $::mode: cannot run, $text"
  result FAIL
  exit 2
}

foreach name {DATABASE SDC COUPLING_EXTRACT FORECAST_HOOK} {
  if {![file exists $::env($name)]} {
    cannot_run "no file $::env($name)"
  }
}

# The constraints of the mode exactly as sign-off reads them, without the flow's own
# additions (the free scan enable and the path delays on the transport routes).
read_db $::env(DATABASE)
with_output_to_variable messages { read_sdc $::env(SDC) }
puts -nonewline $messages
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $messages]
# The fast library's XOR and XNOR cells lack one arc group that the slow library has, and
# shift mode's constant resets reach the partitions' pins, inside which their views hold no
# gates to carry them. The partition's own run times its inside in that mode.
set faults [lsearch -all -inline -not $faults {\[WARNING STA-1122\]*}]
set faults [lsearch -all -inline -not $faults {\[WARNING STA-3793\]*}]
if {[llength $faults]} {
  cannot_run "[llength $faults] faults in [file tail $::env(SDC)]: [lindex $faults 0]"
}

# EXTRACTION
# The layout is extracted again with the coupling of every pair of nets, on every layer and
# down to the smallest, into a file of its own. The hook sets coupling_totals (fF).
set spef $::env(COUPLING_SPEF)
file delete $spef
if {[catch {source $::env(COUPLING_EXTRACT)} message]} {
  cannot_run "extraction: $message"
}
foreach key {wire coupled unnamed} {
  if {![dict exists $coupling_totals $key] || ![string is double -strict [dict get $coupling_totals $key]]} {
    cannot_run "extraction gave no $key capacitance"
  }
}
if {![file exists $spef] || [dict get $coupling_totals coupled] <= 0} {
  cannot_run "extraction gave no coupling between nets"
}
result [format "%s %s: wire %.1f pF, %.1f%% of it coupled between nets and %.1f%% to metal without a net" \
  $block_name $mode [expr {[dict get $coupling_totals wire] / 1000.0}] \
  [expr {100.0 * [dict get $coupling_totals coupled] / [dict get $coupling_totals wire]}] \
  [expr {100.0 * [dict get $coupling_totals unnamed] / [dict get $coupling_totals wire]}]]

# Every driver with a load must have parasitics, or its net would time as an ideal wire.
proc unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $text -> listed section]} {
    cannot_run "cannot read the parasitic annotation report: [string range $text 0 200]"
  }
  if {[llength $section] != $listed} {
    cannot_run "read [llength $section] of $listed unannotated drivers"
  }
  set loaded {}
  foreach name $section {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      cannot_run "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $name
    }
  }
  return $loaded
}

# TIMING
# Each check is read at one corner over every endpoint of the level: the worst slack, the
# endpoints below 0, grouped by register or pin with bit and unit numbers taken out, and the
# worst endpoints.
set checks {
  setup_SS max SS
  hold_SS min SS
  hold_FF min FF
}

proc endpoint_group {name} {
  regsub -all {[0-9]+} [regsub -all {\[[0-9]+\]} $name ""] N
}

proc measure {label} {
  foreach {check delay corner} $::checks {
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      cannot_run "$label: no $check path is timed"
    }
    set worst_slack [get_property [lindex $worst 0] slack]
    if {![string is double -strict $worst_slack] || abs($worst_slack) > 1e6} {
      cannot_run "$label: $check slack $worst_slack"
    }
    set failing [dict create]
    set groups [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $failing $endpoint]} continue
      dict set failing $endpoint [get_property $path slack]
      dict incr groups [endpoint_group $endpoint]
    }
    dict set ::results $label $check [dict create worst $worst_slack \
      endpoint [get_full_name [get_property [lindex $worst 0] endpoint]] failing $failing groups $groups]
  }
}

proc check_line {label check} {
  set values [dict get $::results $label $check]
  format "%-9s %-10s %+8.1f ps %6d below 0  %s" $check $label [dict get $values worst] \
    [dict size [dict get $values failing]] [dict get $values endpoint]
}

proc paths_report {label check file} {
  lassign [dict get {setup_SS {max SS} hold_SS {min SS} hold_FF {min FF}} $check] delay corner
  puts $file "\n==== $label, $check"
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1
  }
  puts $file $text
}

set results [dict create]
set paths [open $::env(PATHS_REPORT) w]

read_spef $spef
set loaded [unannotated_loads]
if {[llength $loaded]} {
  cannot_run "[llength $loaded] drivers with loads have no parasitics, the first: [lindex $loaded 0]"
}
measure extracted

# Every neighbour switching against the wire for setup and with it for hold. The factor
# applies to every coupling, the clock nets' too.
read_spef -coupling_reduction_factor 2 $spef
measure doubled
paths_report doubled setup_SS $paths
read_spef -coupling_reduction_factor 0 $spef
measure removed
paths_report removed hold_SS $paths
paths_report removed hold_FF $paths

# The router's crosstalk forecast on the extracted couplings, which weighs each neighbour by
# its timing window and the victim's own edge. The hook times it through measure, as the
# label forecast, after a control run without its crosstalk terms that must agree with the
# extracted timing.
read_spef $spef
if {[catch {source $::env(FORECAST_HOOK)} message]} {
  cannot_run "forecast: $message"
}
if {![dict exists $results forecast]} {
  cannot_run "the forecast gave no timing"
}
# The hook leaves the forecast off, so it is turned on again for the paths of its section.
forecast_on
paths_report forecast setup_SS $paths
paths_report forecast hold_SS $paths
paths_report forecast hold_FF $paths
forecast_off
close $paths

# REPORT
# Setup at SS with the couplings doubled, hold at SS and FF with them removed, and all three
# under the forecast must meet at every endpoint.
set judged {doubled setup_SS removed hold_SS removed hold_FF forecast setup_SS forecast hold_SS forecast hold_FF}
result [format "%-9s %-10s %11s %15s  %s" check timing worst endpoints "worst endpoint"]
foreach {label checks} {extracted {setup_SS hold_SS hold_FF} doubled setup_SS removed {hold_SS hold_FF}
    forecast {setup_SS hold_SS hold_FF}} {
  foreach check $checks {
    result [check_line $label $check]
  }
}

set misses 0
foreach {label check} $judged {
  set values [dict get $results $label $check]
  set pass [expr {[dict get $values worst] >= 0}]
  incr misses [expr {!$pass}]
  set groups [lsort -integer -decreasing -stride 2 -index 1 [dict get $values groups]]
  set shown [lmap {group count} [lrange $groups 0 15] {format "%s %d" $group $count}]
  set estimate [expr {$label eq "forecast" ? "forecast" : "couplings $label"}]
  result [format "%s %s %s, %s: %s%s" $block_name $mode $check $estimate [expr {$pass ? "pass" : "FAIL"}] \
    [expr {[llength $shown] ? " ([join $shown {, }])" : ""}]]
}
result "paths: $::env(PATHS_REPORT)"
result [expr {$misses ? "FAIL" : "PASS"}]
close $report
exit [expr {$misses ? 1 : 0}]
