# Well taps and end caps
# Rows stop a micron from each partition. Segments under 5 um (the west channel and the gap east
# of the fetch partition) are removed, so those stay free of cells; the east column's rows stay.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 5
