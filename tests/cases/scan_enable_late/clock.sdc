# Constraints of the scan enable bad input: scan_en is held at 0 in func, as the top's constraints
# hold it, and arrives 200 ps before the clock's edge in shift
if {![info exists clk_period]} { set clk_period 937 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
if {[info exists functional_mode]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_input_delay -clock clk -max [expr {$clk_period - 200}] [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
