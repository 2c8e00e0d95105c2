# Saola-TLU decode slice, functional mode, in ps and fF; port budgets from flow/budgets.rst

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

# Payload bus and control from the distribution strip
set payload_inputs [get_ports {rst_n slice_id[*] in_valid in_data[*] in_header in_target in_half in_position_last}]
set_input_delay {*}$core_clock -max 270 $payload_inputs
set_input_delay {*}$core_clock -min 35 $payload_inputs

# Credits and completion to the distribution strip
set status_outputs [get_ports {in_pop done_valid done_half done_position_last error_pulse}]
set_output_delay {*}$core_clock -max 270 $status_outputs
set_output_delay {*}$core_clock -min 0 $status_outputs

# Flush read requests from the south strip, on the south edge
set flush_inputs [get_ports {flush_valid flush_half flush_target flush_word[*]}]
set_input_delay {*}$core_clock -max 270 $flush_inputs
set_input_delay {*}$core_clock -min 35 $flush_inputs

# Flush data to the south strip
set flush_outputs [get_ports {flush_data[*]}]
set_output_delay {*}$core_clock -max 175 $flush_outputs
set_output_delay {*}$core_clock -min 0 $flush_outputs

# Scan, east
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2.0 + 10}] $scan_inputs
set_input_delay {*}$core_clock -min 35 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2.0 + 10}] $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
