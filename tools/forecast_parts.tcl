set fast_corner 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1

# The router's crosstalk forecast on the final layout, timed again with one of its parts
# changed at a time, to find what each part adds. The groups are the lane buses into the
# partitions and every endpoint of the level; hold at FF and setup at SS.
read_db $flow_dir/final.odb
read_sdc $::env(SDC)
set spef $::env(COUPLING_SPEF)
if {![file exists $spef]} {
  source $::env(COUPLING_EXTRACT)
}
set_signoff_aim -off

proc forecast {} {
  set_signoff_parts -reset
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
}

set lane_pins [get_pins -quiet u_lane*/lane_data*]
proc group_figures {delay corner pins} {
  if {[llength $pins]} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max 0]
    if {![llength $paths]} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    }
  }
  if {![llength $paths]} {
    error "no $delay path at $corner"
  }
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  list [get_property [lindex $paths 0] slack] $failing [get_full_name [get_property [lindex $paths 0] endpoint]]
}

proc measure {label} {
  set line [format "%-26s" $label]
  foreach {delay corner pins} [list min FF $::lane_pins min FF {} max SS {}] {
    lassign [group_figures $delay $corner $pins] worst failing endpoint
    append line [format " %+9.1f %6d" $worst $failing]
  }
  puts $::report $line
  puts $line
}

# Arrival at each pin of the worst lane-bus hold path, as plain timing and as the forecast
# read it, and the difference.
proc path_arrivals {endpoint} {
  set path [find_timing_paths -path_delay min -corner FF -to [get_pins $endpoint]]
  set arrivals {}
  foreach point [[$path path] pins] {
    lappend arrivals [get_full_name $point]
  }
  with_output_to_variable text {
    report_checks -path_delay min -corner FF -to [get_pins $endpoint] -format full_clock_expanded -fields {cap slew} -digits 1
  }
  return $text
}

set report [open $::env(REPORT) w]
puts $report "$block_name $::env(MODE), final layout: worst slack (ps) and endpoints below 0"
puts $report [format "%-26s %16s %16s %16s" timing "lane buses, FF" "hold, FF" "setup, SS"]

read_spef $spef
measure "extracted"
read_spef -coupling_reduction_factor 0 $spef
measure "couplings removed"
read_spef $spef

forecast
measure "forecast"
lassign [group_figures min FF $lane_pins] worst failing lane_endpoint
set forecast_path [path_arrivals $lane_endpoint]

forecast
read_spef -coupling_reduction_factor 0 $spef
measure "  couplings removed"
read_spef $spef

forecast
set_signoff_parts -crosstalk_terms 0
measure "  no crosstalk terms"
set control_path [path_arrivals $lane_endpoint]

forecast
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 1
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
measure "  coupling factor 1"

forecast
set_signoff_parts -follow_tree 0
measure "  clocks not followed"

forecast
set_signoff_parts -layout 0
measure "  layout parts off"

forecast
set_signoff_parts -block_copies 0
measure "  no holds through copies"
lassign [group_figures min FF $lane_pins] worst failing copies_endpoint
set copies_path [path_arrivals $lane_endpoint]

forecast
set_signoff_parts -fitted_terms 1
measure "  fitted terms"

forecast
set_input_transition 0 [get_ports -quiet lane*_data*]
measure "  lane inputs, no slew"
read_sdc $::env(SDC)

set_signoff_parts -reset
set_signoff_aim -off
read_spef $spef
puts $report "\nworst lane-bus hold path of the forecast\n$forecast_path"
puts $report "\nthe same path without the crosstalk terms\n$control_path"
puts $report "\nthe same path without the holds through copies of blocks\n$copies_path"
close $report
