# Check round on the routed ECO's extraction
# The first round times the nets it changes without wire, so its hold repair put weak delay cells
# on long nets (run 113: an HB1 at the distribution strip drove 243 um of payload wire, 0.55 ns
# of slew at SS). Slew and capacitance are repaired here on the routed wires, then hold again.
repair_design -slew_margin 10 -cap_margin 10
