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

# core of 2:1, long side west to east, at 47% utilization with scan included.
# It is rounded to an even number of rows and to whole sites.

set utilization 0.47
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / 2.0) / $row_height / 2) * 2 * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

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
