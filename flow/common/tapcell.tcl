# Well taps and end caps
# Rows are cut a micron around each macro. A row segment under 14 um would get no tap, so it is
# removed; the floorplans leave none beside their macros.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
