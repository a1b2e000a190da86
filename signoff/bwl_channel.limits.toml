# Channel partition bwl_channel, placed four times in bwl_top
kind = "block"
kit = "asap7"

# planned 28,000 cells; ceiling at twice that
cells = 56000

# 0.5% here and 2.5% at the top share the 3% per rail
[limits]
ir_drop_pct = 0.5

# partitions use M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# assumed SRAM power
[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 1.5
fakeram7_128x64 = 2.0

# clk_dsp, 1.1 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.909

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 53% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
max = 12359.0
