# The arc read port of the late change: its AR and R pins move to the south
# half of the east edge, and the cells between each pin and its registers
# follow them. Sourced after kit.tcl by the change and by its trial.

set moved_port_patterns {arc_axi_ar* arc_axi_r*}

# registers of the read port, which end a port's way
set port_register_pattern {^u_cache\.u_fetch\.}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cells that join one port to its registers, nearest the pin first. From
# an input the way runs through repeaters up to the read port's registers,
# and stops at any other logic. Towards an output it takes every cell whose
# output serves the way alone, and a read port register whatever else it
# drives.
proc port_way {bterm} {
  global port_register_pattern
  set way {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [net_loads $net] {
          set inst [$iterm getInst]
          if {$inst in $way} {
            continue
          }
          if {[is_flop $inst]} {
            if {[regexp $port_register_pattern [$inst getName]]} {
              lappend way $inst
            }
          } elseif {[is_repeater $inst]} {
            lappend way $inst
            lappend next {*}[lmap out [signal_iterms $inst out] {$out getNet}]
          }
        }
      } else {
        set inst [net_driver $net]
        if {$inst eq "" || $inst in $way} {
          continue
        }
        if {[is_flop $inst]} {
          if {[regexp $port_register_pattern [$inst getName]]} {
            lappend way $inst
          }
        } elseif {[llength [net_loads $net]] <= 1 && ![[$inst getMaster] isBlock]} {
          lappend way $inst
          lappend next {*}[lmap in [signal_iterms $inst in] {$in getNet}]
        }
      }
    }
    set nets $next
  }
  return $way
}

# every moved port with its way, as {name way} pairs, AR ports first
proc read_port_ways {} {
  global moved_port_patterns
  set block [ord::get_db_block]
  set ways {}
  foreach pattern $moved_port_patterns {
    foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [dict exists $ways $name]} {
        continue
      }
      dict set ways $name [port_way $bterm]
    }
  }
  return $ways
}

# mean height of the registers on a way, or of its last cell where it has
# none, in microns
proc way_height {way} {
  set heights {}
  foreach inst $way {
    if {[is_flop $inst]} {
      lappend heights [microns [[$inst getBBox] yCenter]]
    }
  }
  if {![llength $heights] && [llength $way]} {
    lappend heights [microns [[[lindex $way end] getBBox] yCenter]]
  }
  if {![llength $heights]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
}

# M4 tracks on the south half of the east edge, from the middle down
proc south_east_tracks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bottom [microns [$core yMin]]
  set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
  set tracks {}
  foreach position [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
    if {[microns $position] >= $bottom && [microns $position] <= $middle} {
      lappend tracks [microns $position]
    }
  }
  return [lsort -real -decreasing $tracks]
}

# The AR pins take the top of the half edge, nearest the registers at mid
# height, and the R pins the rest. Within each channel the pins go in the
# order of their registers' heights, so no two ways cross. Returns the pins'
# heights by port name.
proc place_read_port_pins {ways} {
  set block [ord::get_db_block]
  set ranked {}
  foreach channel {ar r} {
    set keyed {}
    dict for {name way} $ways {
      if {[regexp {^arc_axi_ar} $name] == ($channel eq "ar")} {
        lappend keyed [list [way_height $way] $name]
      }
    }
    foreach item [lsort -real -decreasing -index 0 [lsort -dictionary -index 1 $keyed]] {
      lappend ranked [lindex $item 1]
    }
  }
  set tracks [south_east_tracks]
  set pin_depth 0.5
  set pin_x [expr {[microns [[$block getDieArea] xMax]] - $pin_depth / 2}]
  set pin_width [microns [[[ord::get_db_tech] findLayer M4] getWidth]]
  set heights [dict create]
  for {set i 0} {$i < [llength $ranked]} {incr i} {
    set name [lindex $ranked $i]
    set y [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / [llength $ranked])}]]
    place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    dict set heights $name $y
  }
  return $heights
}

