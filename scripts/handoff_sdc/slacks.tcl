# One mode's constraints on the final layout at one corner: every message that reading them
# gives, the worst slacks, and the setup and hold slack at every port and every timed
# register or macro input.
set ::clock_tree_built 1
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(PARASITICS)
with_output_to_variable messages { read_sdc $::env(SDC) }

set channel [open $::env(FIGURES) w]
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\]]+\].*$} $messages] {
  puts $channel "message $line"
}
puts $channel "setup [format %.3f [worst_slack -max]]"
puts $channel "hold [format %.3f [worst_slack -min]]"
puts $channel "setup_tns [format %.3f [total_negative_slack -max]]"
puts $channel "hold_tns [format %.3f [total_negative_slack -min]]"

proc slack_text {pin side} {
  set slack [get_property $pin slack_$side]
  if {[string is double -strict $slack]} {
    return [format %.3f $slack]
  }
  return $slack
}
foreach pin [concat [all_inputs] [all_outputs] [all_registers -data_pins]] {
  puts $channel "pin [get_full_name $pin] [slack_text $pin max] [slack_text $pin min]"
}
close $channel
