set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# SYNTH_LIBS holds the SS views, a picosecond library first and the SRAMs last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their RTL names and values, so the layout can be proved against the RTL
# register by register, and no register is merged away before the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
# Modules in SYNTH_BLACKBOX are hardened apart and stay instances here.
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options {*}$::env(SYNTH_RTL)

# Modules in SYNTH_KEEP stay whole, for a count of cells by unit.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out/checks.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

write_netlist $out/$top.v
