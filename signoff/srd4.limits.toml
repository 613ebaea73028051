# Sector-retry erasure detector, four-lane derivative (level srd4): the specification's limits

kind = "block"
kit = "asap7"

# twice the 50,000 placed cells that the requirements plan at four lanes;
# the synthesized netlist is held to 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro power for the static drop
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_256x34 = 1.0

# functional clocks
[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_ch"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# capture bus from the abutting equalizer
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"

# LLR stream to the decoder across a channel
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite slave and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
load_ff = 5

# scan chains in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 5

# pass time of the two-pass full-sector workload: at most 36,864/lanes + 200 cycles
[[goal]]
figure = "pass_cycle_margin"
value = "36864 / bench_lanes + 200 - bench_pass_cycles"
min = 0

# four lanes
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# outline fixed at RTL freeze: 1.6:1 rectangle at 46% starting utilization
# of the four-lane netlist, die 314.928 x 196.830 um (61,987.3 um2)
[[goal]]
figure = "die_area_um2"
min = 61977
max = 61998
