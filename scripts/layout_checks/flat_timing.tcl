set block_name $::env(BLOCK)
source $::env(PROJECT_DIR)/flow/$block_name/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set partition $::env(PARTITION)
set report [open $::env(REPORT) a]
proc result {text} {
  puts $text
  puts $::report $text
}
proc cannot_run {text} {
  result "flat $::mode $::corner: cannot run, $text"
  result FAIL
  exit 2
}

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![file exists $::env($name)]} {
    cannot_run "no file $::env($name)"
  }
}

# NETLISTS
# The partition is linked from its own netlist as a module of the top, so its Liberty view
# is not read. Without LEF the design is linked from Liberty alone.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $block_name
set copies [get_cells -quiet * -filter "ref_name == $partition"]
if {![llength $copies]} {
  cannot_run "the top holds no $partition"
}

# Every cell with signal pins must have a Liberty view. Taps, fill and decaps have none.
set unmapped {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend unmapped [get_full_name $cell]
  }
}
if {[llength $unmapped]} {
  cannot_run "[llength $unmapped] cells have no Liberty view, the first: [lindex $unmapped 0]"
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}

# Nets without parasitics would time as ideal wires, so every driver with a load must have
# them. A driver whose net has no load, such as an unused full adder output, has no wire
# and needs none. The router's estimates leave out a few nets, which is only reported when
# the parasitics are marked as estimates.
set estimated $::env(ESTIMATED_PARASITICS)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  cannot_run "cannot read the parasitic annotation report: [string range $annotation 0 200]"
}
set unannotated 0
set unloaded 0
set section [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1]
foreach name $section {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    cannot_run "cannot find the unannotated driver $name"
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  if {[llength $loads] || [llength $ports]} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded != $listed} {
  cannot_run "read $unannotated loaded and $unloaded unloaded drivers of $listed unannotated"
}
result "flat $mode $corner: $unloaded drivers without parasitics have no load"
if {$unannotated && !$estimated} {
  cannot_run "$unannotated drivers have no parasitics"
}
if {$estimated} {
  result "flat $mode $corner: parasitics are estimates, $unannotated drivers have none"
}

# CONSTRAINTS
# The top's constraints for the mode, then any that only the flat design needs, such as the
# exceptions of crossings inside the partition. A warning while they are read means that one
# of them matched nothing or did nothing, so it stops the check.
set ::clock_tree_built 1
set constraints [concat $::env(SDC) $::env(EXTRA_SDC)]
set messages ""
foreach sdc $constraints {
  if {![file exists $sdc]} {
    cannot_run "no file $sdc"
  }
  with_output_to_variable read_messages { read_sdc $sdc }
  append messages $read_messages
}
puts -nonewline $messages
result "flat $mode $corner: constraints [lmap sdc $constraints {file tail $sdc}]"
set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $messages]

# The first timing update also reduces the parasitics, and what it finds in them is not a
# fault of the constraints. Loads cut off from their driver are shown.
foreach fault [lsearch -all -inline $faults {*STA-3192*}] {
  result "flat $mode $corner: $fault"
}
set faults [lsearch -all -inline -not $faults {*STA-3192*}]
set faults [lsearch -all -inline -not $faults {*STA-3366*}]
if {[llength $faults]} {
  cannot_run "[llength $faults] faults in the constraints, the first: [lindex $faults 0]"
}
set_propagated_clock [all_clocks]

# UNCONSTRAINED ENDPOINTS
# A pin of a spare flip-flop (the settings' spare prefix, in either level) on a spare tie
# cell is counted apart, though the router's timer takes such pins for constants and does not
# list them. So is an input port that drives nothing: the netlist reader gives it a net, and
# the timer then lists it in functional mode (ahb_htrans[0], which the AHB slave does not
# read). Any other unconstrained endpoint fails the check.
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
proc is_unread_input {name} {
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  expr {[llength $port] == 1 && [get_property $port direction] eq "input" &&
        ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]}
}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set listing 0
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: .*unconstrained endpoints?\.$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unconstrained $pin
  } elseif {[string trim $line] ne ""} {
    cannot_run "unparsed line from the constraint check: $line"
  }
}
set spare_endpoints 0
set unread_inputs {}
set others {}
foreach pin $unconstrained {
  if {[is_spare_endpoint $pin $spare_prefix]} {
    puts "flat $mode $corner: spare endpoint $pin"
    incr spare_endpoints
  } elseif {[is_unread_input $pin]} {
    lappend unread_inputs $pin
  } else {
    lappend others $pin
  }
}
set misses [expr {[llength $others] > 0}]
set unread_list [expr {[llength $unread_inputs] ? " ([join $unread_inputs {, }])" : ""}]
set first_other [expr {[llength $others] ? ", the first [lindex $others 0]" : ""}]
set counts [format "%d unconstrained endpoints, %d of them pins of spare flip-flops on their tie cells" \
  [llength $unconstrained] $spare_endpoints]
result [format "flat %s %s: %s, %d unread input ports%s, %d others%s, limit 0 others: %s" $mode $corner $counts \
  [llength $unread_inputs] $unread_list [llength $others] $first_other [expr {$misses ? "FAIL" : "pass"}]]

# SLACK
# Setup and hold, their totals, and the worst path of each.
set paths $::env(PATHS_REPORT)
file mkdir [file dirname $paths]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
result "flat $mode $corner: worst paths of each group in $paths"

foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![string is double -strict $worst] || abs($worst) > 1e9 || ![llength $ends]} {
    cannot_run "no $check path is timed"
  }
  set end [lindex $ends 0]
  set pass [expr {$worst >= 0}]
  incr misses [expr {!$pass}]
  result [format "flat %s %s %s: worst slack %.1f ps, TNS %.1f ps, from %s to %s, limit 0 ps: %s" \
    $mode $corner $check $worst $total [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [expr {$pass ? "pass" : "FAIL"}]]
}

result [expr {$misses ? "FAIL" : "PASS"}]
close $report
exit [expr {$misses ? 1 : 0}]
