set fast_corner 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1

# The router's crosstalk forecast against the static estimates at its worst endpoints, on
# the final layout in functional mode. The forecast is timed twice, on the extracted
# couplings and on the same file with every coupling removed, which shows how much of its
# loss rests on the couplings that the layout has.
read_db $flow_dir/final.odb
read_sdc $::env(SDC_FUNC)
set spef $::env(COUPLING_SPEF)
source $::env(COUPLING_EXTRACT)

proc endpoint_slacks {delay corner endpoints} {
  set slacks {}
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports $endpoint]
    }
    set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {$path eq ""} {
      error "no $delay path to $endpoint"
    }
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc forecast_on {factor} {
  read_spef -coupling_reduction_factor $factor $::spef
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
}

set report [open $::env(REPORT) w]
foreach {delay corner check} {max SS setup min FF hold} {
  forecast_on 1
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set endpoints [lrange $endpoints 0 11]
  set forecast [endpoint_slacks $delay $corner $endpoints]
  with_output_to_variable worst_path {
    report_checks -path_delay $delay -corner $corner -to [lindex $endpoints 0] -format full_clock_expanded -fields {cap slew} -digits 1
  }
  forecast_on 0
  set forecast_uncoupled [endpoint_slacks $delay $corner $endpoints]
  set_signoff_aim -off
  read_spef -coupling_reduction_factor [expr {$delay eq "max" ? 2 : 0}] $spef
  set static [endpoint_slacks $delay $corner $endpoints]
  read_spef $spef
  set extracted [endpoint_slacks $delay $corner $endpoints]

  puts $report "$check at $corner, worst endpoints of the forecast (ps)"
  puts $report [format "%-58s %10s %10s %10s %10s" endpoint extracted static forecast "uncoupled"]
  foreach endpoint $endpoints a $extracted b $static c $forecast d $forecast_uncoupled {
    puts $report [format "%-58s %+10.1f %+10.1f %+10.1f %+10.1f" $endpoint $a $b $c $d]
  }
  puts $report "\nworst path of the forecast\n$worst_path"
}
close $report
