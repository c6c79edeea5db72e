source $::env(PROJECT_DIR)/flow/common/setup.tcl

# A netlist that a stage has written (NETLIST_IN) is read back from its own file, so that the
# proof covers the file as handed over and not only the database behind it.
if {[info exists ::env(NETLIST_IN)]} {
  read_physical
  read_verilog $::env(NETLIST_IN)
  link_design $block_name
} else {
  read_db $flow_dir/$::env(STAGE).odb
}

# The scan outputs are added by the layout, so this copy of the netlist goes without them, as
# does the reference. Taps, fillers and decaps have no logic. The spare cells stay in, since
# the checker proves each level's netlist with them as they are, their flip-flops as registers
# that no compared point reads.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
