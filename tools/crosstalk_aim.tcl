# The router's crosstalk forecast with its other terms neutral, as the crosstalk check and the
# ECO time it. Its layout parts and noise cures stay off, so that a repair under it changes
# only what the timing asks for.
set forecast_active 0

proc forecast_on {} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1 -layout 0 -noise_cures 0
  set ::forecast_active 1
}

proc forecast_off {} {
  if {$::forecast_active} {
    set_signoff_aim -off
    set ::forecast_active 0
  }
}
