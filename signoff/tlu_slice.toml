include = "signoff/tlu_slice.limits.toml"
design = "designs/tlu_slice.json"

# The database judged is the closing ECO's; CI names the placed one with -D odb=...
[vars]
odb = "build/flow/tlu_slice/results/asap7/tlu_slice/eco/6_final.odb"

[files]
synth = "build/flow/tlu_slice/results/asap7/tlu_slice/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/tlu_slice/results/asap7/tlu_slice/eco/6_final.gds"

# The top is built against the routed slice's outline and pins, which the ECO must keep.
[frozen]
start = "build/flow/tlu_slice/results/asap7/tlu_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "closing ECO on the routed database: clock leaves split, data slew and hold repaired by resizing and buffering"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tlu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tlu_slice.sdc"]
vars = { clk_period = "10000" }

# Tile memory
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sram/fakeregfile_128x64.v"]

# Port budgets of the partition, from the floorplan's wire delays (flow/budgets.rst)
[[timing.port]]
name = ["rst_n", "slice_id*", "in_valid", "in_data*", "in_header", "in_target", "in_half", "in_position_last"]
input_ns = [0.035, 0.270]

[[timing.port]]
name = ["in_pop", "done_valid", "done_half", "done_position_last", "error_pulse"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["flush_valid", "flush_half", "flush_target", "flush_word*"]
input_ns = [0.035, 0.270]

[[timing.port]]
name = ["flush_data*"]
output_ns = [0.0, 0.175]

# Scan ports, half a period plus the wire to the east edge
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.035, 0.4785]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.035, 5.01]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4785]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.01]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after floorplan and the four chains are stitched by location after global placement"

