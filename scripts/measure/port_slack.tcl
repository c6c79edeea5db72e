# Worst setup slack of each core port group at SS on the partition's extracted final
# layout, against the budgets of its functional constraints. The slack is the part of its
# share that the partition leaves unused.
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1
read_db $flow_dir/final.odb
read_constraints $::env(SDC_FUNC)
read_spef $flow_dir/final.spef

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-60s %6s %8s %8s  %s" direction ports budget slack time "worst path"]
foreach entry [read_port_budgets $::env(SDC_FUNC)] {
  lassign $entry direction budget patterns
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from $ports -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -to $ports -path_delay max] 0]
  }
  if {$path eq ""} {
    error "no timed path through $patterns"
  }
  set points [get_property $path points]
  set slack [get_property $path slack]
  set time [expr {1000.0 - 30.0 - $budget - $slack}]
  puts $report [format "%-6s %-60s %6.0f %8.1f %8.1f  %s -> %s" $direction $patterns $budget $slack $time \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
}
close $report
