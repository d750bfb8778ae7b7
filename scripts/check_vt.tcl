source [file join [file dirname [info script]] .. flow kit.tcl]

read_stage_db

# threshold voltage of every standard cell that has a function; taps,
# fill and other physical cells are left out
set counts [dict create L 0 R 0 SL 0]
set other 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^CORE($|_TIE)} [$master getType]]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
set limit 35.0
if {$cells == 0} {
  puts "FAIL SLVT share: no standard cells in $::env(IN_DB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set text [format "SLVT share %.1f%% of %d cells (at most %.0f%%; LVT %d, RVT %d, SLVT %d, other %d; %d physical cells left out)" \
  $share $cells $limit [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other $physical]
if {$share <= $limit} {
  puts "PASS $text"
} else {
  puts "FAIL $text"
  exit 1
}
