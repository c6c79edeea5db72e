set block_name $::env(BLOCK)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set project_dir $::env(PROJECT_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# Timing is at SS until the clock tree, where the fast corner joins for hold.
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# BLOCK SETTINGS
source $project_dir/flow/$block_name/settings.tcl

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_stage {name} {
  read_db $::flow_dir/$name.odb
  read_constraints
}

# A warning while the constraints are read means that one of them matched nothing or did
# nothing, so it stops the stage.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $messages]
  if {[llength $faults]} {
    error "[llength $faults] faults in [file tail $sdc]:\n[join $faults \n]"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# The scan flip-flop that replaces a plain one, or an empty string. DFFHQNx1 to x3 have the
# scan twins SDFHx1 to x3 with the same QN output, in every threshold flavor.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    return SDFHx${size}_ASAP7_75t_$flavor
  }
  return ""
}
