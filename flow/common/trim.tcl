set fast_corner 1
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 10_eco
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# LAST MISSES
# The ECO ends with a routed database, and a few endpoints can stay just under the static
# crosstalk bound (setup at SS with every coupling doubled). The cells of their worst paths
# take the fastest threshold flavor of the same cell where the block allows that flavor. A
# flavor keeps the cell's layout, so no wire changes, and hold is read again afterwards.
set spef $flow_dir/11_trim.spef
source $::env(COUPLING_EXTRACT)

proc doubled_setup {} {
  read_spef -coupling_reduction_factor 2 $::spef
  sta::worst_slack_cmd max
}

proc removed_hold {} {
  read_spef -coupling_reduction_factor 0 $::spef
  sta::worst_slack_cmd min
}

set setup_before [expr {[doubled_setup] * 1e12}]
set hold_before [expr {[removed_hold] * 1e12}]
set swapped {}
if {$eco_slvt_swaps} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    read_spef -coupling_reduction_factor 2 $spef
    set paths [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0.0]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $swapped $name]} continue
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
        if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavor]} continue
        if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
        replace_cell $name ${base}_ASAP7_75t_SL
        dict set swapped $name $master
        incr changed
      }
    }
    puts "trim pass $pass: $changed cells swapped on [llength $paths] endpoints"
    if {!$changed} break
  }
}
set setup_after [expr {[doubled_setup] * 1e12}]

# Swaps that gain nothing are taken back, because a faster cell on a route that only the
# flow's own limits hold also loses hold at FF under the forecast.
if {[dict size $swapped] && $setup_after <= $setup_before} {
  dict for {name master} $swapped {
    replace_cell $name $master
  }
  puts "trim: setup with the couplings doubled went from [format %.1f $setup_before] to [format %.1f $setup_after] ps, swaps taken back"
  set swapped {}
  set setup_after [expr {[doubled_setup] * 1e12}]
}
set hold_after [expr {[removed_hold] * 1e12}]

# A swap that takes hold below zero, or below where the ECO left it, stops the stage.
if {$hold_after < min($hold_before, 0.0)} {
  error [format "flavor swaps took hold with the couplings removed from %.1f to %.1f ps" $hold_before $hold_after]
}

set report [open $reports/11_trim.rpt w]
puts $report [format "setup at SS, every coupling doubled: %.1f ps before, %.1f ps after" $setup_before $setup_after]
puts $report [format "hold, every coupling removed: %.1f ps before, %.1f ps after" $hold_before $hold_after]
puts $report "cells swapped to SLVT: [dict size $swapped]"
dict for {name master} $swapped {
  puts $report "  $name $master"
}
close $report
puts "trim: [dict size $swapped] cells swapped, setup with the couplings doubled [format %.1f $setup_before] to [format %.1f $setup_after] ps"

save_stage 11_trim
