source [file join [file dirname [info script]] kit.tcl]

read_stage_db

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2 along the rows, and M5 straps across the rows and over
# the macros, whose supply pins run west to east on M4. The M8 and M9 mesh
# carries the supply and has the block's supply pins on M9. M5 meets M8 by
# via stacks, which the ring's M6 wires pass between.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps are 0.216 um wide, not the 0.12 of the narrowest: each epsilon
# queue register file draws about 6.7 mW through the two straps of each net
# over its 8.4 um width, which left 3.6% of drop on VSS at 0.12.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_step - $m8_strap_width}] \
  -pitch [expr {2 * $m8_strap_step}] -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

# edge straps. The grid generator drops a single strap near the top given by
# a strap count without a message, so that one has a pitch longer than the
# core instead.
set core_box [[ord::get_db_block] getCoreArea]
set core_height [expr {[microns [$core_box yMax]] - [microns [$core_box yMin]]}]
set strap_count [expr {int(($core_height - $m8_strap_offset - $m8_strap_width / 2) / $m8_strap_step) + 1}]
set top_net [expr {$strap_count % 2 ? "VDD" : "VSS"}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -nets VDD -number_of_straps 1 \
  -pitch $m8_strap_step -offset $m8_edge_inset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -nets $top_net \
  -pitch [expr {2 * $core_height}] -offset [expr {$core_height - $m8_edge_inset}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# cut pitches that keep the V6 and V8 arrays at the spacing the rules ask.
# A full array under a 1.6 um strap stood 1.54 um tall on M6, over the
# 640 nm that M6 may run across its direction (M6.W.2), and its V7 rows
# outnumbered the V6 rows, which left the end cuts bare on M7
# (V7.M7.EN.1): eight rows keep the stack within both rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains Core -grid_over_pg_pins -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_stage_db
