include = "signoff/foehn_dec.limits.toml"
design = "design.json"
patience = 4

[vars]
base = "build/foehn_dec"
build = "build/foehn_dec_eco"

# The late change is a layout change on the routed base: the synthesized
# netlist and the RTL are the base's.
[files]
synth = "$base/synth/synth.v"
def = "$build/route.def"
gds = "$build/views/foehn_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/foehn_dec_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foehn_dec_eco.sdc"]

# Only the arc read port's pins move, and only buffers are added; the clock
# tree, the macros, the outline and every other pin are the base's.
[frozen]
start = "$base/route.def"
keep = ["ports", "clock_tree", "logic", "pins", "outline"]
except = ["arc_axi_ar*", "arc_axi_r*"]
reason = "the late change moves the arc read port's AR and R pins from the north edge to the south half of the east edge"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# directed runs of the revision on their own top, for the mutant draw and
# coverage; the late fill test is left out, as its probe sits in the arc
# cache, which the draw's flattened netlist no longer holds
[[extra_bench]]
top = "foehn_rev_tb"
files = ["tb/foehn_model.sv", "tb/foehn_workload.sv", "tb/foehn_score_source.sv", "tb/foehn_arc_memory.sv",
  "tb/foehn_bp_memory.sv", "tb/foehn_ring_check.sv", "tb/foehn_rev_probes.sv", "tb/foehn_rev_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stale_tags", "+test=signature", "+test=stream_credit", "+test=base_change", "+test=resets",
  "+test=epsilon_lines", "+test=epsilon_bound", "+test=epsilon_prune", "+test=utterance_lines", "+test=end_loading",
  "+test=end_release", "+test=lowest_bin"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; scan_out is tied low in the RTL"

[[allow]]
what = "constant_output"
names = ["arc_axi_arlen"]
reason = "every arc read is one beat of one 256-bit line, so the burst length is always 0"

[[allow]]
what = "constant_output"
names = ["bp_axi_awlen[2]", "bp_axi_awlen[3]", "bp_axi_awlen[4]", "bp_axi_awlen[5]", "bp_axi_awlen[6]", "bp_axi_awlen[7]"]
reason = "a backpointer burst writes at most four beats, so the burst length is at most 3"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through two-flop synchronizers of its own clock: core_rst_n through one for the decoder and one for each interface, ring_rst_n through one for the ring"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers in shift mode, so the reset pins drive the registers' resets directly; the tester holds both resets static while it shifts"

# core_rst_n asserts asynchronously; only its paths to the valid and ready
# gates are timed against core_clk, from the mean clock arrival
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# late budgets: score stream inputs 530 ps, both AXI4 ports 645 ps
[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["arc_axi_*", "bp_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# cells added, moved, resized or removed, in percent of the base's placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
