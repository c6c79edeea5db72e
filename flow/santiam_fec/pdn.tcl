source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over the top's own rows, and M7 straps over the
# whole L, which are the top's supply pins. Cuts between M6 and M7 are spaced out, because
# the default via arrays there break the cut spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer $upper_strap_layer -width $upper_strap_width -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $upper_strap_layer]
add_pdn_connect -grid core -layers [list $upper_strap_layer $top_strap_layer] -cut_pitch 0.128

# PARTITIONS
# The core grid's M7 straps run on over the partitions, which block only up to M6, and drop
# onto their M6 supply pins. Straps of a grid of their own would be trimmed short of the
# core's and left apart.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fec_lane
add_pdn_connect -grid partitions -layers [list $upper_strap_layer $top_strap_layer] -cut_pitch 0.128

# SRAMS
# The SRAMs' supply pins are M4 bars across their width, so dense M5 straps over each SRAM
# join them to the core grid's M6 straps, which pass over the SRAMs.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer $strap_layer -width $strap_width -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers [list M4 $strap_layer]
add_pdn_connect -grid srams -layers [list $strap_layer $upper_strap_layer]
add_pdn_connect -grid srams -layers [list $upper_strap_layer $top_strap_layer] -cut_pitch 0.128

pdngen

save_stage 2_pdn
