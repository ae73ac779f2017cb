# Bandolier-SCC: the specification's limits (Targets)

kind = "block"
kit = "asap7"

# planned size: about 50,000 cells by the first estimate, about 100,000 since
# the first synthesis (91,770 with LANES = 4)
cells = 100000

[limits]
ir_drop_pct = 3

# core clock 1.02 GHz; register clock half of it, synchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 1.960
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# syntax elements and residual, 40% of clk
[[timing.port]]
name = "se_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# write-back, valid only, 45% of clk
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_pct = [0, 45]

# reconstructed output to deblocking, 50% of clk
[[timing.port]]
name = "out_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# reference-fetch pass-through, 55% each way
[[timing.port]]
name = "ref_in*"
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = "ref_out*"
modes = ["func"]
output_pct = [0, 55]

# AXI4-Lite, 40% of the register clock
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# peak throughput: a 32x32 palette CU leaves in 256 cycles
[[goal]]
figure = "bench_palette32_cycles"
max = 256

# outline fixed at RTL freeze: die 283.932 x 219.510 um (1.293:1, 52% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 62325
max = 62327

# macro power estimates for the static IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 2.0

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"
