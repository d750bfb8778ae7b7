source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] eco_port.tcl]

read_stage_db
read_corner_views
set ::clock_tree_built 1
read_both_modes $::env(SDC)
keep_port_buffers
routing_settings
set block [ord::get_db_block]
set report $::env(OUT_DB).txt
file delete $report

# arc read port to the south half of the east edge

set ways [read_port_ways]
set heights [place_read_port_pins $ways]
remove_fill
set moved [move_read_port_cells $ways $heights]
legalize_only $moved
puts "arc read port: [dict size $ways] pins, [llength $moved] cells moved"

# The moved cells' nets lose their wires, and the global router takes them
# anew. Nets that keep their wires are left alone by it.
set touched [nets_of $moved [dict keys $ways]]
destroy_wires $touched
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# buffers where the moved nets need them

set added [repair_moved_nets]
puts "repair: [llength $added] cells added"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_stage_figures $report
report_port_slacks $report
set out [open $report a]
puts $out "figures above: global routes"
puts $out "cells_moved [llength $moved]"
puts $out "cells_added [llength $added]"
close $out

# fill and detailed route

# A cell placed beside an unchanged one can take the access point at which
# the neighbour's wire ends, and the router then stops on that pin
# (DRT-1231). The signal nets of every neighbour in the same row are
# rerouted too. Clock nets keep their wires.
set changed [concat $moved $added]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [dbu 0.3]
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach item [dict get $rows [$box yMin]] {
    lassign $item left right other
    if {$other ne $inst && $right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
      dict set neighbours $other 1
    }
  }
}
set rerouted [dict create]
foreach inst [dict keys $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
      dict set rerouted $net 1
    }
  }
}
destroy_wires [dict keys $rerouted]
puts "neighbours: [dict size $neighbours] cells, [dict size $rerouted] nets rerouted"

# The global router keeps the guides of the nets it routed above and takes
# the neighbours' nets now.
global_route -congestion_iterations 100

filler_placement $fill_masters
global_connect

# The router reroutes clock wires that it finds in its way, whatever their
# wire type. While it runs, each routed clock net is made special and its
# wire set aside, and a copy of every shape as a special wire keeps the
# other nets clear of it. The wire itself goes back after the route.
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $copy $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] COREWIRE
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      if {$dx >= $dy} {
        set direction $odb::dbSBox_HORIZONTAL
        set width $dy
      } else {
        set direction $odb::dbSBox_VERTICAL
        set width $dx
      }
      odb::dbSBox_create $copy [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE $direction $width
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_clock_wires {held} {
  foreach {net wire} $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# A net that still stops the router is named in its message; it loses its
# wires and the route runs again. Clock nets keep theirs, and stay held
# through every call, as the global router passes over special nets.
set drc $::env(OUT_DB)_drc.rpt
set violations ""
set held [hold_clock_wires]
for {set call 0} {$call < 4} {incr call} {
  set stopped [catch {
    detailed_route \
      -bottom_routing_layer M2 \
      -top_routing_layer M7 \
      -output_drc $drc \
      -verbose 1
  } message]
  if {$stopped} {
    puts "detailed route stopped: $message"
    set stuck {}
    foreach {match name} [regexp -all -inline {([^\s()]+)/[A-Za-z0-9]+} $message] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend stuck [$iterm getNet]
          }
        }
      }
    }
    if {![llength $stuck]} {
      error "detailed route stopped on no known pin: $message"
    }
    destroy_wires $stuck
    global_route -congestion_iterations 100
    continue
  }
  set violations [router_violations $drc]
  if {$violations == 0} {
    break
  }
}
release_clock_wires $held

check_placement

set out [open $report a]
puts $out "router_violations $violations"
puts $out "nets_rerouted [expr {[llength $touched] + [dict size $rerouted]}]"
close $out

write_stage_db

# timing on extracted wires, at the late budgets

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set out [open $report a]
puts $out "figures below: extracted"
close $out
report_stage_figures $report
report_port_slacks $report
