include = "signoff/tlu_top.limits.toml"
design = "design.json"
patience = 3

# The database judged is the closing ECO's (make eco-tlu_top); CI names the placed one with -D odb=...
# The partitions' views default to their own results; a run on a frozen copy names it with
# -D fetch_views=... -D slice_views=..., and a top built in another folder with -D results=... -D final=...
[vars]
results = "build/flow/tlu_top/results/asap7/tlu_top/base"
final = "build/flow/tlu_top/results/asap7/tlu_top/eco"
odb = "$final/6_final.odb"
fetch_views = "build/flow/tlu_fetch/results/asap7/tlu_fetch/base"
slice_views = "build/flow/tlu_slice/results/asap7/tlu_slice/eco"
# Each partition's own whole run, which the levels check reads; make signoff writes them here
fetch_report = "build/signoff/tlu_fetch/report.json"
slice_report = "build/signoff/tlu_slice/report.json"

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tlu_top.sdc"]
vars = { functional_mode = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tlu_top.sdc"]
vars = { clk_period = "10000", cfg_clk_period = "10000" }

# Hardened partitions
[[macro]]
name = "tlu_fetch"
lef = "$fetch_views/tlu_fetch.lef"
gds = "$fetch_views/6_final.gds"
lib = { slow = "$fetch_views/tlu_fetch_slow.lib", typical = "$fetch_views/tlu_fetch_typical.lib", fast = "$fetch_views/tlu_fetch_fast.lib" }
report = "$fetch_report"

[[macro]]
name = "tlu_slice"
lef = "$slice_views/tlu_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/tlu_slice_slow.lib", typical = "$slice_views/tlu_slice_typical.lib", fast = "$slice_views/tlu_slice_fast.lib" }
report = "$slice_report"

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

# Shift mode keeps the functional port delays on its 10 ns clocks
[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["flush_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports, half a period of their chain's clock; chain 3 shifts on cfg_clk
[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after floorplan and its chains 0 to 3 are stitched after global placement"

# AXI read port
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read is one 64-byte beat of an aligned line: ARLEN 0, ARSIZE 6, burst INCR, ARADDR[5:0] 0"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "every read is a single beat, so RLAST is always 1, and EXOKAY is taken as OKAY, so only RRESP[1] marks an error"

# Register port
[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable bit above bit 5"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchroniser in its own domain"

# In shift, scan_en is free, so the reset pins reach their synchronisers' first stages through
# the scan flops' functional input as well
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the same synchronisers in mode shift, where scan_en is timed and not held; the scan shift run holds both resets inactive"

# Test ports
[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
reason = "scan enable and test mode change only while both clocks are stopped, between shift and capture"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.hold", "u_register_port.request_level", "u_core_registers.acknowledge_level", "u_core_registers.core_ready"]
reason = "CTRL.HOLD is quasi-static; the request and acknowledge levels of the four-phase handshake and the core's ready state each pass a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_write", "u_register_port.request_clear", "u_core_registers.response_data"]
reason = "request fields change only when an access starts and are used only once the synchronised request level rises; the response word is loaded before the acknowledge level rises and is taken only once its synchronised copy does"
