source [file join [file dirname [info script]] .. flow kit.tcl]

read_stage_db
set block [ord::get_db_block]

# ports that the copy leaves out, such as the scan outputs for a comparison
# with the RTL, in which they are tied low
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}

# physical cells such as taps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^CORE($|_TIE)} [$master getType]] && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
if {[info exists ::env(REMOVE_PHYSICAL)] && $::env(REMOVE_PHYSICAL)} {
  write_verilog -remove_cells $physical $::env(NETLIST)
} else {
  write_verilog $::env(NETLIST)
}
