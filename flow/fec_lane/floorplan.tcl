source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/pins.tcl

# NETLIST
read_physical
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints

# CORE SIZE
# The flip-flops become scan flip-flops after the floorplan, so the core is sized for the
# scan cells at the target utilization.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_height [expr {sqrt($cell_area / $core_utilization * $core_aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($cell_area / $core_utilization / ($rows * $row_height) / $site_width))}]
puts [format "Core for %.1f um2 of cells at %.0f%%: %d rows of %d sites" $cell_area [expr {100 * $core_utilization}] $rows $sites]

# Since the RTL freeze the core keeps its frozen size.
lassign $frozen_core rows sites
puts [format "Frozen core: %d rows of %d sites, %.2f%% utilization" $rows $sites \
  [expr {100 * $cell_area / ($rows * $row_height * $sites * $site_width)}]]

initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / $dbu}]
place_edge_pins [dict get $pin_sides bottom] bottom $pin_margin [expr {$width - $pin_margin}] $pin_layer

save_stage 1_floorplan
