source [file join [file dirname [info script]] kit.tcl]

read_stage_db

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set core_chains 14

# scan flops

# every plain flop becomes the scan flop of the same drive and threshold
# voltage, under its own name, in its own fence. The masters differ in their
# pin count, so the instance is made anew. The reset synchronizers' flops have
# an asynchronous clear and no scan twin, so they join no chain, and no chain
# can end on a synchronizer's first stage.
proc make_scan_flop {inst twin} {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [ord::get_db_block] $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  return $flop
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend scan_flops [make_scan_flop $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
}
puts "scan flops: [llength $scan_flops]"

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] != 1} {
        error "clock of [[$iterm getInst] getName] passes through [[$inst getMaster] getName]"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  error "no clock port for [[$iterm getInst] getName]"
}

# ring flops form one chain for each direction, so that no chain mixes
# clocks: chain 14 eastbound, chain 15 westbound. The rest are core flops.
set eastbound {}
set westbound {}
foreach inst [concat [ring_stage ring_e_in in] [ring_stage ring_e_out out]] {
  if {[is_flop $inst]} { lappend eastbound $inst }
}
foreach inst [concat [ring_stage ring_w_in in] [ring_stage ring_w_out out]] {
  if {[is_flop $inst]} { lappend westbound $inst }
}
set ring_flops [concat $eastbound $westbound]
set core_flops {}
foreach inst $scan_flops {
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq "core_clk"} {
    lappend core_flops $inst
  } elseif {$clock ne "ring_clk" || [lsearch -exact $ring_flops $inst] < 0} {
    error "[$inst getName] on $clock is in no chain"
  }
}
if {[llength $core_flops] + [llength $ring_flops] != [llength $scan_flops]} {
  error "chains hold [expr {[llength $core_flops] + [llength $ring_flops]}] of [llength $scan_flops] scan flops"
}

# rough placement, for the order of the chains

global_placement -density 0.6

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The scan pins stand on the west edge at mid height. A chain runs east
# along one half of its flops and comes back west along the other, the half
# nearer the pins in height, so that it ends near its scan_out pin rather
# than at the far end of its strip. Each half goes in columns of 5 um,
# alternately up and down.
proc columns {flops direction {end_y ""}} {
  set keyed {}
  foreach inst $flops {
    lassign [place_of $inst] x y
    lappend keyed [list [expr {$direction * int($x / 5.0)}] $y $inst]
  }
  # the last column runs towards end_y
  set flip 0
  if {$end_y ne ""} {
    set last [tcl::mathfunc::max {*}[lmap entry $keyed {lindex $entry 0}]]
    set ys [lmap entry $keyed {expr {[lindex $entry 0] == $last ? [lindex $entry 1] : [continue]}}]
    set downward [expr {$end_y < ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set flip [expr {($last + $downward) % 2}]
  }
  set keyed [lmap entry $keyed {
    lassign $entry column y inst
    list $column [expr {($column + $flip) % 2 ? -$y : $y}] $inst
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc out_and_back {flops pin_y} {
  set by_y [lmap entry [lsort -real -index 0 [lmap inst $flops {list [lindex [place_of $inst] 1] $inst}]] {lindex $entry 1}]
  set half [expr {[llength $by_y] / 2}]
  set south [lrange $by_y 0 [expr {$half - 1}]]
  set north [lrange $by_y $half end]
  set south_y [lindex [place_of [lindex $south end]] 1]
  set north_y [lindex [place_of [lindex $north 0]] 1]
  if {abs($south_y - $pin_y) < abs($north_y - $pin_y)} {
    return [concat [columns $north 1] [columns $south -1 $pin_y]]
  }
  return [concat [columns $south 1] [columns $north -1 $pin_y]]
}

proc pin_height {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# core flops in 14 strips of equal count from south to north, one chain each
set by_y {}
foreach inst $core_flops {
  lappend by_y [list [lindex [place_of $inst] 1] $inst]
}
set by_y [lmap entry [lsort -real -index 0 $by_y] {lindex $entry 1}]
set chains {}
set total [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [out_and_back [lrange $by_y $first $last] [pin_height "scan_out\[$chain\]"]]
}
lappend chains [out_and_back $eastbound [pin_height "scan_out\[14\]"]] \
  [out_and_back $westbound [pin_height "scan_out\[15\]"]]

# stitching

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# scan outputs are tied low in the RTL: the port leaves its tie for the
# chain's last QN (chains invert, as SDFH has QN only)
set old_nets {}
set report [open $::env(OUT_DB)_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {[$out getNet] ne "NULL"} {
    lappend old_nets [$out getNet]
    $out disconnect
  }
  $out connect $net
  set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  lassign [place_of [lindex $flops end]] end_x end_y
  set reach [expr {$end_x + abs($end_y - [pin_height "scan_out\[$chain\]"])}]
  puts $report [format "chain %d %s scan_in\[%d\] scan_out\[%d\] %d flops, last %.1f um from its pin" \
    $chain $clock $chain $chain [llength $flops] $reach]
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report

# scan enable

# every scan flop and every clock gate takes scan_en; gates that synthesis
# inferred come with their test enable tied low
set enable_pins {}
foreach inst $scan_flops {
  lappend enable_pins [$inst findITerm SE]
}
set scan_en [port_net scan_en]
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq "NULL"} {
      lappend enable_pins $pin
    } elseif {[$pin getNet] ne $scan_en} {
      lappend old_nets [$pin getNet]
      lappend enable_pins $pin
    }
  }
}

# A buffer tree by place, up to one root buffer behind the port: leaves for
# 10 um tiles of enable pins, at most 24 pins each, then levels of wider tiles.
proc cluster {pins tile most} {
  set tiles [dict create]
  foreach pin $pins {
    lassign [place_of [$pin getInst]] x y
    dict lappend tiles "[expr {int($x / $tile)}],[expr {int($y / $tile)}]" $pin
  }
  set groups {}
  dict for {key members} $tiles {
    for {set i 0} {$i < [llength $members]} {incr i $most} {
      lappend groups [lrange $members $i [expr {$i + $most - 1}]]
    }
  }
  return $groups
}

proc drive_group {pins master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    lassign [place_of [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [dbu [expr {$sum_x / [llength $pins]}]] [dbu [expr {$sum_y / [llength $pins]}]]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

set loads $enable_pins
set level 0
set tile 10.0
set most 24
set master [$db findMaster BUFx4_ASAP7_75t_R]
while {[llength $loads] > 1} {
  incr level
  set drivers {}
  set index 0
  foreach group [cluster $loads $tile $most] {
    lappend drivers [drive_group $group $master scan_en_${level}_[incr index]]
  }
  puts "scan_en level $level: [llength $drivers] buffers for [llength $loads] loads"
  set loads $drivers
  set tile [expr {$tile * 6}]
  set most 12
  set master [$db findMaster BUFx8_ASAP7_75t_R]
}
[lindex $loads 0] connect $scan_en

# ties that drove a scan output or a test enable and now drive nothing
foreach net [lsort -unique $old_nets] {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    foreach term [$net getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $net
  }
}

write_stage_db
