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

# CELLS
# Every standard cell counts but taps, fill and decaps. Spare cells (the settings' spare
# prefix) are counted apart, outside the share. ASAP7 names its SLVT masters *_SL.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
set count [dict create cells 0 slvt_cells 0 spare_cells 0 spare_slvt_cells 0 partitions 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $::env(PARTITION)} {
      dict incr count partitions
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  set slvt [string match *_SL [$master getName]]
  if {[string first $spare_prefix [$inst getName]] == 0} {
    dict incr count spare_cells
    dict incr count spare_slvt_cells $slvt
  } else {
    dict incr count cells
    dict incr count slvt_cells $slvt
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
set limit $::env(SLVT_LIMIT)
set misses 0
proc judge {what count} {
  set share [expr {100.0 * [dict get $count slvt_cells] / [dict get $count cells]}]
  set pass [expr {$share <= $::limit}]
  incr ::misses [expr {!$pass}]
  result [format "%s: SLVT %d of %d cells of the design, %.2f%%, limit %s%%: %s" $what [dict get $count slvt_cells] \
    [dict get $count cells] $share $::limit [expr {$pass ? "pass" : "FAIL"}]]
  result [format "%s: spare cells %d, %d of them SLVT, outside the share: reported" $what \
    [dict get $count spare_cells] [dict get $count spare_slvt_cells]]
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
  foreach key {cells slvt_cells spare_cells spare_slvt_cells} {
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
