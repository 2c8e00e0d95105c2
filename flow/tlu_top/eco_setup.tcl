# Setup on the extraction: cells sized up or swapped, no new buffers, since a new buffer on a net
# that crosses the slices would need its own route over them. The views' check arcs are derated
# as in the clock stage (flow/tlu_top/clock.tcl), so crossings are repaired to flat timing.
set_timing_derate -cell_check -late 1.16 [get_lib_cells {tlu_fetch tlu_slice}]
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap"

# The views' delay arcs are derated early by 15% for the hold repair that follows, as in the check
# round (flow/tlu_top/eco_check.tcl)
set_timing_derate -cell_delay -early 0.85 [get_lib_cells {tlu_fetch tlu_slice}]
