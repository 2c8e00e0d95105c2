# Fetch partition, revision two: the same module, limits and constraints in the narrower outline
include = "signoff/tlu_fetch_r2.limits.toml"
design = "designs/tlu_fetch.json"

# The database judged; CI names the placed one with -D odb=...
[vars]
odb = "build/flow/tlu_fetch_r2/results/asap7/tlu_fetch_r2/base/6_final.odb"

[files]
synth = "build/flow/tlu_fetch_r2/results/asap7/tlu_fetch_r2/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/tlu_fetch_r2/results/asap7/tlu_fetch_r2/base/6_final.gds"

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
names = ["ar_addr[0]", "ar_addr[1]", "ar_addr[2]", "ar_addr[3]", "ar_addr[4]", "ar_addr[5]"]
reason = "every read is one 64-byte line, so the address is 64-byte aligned"

[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]"]
reason = "the low six bits of the header and payload bases are ignored, since both are 64-byte aligned"
