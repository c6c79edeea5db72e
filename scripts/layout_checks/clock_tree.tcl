source $::env(PROJECT_DIR)/flow/common/setup.tcl

set corner $::env(CORNER)
set report [open $::env(REPORT) a]
proc result {text} {
  puts $text
  puts $::report $text
}
proc cannot_run {text} {
  result "$::block_name $::corner: cannot run, $text"
  result FAIL
  exit 2
}

# SKEW SCHEDULE
# Each entry is a pin or instance pattern, its offset in ps and its reason. A positive offset
# is a later clock, and is taken off the pin's latency before the skew is found. An absent
# file means no offsets, and a file that does not run or has a malformed entry stops the check.
set schedule_file $::env(SKEW_SCHEDULE)
set schedule {}
if {[file exists $schedule_file]} {
  set reader [interp create -safe]
  set channel [open $schedule_file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    cannot_run "$schedule_file does not run: $message"
  }
  if {[catch {$reader eval {set skew_schedule}} schedule]} {
    cannot_run "$schedule_file sets no skew_schedule"
  }
  interp delete $reader
  if {[catch {llength $schedule}]} {
    cannot_run "skew_schedule in $schedule_file is not a list"
  }
  foreach entry $schedule {
    if {[catch {llength $entry} length] || $length != 3} {
      cannot_run "skew_schedule entry {$entry} is not {pattern offset_ps reason}"
    }
    lassign $entry pattern offset reason
    if {![string is double -strict $offset] || [string trim $reason] eq ""} {
      cannot_run "skew_schedule entry {$entry} has no numeric offset or no reason"
    }
  }
}

# LAYOUT AND PARASITICS
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    cannot_run "no file $file"
  }
}
read_db $database
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $parasitics
result "$block_name $corner: [file tail $database], [file tail $parasitics], [llength $schedule] scheduled offsets"

# A clock net without parasitics would time as an ideal wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  cannot_run "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}

# Latency and skew belong to the tree, so they are read without the timing derates. They
# count from the clock edge at the port and so include the port's driving cell.
unset_timing_derate

# SINKS
# The tree is followed from each clock source through every cell that passes the clock on
# (buffers, inverters, clock gates), and ends at the clock pins of registers, macros and
# partitions.
proc sinks {clock} {
  set found {}
  set frontier [get_property $clock sources]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      if {[dict exists $::unannotated [get_full_name $driver]]} {
        cannot_run "clock net of [get_full_name $driver] has no parasitics"
      }
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set passes 0
        foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {$clock in [get_property $output clocks]} {
            lappend next $output
            set passes 1
          }
        }
        if {!$passes} {
          lappend found $load
        }
      }
    }
    set frontier $next
  }
  return $found
}

# PARTITION CLOCK PINS
# The top's tree ends at a partition's clock pin, and the partition's own tree goes on from
# there, so the insertion inside it is added from its timing view. The view's
# max_clock_tree_path table is read at the pin's slew.
set partition_view $::env(PARTITION_VIEW)
set internal {}
if {$partition_view ne ""} {
  if {[catch {open $partition_view} channel]} {
    cannot_run "no partition timing view $partition_view"
  }
  set view [read $channel]
  close $channel
}

