# Setup on the extraction: cells sized up or swapped, no new buffers, since a new buffer on a net
# that crosses the slices would need its own route over them
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap"
