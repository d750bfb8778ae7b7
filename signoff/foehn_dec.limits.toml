kind = "block"
kit = "asap7"

# planned size, corrected to the first full synthesis at LANES = 6 (about
# 106,000 cells against an estimate of 50,000)
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for every macro, accessed every cycle
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 2.0

# core clock 850 MHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

# ring clock 1.1 GHz
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

# scan shift 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# score stream
[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# both AXI4 ports
[[timing.port]]
name = ["arc_axi_*", "bp_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ring, both directions, against ring_clk
[[timing.port]]
name = ["ring_e_*", "ring_w_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# status
[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clocks, resets and test ports in the functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# sustained workload, at the LANES that is built
[[goal]]
figure = "bench_relax_per_cycle"
min = 2.5

# outline fixed at RTL freeze: die 445.554 x 224.640 um
[[goal]]
figure = "die_area_um2"
min = 100085
max = 100095
