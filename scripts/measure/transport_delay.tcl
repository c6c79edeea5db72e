# Longest transport between the top's registers and the partitions' core ports, at SS on
# the extracted final layout, against the budgets in the partition's constraints.
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1
load_stage final
read_spef $flow_dir/final.spef

set inputs {fill_pop degrade realign_toggle dec_in_* dec_read_buffer dec_read_row*}
set outputs {fill_valid fill_cw_start fill_sf_start fill_data* lane_locked lane_clock_lost overflow_event
  underflow_event dec_out_* dec_read_data*}

# The partition's port registers are clocked this long after its clock pin (mean insertion
# at SS, from the partition's own clock tree check).
set insertion $::env(PARTITION_INSERTION)

proc rise_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# From the start of the data path to its end: the top's buffers, wire and logic, and the
# same path as a port delay of the partition, counted from its registers' clock. An input
# arrives that long after the partition's registers are clocked; an output is due that long
# before the top's register takes it, less that register's setup time.
proc path_span {path_end partition direction} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set span [expr {[get_property $last arrival] - [get_property $first arrival]}]
  set port_clock [expr {[rise_arrival $partition/core_clk] + $::insertion}]
  if {$direction eq "in"} {
    set port_delay [expr {[get_property $last arrival] - $port_clock}]
  } else {
    set capture [get_cells -of_objects [get_property $last pin]]
    set capture_clock [rise_arrival [get_full_name $capture]/CLK]
    set port_delay [expr {$span + $port_clock - $capture_clock}]
  }
  list $span $port_delay [get_full_name [get_property $first pin]] [get_full_name [get_property $last pin]]
}

set report [open $::env(REPORT) w]
foreach direction {in out} {
  set worst {0 0 "" ""}
  set worst_port {0 0 "" ""}
  set count 0
  foreach partition [get_cells u_lane*] {
    set name [get_full_name $partition]
    foreach pattern [expr {$direction eq "in" ? $inputs : $outputs}] {
      foreach pin [get_pins -quiet $name/$pattern] {
        if {$direction eq "in"} {
          set ends [find_timing_paths -to $pin -path_delay max]
        } else {
          set ends [find_timing_paths -from $pin -path_delay max]
        }
        foreach path_end $ends {
          incr count
          set span [path_span $path_end $name $direction]
          if {[lindex $span 0] > [lindex $worst 0]} {
            set worst $span
          }
          if {[lindex $span 1] > [lindex $worst_port 1]} {
            set worst_port $span
          }
        }
      }
    }
  }
  if {$count == 0} {
    error "no timed path through the partitions' core $direction ports"
  }
  puts $report [format "%-3s %5d paths, longest route %.1f ps (port delay %.1f ps), from %s to %s" $direction $count {*}$worst]
  puts $report [format "%-3s %5d paths, largest port delay %.1f ps (route %.1f ps), from %s to %s" $direction $count \
    [lindex $worst_port 1] [lindex $worst_port 0] {*}[lrange $worst_port 2 3]]
}
close $report
