source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1
set report [open $::env(REPORT) a]
proc result {text} {
  puts $text
  puts $::report $text
}
proc cannot_run {text} {
  result "$::block_name: cannot run, $text"
  result FAIL
  exit 2
}

foreach name {DATABASE PARASITICS PARTITION_SDC} {
  if {![file exists $::env($name)]} {
    cannot_run "no file $::env($name)"
  }
}
read_db $::env(DATABASE)
read_constraints $::env(SDC_FUNC)
read_spef $::env(PARASITICS)
if {[catch {view_insertion core_clk} insertion]} {
  cannot_run $insertion
}
if {[catch {read_port_budgets $::env(PARTITION_SDC)} budgets]} {
  cannot_run $budgets
}

# TRANSPORT
# An input's transport is its latest arrival at the partition pin after the partition's
# mean clock. An output's is the time from the partition's mean clock, a period less the
# uncertainty before the capture, to the latest moment at which the data may leave the pin,
# so it holds the route, the top's logic, the setup and the capture clock's place. Each is
# held to the budget of its port group in the partition's constraints.
set uncertainty 30.0                    ;# ps, the setup uncertainty of the constraints
set period [get_property [get_clocks core_clk] period]
set partitions [get_cells -filter "ref_name == $partition_master" *]
if {[llength $partitions] == 0} {
  cannot_run "no instance of $partition_master"
}
result [format "%s: transport at SS against the partition's port budgets, mean insertion %.1f ps" $block_name $insertion]
result [format "%-6s %-44s %6s %6s %8s %6s  %s" direction ports paths budget transport margin "worst path"]
set failed 0
foreach entry $budgets {
  lassign $entry direction budget patterns
  set worst -1e9
  set worst_path ""
  set count 0
  foreach partition $partitions {
    set name [get_full_name $partition]
    set mean_clock [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $insertion}]
    foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $name/ $pattern }]] {
      if {$direction eq "input"} {
        set ends [find_timing_paths -to $pin -path_delay max]
      } else {
        set ends [find_timing_paths -from $pin -path_delay max]
      }
      foreach path $ends {
        set points [get_property $path points]
        set first [lindex $points 0]
        set last [lindex $points end]
        if {$direction eq "input"} {
          set transport [expr {[get_property $last arrival] - $mean_clock}]
        } else {
          set span [expr {[get_property $last arrival] - [get_property $first arrival]}]
          set transport [expr {$mean_clock + $period - $uncertainty - [get_property $path required] + $span}]
        }
        incr count
        if {$transport > $worst} {
          set worst $transport
          set worst_path "[get_full_name [get_property $first pin]] -> [get_full_name [get_property $last pin]]"
        }
      }
    }
  }
  if {$count == 0} {
    result [format "%-6s %-44s no timed path" $direction $patterns]
    set failed 1
    continue
  }
  set margin [expr {$budget - $worst}]
  result [format "%-6s %-44s %6d %6.0f %8.1f %6.1f  %s" $direction $patterns $count $budget $worst $margin $worst_path]
  if {$margin < 0} {
    set failed 1
  }
}

# LANE BUSES
# A lane route is the latest arrival at the partition's lane_data pin less the 900 ps outside,
# plus the spread between the late and early arrival of the lane clock at its lane_clk pin.
# Timing across the hierarchy counts the 900 ps from the lane clock at the partition's
# registers, so the clock route itself cancels. Every route is held to the lane budget of the
# partition's constraints.
if {![info exists lane_input_delay]} {
  cannot_run "no lane input delay in the settings of $block_name"
}
if {[catch {read_lane_budget $::env(PARTITION_SDC)} lane_delay]} {
  cannot_run $lane_delay
}
set lane_budget [expr {$lane_delay - $lane_input_delay}]
result [format "%s: lane routes at SS against the partition's lane budget, %.0f ps" $block_name $lane_budget]
result [format "%-12s %5s %8s %8s %8s %6s  %s" partition bits "clock" spread route margin "worst pin"]
foreach partition $partitions {
  set name [get_full_name $partition]
  if {![regexp {^u_lane(\d+)$} $name -> lane]} {
    cannot_run "$name is not a lane partition"
  }
  set clock_pin [get_pins -quiet $name/lane_clk]
  if {$clock_pin eq ""} {
    cannot_run "no pin $name/lane_clk"
  }
  set late [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    cannot_run "lane${lane}_clk does not reach $name/lane_clk"
  }
  set spread [expr {$late - $early}]

  set ports [get_ports -quiet lane${lane}_data*]
  set pins [get_pins -quiet $name/lane_data*]
  if {![llength $pins] || [llength $ports] != [llength $pins]} {
    cannot_run "[llength $ports] ports lane${lane}_data against [llength $pins] pins $name/lane_data"
  }
  set worst -1e9
  set worst_pin ""
  foreach pin $pins {
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    set port "lane${lane}_data\[$bit\]"
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq "" || [get_full_name [get_property $path startpoint]] ne $port} {
      cannot_run "no timed route from $port to [get_full_name $pin]"
    }
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set route [expr {$arrival - $lane_input_delay + $spread}]
    if {$route > $worst} {
      set worst $route
      set worst_pin [get_full_name $pin]
    }
  }
  set margin [expr {$lane_budget - $worst}]
  result [format "%-12s %5d %8.1f %8.1f %8.1f %6.1f  %s" $name [llength $pins] $early $spread $worst $margin $worst_pin]
  if {$margin < 0} {
    set failed 1
  }
}

result [expr {$failed ? "FAIL" : "PASS"}]
close $report
exit $failed
