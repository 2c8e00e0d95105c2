# Floorplan: pins, scan flops, macros, taps and power grid by the project's scripts
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# A row segment under 14 um would get no tap, so it is removed; the floorplans leave none beside
# their macros.
export TAP_ROW_MIN_WIDTH = 14