# Each way's cells but its registers go in a line west of its pin, nearest
# the pin first, and leave the placement groups of their old places. The
# legalizer then finds their sites. Returns the moved cells.
#
# The registers stay in the arc_port region, which reaches the top of the
# new pins and lies within 130 um of the lowest. They are clock-gated, four
# to seven behind each gate, so one moved to its pin drags a gated clock net
# across the half edge. Moved with their pins on base4, they gave -93 ps of
# hold on the R inputs and -36 ps of setup from r_line to the arc cache,
# against +92 ps or more on every read port path and no clock net touched
# with the buffers and gates alone (global-route estimates).
proc move_read_port_cells {ways heights} {
  set block [ord::get_db_block]
  set right [[$block getCoreArea] xMax]
  set moved {}
  dict for {name way} $ways {
    set y [dbu [dict get $heights $name]]
    set x $right
    foreach inst $way {
      if {$inst in $moved || [is_flop $inst]} {
        continue
      }
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
      lappend moved $inst
    }
  }
  return $moved
}

# fill and decap cells, which leave before a change and come back after it
proc remove_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Every placed cell but the given ones is locked while the legalizer runs,
# so that only those move, and placed again after it.
proc legalize_only {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Buffers where the moved nets need them, and nowhere else. No cell of the
# base is resized or moved, and nets that kept their wires (the clock tree
# among them) get no buffer; on those, estimates would also read slew
# limits broken that extraction finds met. Hold is repaired as in the base,
# with 15 ps of margin and the read port's inputs taken 10 ps early, since on
# base4 extraction read the R inputs' hold 14 ps below the global-route
# estimate. Returns the cells added.
proc repair_moved_nets {} {
  set block [ord::get_db_block]
  set before [dict create]
  set held_cells {}
  foreach inst [$block getInsts] {
    dict set before $inst 1
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {([$net getWire] ne "NULL" || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -sequence buffer -skip_last_gasp
  repair_hold $::env(SDC) 15
  set added [lmap inst [$block getInsts] {expr {[dict exists $before $inst] ? [continue] : $inst}}]
  legalize_only $added
  global_route -end_incremental -congestion_iterations 100

  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  return $added
}

# the signal and clock nets of the given cells and ports
proc nets_of {cells port_names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach name $port_names {
    dict set nets [[$block findBTerm $name] getNet] 1
  }
  return [dict keys $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# worst slack of the changed ports at the late budgets, by group, appended
# to a stage's report with the ends of each worst path
proc report_port_slacks {file} {
  set groups [list \
    score_inputs_setup max slow [list -from [get_ports -quiet score_*]] \
    arc_r_inputs_setup max slow [list -from [get_ports -quiet -filter "direction == input" arc_axi_r*]] \
    arc_arready_setup max slow [list -from [get_ports -quiet arc_axi_arready]] \
    arc_ar_outputs_setup max slow [list -to [get_ports -quiet -filter "direction == output" arc_axi_ar*]] \
    arc_rready_setup max slow [list -to [get_ports -quiet arc_axi_rready]] \
    bp_inputs_setup max slow [list -from [get_ports -quiet -filter "direction == input" bp_axi_*]] \
    bp_outputs_setup max slow [list -to [get_ports -quiet -filter "direction == output" bp_axi_*]] \
    arc_inputs_hold min fast [list -from [get_ports -quiet -filter "direction == input" arc_axi_*]] \
    arc_outputs_hold min fast [list -to [get_ports -quiet -filter "direction == output" arc_axi_*]] \
    score_inputs_hold min fast [list -from [get_ports -quiet score_*]]]
  set out [open $file a]
  foreach {label side scene selection} $groups {
    set worst ""
    if {[catch {find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$selection} paths]} {
      set paths {}
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts $out "${label}_ps none"
    } else {
      puts $out [format "%s_ps %.1f %s -> %s" $label {*}$worst]
    }
  }
  close $out
}
