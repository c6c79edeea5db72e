# The router's crosstalk forecast on the extracted couplings. A control run without its
# crosstalk terms must give the timing as extracted.
source [file join [file dirname [info script]] crosstalk_aim.tcl]
forecast_on
set_signoff_parts -crosstalk_terms 0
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
forecast_off
