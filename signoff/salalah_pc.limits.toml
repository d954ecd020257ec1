# Salalah-PC limits, from its specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.075]

# beamformer input, west edge
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# output stream, east edge; the moment estimator sits across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# AHB-Lite and interrupt, fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# static IR drop, macro power as specified
[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram7_64x256 = 3.0
fakeram_256x128 = 2.5
fakeregfile_128x64 = 2.0

# throughput: 1,800 cycles a block at 32 register-file entries or more,
# up to 2,600 at 16, in a straight line between
[[goal]]
figure = "block_cycles_allowed"
value = "min(2600, 1800 + 50 * max(0, 32 - bench_rf_entries))"

[[goal]]
figure = "block_cycles_margin"
value = "block_cycles_allowed - bench_block_cycles"
min = 0

# outline at RTL freeze: 54% starting utilization, twice as wide as tall,
# die 309.96 x 154.98 um (48,038 um2); the rest is site-grid rounding
[[goal]]
figure = "die_area_um2"
max = 48100
