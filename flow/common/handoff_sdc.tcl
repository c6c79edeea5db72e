# The project's constraints of one mode, read on the final layout at one corner, are written
# back by the timer. Each port budget then counts from a named register clock pin, the one
# nearest the mean clock arrival at this corner, and the file needs nothing outside itself.
set ::clock_tree_built 1
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $::env(SDC)
write_sdc -digits 6 $::env(SDC_OUT)
