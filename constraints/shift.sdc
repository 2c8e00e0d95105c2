# Scan shift mode, read ahead of the level's own constraints

# Test mode held for scan: the clock gates pass the clock and the scan-only paths are in use.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left an input with its shift budget (the level's scan ports, half a shift period),
# so that its buffer tree to every scan flop's SE pin and every clock gate's test enable is timed
# at SS and FF, together with the shift paths (SE at 1) and the functional paths (SE at 0).
