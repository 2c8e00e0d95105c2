# Saola-TLU top level, revision two: the east strip of 10.68 um given away, fetch partition of
# revision two, and every pin from revision one's pin order
# The east column keeps 3.321 um east of the slices, which makes the die 202.905 um wide, and the
# cell and pin keep-outs still count from revision one's width.
export TOP_EAST_COLUMN = 3.321
export TOP_PIN_REFERENCE_WIDTH = 213.584
include $(dir $(DESIGN_CONFIG))../tlu_top/config.mk
export DESIGN_NICKNAME = tlu_top_r2
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))floorplan.tcl
