read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Cells, macros and pins. Wires and the supply grid are left out, since at this size they
# hide the cells.
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)
