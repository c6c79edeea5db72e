# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks the banks well ahead of
# the read and write registers beside them and costs hold buffers on every bank path. The
# SRAM clock pins are therefore taken off core_clk for the tree and joined to the nearest
# leaf of the register tree after it.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeregfile_128x64 fakeram7_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk clk}} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "[llength $sram_clock_pins] SRAM clock pins off the tree"

# CLOCK TREES
set_routing_layers -clock M4-M7
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable

# Each SRAM's clock pins get a buffer of their own, because they load a leaf several times
# over. The buffer hangs one level above the leaf buffers of the registers nearest to the
# SRAM, so the SRAM is clocked about one leaf stage ahead of them: the bank read clock early
# for the read stage, and the write clock early for the SRAM's hold at its write pins. These
# are the offsets of the skew schedule.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend leaves [list $x $y $net]
}
if {![llength $leaves]} {
  error "core_clk has no leaf buffers"
}
set sram_pins [dict create]
foreach iterm $sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $sram_pins {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins $name/[[$iterm getMTerm] getName]
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -buffer_name sram_clock -net_name sram_clock
}
