# Check round on the routed ECO's extraction
# Nets that this round makes or changes are timed with placement-estimated wire, the rest on their
# routed extraction. Without that, a new net has no wire at all (EST-0027): in runs 115 and 402
# repair_design split long payload nets with HB1xp67 delay cells as repeaters, timed so, and their
# routed wire then gave 0.33 ns (run 115) and 0.55 ns (run 402) of slew at SS. The estimate is
# switched on first, then the extraction read again over it, so that only the nets that the resizer
# changes from here on carry estimates.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${round}_start.spef
}
puts "ECO check round, routed extraction read over the estimate:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance on buffers, not on the HB delay cells, which are kept for hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 10 -cap_margin 10

# Setup on the routed extraction
# Round one times the nets it changes without wire, so its setup repair can fall short once they
# are routed (run 115: +3.2 ps before routing, -87.5 ps after, on the south strip's reset to the
# flush registers). The views' check arcs are derated as in round one.
set_timing_derate -cell_check -late 1.16 [get_lib_cells {tlu_fetch tlu_slice}]
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap"
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
