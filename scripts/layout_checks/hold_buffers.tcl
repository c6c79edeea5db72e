set block_name $::env(BLOCK)
source $::env(PROJECT_DIR)/flow/$block_name/settings.tcl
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

set database $::env(DATABASE)
if {![file exists $database]} {
  cannot_run "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Hold repair names its buffers hold1, hold2 and so on, and the ECO's delay cells at pins
# hold_pin1 and so on. The delay cells of the skew schedule are named offset_* where they
# are placed. Taps, fill and decaps are not counted, and spare cells (the settings' spare
# prefix) are counted apart, outside the share.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
set count [dict create cells 0 cell_area 0.0 hold_cells 0 hold_area 0.0 offset_cells 0 offset_area 0.0 \
  spare_cells 0 spare_area 0.0 partitions 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $::env(PARTITION)} {
      dict incr count partitions
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$inst getName]
  if {[string first $spare_prefix $name] == 0} {
    dict incr count spare_cells
    dict set count spare_area [expr {[dict get $count spare_area] + $area}]
    continue
  }
  dict incr count cells
  dict set count cell_area [expr {[dict get $count cell_area] + $area}]
  if {[regexp {^hold(_pin)?[0-9]+$} $name]} {
    dict incr count hold_cells
    dict set count hold_area [expr {[dict get $count hold_area] + $area}]
  } elseif {[string match offset_* $name]} {
    dict incr count offset_cells
    dict set count offset_area [expr {[dict get $count offset_area] + $area}]
  }
}
if {[dict get $count cells] == 0} {
  cannot_run "$database holds no cells"
}

# The partition's figures are kept for the top's count of the whole block.
if {[info exists ::env(COUNTS_OUT)] && $::env(COUNTS_OUT) ne ""} {
  set channel [open $::env(COUNTS_OUT) w]
  puts $channel $count
  close $channel
}

# VERDICT
set limit $::env(HOLD_AREA_LIMIT)
set misses 0
proc judge {what count} {
  set share [expr {100.0 * [dict get $count hold_area] / [dict get $count cell_area]}]
  set pass [expr {$share < $::limit}]
  incr ::misses [expr {!$pass}]
  result [format "%s: hold buffers %d cells of %.1f um2, %.2f%% of %.1f um2 of the design's cells, limit under %s%%: %s" \
    $what [dict get $count hold_cells] [dict get $count hold_area] $share [dict get $count cell_area] $::limit \
    [expr {$pass ? "pass" : "FAIL"}]]
  result [format "%s: offset delay cells %d cells of %.1f um2, %.2f%% of cells, no limit: reported" \
    $what [dict get $count offset_cells] [dict get $count offset_area] \
    [expr {100.0 * [dict get $count offset_area] / [dict get $count cell_area]}]]
  result [format "%s: spare cells %d of %.1f um2, outside the share: reported" \
    $what [dict get $count spare_cells] [dict get $count spare_area]]
}
judge "$block_name [file tail $database]" $count

# WHOLE BLOCK
# The top and every copy of the partition.
if {[info exists ::env(PARTITION_COUNTS)] && $::env(PARTITION_COUNTS) ne ""} {
  if {[catch {open $::env(PARTITION_COUNTS)} channel]} {
    cannot_run "no partition figures $::env(PARTITION_COUNTS)"
  }
  set partition [read $channel]
  close $channel
  set copies [dict get $count partitions]
  if {$copies == 0} {
    cannot_run "$database holds no $::env(PARTITION)"
  }
  set whole {}
  foreach key {cells cell_area hold_cells hold_area offset_cells offset_area spare_cells spare_area} {
    if {[catch {expr {[dict get $count $key] + $copies * [dict get $partition $key]}} total]} {
      cannot_run "the partition figures lack $key"
    }
    dict set whole $key $total
  }
  judge "block of the top and $copies $::env(PARTITION)" $whole
}

result [expr {$misses ? "FAIL" : "PASS"}]
close $report
exit [expr {$misses ? 1 : 0}]
