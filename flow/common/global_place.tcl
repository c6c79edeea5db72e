source $::env(PROJECT_DIR)/flow/common/setup.tcl
load_stage 4_scan_stitch

# GLOBAL PLACEMENT
# The placement starts from the first one, by which the chains were ordered.
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place {*}$global_place_options

save_stage 5_global_place
