source $::env(PROJECT_DIR)/flow/common/setup.tcl

set report [open $::env(REPORT) a]
proc result {text} {
  puts $text
  puts $::report $text
}

set database $::env(DATABASE)
set stage [file rootname [file tail $database]]
if {![file exists $database]} {
  result "$block_name $stage: cannot run, no database $database"
  result FAIL
  exit 2
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
# The top's die is an L while its core is stored as a rectangle, so the core area is what the
# two have in common. Both outlines are rectilinear, so the grid of their corners cuts them into
# rectangles that lie wholly inside or outside each.
proc inside {x y corners} {
  set crossings 0
  foreach this $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $this x0 y0
    lassign $next x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      incr crossings
    }
  }
  expr {$crossings % 2}
}

set core [[$block getCoreAreaPolygon] getPoints]
set die [[$block getDieAreaPolygon] getPoints]
set xs [lsort -integer -unique [lmap point [concat $core $die] {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point [concat $core $die] {lindex $point 1}]]
set core_area 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {[inside $x $y $core] && [inside $x $y $die]} {
      set core_area [expr {$core_area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
    }
  }
}

# CELLS
# Taps and fill are not counted. Spare cells (the settings' spare prefix) and decaps are
# counted apart from the design's cells, which alone make the utilization that the target
# holds. Before the scan swap a flip-flop counts as the scan cell that will replace it.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
foreach part {design spares decaps} {
  dict set cells $part 0
  dict set areas $part 0.0
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set decap [string match DECAP* [$master getName]]
  if {!$decap && ([$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]])} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$decap} {
    set part decaps
  } elseif {[string first $spare_prefix [$inst getName]] == 0} {
    set part spares
  } else {
    set part design
  }
  dict incr cells $part
  dict set areas $part [expr {[dict get $areas $part] + $area}]
}
set cell_area [dict get $areas design]
if {[dict get $cells design] == 0 || $core_area <= $macro_area} {
  result "$block_name $stage: cannot run, [dict get $cells design] cells and [format %.1f $core_area] um2 of core"
  result FAIL
  exit 2
}

# VERDICT
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "%s %s: utilization %.2f%%, %d cells of the design, %.1f um2, in %.1f um2 of core less %.1f um2 of macros" \
  $block_name $stage $utilization [dict get $cells design] $cell_area $core_area $macro_area]
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set target $::env(UTILIZATION_TARGET)
  set tolerance $::env(UTILIZATION_TOLERANCE)
  set pass [expr {abs($utilization - $target) <= $tolerance}]
  result "$figure, target $target% within $tolerance: [expr {$pass ? "pass" : "FAIL"}]"
} else {
  set pass 1
  result "$figure, no limit at this stage: reported"
}

set total_cells [tcl::mathop::+ {*}[dict values $cells]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set parts_text [format "design %d of %.1f um2, spares %d of %.1f um2, decaps %d of %.1f um2" \
  [dict get $cells design] [dict get $areas design] [dict get $cells spares] [dict get $areas spares] \
  [dict get $cells decaps] [dict get $areas decaps]]
result [format "%s %s: utilization %.2f%% with spares and decaps, %d cells of %.1f um2 (%s), no limit: reported" \
  $block_name $stage [expr {100.0 * $total_area / $free_area}] $total_cells $total_area $parts_text]
result [expr {$pass ? "PASS" : "FAIL"}]
close $report
exit [expr {$pass ? 0 : 1}]
