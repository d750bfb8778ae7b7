# late change: the NoC router moves, the arc read port goes to the south half
# of the east edge, and the score stream and both AXI4 ports get new budgets.
# Everything else is the base's, read first.

source [file join [file dirname [info script]] foehn_dec.sdc]

# A delay set again on the same clock and reference replaces the base's. The
# shift mode keeps the base's 3 ns on every port.
if {$mode eq "func"} {

  # score stream
  set_input_delay {*}$core_edge -max 530 $score_inputs

  # arc read and backpointer write
  set_input_delay {*}$core_edge -max 645 $axi_inputs
  set_output_delay {*}$core_edge -max 645 $axi_outputs
}
