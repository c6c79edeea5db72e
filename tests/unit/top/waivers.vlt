`verilator_config
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_*"

// Top chains are stitched into the placed design, so the RTL only carries their pins
lint_off -rule UNUSEDSIGNAL -file "*/santiam_fec.v" -match "*scan_in*"

// The sequencer's loop delay line times the extrinsic writes, so the partitions' out_valid stays open
lint_off -rule PINCONNECTEMPTY -file "*/santiam_fec.v" -match "*dec_out_valid*"
