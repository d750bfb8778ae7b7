source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc listed {items {most 6}} {
  set shown [lrange $items 0 [expr {$most - 1}]]
  if {[llength $items] > $most} {
    lappend shown "... [expr {[llength $items] - $most}] more"
  }
  return [join $shown ", "]
}

proc cell_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

read_stage_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# utilization: the synthesized standard cells, scan flops in place of plain
# ones, and the macros, over the fixed core. It is reported, as the outline
# no longer follows the netlist. Cells that layout added (port and repair
# buffers, taps, ties, the scan enable tree) are left out, so only instances
# named in the synthesized netlist count.

set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+[A-Za-z]\w*\s+\\?(\S+)\s+\($} $line -> name]} {
    dict set synthesized $name 1
  }
}
close $netlist

set cell_area 0.0
set macro_area 0.0
set all_cell_area 0.0
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [cell_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set all_cell_area [expr {$all_cell_area + $area}]
  if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
    set cell_area [expr {$cell_area + $area}]
    incr found
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ($all_cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% on the fixed core (%d of %d synthesized cells %.1f um2, macros %.1f um2, core %.1f um2; with layout cells %.2f%%)" \
  $utilization $found [dict size $synthesized] $cell_area $macro_area $core_area $placed_utilization]
verdict [expr {$found > 0}] [format "synthesized cells found in the layout: %d" $found]

# outline: the die and core fixed at RTL freeze, 2:1 west to east

set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set margins [list [expr {[microns [$core xMin]] - [microns [$die xMin]]}] [expr {[microns [$core yMin]] - [microns [$die yMin]]}] \
  [expr {[microns [$die xMax]] - [microns [$core xMax]]}] [expr {[microns [$die yMax]] - [microns [$core yMax]]}]]
set fixed [expr {abs($die_width - 445.554) < 0.0005 && abs($die_height - 224.640) < 0.0005}]
foreach margin $margins {
  set fixed [expr {$fixed && abs($margin - 2.16) < 0.0005}]
}
set die_aspect [expr {$die_width / $die_height}]
verdict [expr {$fixed && $die_aspect >= 1.9 && $die_aspect <= 2.1}] [format \
  "outline: die %.3f x %.3f um (fixed 445.554 x 224.640), core %.3f x %.3f um, margins %s um (fixed 2.16), aspect %.3f" \
  $die_width $die_height [microns [$core dx]] [microns [$core dy]] [join [lmap margin $margins {format %.3f $margin}] /] $die_aspect]

# macro keep-outs: a halo set on the macro, else the margins by which the
# tap step cuts the rows around every macro

set tap_script [file join [file dirname [info script]] .. flow tap.tcl]
set file [open $tap_script]
set text [read $file]
close $file
if {![regexp -- {-halo_width_x\s+([0-9.]+)} $text -> halo_x] || ![regexp -- {-halo_width_y\s+([0-9.]+)} $text -> halo_y]} {
  verdict 0 "macro keep-outs: no halo widths in [file tail $tap_script]"
  set halo_x 0.0
  set halo_y 0.0
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x [dbu $halo_x]
  set y [dbu $halo_y]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x [expr {max($x, [$halo xMin], [$halo xMax])}]
    set y [expr {max($y, [$halo yMin], [$halo yMax])}]
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER SUGGESTED}} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      lappend intruders "[$inst getName] by $name"
    }
  }
}
verdict [expr {![llength $intruders]}] [format \
  "macro keep-outs: %d cells inside a keep-out of %.2f um (x) and %.2f um (y) around %d macros%s" \
  [llength $intruders] $halo_x $halo_y [llength $macros] [expr {[llength $intruders] ? " ([listed $intruders])" : ""}]]

# macro orientation: pins face a channel, so only R0 and MY

set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {![llength $turned] && [llength $macros] == 24}] \
  "macro orientation R0 or MY: [expr {[llength $macros] - [llength $turned]}] of [llength $macros][expr {[llength $turned] ? " ([listed $turned])" : ""}]"

# pin sides

