proc master_name {inst} {
  return [[$inst getMaster] getName]
}

# repair puts buffers and inverter pairs on scan paths and on scan_en, so
# tracing passes through both
proc is_repeater {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# where a scan path goes from a net through buffers and inverters: scan
# inputs of flops and scan output ports, each with the inversions on the way
proc scan_stops {net} {
  set stops {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
        lappend stops [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [list [output_of $inst] [expr {$inversions + [is_inverter $inst]}]]
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend stops [list flop $inst $inversions]
      }
    }
  }
  return $stops
}

# a chain from its scan input port: its flops in order, the inverters on
# the way (the flops' own inversion aside), and what went wrong, if anything
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set members {}
  set inversions 0
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [dict create members {} inversions 0 fault "has no scan_in\[$chain\]"]
  }
  set stops [scan_stops [$port getNet]]
  set seen [dict create]
  while {1} {
    if {[llength $stops] != 1} {
      return [dict create members $members inversions $inversions fault "branches to [llength $stops] places after [llength $members] flops"]
    }
    lassign [lindex $stops 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      set fault [expr {[$object getName] eq "scan_out\[$chain\]" ? "" : "ends on [$object getName]"}]
      return [dict create members $members inversions $inversions fault $fault]
    }
    if {[dict exists $seen [$object getName]]} {
      return [dict create members $members inversions $inversions fault "loops at [$object getName]"]
    }
    dict set seen [$object getName] 1
    lappend members $object
    set stops [scan_stops [[$object findITerm QN] getNet]]
  }
}
