set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT SLVT"}]

set_thread_count $::env(THREADS)

# slow corner, every threshold voltage named; macros last, since the first file sets the units
foreach vt $vt_list {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan;
# the sub-unit sizes (x1p, xp) crowd the pins of the lowest metal
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# registers keep the names and polarity of the RTL, equal and constant ones
# included, so that the register-by-register checks against the RTL hold
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

# enables become ICG cells, whose test enable the scan step joins to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top foehn_dec -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# clock gates written in the RTL stay, also one that is always open
set written_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $written_gates]} {
  set_dont_touch $written_gates
}

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
file copy -force $::env(SDC) $out/synth.sdc
