# TRACING
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that clocks a pin, through clock gates and repeaters.
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [input_iterm $inst]
    } else {
      return ""
    }
  }
}

# Whether an output reaches a flip-flop's data pin through at most depth gates.
proc reaches_data {iterm target depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {$inst eq $target && [[$load getMTerm] getName] eq "D"} {
      return 1
    }
    if {$depth > 0 && ![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [reaches_data $output $target [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# CHAIN UNITS
# Scan flip-flops by chain, as units {x y flop ..}. The first stage of a two-flop synchronizer
# (register first of the synchronizer wrapper) forms one unit with its second stage, so the
# chain runs from the first stage straight into the second and never ends on a first stage.
# Where a clock has several chains, its units are split by x into equal shares.
proc scan_units {block chains} {
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock eq ""} {
        error "no clock port reaches [$inst getName]"
      }
      dict set clock_of $inst $clock
    }
  }

  set paired {}
  set units_by_clock {}
  dict for {inst clock} $clock_of {
    if {[dict exists $paired $inst]} continue
    set flops [list $inst]
    if {[regexp {^(.*)\.first((?:\\?\[[0-9]+\\?\])?(?:\$.*)?)$} [$inst getName] -> prefix suffix]} {
      set second [$block findInst "$prefix.second$suffix"]
      if {$second eq "NULL" || ![reaches_data [$inst findITerm QN] $second 2]} {
        error "synchronizer stage [$inst getName] has no second stage $prefix.second$suffix behind it"
      }
      lappend flops $second
      dict set paired $second 1
    }
    dict set paired $inst 1
    lassign [[lindex $flops 0] getLocation] x y
    dict lappend units_by_clock $clock [list $x $y {*}$flops]
  }

  set units_by_chain {}
  set chains_by_clock {}
  set index 0
  foreach {clock in out} $chains {
    dict lappend chains_by_clock $clock $index
    incr index
  }
  dict for {clock indexes} $chains_by_clock {
    if {![dict exists $units_by_clock $clock]} {
      error "no scan flip-flop on clock $clock"
    }
    set units [lsort -integer -index 0 [dict get $units_by_clock $clock]]
    set share [expr {double([llength $units]) / [llength $indexes]}]
    set part 0
    foreach index $indexes {
      set first [expr {round($part * $share)}]
      set last [expr {round(($part + 1) * $share) - 1}]
      dict set units_by_chain $index [lrange $units $first $last]
      incr part
    }
    dict unset units_by_clock $clock
  }
  if {[dict size $units_by_clock]} {
    error "no chain for the scan flip-flops on [dict keys $units_by_clock]"
  }
  return $units_by_chain
}

# ORDER
# Units are taken in horizontal bands from the south, west to east and back in turn. A band
# is about two flip-flop spacings tall.
proc scan_order {units} {
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set band [expr {max(2.0 * sqrt(double($width) * $height / [llength $units]), 1)}]

  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int(([lindex $unit 1] - $bottom) / $band)}] $unit
  }
  set flops {}
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach unit [lsort -integer $direction -index 0 [dict get $bands $index]] {
      lappend flops {*}[lrange $unit 2 end]
    }
  }
  return $flops
}

# STITCH
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {block flops scan_in scan_out} {
  set in_port [$block findBTerm $scan_in]
  set out_port [$block findBTerm $scan_out]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "no scan port $scan_in or $scan_out"
  }
  set net [$in_port getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }

  # The RTL drives the scan output with a placeholder, which goes with its net.
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    }
  }
}
