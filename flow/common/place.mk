# Global placement, timing driven, with the scan chains stitched after it
# The density follows each floorplan's own lower bound, so a trial at the planned outline still places.
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_done.tcl

# Placement repair and legalisation; repair adds buffers, which need their supplies
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/supplies.tcl
