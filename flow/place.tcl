source [file join [file dirname [info script]] kit.tcl]

read_stage_db
read_timing_views SS
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# one tie cell for each tied pin
foreach lib_pin [concat [get_lib_pins -quiet */TIEHIx1_ASAP7_75t_*/H] [get_lib_pins -quiet */TIELOx1_ASAP7_75t_*/L]] {
  repair_tie_fanout -separation 1.0 $lib_pin
}

# a buffer at every port that switches; test_mode is held by case analysis,
# which buffer_ports passes over, so it gets its own
buffer_ports -inputs -outputs
set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$test_net getName] -buffer_name test_mode_port_buffer -net_name test_mode_buffered

global_placement -timing_driven -density 0.55

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# supply pins of the cells added since the grid was built
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# cells by threshold voltage, taps aside, and utilization
set block [ord::get_db_block]
set mix [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr mix $vt
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells [expr {[dict get $mix L] + [dict get $mix R] + [dict get $mix SL]}]
set report [open $::env(OUT_DB).txt w]
puts $report [format "cells %d" $cells]
dict for {vt count} $mix {
  puts $report [format "cells_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $report
report_design_area
report_worst_slack -max
report_tns

write_stage_db
