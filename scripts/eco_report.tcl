# tclsh scripts/eco_report.tcl BASE.def REVISION.def REVISION_FIGURES.txt REPORT

lassign $argv base_def revision_def figures_file report_file

# the share of the base's standard cells that the change may add or move
set bound_pct 3.0
set moved_pin_patterns {arc_axi_ar* arc_axi_r*}
set physical {^(TAPCELL|FILLER|DECAP)}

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

# Components, pins and clock nets of a DEF. Each entry of a section runs
# from its dash to the line that ends with a semicolon.
proc read_def {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 1048576
  set cells [dict create]
  set pins [dict create]
  set clock_nets [dict create]
  set section ""
  set entry ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(COMPONENTS|PINS|NETS) } $line -> section]} {
        set entry ""
      }
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
      continue
    }
    if {$section eq "NETS" && $entry eq "" && ![string match "*- *" $line]} {
      continue
    }
    append entry " " [string trim $line]
    if {[string index $line end] ne ";"} {
      continue
    }
    switch $section {
      COMPONENTS {
        if {[regexp {^ *- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> name master x y orient]} {
          dict set cells $name [list $master $x $y $orient]
        }
      }
      PINS {
        if {[regexp {^ *- (\S+) } $entry -> name]} {
          set shape ""
          regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry shape
          dict set pins $name $shape
        }
      }
      NETS {
        if {[string match "*+ USE CLOCK*" $entry] && [regexp {^ *- (\S+) (.*)$} $entry -> name rest]} {
          set split [string first " + " $rest]
          set connections [lsort [regexp -all -inline {\( \S+ \S+ \)} [string range $rest 0 $split]]]
          set routing [regsub -all {\s+} [string range $rest $split end] " "]
          dict set clock_nets $name [list $connections $routing]
        }
      }
    }
    set entry ""
  }
  close $channel
  return [list $cells $pins $clock_nets]
}

lassign [read_def $base_def] base_cells base_pins base_clocks
lassign [read_def $revision_def] revision_cells revision_pins revision_clocks

proc standard {master} {
  global physical
  return [expr {![regexp $physical $master] && ![regexp {^fake} $master]}]
}

# cells added, moved, resized and removed

set standard_base 0
set added {}
set moved {}
set resized {}
set removed {}
set macros_changed {}
dict for {name place} $base_cells {
  lassign $place master x y orient
  if {[regexp $physical $master]} {
    continue
  }
  set macro [regexp {^fake} $master]
  if {!$macro} {
    incr standard_base
  }
  if {![dict exists $revision_cells $name]} {
    lappend removed [list $name $master]
    continue
  }
  lassign [dict get $revision_cells $name] new_master new_x new_y new_orient
  if {$macro && [dict get $revision_cells $name] ne $place} {
    lappend macros_changed $name
  }
  if {$new_master ne $master} {
    lappend resized [list $name $master $new_master]
  }
  if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    lappend moved [list $name $master $x $y $new_x $new_y]
  }
}
dict for {name place} $revision_cells {
  lassign $place master x y orient
  if {![regexp $physical $master] && ![dict exists $base_cells $name]} {
    lappend added [list $name $master $x $y]
  }
}

set changed [expr {[llength $added] + [llength $moved] + [llength $resized] + [llength $removed]}]
set share [expr {100.0 * $changed / $standard_base}]
verdict [expr {$share <= $bound_pct}] [format \
  "cells added %d, moved %d, resized %d, removed %d: %d of the base's %d standard cells (%.2f%%, at most %.1f%%)" \
  [llength $added] [llength $moved] [llength $resized] [llength $removed] $changed $standard_base $share $bound_pct]
verdict [expr {![llength $macros_changed]}] "macros unchanged ([llength $macros_changed] moved)"

# pins: the arc read port alone moves

