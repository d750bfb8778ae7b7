source [file join [file dirname [info script]] .. flow kit.tcl]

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

proc listed {items {most 8}} {
  set shown [lrange $items 0 [expr {$most - 1}]]
  if {[llength $items] > $most} {
    lappend shown "... [expr {[llength $items] - $most}] more"
  }
  return [join $shown ", "]
}

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

read_stage_db
read_timing_views SS
set block [ord::get_db_block]

# object queries that match nothing

# Each pattern of a query is tried alone, so that one bad name in a list
# that also holds good ones is still found. -quiet marks a query that may
# come back empty, and -of_objects queries are taken as written.
set unmatched {}
proc checked_query {command args} {
  global unmatched
  set result [uplevel 1 [list ::sta::${command}_unchecked {*}$args]]
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -quiet - -of_objects { return $result }
      -filter - -hsc - -libraries {
        lappend options $word [lindex $args [incr i]]
      }
      default {
        if {[string index $word 0] eq "-"} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  foreach pattern $patterns {
    if {![llength [::sta::${command}_unchecked -quiet {*}$options $pattern]]} {
      lappend unmatched "$command $pattern"
    }
  }
  return $result
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::${command}_unchecked
  catch {rename ::$command {}}
  proc ::$command {args} "uplevel 1 \[list checked_query $command {*}\$args\]"
  proc ::sta::$command {args} "uplevel 1 \[list checked_query $command {*}\$args\]"
}

read_sdc $::env(SDC)
verdict [expr {![llength $unmatched]}] "$mode: constraint objects that match nothing: [llength $unmatched][expr {[llength $unmatched] ? " ([listed $unmatched])" : ""}]"

# unconstrained endpoints, unclocked registers and ports without a delay

proc setup_gaps {check} {
  sta::redirect_string_begin
  check_setup -verbose $check
  set text [sta::redirect_string_end]
  set items {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)} $line -> item]} {
      lappend items $item
    }
  }
  return $items
}

foreach {check label} {
  -unconstrained_endpoints "unconstrained endpoints"
  -no_clock "register clock pins without a clock"
  -no_input_delay "input ports without a delay"
  -no_output_delay "output ports without a delay"
} {
  set items [setup_gaps $check]
  verdict [expr {![llength $items]}] "$mode: $label: [llength $items][expr {[llength $items] ? " ([listed $items])" : ""}]"
}

# macro placement

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set unplaced {}
set outside {}
set turned {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced "[$inst getName] [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlap [$a getBBox] [$b getBBox]]} {
      lappend overlapping "[$a getName] / [$b getName]"
    }
  }
}

# macros stay out of the ring fences and off the south half of the east edge
set fenced {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst $macros {
      if {[overlap [$inst getBBox] $box]} {
        lappend fenced "[$inst getName] in [$region getName]"
      }
    }
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set east_keepout [dbu 40.0]
set late_change {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] - $east_keepout && [$box yMin] < $middle} {
    lappend late_change [$inst getName]
  }
}

set faults [concat $unplaced $outside $turned $overlapping $fenced $late_change]
verdict [expr {[llength $macros] == 24 && ![llength $faults]}] \
  "macro placement: [llength $macros] macros, [llength $unplaced] not fixed, [llength $outside] outside the core, [llength $turned] turned, [llength $overlapping] overlaps, [llength $fenced] in a fence, [llength $late_change] in the east keep-out[expr {[llength $faults] ? " ([listed $faults])" : ""}]"

# standard cells

set ok [expr {![catch {check_placement -verbose} message]}]
verdict $ok "standard cell placement legal[expr {$ok ? "" : " ($message)"}]"

# supply connections

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $loose]}] "supply pins not on their supply net: [llength $loose][expr {[llength $loose] ? " ([listed $loose])" : ""}]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok "supply grid of $net connected[expr {$ok ? "" : " ($message)"}]"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
