source [file join [file dirname [info script]] kit.tcl]

read_stage_db
set views $::env(VIEWS)
file mkdir $views

# netlist without the cells that carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $views/foehn_dec.v

# abstract for the top: pins, and every layer that the block uses closed over
# the die
write_abstract_lef -bloat_occupied_layers $views/foehn_dec.lef

# The kit has one set of extraction rules, so the slow and the fast file
# hold the same extraction. Both are written for the tools that ask for one
# file per corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/foehn_dec_slow.spef
file copy -force $views/foehn_dec_slow.spef $views/foehn_dec_fast.spef
