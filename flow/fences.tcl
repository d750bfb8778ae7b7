source [file join [file dirname [info script]] kit.tcl]

read_stage_db
read_timing_views SS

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

# Port registers are found from the ports: the first registers and clock
# gates behind the inputs, and the registers ahead of the outputs, among them
# the reset synchronizer that gates the valid and ready outputs. A
# synchronizer stage is found by its asynchronous reset, and its whole module
# goes with it.
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set cells [concat \
    [get_fanout -from [get_ports -quiet -filter "direction == input" $patterns] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -quiet -filter "direction == output" $patterns] -startpoints_only -only_cells]]
  set found [dict create]
  set modules {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set found [$inst getName] $inst
    if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
      lappend modules [string range [$inst getName] 0 [string last . [$inst getName]]]
    }
  }
  foreach module [lsort -unique $modules] {
    if {$module eq ""} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[string first $module [$inst getName]] == 0} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# Inclusive region: other cells may share it. A cell already in a group
# keeps its own.
proc port_region {name left bottom right top cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "%s: %d cells in %.3f..%.3f x %.3f..%.3f" $name $count $left $right $bottom $top]
}

proc on_sites {x} {
  return [expr {round($x / 0.054) * 0.054}]
}

proc on_rows {y} {
  global y0
  return [expr {$y0 + round(($y - $y0) / 0.27) * 0.27}]
}

# The arc read port's registers (AR port and skid, R skid buffer) and their
# reset synchronizer sit against the east edge at mid height, within reach of
# the north-east pins now and of the south half of the east edge, where the
# late change moves them.
set port_pattern {^u_cache\.u_fetch\.(ar_valid_q|ar_id_q|ar_addr_q|skid_|r_line|r_data|r_count|r_head|r_tail|r_ready_q)}
set arc_cells [port_registers {arc_axi_arvalid arc_axi_rready}]
foreach inst [$block getInsts] {
  if {[regexp $port_pattern [$inst getName]]} {
    lappend arc_cells $inst
  }
}
port_region arc_port [on_sites [expr {$x1 - 30.0}]] [on_rows [expr {$middle - 18.0}]] $x1 [on_rows [expr {$middle + 18.0}]] \
  [lsort -unique $arc_cells]

# The backpointer write port's registers sit under their pins, west of the
# first ring column, in the strip below the north row, and the score
# stream's registers against the west edge beside their pins, west of the
# first score bank. Both then meet the late change's input budgets (645 and
# 530 ps) where they are. Neither region covers a macro.
set north_row $y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [microns [$box xMax]] < $x0 + $width / 3.0 && [microns [$box yMin]] > $middle} {
    set north_row [expr {min($north_row, [microns [$box yMin]])}]
  }
}
port_region bp_port $x0 [on_rows [expr {$north_row - 24.0}]] [on_sites [expr {$x0 + $width / 3.0 - 6.0}]] [on_rows $north_row] \
  [port_registers bp_axi_*]
port_region score_port $x0 $y0 [on_sites [expr {$x0 + 19.8}]] [on_rows $middle] [port_registers score_*]

write_stage_db
