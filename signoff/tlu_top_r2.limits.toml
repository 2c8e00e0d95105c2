# Saola-TLU top level, revision two: the specification's limits
kind = "block"
kit = "asap7"

# top's own cells, twice the 12,000 planned
cells = 24000

[limits]
# 3% per rail, shared: 2% at the top, 1% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1,067 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# register port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# AXI read port, north; the fabric is far
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.470]

# tile descriptors, west
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# flush port, south; the flush unit is adjacent
[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# register port, east, on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads on every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput: one tile per 32 cycles when payload compresses 2:1 or better
[[goal]]
figure = "bench_tile_cycles"
max = 32.0

# outline of revision two, 5% narrower, 202.905 x 475.2 um
[[goal]]
figure = "die_area_um2"
max = 96420.5
