# The router's crosstalk forecast on the extracted couplings, with its other terms neutral.
# A control run without its crosstalk terms must give the timing as extracted.
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
measure control
foreach {check delay corner} $checks {
  set control [dict get $results control $check worst]
  set extracted [dict get $results extracted $check worst]
  if {abs($control - $extracted) > 0.05} {
    error "without its crosstalk terms the forecast moves $check from $extracted to $control ps"
  }
}
set_signoff_parts -crosstalk_terms 1
measure forecast
set_signoff_aim -off
