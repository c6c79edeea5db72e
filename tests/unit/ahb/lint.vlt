`verilator_config

// SEQ and NONSEQ transfers are handled alike
lint_off -rule UNUSEDSIGNAL -file "*/ahb_regs.v" -match "*ahb_htrans*"

// Configuration transfers run back to back, so nothing waits for their start
lint_off -rule PINCONNECTEMPTY -file "*/ahb_regs.v" -match "*source_take*"
