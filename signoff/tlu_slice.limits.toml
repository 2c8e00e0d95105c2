# Saola-TLU decode slice partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the 21,000 planned
cells = 42000

[limits]
# this level's share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 3.0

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

# outline at RTL freeze, 190.944 x 82.08 um
[[goal]]
figure = "die_area_um2"
max = 15672.7
