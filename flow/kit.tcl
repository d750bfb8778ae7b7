# ASAP7 views shared by the flow scripts

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT SLVT"}]
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

proc read_views {} {
  global platform vt_list sram_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Liberty files of corner SS or FF, every threshold voltage in use and the
# macros, whose one typical view the constraints derate
proc timing_view_files {corner} {
  global lib_dir vt_list sram_masters
  set files {}
  foreach vt $vt_list {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $sram_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# With a scene name the views go to that scene of a session of several.
proc read_timing_views {corner {scene ""}} {
  set to [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [timing_view_files $corner] {
    read_liberty {*}$to $file
  }
}

# both corners in one session, slow for setup and fast for hold
proc read_corner_views {} {
  define_corners slow fast
  read_timing_views SS slow
  read_timing_views FF fast
}

# The functional constraints in mode func, and beside them the shift mode at
# both corners. The functional mode leaves the scan inputs without a hold
# check, so only the shift mode sees hold from the scan ports. Read again,
# the constraints replace those of their mode.
proc read_both_modes {sdc} {
  set_mode func
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc
  set ::env(SIGNOFF_MODE) shift
  read_sdc -mode shift $sdc
  if {"shift_slow" ni [lmap scene [get_scenes] {get_full_name $scene}]} {
    define_scene shift_slow -mode shift -liberty [timing_view_files SS]
    define_scene shift_fast -mode shift -liberty [timing_view_files FF]
  }
  set ::env(SIGNOFF_MODE) func
  set_mode func
}

# The cell on each port stays as placed: timing repair would otherwise merge
# some of them into the logic behind, and every port needs a buffer of its
# own. Clock ports, which meet many pins until the tree stands, are left out.
# Note that the repair during placement rebuffers ports too, so the cell kept
# is the one that drives the port after placement. In base6 that was a
# rebuffer cell beside the last flop of scan chain 11, which then drove a
# 355 um wire to scan_out[11]; the chains now end near their pins.
proc keep_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# The timer takes no slew on nets that case analysis holds constant, so the
# design-rule repair passes over the scan enable and test mode trees, which
# sign-off holds to their limits all the same. They are repaired with the
# case analysis lifted, and the constraints then set it again.
proc repair_design_rules {sdc} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  read_both_modes $sdc
}

# Hold repair with a margin, in both modes. The late change moves the arc
# read port's pins beside their registers and keeps the cells of the port's
# ways, so its R inputs lose the wire from the base's pins. On base6 their
# hold at the fast corner fell from +11.9 ps in the base to +3.2 ps in the
# change (arc_axi_rdata[79]). The read port's inputs are therefore repaired
# as if they arrived 10 ps early, and the constraints are read again after.
proc repair_hold {sdc margin} {
  set inputs [get_ports -quiet -filter "direction == input" {arc_axi_ar* arc_axi_r*}]
  foreach mode {shift func} {
    set_mode $mode
    if {[llength $inputs]} {
      set_input_delay {*}[at_mean_arrival core_clk] -min -10 $inputs
    }
  }
  repair_timing -hold -hold_margin $margin
  read_both_modes $sdc
}

# Wire RC, cells kept out and routing layers of the routing stage, shared by
# every script that routes or estimates routes on the placed block. The tree
# is routed on M5 and up, whose resistance is well below the platform's
# estimate for clock wires. Signals take M2 to M7 and clock trunks M4 and up,
# as M8 and M9 carry the supply alone and M1 holds the cells' pins and rails.
# The lanes, scheduler and token store cross the center band west to east,
# where the epsilon queue's register files block M2 and M4, so the upper
# layers carry that traffic.
#
# A quarter of M2 and M3 and a tenth of M5 and M7 stay reserved, for the
# vias down to the cells' pins. M2's reserve holds inside the core alone,
# one row in from its south and north edges. The score banks stand on the
# south edge and the store banks and arc caches on the north edge, and the
# die's margins beside them, which have no cells, carry M2 wires between the
# channels. A region to the core's edge also cuts the gcells that the edge
# crosses, which are mostly margin. At the north edge that left the wires
# from the arc read pins over the caches one track over at the caches'
# corners.
# M4 and M6 keep none. The macros block M1 to M4, so over a macro M6 is the
# only layer across, and at a macro's pin edge each M4 track leads to a pin.
# With those reserves the global router ended one track over the reserve,
# with free tracks, in the margin at the score channels and on M4 and M6 at
# the pin edges of the score banks and register files.
proc routing_settings {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0
  set_global_routing_layer_adjustment M5 0.1
  set_global_routing_layer_adjustment M6 0
  set_global_routing_layer_adjustment M7 0.1
  set core [[ord::get_db_block] getCoreArea]
  set_global_routing_region_adjustment \
    [list [microns [$core xMin]] [expr {[microns [$core yMin]] + 0.27}] [microns [$core xMax]] [expr {[microns [$core yMax]] - 0.27}]] \
    -layer M2 -adjustment 0.25
}

# Decaps take most of the fill, as fillers alone would need some 1.5 million
# instances; fillers of each threshold voltage close the last sites, as a gap
# takes the implant of its neighbours.
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

proc read_stage_db {} {
  read_db $::env(IN_DB)
}

proc write_stage_db {} {
  write_db $::env(OUT_DB).odb
  write_def $::env(OUT_DB).def
}

# worst slack of one side (max or min) at one scene, over all path groups
proc scene_slack {side scene} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end -digits 1}
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells by threshold voltage, taps and fillers aside, area and utilization,
# and the worst slacks at both corners, appended to a stage's report
proc report_stage_figures {file} {
  set block [ord::get_db_block]
  set mix [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr mix $vt
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells [expr {[dict get $mix L] + [dict get $mix R] + [dict get $mix SL]}]
  set out [open $file a]
  puts $out [format "cells %d" $cells]
  dict for {vt count} $mix {
    puts $out [format "cells_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
  foreach scene {slow fast} {
    puts $out [format "setup_wns_%s_ps %s" $scene [scene_slack max $scene]]
    puts $out [format "hold_wns_%s_ps %s" $scene [scene_slack min $scene]]
  }
  foreach scene {shift_slow shift_fast} {
    puts $out [format "hold_wns_%s_ps %s" $scene [scene_slack min $scene]]
  }
  close $out
}

# violations in the router's report
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# supply straps on M8, horizontal, alternating VDD and VSS. The via stacks from
# M5 stand under them, so the ring keeps its M6 wires and pins clear of them.
set m8_strap_width 1.6
set m8_strap_step 10.8
set m8_strap_offset 5.4

# The alternating straps start with VSS, which leaves VDD without one in the
# lowest 8 um or so and one net without one for up to 20 um at the top; the
# north edge's cells then drew their current through M5 alone (6.5% drop on
# VSS). One more strap of each missing net has its center this far inside
# the core's edge.
set m8_edge_inset 1.6

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# ring stage registers are found from the ports: a stage 1 register is the
# first flop behind an input pin, a stage 2 register the flop ahead of an
# output pin, through the reset gate and inverters of that bit. Returns the
# flop and the gates on the way.
proc flop_behind {bterm} {
  set net [$bterm getNet]
  set way {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "[$bterm getName] fans out to [llength $next] cells"
    }
    set inst [lindex $next 0]
    if {[is_flop $inst]} {
      return [concat [list $inst] $way]
    }
    lappend way $inst
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  error "no flop behind [$bterm getName]"
}

proc flop_ahead {bterm} {
  set net [$bterm getNet]
  set way {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      error "nothing drives [$bterm getName]"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [concat [list $inst] $way]
    }
    lappend way $inst
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "[$bterm getName] is driven through [[$inst getMaster] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "no flop ahead of [$bterm getName]"
}

proc ring_stage {port direction} {
  set found {}
  for {set i 0} {$i < 272} {incr i} {
    set bterm [[ord::get_db_block] findBTerm "$port\[$i\]"]
    set found [concat $found [expr {$direction eq "in" ? [flop_behind $bterm] : [flop_ahead $bterm]}]]
  }
  return $found
}
