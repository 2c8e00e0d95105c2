# Hold margin
# Flat timing across the hierarchy reads hold inside a block 4 to 6 ps worse than the block alone,
# so the slice keeps a margin beyond its hold uncertainty. The first round keeps 15 ps, since its
# routing moves hold by a few ps, and the check round on the routed ECO's extraction keeps 8 ps.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 5