set pins_moved {}
set pins_other {}
dict for {name shape} $base_pins {
  if {[dict exists $revision_pins $name] && [dict get $revision_pins $name] eq $shape} {
    continue
  }
  set allowed 0
  foreach pattern $moved_pin_patterns {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {$allowed} {
    lappend pins_moved $name
  } else {
    lappend pins_other $name
  }
}
set pins_new [lmap name [dict keys $revision_pins] {expr {[dict exists $base_pins $name] ? [continue] : $name}}]
verdict [expr {![llength $pins_other] && ![llength $pins_new]}] [format \
  "pins: %d of %s moved, %d other pins of %d changed, %d added" \
  [llength $pins_moved] $moved_pin_patterns [llength $pins_other] [dict size $base_pins] [llength $pins_new]]

# Clock tree: every clock net of the base is in the revision with the same
# connections and the same wires, and every cell on it, tree cells and sinks
# alike, has the same master, place and orientation.
set nets_missing {}
set nets_connected {}
set nets_rewired {}
set clock_cells [dict create]
dict for {name net} $base_clocks {
  lassign $net connections routing
  foreach connection $connections {
    regexp {^\( (\S+) } $connection -> cell
    dict set clock_cells $cell 1
  }
  if {![dict exists $revision_clocks $name]} {
    lappend nets_missing $name
    continue
  }
  lassign [dict get $revision_clocks $name] new_connections new_routing
  if {$new_connections ne $connections} {
    lappend nets_connected $name
  }
  if {$new_routing ne $routing} {
    lappend nets_rewired $name
  }
}
set cells_changed {}
foreach name [dict keys $clock_cells] {
  if {$name eq "PIN"} {
    continue
  }
  if {![dict exists $base_cells $name] || ![dict exists $revision_cells $name] \
      || [dict get $base_cells $name] ne [dict get $revision_cells $name]} {
    lappend cells_changed $name
  }
}
set nets_added [lmap name [dict keys $revision_clocks] {expr {[dict exists $base_clocks $name] ? [continue] : $name}}]
set clock_ok [expr {![llength $nets_missing] && ![llength $nets_connected] && ![llength $nets_rewired] \
  && ![llength $cells_changed] && ![llength $nets_added]}]
verdict $clock_ok [format \
  "clock tree: %d clock nets and their %d cells compared; %d missing, %d added, %d with other connections, %d with other wires, %d cells changed" \
  [dict size $base_clocks] [expr {[dict size $clock_cells] - [dict exists $clock_cells PIN]}] [llength $nets_missing] \
  [llength $nets_added] [llength $nets_connected] [llength $nets_rewired] [llength $cells_changed]]

# report

proc microns {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}

proc masters_of {items} {
  set count [dict create]
  foreach item $items {
    dict incr count [lindex $item 1]
  }
  return [join [lmap {master n} [lsort -stride 2 -index 0 $count] {format "%s %d" $master $n}] ", "]
}

set out [open $report_file w]
puts $out "late change on $base_def"
puts $out "revision $revision_def"
puts $out ""
puts $out "summary"
puts $out [format "  %-44s %8s" "base standard cells (taps, fill and macros aside)" $standard_base]
puts $out [format "  %-44s %8d" "cells added" [llength $added]]
puts $out [format "  %-44s %8d" "cells moved" [llength $moved]]
puts $out [format "  %-44s %8d" "cells resized" [llength $resized]]
puts $out [format "  %-44s %8d" "cells removed" [llength $removed]]
puts $out [format "  %-44s %8d (%.2f%%, bound %.1f%% = %d)" "added, moved, resized and removed" $changed $share $bound_pct \
  [expr {int($bound_pct * $standard_base / 100.0)}]]
puts $out [format "  %-44s %8d" "pins moved" [llength $pins_moved]]
puts $out [format "  %-44s %8d" "other pins changed" [llength $pins_other]]
puts $out [format "  %-44s %8d" "macros moved" [llength $macros_changed]]
puts $out [format "  %-44s %8d" "clock nets compared" [dict size $base_clocks]]
puts $out [format "  %-44s %8d" "clock nets with other connections" [llength $nets_connected]]
puts $out [format "  %-44s %8d" "clock nets with other wires" [llength $nets_rewired]]
puts $out [format "  %-44s %8d" "cells on clock nets changed" [llength $cells_changed]]
puts $out ""
puts $out "layout figures of the revision ($figures_file)"
if {[file exists $figures_file]} {
  set channel [open $figures_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    puts $out "  $line"
  }
  close $channel
} else {
  puts $out "  none"
}
puts $out ""
puts $out "cells added by master: [masters_of $added]"
puts $out "cells moved by master: [masters_of $moved]"
foreach {title items} [list "clock nets missing" $nets_missing "clock nets added" $nets_added \
    "clock nets with other connections" $nets_connected "clock nets with other wires" $nets_rewired \
    "cells on clock nets changed" $cells_changed "other pins changed" $pins_other "macros moved" $macros_changed] {
  if {[llength $items]} {
    puts $out ""
    puts $out "$title"
    foreach item [lsort -dictionary $items] {
      puts $out "  $item"
    }
  }
}
puts $out ""
puts $out "cells moved (name, master, from x y, to x y, um)"
foreach item [lsort -dictionary -index 0 $moved] {
  lassign $item name master x y new_x new_y
  puts $out "  $name $master [microns $x] [microns $y] [microns $new_x] [microns $new_y]"
}
puts $out ""
puts $out "cells added (name, master, at x y, um)"
foreach item [lsort -dictionary -index 0 $added] {
  lassign $item name master x y
  puts $out "  $name $master [microns $x] [microns $y]"
}
foreach {title items} [list "cells resized (name, from, to)" $resized "cells removed (name, master)" $removed] {
  if {[llength $items]} {
    puts $out ""
    puts $out $title
    foreach item [lsort -dictionary -index 0 $items] {
      puts $out "  [join $item { }]"
    }
  }
}
puts $out ""
puts $out "pins moved (name, layer and place in the revision, dbu)"
foreach name [lsort -dictionary $pins_moved] {
  set shape [dict get $revision_pins $name]
  puts $out "  $name [expr {$shape eq {} ? {removed} : [regsub {^\+ LAYER } $shape {}]}]"
}
close $out

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
