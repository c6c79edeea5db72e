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
result [expr {$failed ? "FAIL" : "PASS"}]
close $report
exit $failed
