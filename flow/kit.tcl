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

# corner SS or FF; macros have one typical view, which the constraints derate
proc read_timing_views {corner} {
  global lib_dir vt_list sram_masters
  foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $sram_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_stage_db {} {
  read_db $::env(IN_DB)
}

proc write_stage_db {} {
  write_db $::env(OUT_DB).odb
  write_def $::env(OUT_DB).def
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
