source [file join [file dirname [info script]] kit.tcl]

read_stage_db

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set width [expr {$x1 - $x0}]
set middle [expr {($y0 + $y1) / 2.0}]
set pin_depth 0.5

# track positions (um) of a layer across the edge, within lo..hi
proc tracks {layer_name direction lo hi} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  foreach position $positions {
    set um [microns $position]
    if {$um >= $lo && $um <= $hi} {
      lappend found $um
    }
  }
  return $found
}

# spreads evenly chosen places over the free ones, in order
proc spread {places count} {
  set free [llength $places]
  if {$free < 2 * $count} {
    error "$count pins for $free tracks"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $places [expr {int(($i + 0.5) * $free / $count)}]]
  }
  return $chosen
}

# puts the named pins on one edge at the given places, in order
proc put_pins {names edge layer places} {
  global die_width die_height pin_depth
  set layer_width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names place $places {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    switch $edge {
      west { set location [list [expr {$pin_depth / 2}] $place]; set size [list $pin_depth $layer_width] }
      east { set location [list [expr {$die_width - $pin_depth / 2}] $place]; set size [list $pin_depth $layer_width] }
      north { set location [list $place [expr {$die_height - $pin_depth / 2}]]; set size [list $layer_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bus {name msb {lsb 0}} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# west edge, south half: score stream, then status, then clocks, resets and test at the middle

set score [concat score_valid score_cfg score_last score_ready [bus score_data 255]]
put_pins $score west M4 [spread [tracks M4 y [expr {$y0 + 1.0}] [expr {$middle - 14.0}]] [llength $score]]

set status [concat status_idle status_done status_error status_dropped [bus status_frame 7] [bus status_stat 9] [bus status_stat_sel 1]]
put_pins $status west M4 [spread [tracks M4 y [expr {$middle - 13.0}] [expr {$middle - 9.0}]] [llength $status]]

set test [concat [bus scan_in 15] [bus scan_out 15] core_rst_n core_clk ring_clk ring_rst_n test_mode scan_en]
put_pins $test west M4 [spread [tracks M4 y [expr {$middle - 8.0}] [expr {$middle - 0.5}]] [llength $test]]

# ring, both sides of the north half. Bit i of each direction has the same
# height on both sides, and the pins stay off the M8 straps, the edge strap
# at the top included, under which the supply via stacks cut M6.
set ring_places {}
foreach place [tracks M6 y [expr {$middle + 0.5}] [expr {$y1 - 0.5}]] {
  set offset [expr {fmod($place - $y0 - $m8_strap_offset + $m8_strap_step, $m8_strap_step)}]
  set clear_of_edge_strap [expr {$place < $y1 - $m8_edge_inset - $m8_strap_width / 2 - 0.6}]
  if {$offset > $m8_strap_width + 0.6 && $offset < $m8_strap_step - 0.6 && $clear_of_edge_strap} {
    lappend ring_places $place
  }
}
set ring_places [spread $ring_places 544]
set west_ring {}
set east_ring {}
for {set i 0} {$i < 272} {incr i} {
  lappend west_ring "ring_e_in\[$i\]" "ring_w_out\[$i\]"
  lappend east_ring "ring_e_out\[$i\]" "ring_w_in\[$i\]"
}
put_pins $west_ring west M6 $ring_places
put_pins $east_ring east M6 $ring_places

# north edge: backpointer write over the record buffers west of the first
# fence, arc read at the east end

set bp_axi [concat [bus bp_axi_awaddr 39] [bus bp_axi_awlen 7] bp_axi_awvalid bp_axi_awready \
  [bus bp_axi_wdata 255] [bus bp_axi_wstrb 31] bp_axi_wlast bp_axi_wvalid bp_axi_wready \
  [bus bp_axi_bresp 1] bp_axi_bvalid bp_axi_bready]
put_pins $bp_axi north M5 [spread [tracks M5 x [expr {$x0 + 2.0}] [expr {$x0 + $width / 3.0 - 8.0}]] [llength $bp_axi]]

set arc_axi [concat [bus arc_axi_arid 8] [bus arc_axi_araddr 39] [bus arc_axi_arlen 7] arc_axi_arvalid arc_axi_arready \
  [bus arc_axi_rid 8] [bus arc_axi_rdata 255] [bus arc_axi_rresp 1] arc_axi_rlast arc_axi_rvalid arc_axi_rready]
put_pins $arc_axi north M5 [spread [tracks M5 x [expr {$x0 + 2.0 * $width / 3.0 + 6.0}] [expr {$x1 - 2.0}]] [llength $arc_axi]]

# every port placed, none on the south edge or the south half of the east edge

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place"
  }
}

write_stage_db
