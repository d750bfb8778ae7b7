source [file join [file dirname [info script]] .. flow kit.tcl]

read_stage_db
set block [ord::get_db_block]
set core [$block getCoreArea]

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set first_macro [lindex $macros 0]

# faults for the self-tests of the layout checks
foreach fault $::env(DAMAGE) {
  switch $fault {
    rotate_macro {
      $first_macro setPlacementStatus PLACED
      $first_macro setOrient R180
      $first_macro setPlacementStatus FIRM
      puts "damage: [$first_macro getName] turned R180"
    }
    move_pin {
      # score_valid to the south half of the east edge
      set bterm [$block findBTerm score_valid]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set die [$block getDieArea]
      set y [expr {[$die yMin] + [$die dy] / 4}]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
      $bpin setPlacementStatus PLACED
      puts "damage: score_valid moved to the east edge at y [microns $y]"
    }
    move_ring_pin {
      # ring_e_in[0] down to the south half of the west edge
      set bterm [$block findBTerm {ring_e_in[0]}]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set die [$block getDieArea]
      set y [expr {[$die yMin] + [$die dy] / 4}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set left [$box xMin]
      set right [$box xMax]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $left $y $right [expr {$y + $height}]
      $bpin setPlacementStatus PLACED
      puts "damage: ring_e_in\[0\] moved down the west edge to y [microns $y]"
    }
    crowd_macro {
      # one cell beside the first macro, inside its keep-out
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
          set box [$first_macro getBBox]
          $inst setLocation [expr {[$box xMax] + [dbu 0.108]}] [expr {[$box yMin] + [dbu 2.7]}]
          puts "damage: [$inst getName] put against [$first_macro getName]"
          break
        }
      }
    }
    overlap_macro {
      set second [lindex $macros 1]
      set box [$first_macro getBBox]
      $second setPlacementStatus PLACED
      $second setLocation [expr {[$box xMin] + [dbu 2.0]}] [$box yMin]
      $second setPlacementStatus FIRM
      puts "damage: [$second getName] moved onto [$first_macro getName]"
    }
    cut_supply {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
          set iterm [$inst findITerm VDD]
          if {$iterm ne "NULL"} {
            $iterm disconnect
            puts "damage: [$inst getName]/VDD cut"
            break
          }
        }
      }
    }
    cut_chain {
      # the scan input of a flop in the middle of chain 0 comes off its chain
      set count 0
      foreach inst [$block getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm ne "NULL" && [incr count] == 1000} {
          $iterm disconnect
          puts "damage: [$inst getName]/SI cut"
          break
        }
      }
    }
    slvt {
      # every RVT cell that has an SLVT twin takes it
      set db [ord::get_db]
      set swapped 0
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin_name]} {
          set twin [$db findMaster $twin_name]
          if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
          }
        }
      }
      puts "damage: $swapped cells swapped to SLVT"
    }
    default {
      error "unknown fault $fault"
    }
  }
}

# a database alone, as no check reads the DEF
write_db $::env(OUT_DB).odb
