source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 across them, and straps on M6 that are
# the partition's supply pins, where the top's M7 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins $upper_strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer $upper_strap_layer -width $upper_strap_width -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $upper_strap_layer]
pdngen

save_stage 2_pdn
