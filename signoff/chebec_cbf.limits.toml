# chebec_cbf: limits from the block implementation specification
kind = "block"
kit = "asap7"

# Planned size is about 80,000 standard cells; the ceiling is twice that.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full rate, for power and static IR drop (estimates).
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 1.8
fakeram7_256x32 = 0.6

# core_clk at 1.11 GHz in functional mode, 200 MHz in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Channel port: the channel estimator abuts the north edge.
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Report port: the MAC's buffer sits across its own block.
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clock, reset and scan ports on the west edge in functional mode: half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Every port in scan shift: 40% of the 5 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Sustained rate: each lane completes one 8x2 tone per 256 cycles.
[[goal]]
figure = "lane_cycles_per_tone"
value = "bench_cycles_per_tone * bench_lanes"
max = 256

# Outline frozen at RTL freeze: core 515.16 x 128.79 um from 63% utilization
# of the frozen netlist, die 517.32 x 132.84 um.
[[goal]]
figure = "die_area_um2"
max = 68721
