# Fetch partition, revision two: revision one's netlist and settings in a narrower outline
include $(dir $(DESIGN_CONFIG))../tlu_fetch/config.mk
export DESIGN_NICKNAME = tlu_fetch_r2

# Routing
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_post.tcl

# Stated again for the floorplan check, which reads this file alone
export MAX_ROUTING_LAYER = M6