proc side_of {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
          lappend sides east_south
        } else {
          lappend sides east
        }
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set side_rules {
  {^score_} west
  {^status_} west
  {^ring_e_in\[} west
  {^ring_w_out\[} west
  {^(core_clk|ring_clk|core_rst_n|ring_rst_n|test_mode|scan_en)$} west
  {^scan_(in|out)\[} west
  {^ring_e_out\[} east
  {^ring_w_in\[} east
  {^arc_axi_} north
  {^bp_axi_} north
}
set misplaced {}
set counts [dict create west 0 east 0 north 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $side_rules {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  set sides [side_of $bterm]
  if {$wanted eq ""} {
    lappend misplaced "$name has no rule"
  } elseif {$sides ne $wanted} {
    lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : "no edge"}], not $wanted"
  } else {
    dict incr counts $wanted
  }
}
verdict [expr {![llength $misplaced]}] [format \
  "pin sides: %d west, %d east (north half), %d north, %d misplaced%s" \
  [dict get $counts west] [dict get $counts east] [dict get $counts north] [llength $misplaced] \
  [expr {[llength $misplaced] ? " ([listed $misplaced])" : ""}]]

# ring pins over the north half of both edges, at matching heights, so the
# south half of the east edge stays free for the moved read port

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set ring_low {}
set ring_count 0
set lowest ""
foreach bterm [$block getBTerms] {
  if {![regexp {^ring_(e|w)_(in|out)\[} [$bterm getName]]} {
    continue
  }
  incr ring_count
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$lowest eq "" || [$box yMin] < $lowest} {
        set lowest [$box yMin]
      }
      if {[$box yMin] < $die_middle} {
        lappend ring_low "[$bterm getName] at y [format %.3f [microns [$box yMin]]]"
      }
    }
  }
}
verdict [expr {$ring_count == 1088 && ![llength $ring_low]}] [format \
  "ring pins: %d of 1088 ports, %d below the middle of the edge (y %.3f um), lowest at y %s um%s" \
  $ring_count [llength $ring_low] [microns $die_middle] [expr {$lowest eq "" ? "none" : [format %.3f [microns $lowest]]}] \
  [expr {[llength $ring_low] ? " ([listed $ring_low])" : ""}]]

# scan chains

# the clock port of a clock pin, back through buffers, inverters and clock gates
set clock_of_net [dict create]
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set path {}
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_of_net [$net getName]]} {
      set port [dict get $clock_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [master_name $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    } else {
      break
    }
  }
  foreach name $path {
    dict set clock_of_net $name $port
  }
  return $port
}

# flops that a ring port feeds through a few gates, or that drive it
proc flops_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[is_repeater $inst] || ($depth > 0 && ![[$inst getMaster] isBlock])} {
      set out [output_of $inst]
      if {$out ne "NULL"} {
        lappend found {*}[flops_behind $out [expr {[is_repeater $inst] ? $depth : $depth - 1}]]
      }
    }
  }
  return $found
}

proc flop_ahead {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  return ""
}

proc ring_direction {input output} {
  set block [ord::get_db_block]
  set flops {}
  for {set i 0} {$i < 272} {incr i} {
    set first [flops_behind [[$block findBTerm "$input\[$i\]"] getNet] 2]
    set second [flop_ahead [[$block findBTerm "$output\[$i\]"] getNet]]
    lappend flops {*}$first {*}$second
  }
  return [lsort -unique [lmap inst $flops {$inst getName}]]
}

# reset synchronizer first stages: flops with an asynchronous clear or set
# whose data input is tied
proc is_sync_first_stage {inst} {
  if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
    return 0
  }
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return 1
  }
  set driver [driver_of [$d getNet]]
  return [expr {$driver eq "NULL" || [regexp {^TIE} [master_name [$driver getInst]]]}]
}

set scan_flops {}
set sync_first {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[is_sync_first_stage $inst]} {
    lappend sync_first [$inst getName]
  }
}

set chain_faults {}
set chain_lengths {}
set chain_clocks {}
set chain_members [dict create]
set chained [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set trace [trace_chain $chain]
  set members {}
  set clocks {}
  foreach inst [dict get $trace members] {
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      lappend chain_faults "chain $chain meets $name again, of chain [dict get $chained $name]"
      break
    }
    dict set chained $name $chain
    lappend members $name
    lappend clocks [clock_port [$inst findITerm CLK]]
  }
  if {[dict get $trace fault] ne ""} {
    lappend chain_faults "chain $chain [dict get $trace fault]"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    lappend chain_faults "chain $chain mixes [join $clocks { and }]"
  }
  set last [lindex [dict get $trace members] end]
  if {$last ne "" && [is_sync_first_stage $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend chain_lengths [llength $members]
  lappend chain_clocks [join $clocks /]
  dict set chain_members $chain $members
}

# every scan output is driven by the last flop of its own chain
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [expr {$port eq "NULL" ? "" : [flop_ahead [$port getNet]]}]
  if {$driver eq ""} {
    lappend chain_faults "scan_out\[$chain\] is driven by no scan flop"
    continue
  }
  if {[lsearch -exact $sync_first [$driver getName]] >= 0} {
    lappend chain_faults "scan_out\[$chain\] is driven by the synchronizer stage [$driver getName]"
  }
  if {![dict exists $chain_members $chain] || [lindex [dict get $chain_members $chain] end] ne [$driver getName]} {
    lappend chain_faults "scan_out\[$chain\] is driven by [$driver getName], not the end of chain $chain"
  }
}

