read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Cells, macros and pins, without the fill cells, so that the rows show where the logic
# stands. The supply grid is left out. Wires hide the cells at this size, so they are drawn
# in a picture of their own (IMAGE_WIRES), without the macros, to be laid over this one.
set shown {Nets/Power false Nets/Ground false {Instances/Physical/Fill cell} false}
if {[info exists ::env(IMAGE_WIRES)]} {
  lappend shown Instances/Macro false
} else {
  lappend shown Nets/Signal false Nets/Clock false
}
set options {}
foreach {control visible} $shown {
  lappend options -display_option [list $control $visible]
}
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
