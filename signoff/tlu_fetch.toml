include = "signoff/tlu_fetch.limits.toml"
design = "designs/tlu_fetch.json"

[files]
synth = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/1_2_yosys.v"
odb = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.odb"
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
