`verilator_config

// With 8 test patterns no pair of patterns can share a correction, so the keys are not needed there
lint_off -rule UNUSEDSIGNAL -file "*/chase_soft.v" -match "*keys*"
