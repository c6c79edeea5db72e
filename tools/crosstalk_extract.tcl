# Timing here is plain static timing, whatever a database holds of the router's sign-off aim.
set_signoff_aim -off

# Extraction for the crosstalk check: every coupling is kept as a pair of nets, over all
# layers and without a threshold. The flow's own extraction lists only the larger couplings
# on one layer and grounds the rest.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -pairs -coupling_threshold 0
write_spef $spef

# Totals over the design, in fF
read_spef -keep_capacitive_coupling $spef
with_output_to_variable coupling_text { report_net_couplings }
if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)\.} $coupling_text -> wire coupled unnamed]} {
  error "unparsed coupling totals: [string range $coupling_text 0 200]"
}
set coupling_totals [dict create wire $wire coupled $coupled unnamed $unnamed]
