set block_name $::env(BLOCK)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set project_dir $::env(PROJECT_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Timing is at SS until the clock tree. A stage that repairs hold sets fast_corner before it
# sources this file, and the fast corner is then loaded beside the slow one.
if {[info exists ::fast_corner] && $::fast_corner} {
  define_corners SS FF
  foreach lib $::env(LIBERTY) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(LIBERTY_FF) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
}

# BLOCK SETTINGS
source $project_dir/flow/$block_name/settings.tcl
source $project_dir/flow/common/port_budgets.tcl

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  read_constraints
}

# A warning while the constraints are read means that one of them matched nothing or did
# nothing, so it stops the stage.
proc read_constraints {{sdc ""}} {
  set flow_constraints [expr {$sdc eq ""}]
  if {$flow_constraints} {
    set sdc $::env(SDC_FUNC)
  }
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $messages]
  # The fast library's XOR and XNOR cells lack one arc group that the slow library has. The
  # timer reports it when the constraints first build the graph, and it is no fault of theirs.
  set faults [lsearch -all -inline -not $faults {\[WARNING STA-1122\]*}]
  if {[llength $faults]} {
    error "[llength $faults] faults in [file tail $sdc]:\n[join $faults \n]"
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
  set_dont_use $::dont_use_cells

  # Settings of the router's own, which the tool folder keeps for each block
  if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
    source $::env(ROUTER_SETTINGS)
  }

  # The flow times scan_en too, which functional mode holds at 0, so that hold is also
  # repaired on the paths that only shift mode uses. Their setup is judged in shift mode,
  # at its 10 ns period, so it is not held to the functional clock here.
  if {$flow_constraints} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }

  # A level that holds partitions holds its routes to them to their port budgets.
  if {$flow_constraints && [info exists ::transport_margin]} {
    hold_transport_budgets
  }

  # A partition holds its own side of each core port budget to its margin.
  if {$flow_constraints && [info exists ::port_margin]} {
    hold_port_margins
  }

  # The lane buses' routes are held to the partition's lane budget less the margin, since the
  # top alone reads them against the whole lane period, and hold repair once made them 1 ns
  # long. Across the hierarchy the 900 ps outside count from the lane clock at the partition's
  # registers, so the top's clock route delays launch and capture alike and the path delays
  # ignore clock latency. Only the route's spread between late and early arrival counts, and
  # it comes off the limit. The view's setup time at a pin comes off too, and holds the
  # partition's own path behind it (up to 110 ps at lane_data[56]), so a first path delay at
  # the limit reads it and a second one adds it back.
  if {$flow_constraints && [info exists ::lane_input_delay]} {
    set lane_budget [expr {[read_lane_budget $::project_dir/$::partition_constraints] - $::lane_input_delay}]
    set lane_limits [dict create]
    foreach partition [get_cells -filter "ref_name == $::partition_master" *] {
      set name [get_full_name $partition]
      if {![regexp {^u_lane(\d+)$} $name -> lane]} continue
      set clock_pin [get_pins $name/lane_clk]
      set spread [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pin arrival_min_rise]}]
      set limit [expr {$::lane_input_delay + $lane_budget - $::transport_margin - $spread}]
      dict set lane_limits $name [list $limit [get_pins $name/lane_data*]]
    }
    if {![dict size $lane_limits]} {
      error "no lane bus pin of $::partition_master"
    }

    # Reads and path delays are kept apart, since each path delay starts the timing over.
    dict for {name entry} $lane_limits {
      lassign $entry limit pins
      set_max_delay $limit -ignore_clock_latency -to $pins
    }
    set lane_delays [dict create]
    dict for {name entry} $lane_limits {
      lassign $entry limit pins
      foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} {
          error "no timed path to [get_full_name $pin]"
        }
        dict lappend lane_delays [format %.0f [expr {2 * $limit - [get_property $path required]}]] $pin
      }
    }
    dict for {name entry} $lane_limits {
      unset_path_exceptions -to [lindex $entry 1]
    }
    dict for {delay pins} $lane_delays {
      set_max_delay $delay -ignore_clock_latency -to $pins
    }
  }
}

# The delay cells serve hold repair alone. Left free, buffer_ports and the setup and slew
# repairs took them as port buffers and repeaters, and each put 80 to 125 ps on a transport
# wire to a partition.
proc repair_hold {args} {
  set existing {}
  if {$::hold_at_loads} {
    foreach inst [[ord::get_db_block] getInsts] {
      dict set existing [$inst getName] 1
    }
  }
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
  if {$::hold_at_loads} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $existing [$inst getName]]} {
        lappend added $inst
      }
    }
    hold_cells_to_loads $added
  }
}

# Repair puts a delay cell beside the driver, where it drives the whole wire with a slow
# edge, which crosstalk then brings forward by up to half its delay. Where a stage sets
# hold_at_loads, each new delay cell whose loads lie close together is moved next to them,
# the last of a chain first, so that the driver keeps the long wire and the delay cells
# drive short ones.
set hold_at_loads 0
set hold_load_span 20.0                 ;# um, largest spread of the loads of a moved cell
set hold_move_distance 5.0              ;# um
proc hold_cells_to_loads {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved_now 0
    foreach inst $cells {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} continue
      set xs {}
      set ys {}
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$output getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {![llength $xs]} continue
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {$span > $::hold_load_span * $dbu} continue
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      lassign [$inst getLocation] cell_x cell_y
      if {hypot($x - $cell_x, $y - $cell_y) < $::hold_move_distance * $dbu} continue
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr moved_now
    }
    incr moved $moved_now
    if {!$moved_now} break
  }
  puts "hold repair: [llength $cells] cells added, $moved moves toward their loads"
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# The scan flip-flop that replaces a plain one, or an empty string. DFFHQNx1 to x3 have the
# scan twins SDFHx1 to x3 with the same QN output, in every threshold flavor.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    return SDFHx${size}_ASAP7_75t_$flavor
  }
  return ""
}

# Setup and hold paths of a stage, and its summary figures, worst over the loaded corners.
proc stage_reports {name} {
  set reports $::flow_dir/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/${name}_hold.rpt
  set summary $reports/${name}_summary.rpt
  report_worst_slack -max -digits 1 > $summary
  report_tns -max -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
}
