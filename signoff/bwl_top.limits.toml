# Top level bwl_top with four bwl_channel partitions
kind = "block"
kit = "asap7"

# planned 12,000 cells of its own; ceiling at twice that
cells = 24000

# 2.5% here and 0.5% in each partition share the 3% per rail
[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed SRAM power
[power.macro_mw]
fakeregfile_64x64 = 1.5

# clocks by mode
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.909

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# ADC deserializer on the west edge
[[timing.port]]
name = ["adc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]

# acquisition-memory controller on the east edge
[[timing.port]]
name = ["acq_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.45]

# register port on the south edge
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan ports at 20% of the period each way
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# eight samples in and out per channel per cycle, in every run
[[goal]]
figure = "bench_min_samples_per_cycle"
min = 8.0

# limiter-off latency, input pin to output pin
[[goal]]
figure = "bench_max_bypass_latency_cycles"
max = 6.0

# outline at RTL freeze: the partitions at 53% in one column, 2:1 die
[[goal]]
figure = "die_area_um2"
max = 96868.0
