source [file join [file dirname [info script]] kit.tcl]

# One corner and one mode a session: with several corners loaded, a timing
# model takes the slow clock-to-output at the fast corner too.
read_stage_db
read_timing_views $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

if {[info exists ::env(LIBERTY)]} {
  set corner [dict get {SS slow FF fast} $::env(CORNER)]
  write_timing_model -library_name foehn_dec_$corner -cell_name foehn_dec $::env(LIBERTY)
}
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 1 $::env(SDC_OUT)
}
