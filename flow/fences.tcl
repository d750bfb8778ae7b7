source [file join [file dirname [info script]] kit.tcl]

read_stage_db

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set width [expr {$x1 - $x0}]
set middle [expr {($y0 + $y1) / 2.0}]

# column fences, 6 um wide over the north half: at W/3 the eastbound first
# and westbound second stages, at 2W/3 the westbound first and eastbound
# second stages. Exclusive, so the column holds the ring alone.
proc make_fence {name center cells} {
  global y0 y1 middle
  set half_width 3.0
  set left [expr {round(($center - $half_width) / 0.054) * 0.054}]
  set right [expr {round(($center + $half_width) / 0.054) * 0.054}]
  set bottom [expr {$y0 + round(($middle - $y0) / 0.27) * 0.27}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "%s: %d cells in %.3f..%.3f x %.3f..%.3f" $name [llength $cells] $left $right $bottom $y1]
}

set west_column [concat [ring_stage ring_e_in in] [ring_stage ring_w_out out]]
set east_column [concat [ring_stage ring_w_in in] [ring_stage ring_e_out out]]
make_fence ring_west_column [expr {$x0 + $width / 3.0}] $west_column
make_fence ring_east_column [expr {$x0 + 2.0 * $width / 3.0}] $east_column

# The arc read port's registers (AR port and skid, R skid buffer) and their
# reset synchronizer sit against the east edge at mid height, within reach of
# the north-east pins now and of the south half of the east edge, where the
# late change moves them. The region is inclusive: other cells may share it.
set port_pattern {^(u_cache\.u_fetch\.(ar_valid_q|ar_id_q|ar_addr_q|skid_|r_line|r_data|r_count|r_head|r_tail|r_ready_q)|u_arc_rst_sync\.)}
set port_cells {}
foreach inst [$block getInsts] {
  if {[regexp $port_pattern [$inst getName]]} {
    lappend port_cells $inst
  }
}
set port_left [expr {round(($x1 - 30.0) / 0.054) * 0.054}]
set port_bottom [expr {$y0 + round(($middle - 18.0 - $y0) / 0.27) * 0.27}]
set port_top [expr {$y0 + round(($middle + 18.0 - $y0) / 0.27) * 0.27}]
set region [odb::dbRegion_create $block arc_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $port_left] [dbu $port_bottom] [dbu $x1] [dbu $port_top]
set group [odb::dbGroup_create $region arc_port]
foreach inst $port_cells {
  $group addInst $inst
}
puts [format "arc_port: %d cells in %.3f..%.3f x %.3f..%.3f" [llength $port_cells] $port_left $x1 $port_bottom $port_top]

write_stage_db
