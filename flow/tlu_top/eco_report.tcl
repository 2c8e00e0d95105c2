# Beyond flow/tlu_slice/eco_report.tcl: the grid taken down to the partition supply pins, timing in mode func
# Final database, netlist and parasitics of the top's ECO, with its timing at each corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_check.odb

# The grid down to the middle of each partition supply pin, where sign-off's IR check feeds each
# partition (flow/tlu_top/eco_grid.tcl, run 121)
source [file join [file dirname [info script]] eco_grid.tcl]
grid_to_pin_middles [file join $::env(OBJECTS_DIR) grid_routed.def]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. common eco_results.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

write_final_results
read_final_parasitics

# Timing in mode func, scan inputs held at 0 as sign-off holds them
set ::functional_mode 1
source $::env(TOP_SDC_FILE)
report_final_timing

report_design_area
report_cell_usage
