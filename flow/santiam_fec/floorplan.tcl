source $::env(PROJECT_DIR)/flow/common/setup.tcl
source $project_dir/flow/common/pins.tcl

# NETLIST
read_physical
read_verilog $::env(NETLIST)
link_design $block_name
read_constraints

# OUTLINE
# The die is the L: its bounding box with the northeast notch cut out. Sizes are rounded up
# to whole sites and rows, so the partitions and banks land on the placement grid.
set site_width 0.054
set row_height 0.27
proc on_sites {value} {
  expr {ceil($value / $::site_width - 1e-6) * $::site_width}
}
proc on_rows {value} {
  expr {ceil($value / $::row_height - 1e-6) * $::row_height}
}

lassign [partition_size] partition_width partition_height
set outline [l_outline $partition_width $partition_height]
set corner_width [on_sites [dict get $outline corner_width]]
set corner_height [on_rows [dict get $outline corner_height]]
set width [on_sites [dict get $outline width]]
set height [on_rows [dict get $outline height]]
puts [format "L outline: %.3f x %.3f um, corner region %.3f x %.3f um" $width $height $corner_width $corner_height]

set die [list 0 0 $width 0 $width $corner_height $corner_width $corner_height $corner_width $height 0 $height]
set inner_x [expr {$corner_width - $core_space}]
set inner_y [expr {$corner_height - $core_space}]
set core [list $core_space $core_space [expr {$width - $core_space}] $core_space \
  [expr {$width - $core_space}] $inner_y $inner_x $inner_y $inner_x [expr {$height - $core_space}] \
  $core_space [expr {$height - $core_space}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  # Without -exact the macro is moved onto the routing tracks, so that its pins can be reached.
  place_macro -macro_name $name -location [list [on_sites $x] [on_rows $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# The west arm's rows stand on the corner region, and the south arm's row hangs from the
# notch's south face, with the corridor under it.
set column_pitch [expr {$partition_width + $partition_channel}]
# Channels are whole rows and sites no wider than the specification's 12 um.
set row_pitch [expr {$partition_height + floor($partition_channel / $row_height + 1e-6) * $row_height}]
set west_x [expr {$core_space + $arm_margin}]
foreach {column row name} $west_arm {
  place_fixed $name [expr {$west_x + $column * $column_pitch}] [expr {$corner_height + $row * $row_pitch}] R0
}
set south_x [expr {$corner_width + $payload_strip}]
set south_y [expr {$corner_height - $arm_margin - $core_space - $partition_height}]
foreach name $south_arm {
  place_fixed $name $south_x $south_y R0
  set south_x [expr {$south_x + $column_pitch}]
}

# CHANNELS
# The channels between neighbouring partitions of a row carry the wires to the upper row and
# along the south arm. Cells placed there would pull those wires into the channel instead
# of over the partitions on M7, so the channels are kept free of cells.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channels {}
proc block_channel {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
  odb::dbBlockage_create $block {*}$box
  lappend ::channels $box
}
foreach row {0 1} {
  set y [expr {$corner_height + $row * $row_pitch}]
  for {set column 1} {$column < 3} {incr column} {
    set x [expr {$west_x + $column * $column_pitch - $partition_channel}]
    block_channel $x $y [expr {$x + $partition_channel}] [expr {$y + $partition_height}]
  }
}
set x [expr {$corner_width + $payload_strip + $partition_width}]
block_channel $x $south_y [expr {$x + $partition_channel}] [expr {$south_y + $partition_height}]

# PIN FACES
# The south arm's partitions face the corridor with over 450 signal pins each. The repair
# buffers of their long wires piled up in front of u_lane6's west end, at about 2,300 in a
# box of 34 x 18 um, and the detailed route could not close there. A strip in front of
# their pin faces is kept free of cells like the channels, and left to the wires.
set face_x0 [expr {$corner_width + $payload_strip}]
set face_x1 [expr {$face_x0 + [llength $south_arm] * $column_pitch - $partition_channel}]
block_channel $face_x0 [expr {$south_y - $pin_face_keepout}] $face_x1 $south_y

# BANKS
# Banks fill the columns from the west, two to a column, channel bank b next to extrinsic
# bank b. The block is centred in the corner region.
set banks {}
for {set bank 0} {$bank < 16} {incr bank} {
  lappend banks u_bank_array.u_channel$bank.u_memory u_bank_array.u_extrinsic$bank.u_memory
}
set columns [expr {int(ceil(double([llength $banks]) / $bank_rows))}]
set pairs [expr {($columns + 1) / 2}]
set pair_pitch [expr {2 * $bank_width + $bank_channel + $bank_gap}]
set block_width [expr {$pairs * $pair_pitch - $bank_gap}]
set bank_x [expr {($core_space + $inner_x - $block_width) / 2}]
if {$bank_x < $core_space} {
  error "the bank block is $block_width um wide, wider than the corner region"
}
set index 0
foreach bank $banks {
  set column [expr {$index / $bank_rows}]
  set row [expr {$index % $bank_rows}]
  set x [expr {$bank_x + ($column / 2) * $pair_pitch + ($column % 2) * ($bank_width + $bank_channel)}]
  set y [expr {$core_space + $bank_bottom_gap + $row * ($bank_height + 2 * $row_height)}]
  place_fixed $bank $x $y [expr {$column % 2 ? "R0" : "MY"}]
  incr index
}

# The channel of each pair holds the bank's own registers and the tie-offs at its pins, but
# not the rotators. Rotator cells placed there pull their wires east and west over the
# banks, where M6 alone runs that way, so the channels are held to a low density and the
# rotators sit in the rows above the banks.
set bank_top [expr {$core_space + $bank_bottom_gap + $bank_rows * $bank_height + ($bank_rows - 1) * 2 * $row_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$bank_x + $pair * $pair_pitch + $bank_width}]
  set box [lmap value [list $x [expr {$core_space + $bank_bottom_gap}] [expr {$x + $bank_channel}] $bank_top] {
    expr {round($value * $dbu)}
  }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setMaxDensity $bank_channel_density
}

# PIN ACCESS
# A register file's M4 pins end 24 nm short of its own M4 supply bars, the least spacing
# that M4 allows. On the mirrored banks an M5 track lies 2 nm inside the pins' outer edge,
# and the 46 nm M4 landing of a V4 via on that track reaches 1 nm past the pin's inner end.
# V4 is therefore blocked over the pin column and just beyond the edge, so the router takes
# each pin along M4 and places its via outside the bank.
set v4 [[ord::get_db_tech] findLayer V4]
set pin_depth 0.048                     ;# pin column and the gap to the supply bars
set via_setback 0.012                   ;# half a V4 cut beyond the edge
foreach bank $banks {
  set inst [[ord::get_db_block] findInst $bank]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
    set x0 [expr {$edge - round($pin_depth * $dbu)}]
    set x1 [expr {$edge + round($via_setback * $dbu)}]
  } else {
    set edge [$box xMin]
    set x0 [expr {$edge - round($via_setback * $dbu)}]
    set x1 [expr {$edge + round($pin_depth * $dbu)}]
  }
  odb::dbObstruction_create [ord::get_db_block] $v4 $x0 [$box yMin] $x1 [$box yMax]
}

# PAYLOAD BUFFERS
# Both buffers stand in the payload strip at the notch's inner corner, pins to the west.
set payload_master [[ord::get_db] findMaster fakeram7_128x64]
set payload_width [expr {double([$payload_master getWidth]) / $dbu}]
set payload_height [expr {double([$payload_master getHeight]) / $dbu}]
set payload_x [expr {$corner_width + ($payload_strip - $payload_width) / 2}]
set payload_y [expr {$inner_y - $arm_margin - $payload_height}]
place_fixed u_payload_output.u_payload_ram0.u_memory $payload_x $payload_y R0
place_fixed u_payload_output.u_payload_ram1.u_memory $payload_x [expr {$payload_y - $payload_height - 2 * $row_height}] R0

# TAPS
# Rows are cut around every macro with its keep-out, and pieces too short for a tap go.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The short rows left in the channels get no taps or end caps, since nothing may be placed there.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# PINS
# Each lane bus comes up under its partition: lanes 2c and 2c+1 share column c of the west
# arm, west half and east half, and lanes 6 and 7 lie under their partitions.
foreach {column row name} $west_arm {
  set lane [string range $name end end]
  set x [expr {$west_x + $column * $column_pitch + $row * $partition_width / 2}]
  place_edge_pins [lane_pins $lane] bottom [expr {$x + 1}] [expr {$x + $partition_width / 2 - 1}] $pin_layer
}
place_edge_pins {core_clk core_rst_n} bottom $corner_width [expr {$corner_width + $payload_strip}] $pin_layer
set south_x [expr {$corner_width + $payload_strip}]
foreach name $south_arm {
  set lane [string range $name end end]
  place_edge_pins [lane_pins $lane] bottom [expr {$south_x + 1}] [expr {$south_x + $partition_width - 1}] $pin_layer
  set south_x [expr {$south_x + $column_pitch}]
}
place_edge_pins [dict get $pin_sides left] left [expr {$core_space + 2}] [expr {$corner_height - 2}] $side_pin_layer
lassign [pin_face notch] x0 y0 x1 y1
place_edge_pins [dict get $pin_sides notch] top [expr {$x0 + 1}] [expr {$x1 - 1}] $pin_layer $y0

save_stage 1_floorplan
