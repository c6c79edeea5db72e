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

# Registers of the top's core clock without an offset form the reference.
set registers [get_pins -quiet -of_objects [get_cells -filter "is_sequential"] -filter "is_clock"]
set late {}
set read_late {}
set reference {}
foreach pin $registers {
  if {"core_clk" ni [get_full_name [get_property $pin clocks]]} continue
  set name [get_full_name $pin]
  if {[string match u_write_rotator.bank_data* $name]} {
    lappend late $pin
  } elseif {[string match u_read_rotator.partition_* $name]} {
    lappend read_late $pin
  } elseif {![string match *u_memory* $name] && ![string match *_reset_sync* $name]} {
    lappend reference $pin
  }
}
lassign [mean_arrival $reference] reference_mean reference_count

set report [open $::env(REPORT) w]
puts $report [format "%s: reference mean %.1f ps over %d register clock pins" $::env(CORNER) $reference_mean $reference_count]
foreach {label pins} [list \
    "bank rclk" [get_pins u_bank_array.*.u_memory/rclk] \
    "bank wclk" [get_pins u_bank_array.*.u_memory/wclk] \
    "payload buffer clk" [get_pins u_payload_output.*.u_memory/clk] \
    "read register CLK" $read_late \
    "write register CLK" $late] {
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
foreach {label from to} [list \
    "bank read to read registers" [get_pins u_bank_array.*.u_memory/rclk] {} \
    "into the read registers" {} [get_cells -of_objects $read_late] \
    "into the write registers" {} [get_cells -of_objects $late] \
    "write registers to bank write pins" $late $write_pins] {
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
