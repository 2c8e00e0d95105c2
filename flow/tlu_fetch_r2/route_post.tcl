# Hold and slew repaired again after the global route stage's own repairs
# That stage repairs slew before hold, so a hold cell on a 20 um net reached 0.326 ns at SS
# against 0.32 after detailed routing (run 301). And the register files' write data lost 17 ps
# of hold from here to sign-off (runs 021 and 301), against 22 ps of margin. Hold is repaired
# to a wider margin, then slew and capacitance with 20% to spare, and hold once more, because
# the slew repair speeds up some of the new hold cells.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 30 -verbose
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin 30 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