set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
  lappend chain_faults "$unchained scan flops in no chain"
}
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted [expr {$chain < 14 ? "core_clk" : "ring_clk"}]
  if {[lindex $chain_clocks $chain] ne $wanted} {
    lappend chain_faults "chain $chain on [lindex $chain_clocks $chain], not $wanted"
  }
}
foreach {chain input output} {14 ring_e_in ring_e_out 15 ring_w_in ring_w_out} {
  set direction [ring_direction $input $output]
  set members [expr {[dict exists $chain_members $chain] ? [lsort -unique [dict get $chain_members $chain]] : {}}]
  if {$members ne $direction} {
    lappend chain_faults "chain $chain holds [llength $members] flops, the $input to $output stages are [llength $direction]"
  }
}
set core_lengths [lrange $chain_lengths 0 13]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > max(1, 0.01 * $longest)} {
  lappend chain_faults "core chains from $shortest to $longest flops"
}
verdict [expr {![llength $chain_faults]}] [format \
  "scan chains: 16 traced, %d scan flops, %d chained, lengths %s, clocks %s%s" \
  [llength $scan_flops] [dict size $chained] [join $chain_lengths /] [join [lsort -unique $chain_clocks] /] \
  [expr {[llength $chain_faults] ? " ([listed $chain_faults])" : ""}]]

# scan enable reaches every scan flop and clock gate through buffers and
# inverter pairs

set enable_pins [dict create]
set inverted {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend queue [list [output_of $inst] [expr {$inversions + [is_inverter $inst]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      if {$inversions % 2} {
        lappend inverted [$inst getName]
      } else {
        dict set enable_pins [$inst getName] 1
      }
    }
  }
}
set missed {}
foreach inst [$block getInsts] {
  if {([is_scan_flop $inst] || [regexp {^ICG} [master_name $inst]]) && ![dict exists $enable_pins [$inst getName]]} {
    lappend missed [$inst getName]
  }
}
verdict [expr {![llength $missed]}] [format "scan enable: %d enable pins on scan_en, %d missed, %d of them inverted%s" \
  [dict size $enable_pins] [llength $missed] [llength $inverted] [expr {[llength $missed] ? " ([listed $missed])" : ""}]]

# routing layers: signals up to M7, supply mesh on M8 and M9

proc layer_name {level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
set top_signal [layer_name [$block getMaxRoutingLayer]]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_layers {}
set supply_pin_layers {}
set high_signal_wires {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > 7} {
        lappend high_signal_wires "[$net getName] on [$layer getName]"
      }
    }
  }
  if {$supply} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
}
# routed signal wires, once there are any
set decoder [odb::dbWireDecoder]
set wire_layers [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      dict set wire_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > 7} {
        lappend high_signal_wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
set high_signal_wires [lsort -unique $high_signal_wires]
set supply_layers [lsort [dict keys $supply_layers]]
set supply_pin_layers [lsort [dict keys $supply_pin_layers]]
set ok [expr {$top_signal eq "M7" && ![llength $high_pins] && ![llength $high_signal_wires]
  && "M8" in $supply_layers && "M9" in $supply_layers && [llength $supply_pin_layers]
  && ![llength [lsearch -all -inline -not -regexp $supply_pin_layers {^M[89]$}]]}]
verdict $ok [format "routing layers: signal up to %s, %d signal pins and %d signal nets above M7, signal wires on %s, supply grid on %s, supply pins on %s%s" \
  $top_signal [llength $high_pins] [llength $high_signal_wires] \
  [expr {[dict size $wire_layers] ? [join [lsort [dict keys $wire_layers]] /] : "none yet"}] [join $supply_layers /] \
  [expr {[llength $supply_pin_layers] ? [join $supply_pin_layers /] : "none"}] \
  [expr {[llength $high_pins] + [llength $high_signal_wires] ? " ([listed [concat $high_pins $high_signal_wires]])" : ""}]]

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
