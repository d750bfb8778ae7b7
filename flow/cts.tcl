source [file join [file dirname [info script]] kit.tcl]

read_stage_db
read_corner_views
read_both_modes $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# the tree is routed on M5 and up, whose resistance is well below the
# platform's estimate for clock wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
keep_port_buffers

# The SRAMs leave the tree builder, which would give them a macro tree of
# their own that comes well before the registers. They are hung on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# clock trees

set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 40 \
  -apply_ndr none

# buffers and inverters of a tree below a net, down to registers and clock
# gates, as a dict of instance and depth
proc tree_cells {net {depth 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set found $inst $depth
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [dict merge $found [tree_cells [$out getNet] [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# double spacing on the root nets: the port net and the nets of the first
# level of buffers, none of which reaches a register. ASAP7's layers have
# no width between one track and two, so the router would taper a wider
# rule back to the plain width.
create_ndr -name clock_root -spacing {M4:M7 *2}
foreach clock {core_clk ring_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set roots [list $port_net]
  dict for {inst depth} [tree_cells $port_net] {
    if {$depth == 1} {
      lappend roots [output_of $inst]
    }
  }
  foreach net $roots {
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set reaches_register 1
      }
    }
    if {!$reaches_register} {
      assign_ndr -ndr clock_root -net [$net getName]
    }
  }
}

# Each SRAM clock pin is fed from the register tree net near it whose
# arrival puts the macro slightly ahead of the mean of its registers at the
# slow corner: hold at the macro inputs and setup at its outputs both gain.
# Buffers of its own keep the macro's long wire and pin load off the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set early 30.0
set guessed_delay 20.0

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pin]} {
    error "no timing pin for [[$iterm getInst] getName]"
  }
  return $pin
}

proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set candidates {}
dict for {inst depth} [tree_cells [[$block findBTerm core_clk] getNet]] {
  set net [output_of $inst]
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [center [$iterm getBBox]]
  }
  lappend candidates [list $net [rise_arrival [get_pins [$inst getName]/Y] slow] $places]
}

# the tree net within reach of a place that best brings a clock pin, a given
# delay behind the net, to the target; as {net place of its nearest pin}
proc best_net {candidates x0 y0 delay target} {
  set best ""
  for {set reach [dbu 60.0]} {$best eq "" || ($best_miss > 10.0 && $reach <= [dbu 240.0])} {set reach [expr {2 * $reach}]} {
    foreach candidate $candidates {
      lassign $candidate net arrival places
      set distance -1
      foreach place $places {
        lassign $place x y
        set gap [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < 0 || $gap < $distance} {
          set distance $gap
          set nearest $place
        }
      }
      set miss [expr {abs($arrival + $delay - $target)}]
      if {$distance <= $reach && ($best eq "" || $miss < $best_miss)} {
        set best [list $net $nearest]
        set best_miss $miss
      }
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Two buffers feed each pin: one beside the pin, for a sharp edge there, and
# one at the tree net, which drives the wire between them. Their delay is not
# known until they are placed, so the net is chosen with a guess first, then
# twice more with the delay measured on the choice before.
set target [expr {$mean - $early}]
set index 0
set macro_buffers {}
foreach iterm $macro_clocks {
  set macro [[$iterm getInst] getBBox]
  lassign [center [$iterm getBBox]] pin_x pin_y
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set beside [expr {[$macro xMin] - [dbu 2.5]}]
  } else {
    set beside [expr {[$macro xMax] + [dbu 2.5]}]
  }
  lassign [best_net $candidates $pin_x $pin_y $guessed_delay $target] net place
  $iterm connect $net
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pin $iterm] \
    -location [list [microns $beside] [microns $pin_y]] \
    -buffer_name sram_clock_pin_$index -net_name sram_clock_pin_$index
  set near_pin [[driver_of [$iterm getNet]] getInst]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pin [$near_pin findITerm A]] \
    -location [list [microns [lindex $place 0]] [microns [lindex $place 1]]] \
    -buffer_name sram_clock_tap_$index -net_name sram_clock_tap_$index
  lappend macro_buffers [[driver_of [[$near_pin findITerm A] getNet]] getInst]
  incr index
}
estimate_parasitics -placement

for {set round 0} {$round < 2} {incr round} {
  foreach iterm $macro_clocks buffer $macro_buffers {
    set input [$buffer findITerm A]
    set tree_net [$input getNet]
    set delay [expr {[rise_arrival [sta_pin $iterm] slow] - [rise_arrival [sta_pin [driver_of $tree_net]] slow]}]
    lassign [center [$iterm getBBox]] pin_x pin_y
    lassign [best_net $candidates $pin_x $pin_y $delay $target] net place
    if {$net ne $tree_net} {
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$place
    }
  }
  estimate_parasitics -placement
}

set report [open $::env(OUT_DB).txt w]
puts $report [format "mean_arrival_slow_ps %.1f" $mean]
foreach iterm $macro_clocks {
  puts $report [format "sram_clock %-45s %6.1f" [get_full_name [sta_pin $iterm]] [expr {[rise_arrival [sta_pin $iterm] slow] - $mean}]]
}
close $report

# budgets of the ports now follow the mean arrival of the tree
read_both_modes $::env(SDC)
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair, setup first, then hold with a margin at both corners and in
# both modes.
# Setup repair takes out buffers on paths with slack to spare, which leaves
# some long nets over their slew limit, so the design rules are repaired
# between the two.
repair_timing -setup
repair_design_rules $::env(SDC)
repair_hold $::env(SDC) 15

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_stage_figures $::env(OUT_DB).txt

write_stage_db
