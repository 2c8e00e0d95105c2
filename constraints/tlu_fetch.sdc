# Saola-TLU fetch partition, functional mode, in ps and fF; port budgets from flow/budgets.rst

# Clock
if {![info exists clk_period]} { set clk_period 937 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical view.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
    set_timing_derate -cell_delay -early 0.90 $register_files
    set_timing_derate -cell_delay -late 1.10 $register_files
}

# Drivers and loads
# Timing views are written without the driver, since write_timing_model would count its delay
# into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# AXI read data and read address ready, north strip; credits from the distribution strip
set registered_inputs [get_ports {rst_n r_valid r_data[*] r_id[*] r_error ar_ready slice_pop[*] half_freed}]
set_input_delay {*}$core_clock -max 105 $registered_inputs
set_input_delay {*}$core_clock -min 35 $registered_inputs

# AXI read address, north strip
set address_outputs [get_ports {ar_valid ar_addr[*] ar_id[*]}]
set_output_delay {*}$core_clock -max 85 $address_outputs
set_output_delay {*}$core_clock -min 0 $address_outputs

# Descriptors, west
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_clock -max 105 $descriptor_inputs
set_input_delay {*}$core_clock -min 35 $descriptor_inputs
set_output_delay {*}$core_clock -max 175 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# Output beat to the distribution strip
set beat_outputs [get_ports {out_*}]
set_output_delay {*}$core_clock -max 115 $beat_outputs
set_output_delay {*}$core_clock -min 0 $beat_outputs

# Scan, east
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2.0 + 10}] $scan_inputs
set_input_delay {*}$core_clock -min 35 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2.0 + 10}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
