source [file join [file dirname [info script]] kit.tcl]

read_stage_db

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set width [expr {$x1 - $x0}]

# macros are found by master, and the token banks and record buffers, which
# share one master, by the unit instance at the head of their names (u_store,
# u_bp). A macro's index is the first bracketed number of its name, else the
# number that ends a level of it (u_ram3).
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master || ![regexp $pattern $name]} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} $name -> index] && ![regexp {[a-z_](\d+)(\.|$)} $name -> index]} {
      error "no index in the macro name $name"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "found [llength $found] macros of $master matching $pattern, expected $count"
  }
  if {[llength [lsort -unique [lmap entry $found {lindex $entry 0}]]] != $count} {
    error "macros of $master matching $pattern share an index"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set score_banks [find_macros fakeram7_64x256 {} 8]
set token_banks [find_macros fakeram_256x64 {^u_store\.} 8]
set record_buffers [find_macros fakeram_256x64 {^u_bp\.} 2]
set arc_banks [find_macros fakeram_256x128 {} 4]
set eps_files [find_macros fakeregfile_128x64 {} 2]

# the pins of every macro lie on its west edge (M4), so a pair faces each
# other across a channel: the west macro mirrored (MY), the east one upright.
# place_pair returns the x where the pair ends.
proc place_pair {west east x y channel} {
  set macro_width [microns [[$west getMaster] getWidth]]
  set west_x [expr {[pin_edge_on_track [expr {$x + $macro_width}] 1] - $macro_width}]
  set east_x [pin_edge_on_track [expr {$x + $macro_width + $channel}] -1]
  place_macro -macro_name [$west getName] -location [list [format %.3f $west_x] $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [format %.3f $east_x] $y] -orientation R0
  return [expr {$east_x + $macro_width}]
}

# The pins are 24 nm squares on M4 at the edge, with supply pins 24 nm
# behind them, and where the channel's M4 is full the router reaches them by
# vias from M5. A pin edge is put 20 nm outside an M5 track, which then runs
# through every pin 4 nm from its inner end. In another phase the vias met
# the supply pins, and one register file in the center band did not route.
# side is 1 for pins on the east edge (MY) and -1 for the west edge (R0).
#
# Of the edges that meet this, one in three also has the pins' inner end in
# the first third of an M3 pitch past an M3 track. Register files in the other
# two phases left some hundred spacing faults on M4 at their pins in two
# routes, and files in this phase routed clean, so the nearest such edge is
# taken.
proc pin_edge_on_track {edge side} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set offset [microns [lindex $tracks 0]]
  set pitch [expr {[microns [lindex $tracks 1]] - $offset}]
  set m3_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]
  set m3_offset [microns [lindex $m3_tracks 0]]
  set m3_pitch [expr {[microns [lindex $m3_tracks 1]] - $m3_offset}]
  set k0 [expr {round(($edge - $offset - $side * 0.020) / $pitch)}]
  set best ""
  foreach step {0 -1 1 -2 2 -3 3} {
    set candidate [expr {$offset + ($k0 + $step) * $pitch + $side * 0.020}]
    set inner [expr {$candidate - $side * 0.024}]
    set phase [expr {($inner - $m3_offset) / $m3_pitch}]
    set phase [expr {$phase - floor($phase)}]
    if {$phase < 1.0 / 3.0 && ($best eq "" || abs($candidate - $edge) < abs($best - $edge))} {
      set best $candidate
    }
  }
  return $best
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# ring fences stand at W/3 and 2W/3 (fences.tcl). The first runs down the
# channel of token banks 2 and 3, the second between the token banks and the
# arc cache. back_gap parts two macros back to back, clearance keeps macros
# off a fence.
set fence_width 6.0
set back_gap 1.0
set clearance 1.5
set first_fence [expr {$x0 + $width / 3.0}]
set second_fence [expr {$x0 + 2.0 * $width / 3.0}]
set minimum_channel 9.0

# north row: record buffers, token banks, arc cache

set bank_width [macro_width [lindex $token_banks 0]]
set token_height [macro_height [lindex $token_banks 0]]
set arc_height [macro_height [lindex $arc_banks 0]]

