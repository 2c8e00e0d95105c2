include = "signoff/tlu_fetch.limits.toml"
design = "designs/tlu_fetch.json"

# The database judged; CI names the placed one with -D odb=...
[vars]
odb = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.odb"

[files]
synth = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tlu_fetch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tlu_fetch.sdc"]
vars = { clk_period = "10000" }

# Header buffer and reorder buffer
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/sram/fakeregfile_64x64.v"]

# Port budgets of the partition, from the floorplan's wire delays (flow/budgets.rst)
[[timing.port]]
name = ["rst_n", "r_valid", "r_data*", "r_id*", "r_error", "ar_ready", "slice_pop*", "half_freed", "desc_valid", "desc_data*"]
input_ns = [0.035, 0.105]

[[timing.port]]
name = ["ar_valid", "ar_addr*", "ar_id*"]
output_ns = [0.0, 0.085]

[[timing.port]]
name = ["desc_ready"]
output_ns = [0.0, 0.175]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.115]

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

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "scan outputs are tied low in the RTL and in the synthesised netlist until the chains are stitched"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "scan inputs are read only once the chains are stitched after placement"
