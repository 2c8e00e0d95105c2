include = "signoff/tlu_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/tlu_top/results/asap7/tlu_top/base/1_2_yosys.v"
odb = "build/flow/tlu_top/results/asap7/tlu_top/base/6_final.odb"
gds = "build/flow/tlu_top/results/asap7/tlu_top/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tlu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tlu_top.sdc"]
vars = { clk_period = "10000", cfg_clk_period = "10000" }

# Hardened partitions
[[macro]]
name = "tlu_fetch"
lef = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/tlu_fetch.lef"
gds = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/6_final.gds"
lib = { slow = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/tlu_fetch_slow.lib", typical = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/tlu_fetch_typical.lib", fast = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base/tlu_fetch_fast.lib" }

[[macro]]
name = "tlu_slice"
lef = "build/flow/tlu_slice/results/asap7/tlu_slice/base/tlu_slice.lef"
gds = "build/flow/tlu_slice/results/asap7/tlu_slice/base/6_final.gds"
lib = { slow = "build/flow/tlu_slice/results/asap7/tlu_slice/base/tlu_slice_slow.lib", typical = "build/flow/tlu_slice/results/asap7/tlu_slice/base/tlu_slice_typical.lib", fast = "build/flow/tlu_slice/results/asap7/tlu_slice/base/tlu_slice_fast.lib" }

# Memories inside the partitions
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
reason = "the top's own flops become scan flops after floorplan and its chains 0 to 3 are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the top's own scan outputs are tied low in the RTL and in the synthesised netlist until the chains are stitched"

[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the top's own scan inputs are read only once the chains are stitched after placement"

# AXI read port
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 64-byte beat: ARLEN 0, ARSIZE 6, burst INCR"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is a single beat, so RLAST is always 1 and carries nothing"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the scan enable selects the scan input of every synchroniser flop, so the reset pins reach no register"

# Test ports
[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "scan enable and test mode change only while both clocks are stopped, between shift and capture"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.control_hold", "u_register_port.request_toggle", "u_register_port.acknowledge_toggle", "u_register_port.core_reset"]
reason = "quasi-static control, the request and acknowledge toggles of the register handshake, and the core's reset state"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_write", "u_register_port.request_data", "u_register_port.response_data"]
reason = "access fields and read data are held while the handshake's toggle crosses, and taken only once its synchronised copy changes"