# one channel width for the whole row, the narrower of what the two stretches
# west of the second fence allow; what is left goes into two back-to-back gaps.
set west_channel [expr {($first_fence - $x0 - 5 * $bank_width - 2 * $back_gap - $fence_width / 2) / 3.0}]
set middle_channel [expr {($second_fence - $first_fence - $fence_width - $clearance - 5 * $bank_width - 2 * $back_gap) / 3.0}]
set channel [expr {floor(min($west_channel, $middle_channel) * 10) / 10.0}]
if {$channel < $minimum_channel} {
  error "north row channels of $channel um, under $minimum_channel um"
}
set west_slack [expr {$first_fence - $x0 - 5 * $bank_width - 2 * $back_gap - $fence_width / 2 - 3 * $channel}]

# macro origins snap to a 48 nm grid: round down, so the row stays inside the core
set row_y [expr {floor(($y1 - $token_height) / 0.048) * 0.048}]
set x [place_pair {*}$record_buffers $x0 $row_y $channel]
set x [place_pair [lindex $token_banks 0] [lindex $token_banks 1] [expr {$x + $back_gap + $west_slack}] $row_y $channel]
set x [place_pair [lindex $token_banks 2] [lindex $token_banks 3] [expr {$x + $back_gap}] $row_y [expr {2 * $channel + $fence_width}]]
set x [place_pair [lindex $token_banks 4] [lindex $token_banks 5] [expr {$x + $back_gap}] $row_y $channel]
set middle_slack [expr {$second_fence - $fence_width / 2 - $clearance - $x - $back_gap - 2 * $bank_width - $channel}]
set x [place_pair [lindex $token_banks 6] [lindex $token_banks 7] [expr {$x + $back_gap + $middle_slack}] $row_y $channel]

# the arc cache hangs from the north edge east of the second fence, clear of the east column
set arc_y [expr {floor(($y1 - $arc_height) / 0.048) * 0.048}]
set x [place_pair [lindex $arc_banks 0] [lindex $arc_banks 1] [expr {$second_fence + $fence_width / 2 + $clearance}] $arc_y $channel]
set x [place_pair [lindex $arc_banks 2] [lindex $arc_banks 3] [expr {$x + $back_gap}] $arc_y $channel]
set east_column [expr {$x1 - $x}]
if {$east_column < 20.0} {
  error "east column of $east_column um beside the arc cache, under 20 um"
}

# south row: score banks of one index in both sets share a channel, so each
# channel has one bank being read and one being loaded

set score_width [macro_width [lindex $score_banks 0]]
set ingress_width 20.0
set east_keepout 40.0
set score_channel [expr {min(24.0, floor(($width - $ingress_width - $east_keepout - 8 * $score_width - 3 * $back_gap) / 4.0 * 10) / 10.0)}]
if {$score_channel < $minimum_channel} {
  error "score bank channels of $score_channel um, under $minimum_channel um"
}
set x [expr {$x0 + $ingress_width}]
foreach bank {0 1 2 3} {
  set x [place_pair [lindex $score_banks $bank] [lindex $score_banks [expr {$bank + 4}]] $x $y0 $score_channel]
  set x [expr {$x + $back_gap}]
}

# center band: the epsilon queue's two register files face each other midway
# between the rows

set file_width [macro_width [lindex $eps_files 0]]
set file_height [macro_height [lindex $eps_files 0]]
set score_height [macro_height [lindex $score_banks 0]]
set band_middle [expr {($y0 + $score_height + $row_y) / 2.0}]
set eps_x [expr {$x0 + $width / 2.0 - $file_width - $channel / 2.0}]
place_pair {*}$eps_files $eps_x [expr {$band_middle - $file_height / 2.0}] $channel

# The register files have about seven pins a micron along their pin edges,
# and with cells packed against them the router left a few dozen spacing
# faults in front of the upright file's pins. A strip free of cells in front
# of each pin edge gives the router room there.
set pin_strip 3.24
foreach inst $eps_files {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set strip_left [$box xMax]
    set strip_right [expr {[$box xMax] + [dbu $pin_strip]}]
  } else {
    set strip_left [expr {[$box xMin] - [dbu $pin_strip]}]
    set strip_right [$box xMin]
  }
  set strip [odb::dbBlockage_create $block $strip_left [$box yMin] $strip_right [$box yMax]]
  # soft, as the row-end cells beside the macro's halo lie in it
  $strip setSoft
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros [list [$inst getName] $inst]
  }
}

set report [open $::env(OUT_DB).txt w]
puts $report [format "north_channel_um %.1f" $channel]
puts $report [format "score_channel_um %.1f" $score_channel]
puts $report [format "east_column_um %.1f" $east_column]
foreach entry [lsort -index 0 $macros] {
  lassign $entry name inst
  set box [$inst getBBox]
  puts $report [format "%-50s %-4s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_stage_db
