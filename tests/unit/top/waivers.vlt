`verilator_config
lint_off -rule SPECIFYIGN
lint_off -file "*/asap7sc7p5t_*"
