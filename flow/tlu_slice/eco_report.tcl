# Final database, netlist and parasitics of the slice ECO, with its timing at each corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(COMMON_DIR)/eco_results.tcl

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

write_final_results
read_final_parasitics
report_final_timing
source $::env(COMMON_DIR)/clock_report.tcl

report_design_area
report_cell_usage
