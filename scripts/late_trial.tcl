source [file join [file dirname [info script]] .. flow kit.tcl]
source [file join [file dirname [info script]] .. flow eco_port.tcl]

set failures 0
set results [dict create]

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# ports of one direction by name, failing where none match
proc ports {direction patterns} {
  set found [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $found]} {
    fail "no $direction port matches $patterns"
  }
  return $found
}

# worst slack of each group in one case, with the ends of its worst path
proc time_case {case} {
  global groups results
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
      fail "$label: no timed path in case $case"
    }
    dict set results $case $label $worst
  }
}

read_stage_db
read_corner_views
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints foehn_dec.sdc]
keep_port_buffers
routing_settings

# port groups

set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
set score_inputs [ports input score_*]
set axi_inputs [ports input {arc_axi_* bp_axi_*}]
set axi_outputs [ports output {arc_axi_* bp_axi_*}]
set groups [list \
  "score stream inputs" max slow [list -from $score_inputs] \
  "arc_axi_r* inputs" max slow [list -from [ports input arc_axi_r*]] \
  "arc_axi_arready" max slow [list -from [ports input arc_axi_arready]] \
  "arc_axi_ar* outputs" max slow [list -from $register_clocks -to [ports output arc_axi_ar*]] \
  "arc_axi_rready" max slow [list -from $register_clocks -to [ports output arc_axi_rready]] \
  "bp_axi inputs" max slow [list -from [ports input bp_axi_*]] \
  "bp_axi outputs" max slow [list -from $register_clocks -to [ports output bp_axi_*]] \
  "register to register" max slow [list -from $register_clocks -to $register_data] \
  "hold at fast, changed inputs" min fast [list -from [concat $score_inputs $axi_inputs]] \
  "hold at fast, AXI outputs" min fast [list -to $axi_outputs]]

# base pins and budgets, extracted wires

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
time_case base

# late budgets, from the change's own constraints, which take their
# reference register on the extracted wires as sign-off does

read_sdc $::env(SDC)
time_case late

# The same on global-route estimates shows what the estimates alone change
# in the moved cases. Every net keeps its wires and stored routes, so
# global_route routes none here.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
time_case estimated

# arc read port on the south half of the east edge, with the cells that
# the change moves

set block [ord::get_db_block]
set ways [read_port_ways]
set moved [lsort -dictionary [dict keys $ways]]
if {![llength $moved] || [llength $moved] != [llength [get_ports -quiet arc_axi_*]]} {
  fail "the AR and R channels hold [llength $moved] of the [llength [get_ports -quiet arc_axi_*]] arc_axi ports"
}
set heights [place_read_port_pins $ways]
set pin_x [microns [[$block getDieArea] xMax]]
set pin_heights [dict values $heights]

# Every row of the routed base is filled, so the fill cells leave the copy
# to make room. The moved nets lose their detailed wires, so the global
# router takes them anew from the new pins, and only them.
remove_fill
set port_cells [move_read_port_cells $ways $heights]
legalize_only $port_cells
destroy_wires [nets_of $port_cells $moved]

global_route -congestion_iterations 100
estimate_parasitics -global_routing
time_case moved
set moved_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# distance from each moved pin group to its registers and port buffers

