# Ports in the given order along one edge, from begin to end in um, on evenly spaced tracks.
# An edge of a polygon die that is not on its bounding box is given by its coordinate (at).
proc place_edge_pins {ports edge begin end layer {at ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]

  # Pins are as wide as the layer's wires and long enough for its least area, and stand on
  # the edge, so the placer has nothing to move.
  set pin_width [$tech_layer getWidth]
  set pin_length [expr {2 * int(ceil(double([$tech_layer getArea]) / $pin_width / 2))}]
  set pin_length [expr {max($pin_length, 2 * $pin_width)}]
  set across [expr {$edge in {bottom top}}]
  if {$across} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {round($begin * $dbu)}]
  set high [expr {round($end * $dbu)}]
  set usable [lmap track $tracks { if {$track >= $low && $track <= $high} { set track } else continue }]

  set count [llength $ports]
  if {$count > [llength $usable] / 2} {
    error "place_edge_pins: $count ports need every other track, and $edge $begin-$end has [llength $usable] tracks"
  }
  set step [expr {double([llength $usable] - 1) / max($count - 1, 1)}]
  set inward [expr {$pin_length / 2}]
  switch $edge {
    bottom { set fixed [$die yMin] }
    top    { set fixed [$die yMax] }
    left   { set fixed [$die xMin] }
    right  { set fixed [$die xMax] }
  }
  if {$at ne ""} {
    set fixed [expr {round($at * $dbu)}]
  }
  set fixed [expr {$edge in {bottom left} ? $fixed + $inward : $fixed - $inward}]
  if {$across} {
    set size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
  } else {
    set size [list [expr {double($pin_length) / $dbu}] [expr {double($pin_width) / $dbu}]]
  }

  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "place_edge_pins: no port $port"
    }
    set track [lindex $usable [expr {round($index * $step)}]]
    if {$across} {
      set location [list [expr {double($track) / $dbu}] [expr {double($fixed) / $dbu}]]
    } else {
      set location [list [expr {double($fixed) / $dbu}] [expr {double($track) / $dbu}]]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}
