`verilator_config

// Kit cell models are not ours to lint
lint_off -file "*/asap7sc7p5t_*"

// Scan chains are stitched into the placed partition, so the RTL only carries the pins
lint_off -rule UNUSEDSIGNAL -file "*/fec_lane.v" -match "*scan_in*"
