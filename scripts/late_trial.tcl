source [file join [file dirname [info script]] .. flow kit.tcl]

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

# The register nearest the mean clock arrival changes once the wires have
# parasitics, so the late budgets take their reference here, where the
# constraints took theirs.
set core_edge [at_mean_arrival core_clk]

keep_port_buffers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.1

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

# late budgets, on the changed ports alone

set_input_delay {*}$core_edge -max 530 $score_inputs
set_input_delay {*}$core_edge -max 645 $axi_inputs
set_output_delay {*}$core_edge -max 645 $axi_outputs
time_case late

# The same on global-route estimates shows what the estimates alone change
# in the moved cases. Every net keeps its wires and stored routes, so
# global_route routes none here.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
time_case estimated

# arc read port on the south half of the east edge

set block [ord::get_db_block]
set moved [lsort -dictionary [lmap port [get_ports -quiet {arc_axi_ar* arc_axi_r*}] {get_full_name $port}]]
if {![llength $moved] || [llength $moved] != [llength [get_ports -quiet arc_axi_*]]} {
  fail "the AR and R channels hold [llength $moved] of the [llength [get_ports -quiet arc_axi_*]] arc_axi ports"
}

set core [$block getCoreArea]
set bottom [microns [$core yMin]]
set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
set places {}
foreach position [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  if {[microns $position] >= $bottom && [microns $position] <= $middle} {
    lappend places [microns $position]
  }
}

# The moved nets lose their detailed wires, so the global router takes them
# anew from the new pins, and only them.
set pin_depth 0.5
set pin_x [expr {[microns [[$block getDieArea] xMax]] - $pin_depth / 2}]
set pin_width [microns [[[ord::get_db_tech] findLayer M4] getWidth]]
for {set i 0} {$i < [llength $moved]} {incr i} {
  set name [lindex $moved $i]
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set y [lindex $places [expr {int(($i + 0.5) * [llength $places] / [llength $moved])}]]
  place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
}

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

# the moved case after buffering alone, as the change may add

# Every row of the routed base is filled, so the fill cells leave the copy
# to make room for the buffers. The change may add buffers but neither
# resize nor move a cell, so every other cell is held as it is, the clock
# tree with them, and the last steps of the setup repair are left out.
set before [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    $inst setDoNotTouch 1
  }
}

# Nets that kept their detailed wires are timed on estimates here, on which
# some of the reset tree breaks a slew limit that extraction finds met, so
# the design-rule repair is held to the moved nets.
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend wired $net
  }
}

global_route -start_incremental
repair_design
foreach net $wired {
  $net setDoNotTouch 0
}
repair_timing -setup -sequence buffer -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_iterations 100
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
puts $out "reference of the late budgets: [get_full_name [lindex $core_edge 3]]"
puts $out ""
puts $out "base       base pins, base budgets, extracted"
puts $out "late       base pins, late budgets, extracted"
puts $out "estimated  base pins, late budgets, global-route estimates"
puts $out "moved      arc read pins on the south half of the east edge, late budgets, global-route estimates"
puts $out "buffered   moved, after repair_design and a buffer-only setup repair, global-route estimates"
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
puts $out "pins on M4 at x [format %.3f $pin_x], y [format %.2f $bottom] to [format %.2f $middle], [llength $moved] ports"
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
