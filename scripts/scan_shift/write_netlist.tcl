read_db $::env(STAGE_DB)

# Taps and fillers have no logic and no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
