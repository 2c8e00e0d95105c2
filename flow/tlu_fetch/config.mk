# Fetch partition
export DESIGN_NAME = tlu_fetch
include $(dir $(DESIGN_CONFIG))../common/common.mk

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/fetch/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/tlu_fetch.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
include $(COMMON_DIR)/synth.mk

# Floorplan
# Partitions route on M1 to M6; the top reaches their M6 supply pins from M7.
export MAX_ROUTING_LAYER = M6
include $(LEVEL_DIR)/floorplan.mk
include $(COMMON_DIR)/floorplan.mk
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
include $(COMMON_DIR)/place.mk

# Clock tree
include $(COMMON_DIR)/cts.mk
export POST_CTS_TCL = $(LEVEL_DIR)/clock_post.tcl
# Hold at FF lost 11 ps on the header buffer inputs from global route to sign-off (run 018), and
# flat timing reads hold inside a block 4 to 6 ps worse again.
export HOLD_SLACK_MARGIN = 22

# Routing
include $(COMMON_DIR)/route.mk
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
