# times in ps, capacitances in fF; mode func or shift from SIGNOFF_MODE

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# clocks

if {$mode eq "func"} {
  set core_period 1176
  set ring_period 909
  set core_setup 35.3
  set ring_setup 27.3
} else {
  set core_period 10000
  set ring_period 10000
  set core_setup 300
  set ring_setup 300
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $ring_setup [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# the clocks are asynchronous, but no path joins them, as each domain has its
# own reset synchronizer and no signal crosses. Clock groups would match no
# path, so none are set, and a crossing added later shows up in timing.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls

if {$mode eq "func"} {
  # functional mode: scan multiplexers and clock gates take their functional inputs
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: both reset synchronizers are in the path
  set_case_analysis 0 [get_ports test_mode]
} else {
  # shift mode: every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the reset ports bypass their synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so their delays get a wider derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups

set ring_inputs [get_ports {ring_e_in[*] ring_w_in[*]}]
set ring_outputs [get_ports {ring_e_out[*] ring_w_out[*]}]
set score_inputs [get_ports {score_valid score_cfg score_last score_data[*]}]
set axi_inputs [get_ports {arc_axi_arready arc_axi_r*[*] arc_axi_rlast arc_axi_rvalid bp_axi_awready bp_axi_wready bp_axi_b*[*] bp_axi_bvalid}]
set axi_outputs [get_ports {arc_axi_ar*[*] arc_axi_arvalid arc_axi_rready bp_axi_aw*[*] bp_axi_awvalid bp_axi_w*[*] bp_axi_wlast bp_axi_wvalid bp_axi_bready}]
set status_outputs [get_ports {status_*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set ring_scan_in [get_ports {scan_in[14] scan_in[15]}]
set ring_scan_out [get_ports {scan_out[14] scan_out[15]}]

# budgets count from the mean clock arrival at the registers, which is the
# clock edge itself until the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

if {$mode eq "func"} {

  # score stream
  set_input_delay {*}$core_edge -max 420 $score_inputs
  set_input_delay {*}$core_edge -min 0 $score_inputs
  set_output_delay {*}$core_edge -max 420 [get_ports score_ready]
  set_output_delay {*}$core_edge -min 0 [get_ports score_ready]

  # arc read and backpointer write
  set_input_delay {*}$core_edge -max 530 $axi_inputs
  set_input_delay {*}$core_edge -min 0 $axi_inputs
  set_output_delay {*}$core_edge -max 530 $axi_outputs
  set_output_delay {*}$core_edge -min 0 $axi_outputs

  # status
  set_output_delay {*}$core_edge -max 470 $status_outputs
  set_output_delay {*}$core_edge -min 0 $status_outputs

  # ring
  set_input_delay {*}$ring_edge -max 360 $ring_inputs
  set_input_delay {*}$ring_edge -min 0 $ring_inputs
  set_output_delay {*}$ring_edge -max 360 $ring_outputs
  set_output_delay {*}$ring_edge -min 0 $ring_outputs

  # scan ports are idle here, where the scan multiplexers take their functional
  # inputs: they get no budget, only a bound on the wire and no hold check.
  # The bounds keep the clock latency in, as the port delays count from the
  # mean arrival: without it, a path after the tree would carry the latency at
  # its start alone.
  set_input_delay {*}$core_edge 0 $core_scan_in
  set_input_delay {*}$ring_edge 0 $ring_scan_in
  set_output_delay {*}$core_edge 0 $core_scan_out
  set_output_delay {*}$ring_edge 0 $ring_scan_out
  set_max_delay $core_period -from $core_scan_in
  set_false_path -hold -from $core_scan_in
  # scan inputs of the ring chains, as those of the core chains
  set_max_delay $ring_period -from $ring_scan_in
  set_false_path -hold -from $ring_scan_in
  # scan outputs, whose chain ends are functional registers here
  set_max_delay $core_period -to $core_scan_out
  set_false_path -hold -to $core_scan_out
  # scan outputs of the ring chains, as those of the core chains
  set_max_delay $ring_period -to $ring_scan_out
  set_false_path -hold -to $ring_scan_out

  # resets, each on the clock of its synchronizer
  set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
  set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

  # the resets assert asynchronously and are released through their
  # synchronizers: bound the paths from the port to the registers, and check
  # no hold on them. The valid and ready ports follow the asserting edge
  # through their gates, which the testbench checks at that edge and in every
  # cycle of a reset; those paths keep the port budgets for setup and hold,
  # since a bound would count the latency at the input's reference pin and
  # none at the output.
  set_max_delay $core_period -from [get_ports core_rst_n] -to [all_registers]
  set_false_path -hold -from [get_ports core_rst_n] -to [all_registers]
  # the ring reset, as the core reset
  set_max_delay $ring_period -from [get_ports ring_rst_n] -to [all_registers]
  set_false_path -hold -from [get_ports ring_rst_n] -to [all_registers]

} else {

  # core side
  set core_inputs [concat $score_inputs $axi_inputs $core_scan_in [get_ports core_rst_n]]
  set_input_delay {*}$core_edge -max 3000 $core_inputs
  set_input_delay {*}$core_edge -min 0 $core_inputs
  set core_outputs [concat [get_ports score_ready] $axi_outputs $status_outputs $core_scan_out]
  set_output_delay {*}$core_edge -max 3000 $core_outputs
  set_output_delay {*}$core_edge -min 0 $core_outputs

  # ring side
  set ring_side_inputs [concat $ring_inputs $ring_scan_in [get_ports ring_rst_n]]
  set_input_delay {*}$ring_edge -max 3000 $ring_side_inputs
  set_input_delay {*}$ring_edge -min 0 $ring_side_inputs
  set_output_delay {*}$ring_edge -max 3000 [concat $ring_outputs $ring_scan_out]
  set_output_delay {*}$ring_edge -min 0 [concat $ring_outputs $ring_scan_out]
}
