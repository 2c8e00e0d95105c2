# Saola-TLU fetch partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the 18,000 planned
cells = 36000

[limits]
# this level's share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.0

# core clock, 1,067 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze, 201.744 x 88.56 um
[[goal]]
figure = "die_area_um2"
max = 17866.5
