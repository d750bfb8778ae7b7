# tclsh scripts/cell_breakdown.tcl REPORT STAGE_FIGURES DEF...
#
# The DEFs are the stage databases in flow order, the first the synthesized
# netlist and the last the routed block. Every standard cell of the routed
# block is counted once: as a cell of the netlist, or under the stage that
# added it and its kind. STAGE_FIGURES is the routed stage's own report,
# whose count of cells must equal the sum.

lassign $argv report_file figures_file
set defs [lrange $argv 2 end]
if {[llength $defs] < 2} {
  puts "FAIL cell breakdown: at least two DEFs are needed"
  exit 1
}

# instance name to master, from a DEF's components
proc read_components {file} {
  set channel [open $file]
  set components [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS } $line]
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set components $name $master
    }
  }
  close $channel
  if {!$inside} {
    error "no components in $file"
  }
  return $components
}

# Taps, fill and decaps are physical cells, and macros are no standard
# cells; the stage figures count neither.
proc physical_kind {master} {
  if {[regexp {^TAPCELL} $master]} { return taps }
  if {[regexp {^(FILLER|DECAP)} $master]} { return "fill and decaps" }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} { return macros }
  return ""
}

# the kind of an added cell, by its master or the prefix of its name
proc added_kind {name master} {
  if {[regexp {^TIE(HI|LO)} $master]} { return "tie cells" }
  switch -regexp -- $name {
    {^(input|output)\d+$} - {_port_buffer$} { return "port buffers" }
    {^scan_en_} { return "scan enable tree" }
    {^(clkbuf|clkinv|clkload|cts)} { return "clock tree buffers" }
    {^sram_clock_(pin|tap)_} { return "SRAM clock buffers" }
    {^hold\d+$} { return "hold buffers" }
    {^(rebuffer|split|wire|buffer|max_length|load_slew)\d+$} { return "repair buffers" }
    {^clone\d+$} - {_clone\d*$} { return "repair clones" }
    {^remap\d+$} { return "repair, logic rebuilt" }
  }
  return "other: [regsub {\d+$} $name {}]"
}

proc removed_kind {master} {
  if {[regexp {^TIE} $master]} { return "tie cells" }
  if {[regexp {^(BUF|INV|HB)} $master]} { return "buffers and inverters" }
  return "logic"
}

set stages [lmap def $defs {file rootname [file tail $def]}]
set netlists [lmap def $defs {read_components $def}]
set synthesized [lindex $netlists 0]
set routed [lindex $netlists end]

# stage at which each routed cell first appears
set first_stage [dict create]
foreach stage [lrange $stages 1 end] netlist [lrange $netlists 1 end] {
  dict for {name master} $netlist {
    if {![dict exists $synthesized $name] && ![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
}

set rows [dict create]
set physical [dict create]
set kept 0
set total 0
dict for {name master} $routed {
  set kind [physical_kind $master]
  if {$kind ne ""} {
    dict incr physical $kind
    continue
  }
  incr total
  if {[dict exists $synthesized $name]} {
    incr kept
    continue
  }
  dict incr rows "[dict get $first_stage $name]\t[added_kind $name $master]"
}

# cells of the netlist that a stage took out, and cells that a stage gave
# another master (a resize, or a flop's scan twin)
set removed [dict create]
set remastered [dict create]
set synthesized_cells 0
dict for {name master} $synthesized {
  if {[physical_kind $master] ne ""} {
    continue
  }
  incr synthesized_cells
  if {![dict exists $routed $name]} {
    foreach stage [lrange $stages 1 end] netlist [lrange $netlists 1 end] {
      if {![dict exists $netlist $name]} {
        dict incr removed "$stage\t[removed_kind $master]"
        break
      }
    }
  }
}
foreach before [lrange $netlists 0 end-1] stage [lrange $stages 1 end] after [lrange $netlists 1 end] {
  dict for {name master} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $master && [physical_kind $master] eq ""} {
      set change [expr {[regexp {^SDFH} $master] && [regexp {^DFFHQN} [dict get $before $name]] ? "scan twin" : "resized"}]
      dict incr remastered "$stage\t$change"
    }
  }
}

set figures_cells ""
if {[file exists $figures_file]} {
  set channel [open $figures_file]
  regexp -line {^cells (\d+)$} [read $channel] -> figures_cells
  close $channel
}

set out [open $report_file w]
puts $out [format "%-10s %-30s %9s" stage kind cells]
puts $out [format "%-10s %-30s %9d" [lindex $stages 0] "synthesized standard cells" $synthesized_cells]
set removed_count 0
foreach stage [lrange $stages 1 end] {
  foreach key [lsort [dict keys $removed "$stage\t*"]] {
    set count [dict get $removed $key]
    incr removed_count $count
    puts $out [format "%-10s %-30s %9d" $stage "removed, [lindex [split $key \t] 1]" [expr {-$count}]]
  }
}
set added 0
foreach stage [lrange $stages 1 end] {
  foreach key [lsort [dict keys $rows "$stage\t*"]] {
    set count [dict get $rows $key]
    incr added $count
    puts $out [format "%-10s %-30s %9d" $stage [lindex [split $key \t] 1] $count]
  }
}
set sum [expr {$synthesized_cells - $removed_count + $added}]
puts $out [format "%-10s %-30s %9d" [lindex $stages end] "sum" $sum]
puts $out [format "%-10s %-30s %9d" [lindex $stages end] "standard cells counted" $total]
puts $out [format "%-10s %-30s %9s" [lindex $stages end] "cells in the stage figures" $figures_cells]
puts $out ""
puts $out "not counted"
foreach kind [lsort [dict keys $physical]] {
  puts $out [format "%-10s %-30s %9d" [lindex $stages end] $kind [dict get $physical $kind]]
}
puts $out ""
puts $out "cells of the same name given another master"
foreach stage [lrange $stages 1 end] {
  foreach key [lsort [dict keys $remastered "$stage\t*"]] {
    puts $out [format "%-10s %-30s %9d" $stage [lindex [split $key \t] 1] [dict get $remastered $key]]
  }
}
close $out

set status 0
if {$sum != $total || $kept != $synthesized_cells - $removed_count} {
  puts "FAIL cell breakdown: the rows sum to $sum, the routed block has $total standard cells"
  set status 1
}
if {$figures_cells eq "" || $figures_cells != $total} {
  puts "FAIL cell breakdown: the stage figures give '$figures_cells' cells, the routed DEF $total"
  set status 1
}
if {!$status} {
  puts "PASS cell breakdown: $synthesized_cells synthesized, $removed_count removed, $added added, $total routed"
}
exit $status
