# Check round on the routed ECO's extraction
# The first round times the nets it changes without wire, so its hold repair put weak delay cells
# on long nets (run 113: an HB1 at the distribution strip drove 243 um of payload wire, 0.55 ns
# of slew at SS). Slew and capacitance are repaired here on the routed wires, then setup and hold.
repair_design -slew_margin 10 -cap_margin 10

# Setup on the routed extraction
# Round one times the nets it changes without wire, so its setup repair can fall short once they
# are routed (run 115: +3.2 ps before routing, -87.5 ps after, on the south strip's reset to the
# flush registers). The views' check arcs are derated as in round one.
set_timing_derate -cell_check -late 1.16 [get_lib_cells {tlu_fetch tlu_slice}]
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap"
