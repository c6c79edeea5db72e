# The partition's core port budgets, read from its functional constraints: a list of
# direction (input or output), budget in ps and port patterns, one entry for each group. The
# section is written as a port group and its -max and -min delays, and any other line there
# stops the reader, so a budget is never silently left out.
proc read_port_budgets {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel

  set section [lsearch -exact $lines "# CORE PORTS"]
  if {$section < 0} {
    error "read_port_budgets: no CORE PORTS section in $sdc"
  }
  set groups [dict create]
  set budgets {}
  foreach line [lrange $lines [expr {$section + 1}] end] {
    set line [string trim $line]
    if {[regexp {^# [A-Z][A-Z ]+$} $line]} break
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^set (\w+) \[get_ports \{?([^\]\}]+)\}?\]$} $line -> group patterns]} {
      dict set groups $group $patterns
    } elseif {[regexp {^set_(input|output)_delay \{\*\}\$core_clock -max ([0-9.]+) \$(\w+)$} $line -> direction budget group]} {
      if {![dict exists $groups $group]} {
        error "read_port_budgets: $group is used before it is set in $sdc"
      }
      lappend budgets [list $direction $budget [dict get $groups $group]]
    } elseif {![regexp {^set_(input|output)_delay \{\*\}\$core_clock -min 0 \$\w+$} $line]} {
      error "read_port_budgets: unexpected line in the CORE PORTS section of $sdc: $line"
    }
  }
  if {[llength $budgets] == 0} {
    error "read_port_budgets: no budget in $sdc"
  }
  return $budgets
}

# The partition's lane bus budget, read from the same constraints: the -max input delay of
# lane_data from its lane clock's mean arrival, which is the 900 ps outside plus the share of
# the top's routes. The section holds that delay and a -min delay of 0 and nothing else.
proc read_lane_budget {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel

  set section [lsearch -exact $lines "# LANE BUS"]
  if {$section < 0} {
    error "read_lane_budget: no LANE BUS section in $sdc"
  }
  set delays {}
  foreach line [lrange $lines [expr {$section + 1}] end] {
    set line [string trim $line]
    if {[regexp {^# [A-Z][A-Z ]+$} $line]} break
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^set_input_delay \{\*\}\$lane_clock -max ([0-9.]+) \[get_ports lane_data\*\]$} $line -> delay]} {
      lappend delays $delay
    } elseif {![regexp {^set_input_delay \{\*\}\$lane_clock -min 0 \[get_ports lane_data\*\]$} $line]} {
      error "read_lane_budget: unexpected line in the LANE BUS section of $sdc: $line"
    }
  }
  if {[llength $delays] != 1} {
    error "read_lane_budget: [llength $delays] -max delays of lane_data in $sdc, not one"
  }
  return [lindex $delays 0]
}

# The partition's insertion from its clock pin at SS, written beside its timing view.
proc view_insertion {clock} {
  foreach lib $::env(LIBERTY) {
    if {[string match */${::partition_master}_SS.lib $lib]} {
      set file [regsub {\.lib$} $lib .insertion]
      set channel [open $file]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      foreach line $lines {
        if {[lindex $line 0] eq $clock} {
          return [lindex $line 1]
        }
      }
      error "view_insertion: no $clock in $file"
    }
  }
  error "view_insertion: no timing view of $::partition_master at SS among the libraries"
}

# PORT MARGINS
# The partition's flow times each core port group against its budget plus the margin that
# the partition must keep of its share, so that its repairs make those paths that much faster
# and its hold repair leaves them alone. Sign-off and the layout checks read the budgets as
# they stand.
proc hold_port_margins {} {
  set reference [at_mean_arrival core_clk]
  foreach entry [read_port_budgets $::env(SDC_FUNC)] {
    lassign $entry direction budget patterns
    set_${direction}_delay {*}$reference -max [expr {$budget + $::port_margin}] [get_ports $patterns]
  }
}

# TRANSPORT BUDGETS
# The partition's timing view gives its real pin-to-register and register-to-pin times,
# which leave the top's routes to and from it more slack than its budgets do, so the repairs
# had no reason to make them fast. Each route is held to its budget less the top's margin
# instead, by a path delay through the partition pin. A path delay takes the place of the
# period in the required time, so each one is the period moved by the difference between the
# time that the budget sets and the required time without it. An input must reach the pin
# by the partition's mean clock plus the limit, and an output must leave the pin no earlier
# than that mean clock plus the period, less the uncertainty and the limit.
proc hold_transport_budgets {} {
  set uncertainty 30.0                  ;# ps, the setup uncertainty of the constraints
  # Before the tree, clocks are ideal and every register is clocked at the edge.
  set insertion 0.0
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set insertion [view_insertion core_clk]
  }
  set partitions [get_cells -filter "ref_name == $::partition_master" *]
  if {[llength $partitions] == 0} {
    error "hold_transport_budgets: no instance of $::partition_master"
  }

  set delays [dict create]
  foreach entry [read_port_budgets $::project_dir/$::partition_constraints] {
    lassign $entry direction budget patterns
    set limit [expr {$budget - $::transport_margin}]
    set count 0
    foreach partition $partitions {
      set name [get_full_name $partition]
      set mean_clock 0.0
      if {$insertion > 0.0} {
        set mean_clock [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $insertion}]
      }
      set period [get_property [get_clocks core_clk] period]
      foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $name/ $pattern }]] {
        if {$direction eq "input"} {
          set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
          if {$path eq ""} continue
          set delay [expr {$period + $mean_clock + $limit - [get_property $path required]}]
        } else {
          set path [lindex [find_timing_paths -from $pin -path_delay max] 0]
          if {$path eq ""} continue
          set arrival [get_property [lindex [get_property $path points] 0] arrival]
          set delay [expr {$limit + $uncertainty + $arrival - $mean_clock}]
        }
        dict lappend delays [format %.0f $delay] $pin
        incr count
      }
    }
    if {$count == 0} {
      error "hold_transport_budgets: no timed path through a partition pin of $patterns"
    }
  }

  # Every required time is read before the first path delay, since each one starts the
  # timing over.
  dict for {delay pins} $delays {
    set_max_delay $delay -through $pins
  }
}
