# Measured clock offsets of the skew schedule and the hold that their paths keep, on the
# extracted final layout at one corner.
source $::env(PROJECT_DIR)/flow/common/setup.tcl
set ::clock_tree_built 1

# The flow's path delays on the transport and lane routes stand in for the partition's
# budgets in the repairs only, and are left out here.
unset -nocomplain ::transport_margin ::lane_input_delay
load_stage final
read_spef $flow_dir/final.spef

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  list [expr {$sum / [llength $pins]}] [llength $pins]
}

# Registers of the top's core clock without an offset form the reference. The register
# groups are the skew schedule's entries on register clock pins, in the schedule's order.
source $::env(PROJECT_DIR)/flow/santiam_fec/skew_schedule.tcl
set groups {}
foreach entry $skew_schedule {
  lassign $entry pattern offset
  if {![string match *u_memory* $pattern]} {
    lappend groups [list $pattern $offset]
  }
}
set registers [get_pins -quiet -of_objects [get_cells -filter "is_sequential"] -filter "is_clock"]
set group_pins [dict create]
set reference {}
foreach pin $registers {
  if {"core_clk" ni [get_full_name [get_property $pin clocks]]} continue
  set name [get_full_name $pin]
  set grouped 0
  foreach group $groups {
    if {[string match [lindex $group 0] $name]} {
      dict lappend group_pins [lindex $group 0] $pin
      set grouped 1
      break
    }
  }
  if {!$grouped && ![string match *u_memory* $name] && ![string match *_reset_sync* $name]} {
    lappend reference $pin
  }
}
lassign [mean_arrival $reference] reference_mean reference_count
set late [dict get $group_pins u_write_rotator.bank_data*]
set read_late [dict get $group_pins u_read_rotator.partition_*]

set report [open $::env(REPORT) w]
puts $report [format "%s: reference mean %.1f ps over %d register clock pins" $::env(CORNER) $reference_mean $reference_count]
set measured [list \
    "bank rclk" [get_pins u_bank_array.*.u_memory/rclk] \
    "bank wclk" [get_pins u_bank_array.*.u_memory/wclk] \
    "payload buffer clk" [get_pins u_payload_output.*.u_memory/clk]]
foreach group $groups {
  set pattern [lindex $group 0]
  if {![dict exists $group_pins $pattern]} {
    error "no register clock pin matches the skew schedule's $pattern"
  }
  lappend measured "$pattern CLK" [dict get $group_pins $pattern]
}
foreach {label pins} $measured {
  if {[llength $pins] == 0} {
    error "no pins for $label"
  }
  lassign [mean_arrival $pins] mean count
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts $report [format "%s: %d pins, mean %.1f ps, offset %+.1f ps, range %.1f to %.1f ps" $label $count $mean \
    [expr {$mean - $reference_mean}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Hold at the paths that the offsets move
set write_pins [get_pins -quiet [lmap pin {wen_in waddr_in* wdata_in* wmask_in*} {string cat u_bank_array.*.u_memory/ $pin}]]
if {[llength $write_pins] == 0} {
  error "no bank write pins found"
}
set hold_paths [list \
    "bank read to read registers" [get_pins u_bank_array.*.u_memory/rclk] {} \
    "into the read registers" {} [get_cells -of_objects $read_late] \
    "into the write registers" {} [get_cells -of_objects $late] \
    "write registers to bank write pins" $late $write_pins]
# An early register costs hold on the paths that it starts, a late one on those into it.
foreach group $groups {
  lassign $group pattern offset
  if {$pattern in {u_read_rotator.partition_* u_write_rotator.bank_data*}} continue
  set cells [get_cells -of_objects [dict get $group_pins $pattern]]
  if {$offset < 0} {
    lappend hold_paths "from $pattern" $cells {}
  } else {
    lappend hold_paths "into $pattern" {} $cells
  }
}
foreach {label from to} $hold_paths {
  if {$from ne "" && $to ne ""} {
    set path [find_timing_paths -from $from -to $to -path_delay min]
  } elseif {$from ne ""} {
    set path [find_timing_paths -from $from -path_delay min]
  } else {
    set path [find_timing_paths -to $to -path_delay min]
  }
  if {[llength $path] == 0} {
    error "no hold path for $label"
  }
  set line [format "hold, %s: worst slack %.1f ps" $label [get_property $path slack]]
  if {$to ne ""} {
    append line [format ", %d endpoints" [llength $to]]
  }
  puts $report $line
}
close $report
