# Saola-TLU top level, functional mode, in ps and fF

# Clocks
if {![info exists clk_period]} { set clk_period 937 }
if {![info exists cfg_clk_period]} { set cfg_clk_period 5000 }

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical view. They lie inside the partitions, so this
# applies only where their Liberty is loaded.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -cell_delay -early 0.90 $register_files
    set_timing_derate -cell_delay -late 1.10 $register_files
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# AXI read port, north
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set_input_delay {*}$core_clock -max 515 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 470 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# Descriptors, west
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set descriptor_outputs [get_ports desc_ready]
set_input_delay {*}$core_clock -max 420 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 420 $descriptor_outputs
set_output_delay {*}$core_clock -min 0 $descriptor_outputs

# Flush port, south
set flush_inputs [get_ports {flush_rd_valid flush_rd_half flush_rd_target flush_rd_word[*] flush_release_valid flush_release_half}]
set flush_outputs [get_ports {flush_ready flush_rd_data_valid flush_rd_data[*] flush_full[*] flush_last[*] flush_tile[*]}]
set_input_delay {*}$core_clock -max 375 $flush_inputs
set_input_delay {*}$core_clock -min 0 $flush_inputs
set_output_delay {*}$core_clock -max 375 $flush_outputs
set_output_delay {*}$core_clock -min 0 $flush_outputs

# Register port, east, on cfg_clk
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_clock -max 2500 $register_inputs
set_input_delay {*}$cfg_clock -min 0 $register_inputs
set_output_delay {*}$cfg_clock -max 2500 $register_outputs
set_output_delay {*}$cfg_clock -min 0 $register_outputs

# Scan, east
# Functional operation holds scan_en and scan_mode at 0. Sign-off's func mode sets
# functional_mode to say so, while the flow leaves both free, so that shift paths through gated
# registers get hold repair.
if {[info exists functional_mode]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
# Chain 3 holds the register port's flops, so its ports are on cfg_clk; every other chain is on clk.
# Scan ports have no budget of their own and get half a period.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2.0}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2.0}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
# scan_en also feeds the scan flops of chain 3 on cfg_clk: the same budget counted on cfg_clk times
# its tree to them with setup and hold, where the clk to cfg_clk bound below would drop hold.
set_input_delay {*}$cfg_clock -max [expr {$cfg_clk_period / 2.0}] -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_clock -max [expr {$cfg_clk_period / 2.0}] [get_ports {scan_in[3]}]
set_input_delay {*}$cfg_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$cfg_clock -max [expr {$cfg_clk_period / 2.0}] [get_ports {scan_out[3]}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {scan_out[3]}]

# Resets
# Both reset pins are asynchronous and enter a two-flop synchroniser in their own domain. The delay
# to its first stage is bounded to one period of that domain, and hold has no meaning there.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_clk_period
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# The clocks are asynchronous. Every crossing enters a two-flop synchroniser or is held while the
# register port's four-phase request and acknowledge levels cross through synchronisers, so its
# delay is bounded to the shorter period and hold is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