proc nearest {point points} {
  set near ""
  foreach other $points {
    set span [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
    set near [expr {$near eq "" ? $span : min($near, $span)}]
  }
  return $near
}

set region [$block findRegion arc_port]
set distances {}
foreach {label pin_pattern register_pattern} {
  "AR pins" {^arc_axi_ar} {^u_cache\.u_fetch\.(ar_|skid_)}
  "R pins" {^arc_axi_r[^a]} {^u_cache\.u_fetch\.r_}
} {
  set pins {}
  set buffers {}
  foreach name $moved {
    if {![regexp $pin_pattern $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin [list [microns [$box xCenter]] [microns [$box yCenter]]]
    lappend pins $pin
    foreach iterm [[$bterm getNet] getITerms] {
      set cell [[$iterm getInst] getBBox]
      lappend buffers [nearest $pin [list [list [microns [$cell xCenter]] [microns [$cell yCenter]]]]]
    }
  }
  set registers {}
  set inside 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![regexp $register_pattern [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    lappend registers [list [microns [$cell xCenter]] [microns [$cell yCenter]]]
    if {$region ne "NULL"} {
      foreach boundary [$region getBoundaries] {
        if {[$cell xMin] >= [$boundary xMin] && [$cell xMax] <= [$boundary xMax] && [$cell yMin] >= [$boundary yMin] && [$cell yMax] <= [$boundary yMax]} {
          incr inside
          break
        }
      }
    }
  }
  if {![llength $pins] || ![llength $registers] || ![llength $buffers]} {
    fail "$label: [llength $pins] pins, [llength $registers] registers, [llength $buffers] port buffers"
    continue
  }
  set register_spans [lmap register $registers {nearest $register $pins}]
  set pin_spans [lmap pin $pins {nearest $pin $registers}]
  set xs [lmap register $registers {lindex $register 0}]
  set ys [lmap register $registers {lindex $register 1}]
  set pin_ys [lmap pin $pins {lindex $pin 1}]
  lappend distances [format "%s: %d pins at y %.2f to %.2f um" \
    $label [llength $pins] [tcl::mathfunc::min {*}$pin_ys] [tcl::mathfunc::max {*}$pin_ys]]
  lappend distances [format "  %d registers at x %.1f to %.1f, y %.1f to %.1f um, %d of them inside arc_port" \
    [llength $registers] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $inside]
  lappend distances [format "  pin to register: nearest pair %.1f um, farthest register %.1f um, farthest pin %.1f um" \
    [tcl::mathfunc::min {*}$register_spans] [tcl::mathfunc::max {*}$register_spans] [tcl::mathfunc::max {*}$pin_spans]]
  lappend distances [format "  pin to its port buffer: %.1f to %.1f um" [tcl::mathfunc::min {*}$buffers] [tcl::mathfunc::max {*}$buffers]]
}

# the moved case after the change's own repair, which adds buffers only

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_moved_nets
estimate_parasitics -global_routing
time_case buffered
set buffered_limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set cells 0
set added 0
set added_other 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      incr added
    } else {
      incr added_other
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location
  if {$old_master ne [$master getName]} {
    incr resized
  }
  if {$old_location ne [$inst getLocation]} {
    incr shifted
  }
}
set base_cells [expr {$cells - $added - $added_other}]

# report

set report $::env(REPORT)
set cases {base late estimated moved buffered}
set out [open $report w]
puts $out "late change trial on $::env(IN_DB)"
puts $out "late budgets from $::env(SDC)"
puts $out ""
puts $out "base       base pins, base budgets, extracted"
puts $out "late       base pins, late budgets, extracted"
puts $out "estimated  base pins, late budgets, global-route estimates"
puts $out "moved      arc read pins on the south half of the east edge and their port buffers beside them, as the"
puts $out "           change places them, late budgets, global-route estimates"
puts $out "buffered   moved, after the change's own repair (buffers on the moved nets), global-route estimates"
puts $out ""
puts $out "worst slack (ps), setup at slow unless named"
puts $out [format "%-32s %8s %8s %10s %8s %9s" group {*}$cases]
foreach {label side scene selection} $groups {
  set row [format "%-32s" $label]
  foreach case $cases width {8 8 10 8 9} {
    set worst [dict get $results $case $label]
    append row [format " %${width}s" [expr {$worst eq "" ? "none" : [format %.1f [lindex $worst 0]]}]]
  }
  puts $out $row
}
puts $out ""
puts $out "moved pins, registers and port buffers (case moved)"
puts $out [format "pins on M4 at x %.3f, y %.2f to %.2f, %d ports, AR pins on top in the order of their registers" \
  $pin_x [tcl::mathfunc::min {*}$pin_heights] [tcl::mathfunc::max {*}$pin_heights] [llength $moved]]
puts $out "cells moved beside the pins: [llength $port_cells] (port buffers and the gates between them and their registers)"
if {$region eq "NULL"} {
  puts $out "no arc_port region in the database"
} else {
  set box [lindex [$region getBoundaries] 0]
  puts $out [format "arc_port region: x %.1f to %.1f, y %.1f to %.1f" \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
foreach line $distances {
  puts $out $line
}
puts $out ""
puts $out "repair of the moved case"
puts $out [format "buffers and inverters added %d (%.2f%% of %d cells), other cells added %d, resized %d, moved %d" \
  $added [expr {100.0 * $added / $base_cells}] $base_cells $added_other $resized $shifted]
puts $out [format "pins over the slew limit %d before and %d after, over the capacitance limit %d before and %d after" \
  [lindex $moved_limits 0] [lindex $buffered_limits 0] [lindex $moved_limits 1] [lindex $buffered_limits 1]]
puts $out ""
puts $out "worst paths"
foreach case $cases {
  dict for {label worst} [dict get $results $case] {
    if {$worst ne ""} {
      puts $out [format "%-10s %-32s %8.1f %s -> %s" $case $label {*}$worst]
    }
  }
}
close $out

if {![file exists $report] || [file size $report] == 0} {
  fail "no report in $report"
}
puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
