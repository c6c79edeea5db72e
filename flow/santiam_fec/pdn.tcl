source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the top's own rows, and M7 straps over the
# whole L, which are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer $upper_strap_layer -width $upper_strap_width -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $upper_strap_layer]
add_pdn_connect -grid core -layers [list $upper_strap_layer $top_strap_layer] -cut_pitch $top_cut_pitch

# PARTITIONS
# The core grid's M7 straps run on over the partitions, which block only up to M6, and drop
# onto their M6 supply pins. Straps of a grid of their own would be trimmed short of the
# core's and left apart.
# The core grid's M6 straps end a halo short of each partition, since a strap of that width
# wants 72 nm to the partition's M6, and flush with it they stood 68 nm away.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fec_lane -halo $partition_grid_halo
add_pdn_connect -grid partitions -layers [list $upper_strap_layer $top_strap_layer] -cut_pitch $top_cut_pitch

# BANKS
# The SRAMs' supply pins are M4 bars across their width, so dense M5 straps over each SRAM
# join them to the core grid's M6 straps, which pass over the SRAMs. A bank with no M7 strap
# of a net over it drew its current several um along M6 and sagged most, so each bank has
# M7 straps of its own, right over its middle pair of M5 straps. They replace the core
# grid's M7 straps over the banks and their halos.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $sram_grid_halo
add_pdn_stripe -grid banks -layer $strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_stripe -grid banks -layer $top_strap_layer -width $top_strap_width -pitch [expr {2 * $sram_strap_pitch}] \
  -offset [expr {$sram_strap_offset + $sram_strap_pitch}] -spacing [expr {$sram_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid banks -layers [list M4 $strap_layer]
add_pdn_connect -grid banks -layers [list $strap_layer $upper_strap_layer]
add_pdn_connect -grid banks -layers [list $upper_strap_layer $top_strap_layer] -cut_pitch $top_cut_pitch

# PAYLOAD BUFFERS
# The payload buffers draw under half the current density of a bank, and keep the core
# grid's M7 straps.
define_pdn_grid -name payload_buffers -voltage_domains CORE -macro -cells fakeram7_128x64 -halo $sram_grid_halo
add_pdn_stripe -grid payload_buffers -layer $strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid payload_buffers -layers [list M4 $strap_layer]
add_pdn_connect -grid payload_buffers -layers [list $strap_layer $upper_strap_layer]

pdngen

# BANK STRAP PINS
# The M7 straps over the banks are supply pins too, so that the chip's grid lands on them
# as it does on the core grid's.
set block [ord::get_db_block]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set port [lindex [$net getBTerms] 0]
  set pinned {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend pinned [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $top_strap_layer} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box ni $pinned} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$shape getTechLayer] {*}$box
        $pin setPlacementStatus FIRM
      }
    }
  }
}

save_stage 2_pdn
