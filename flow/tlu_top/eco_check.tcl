# Check round on the routed ECO's extraction: setup, then slew and capacitance, then hold
# (flow/tlu_slice/eco_hold.tcl, sourced after this)

# Setup on the routed extraction, first, while every net still has its routed parasitics
# Round one times the nets it changes without wire, so its setup repair can fall short once they
# are routed (run 115: +3.2 ps before routing, -87.5 ps after, on the south strip's reset to the
# flush registers). The views' check arcs are derated as in round one. Resizing keeps a net's
# extracted parasitics here; with the estimate below switched on, a resized cell's nets would be
# timed by their placement estimate instead, which on that reset net was some 50 ps optimistic
# (a check round that repaired setup after the estimate predicted +2.9 ps and routed to -49.4).
# The margin allows for the reroute that follows: on run 115 the same path moved from +2.9 ps
# predicted to +15.2 ps at sign-off, and by -52 ps in the run above.
set_timing_derate -cell_check -late 1.16 [get_lib_cells {tlu_fetch tlu_slice}]
repair_timing -setup -setup_margin 15 -sequence "sizeup,swap"

# Nets that this round makes from here on are timed with placement-estimated wire, the rest on
# their routed extraction. Without that, a new net has no wire at all (EST-0027): in runs 115 and
# 402 repair_design split long payload nets with HB1xp67 delay cells as repeaters, timed so, and
# their routed wire then gave 0.33 ns (run 115) and 0.55 ns (run 402) of slew at SS. The estimate
# is switched on first, then the extraction read again over it, so that only the nets that the
# resizer changes from here on carry estimates.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/${round}_start.spef
}
puts "ECO check round, routed extraction read over the estimate:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance on buffers, not on the HB delay cells, which are kept for hold, and a
# repeater part way to any far load of the nets that this repair makes (far_repeaters.tcl)
source [file join [file dirname [info script]] far_repeaters.tcl]
set cells_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set cells_before_repair [$inst getName] 1
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts "ECO check round, far repeaters: [far_repeaters $cells_before_repair BUFx12f_ASAP7_75t_R 120]"

# Hold across the partitions' outputs
# The views leave out the partitions' own derate and slew (flow/tlu_top/clock.tcl), and on the
# early side that shows at the crossings out of a partition: on run 410 flat timing found hold at
# FF 16.5 ps worse than the top's timing on the slice's view, -8.6 against +7.9 ps, from the
# slices' flush data registers to the flush strip, whose launch clock runs 107 to 170 ps into the
# slice's tree at FF (its view's latency). The views' delay arcs are therefore derated early by
# 15%, 10% beyond the top's own, for the hold repair that follows in this round; setup does not
# use the early side of these arcs.
set_timing_derate -cell_delay -early 0.85 [get_lib_cells {tlu_fetch tlu_slice}]