# Braces in the patterns are written \x7b and \x7d, which the Tcl parser does not count.
proc internal_latency {pin} {
  set port [get_property [get_property $pin liberty_port] name]
  if {![dict exists $::internal $port]} {
    if {![regexp -indices "pin\\(\"?$port\"?\\)\\s*\\x7b" $::view found]} {
      cannot_run "[file tail $::partition_view] has no pin $port"
    }
    set start [lindex $found 1]
    set depth 1
    set end $start
    while {$depth > 0 && [incr end] < [string length $::view]} {
      set character [string index $::view $end]
      if {$character eq "\x7b"} {
        incr depth
      } elseif {$character eq "\x7d"} {
        incr depth -1
      }
    }
    set body [string range $::view $start $end]
    if {![regexp "timing_type\\s*:\\s*max_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\)" $body -> template values]
        || ![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)" $::view -> index]} {
      cannot_run "cannot read the clock tree insertion of pin $port in [file tail $::partition_view]"
    }
    dict set ::internal $port [list [split $index ,] [split $values ,]]
  }
  lassign [dict get $::internal $port] slews delays
  set slew [get_property $pin slew_max_rise]

  # Linear between the two nearest points, and along the end segment outside the table.
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
  lassign [lrange $delays $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc scheduled_offset {pin} {
  set name [get_full_name $pin]
  set instance [get_full_name [get_cells -of_objects $pin]]
  set matched {}
  foreach entry $::schedule {
    lassign $entry pattern offset
    if {[string match $pattern $name] || [string match $pattern $instance]} {
      lappend matched $entry
    }
  }
  if {[llength $matched] > 1} {
    cannot_run "$name matches [llength $matched] skew_schedule entries: [lmap entry $matched {lindex $entry 0}]"
  }
  if {[llength $matched]} {
    dict incr ::offset_pins [lindex $matched 0 0]
    return [lindex $matched 0 1]
  }
  return 0
}

# CLOCKS
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)
set offset_limit $::env(OFFSET_LIMIT)
set offset_pins {}
set misses 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [sinks $clock]
  if {![llength $pins]} {
    cannot_run "clock $name reaches no register"
  }
  set deepest {}
  set partition_pins 0
  set late {}
  set early {}
  foreach pin $pins {
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} {
      cannot_run "no clock arrival at [get_full_name $pin]"
    }
    if {$partition_view ne "" && [get_property [get_cells -of_objects $pin] ref_name] eq $::env(PARTITION)} {
      set latency [expr {$latency + [internal_latency $pin]}]
      incr partition_pins
    }
    set offset [scheduled_offset $pin]
    set balanced [expr {$latency - $offset}]
    if {$deepest eq "" || $latency > [lindex $deepest 1]} {
      set deepest [list $pin $latency]
    }
    if {$late eq "" || $balanced > [lindex $late 1]} {
      set late [list $pin $balanced $offset]
    }
    if {$early eq "" || $balanced < [lindex $early 1]} {
      set early [list $pin $balanced $offset]
    }
  }
  set insertion [lindex $deepest 1]
  set skew [expr {[lindex $late 1] - [lindex $early 1]}]
  set insertion_pass [expr {$insertion <= $insertion_limit}]
  set skew_pass [expr {$skew <= $skew_limit}]
  incr misses [expr {!$insertion_pass + !$skew_pass}]
  set sinks "[llength $pins] sinks"
  if {$partition_pins} {
    append sinks ", $partition_pins of them partition pins with the partition's tree added"
  }
  result [format "%s %s: insertion %.1f ps at %s, %s, limit %s ps: %s" $name $corner $insertion \
    [get_full_name [lindex $deepest 0]] $sinks $insertion_limit [expr {$insertion_pass ? "pass" : "FAIL"}]]
  result [format "%s %s: skew %.1f ps, latest %s %.1f ps (offset %s taken out), earliest %s %.1f ps (offset %s taken out), limit %s ps: %s" \
    $name $corner $skew [get_full_name [lindex $late 0]] [lindex $late 1] [lindex $late 2] \
    [get_full_name [lindex $early 0]] [lindex $early 1] [lindex $early 2] $skew_limit [expr {$skew_pass ? "pass" : "FAIL"}]]

  # The mean arrival from which the port budgets count, as the constraints measure it. A
  # clock that reaches only partition pins has no register of this level to take it over.
  if {$partition_pins < [llength $pins]} {
    set mean [mean_clock_arrival $name]
    if {![string is double -strict $mean]} {
      cannot_run "no mean arrival of $name"
    }
    result [format "%s %s: mean arrival %.1f ps over the registers of this level, reported" $name $corner $mean]
  }
}

# OFFSETS
# Every offset stays within its limit and lands on some clock pin.
foreach entry $schedule {
  lassign $entry pattern offset reason
  set count [expr {[dict exists $offset_pins $pattern] ? [dict get $offset_pins $pattern] : 0}]
  set pass [expr {abs($offset) <= $offset_limit && $count > 0}]
  incr misses [expr {!$pass}]
  result [format "offset %s: %s ps on %d clock pins (%s), limit %s ps either way on one pin or more: %s" \
    $pattern $offset $count $reason $offset_limit [expr {$pass ? "pass" : "FAIL"}]]
}

result [expr {$misses ? "FAIL" : "PASS"}]
close $report
exit [expr {$misses ? 1 : 0}]
