source [file join [file dirname [info script]] kit.tcl]

read_views
read_timing_views SS
read_verilog $::env(IN_DB)
link_design foehn_dec

# cell and macro area of the netlist

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # each plain flop becomes the scan flop of the same drive after the floorplan
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# The outline was fixed at RTL freeze from the frozen netlist and no longer
# follows it. Core height is an even number of rows and its width whole
# sites; utilization on this outline is reported only.

set die_width 445.554
set die_height 224.640
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

set report [open $::env(OUT_DB).txt w]
puts $report [format "cells %d" [expr {[llength [$block getInsts]] - $macro_count}]]
puts $report [format "macros %d" $macro_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $report

write_stage_db
