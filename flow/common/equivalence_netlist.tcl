source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_db $flow_dir/$::env(STAGE).odb

# The scan outputs are added by the layout, so this copy of the netlist goes without them, as
# does the reference. Taps have no logic.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
