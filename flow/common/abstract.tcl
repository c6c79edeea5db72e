# Views are written from the routed layout. An early check may take the partition's from the
# placed one instead, before the partition is routed.
set stage $::env(ABSTRACT_STAGE)
set ::clock_tree_built [expr {$stage eq "final"}]
source $::env(PROJECT_DIR)/flow/common/setup.tcl
read_db $flow_dir/$stage.odb

# CONSTRAINTS
# The model counts a port's driving cell into every arc from it, so the views are written
# from a copy of the constraints without the driving cells. The level above supplies its own.
set corner $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
set channel [open $::env(SDC_FUNC)]
set lines [lmap line [split [read $channel] \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  set line
}]
close $channel
set sdc $abstract_dir/$block_name.views.sdc.$corner
set channel [open $sdc w]
puts $channel [join $lines \n]
close $channel
read_constraints $sdc

# TIMING VIEW
# One corner is loaded in this session, so the view holds that corner's delays alone. The
# clocks are propagated, so the view carries each clock pin's insertion delay.
if {$stage eq "final"} {
  read_spef $flow_dir/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $abstract_dir/${block_name}_$corner.lib

# MEAN INSERTION
# Port budgets count from the mean clock arrival at the registers, taken at the reference
# pin that the constraints name. The level above measures its routes against them from the
# clock pin of this level, so that pin's insertion is written beside the view. Before the
# tree, clocks are ideal and the insertion is zero.
set channel [open $abstract_dir/${block_name}_$corner.insertion w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [at_mean_arrival $name]
  set insertion 0.0
  if {[dict exists $mean -reference_pin]} {
    set reference [get_pins [dict get $mean -reference_pin]]
    set insertion [expr {[get_property $reference arrival_max_rise] - [get_property [get_ports $name] arrival_max_rise]}]
  }
  puts $channel [format "%s %.1f" $name $insertion]
}
close $channel

# LEF VIEW
# Every layer that the level uses is blocked over its whole area, so the level above crosses
# it only on higher layers.
if {$corner eq "SS"} {
  set lef $abstract_dir/$block_name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The writer blocks the die's bounding box, and also the layers above the routing layers,
  # which the top's clock wire rule names although nothing is drawn there. The top's die is
  # an L, and the chip places the die-to-die PHY in its notch and lands its grid on the M7
  # straps from above, so the obstructions are redrawn as the die's polygon up to the top
  # routing layer.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [format "RECT  %g %g %g %g ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
  }]]
  set polygon [$block getDieAreaPolygon]
  set corners {}
  foreach point [$polygon getPoints] {
    lassign $point x y
    set xy [list [format %g [expr {double($x) / $dbu}]] [format %g [expr {double($y) / $dbu}]]]
    if {$xy ni $corners} {
      lappend corners $xy
    }
  }
  set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]

  set channel [open $lef]
  set text [read $channel]
  close $channel
  set lines {}
  set in_obstructions 0
  set dropped 0
  foreach line [split $text \n] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $words eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^LAYER (\S+) ;$} $words -> layer_name]} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set dropped [expr {[$layer getRoutingLevel] > $top_level}]
      if {$dropped} continue
    } elseif {$in_obstructions && $dropped} {
      continue
    } elseif {$in_obstructions && [llength $corners] > 4 && $words eq $die_box} {
      set line "     POLYGON  [join [concat {*}$corners] { }] ;"
    }
    lappend lines $line
  }
  set rewritten [join $lines \n]
  if {$rewritten ne $text} {
    set channel [open $lef w]
    puts -nonewline $channel $rewritten
    close $channel
  }
}
