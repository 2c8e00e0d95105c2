# Saola-TLU top level, with the fetch partition and four decode slices as hardened macros

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = tlu_top
export DESIGN_NICKNAME = tlu_top
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tlu_top.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Partition views, written by each partition's flow
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/flow
FETCH_VIEWS ?= $(PARTITION_RESULTS)/tlu_fetch/results/asap7/tlu_fetch/base
SLICE_VIEWS ?= $(PARTITION_RESULTS)/tlu_slice/results/asap7/tlu_slice/eco
export FETCH_VIEWS SLICE_VIEWS
PARTITION_LIBS := $(wildcard $(FETCH_VIEWS)/tlu_fetch_slow.lib $(SLICE_VIEWS)/tlu_slice_slow.lib)
ifneq ($(words $(PARTITION_LIBS)),2)
# Without the partitions' views, as in CI on a clean checkout, synthesis reads the partitions'
# RTL as black boxes; the netlist then serves the early checks only.
export VERILOG_FILES += $(sort $(wildcard $(PROJECT_ROOT)/rtl/fetch/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SYNTH_BLACKBOXES = tlu_fetch tlu_slice
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
else
export ADDITIONAL_LEFS = $(FETCH_VIEWS)/tlu_fetch.lef $(SLICE_VIEWS)/tlu_slice.lef
export ADDITIONAL_LIBS = $(PARTITION_LIBS)
export ADDITIONAL_GDS = $(wildcard $(FETCH_VIEWS)/6_final.gds $(SLICE_VIEWS)/6_final.gds)
endif

# Synthesis at the slow corner, with the partitions as cells of their Liberty
# RVT comes first, so flops and clock buffers are RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 937
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FETCH_VIEWS)/tlu_fetch_slow.lib $(SLICE_VIEWS)/tlu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FETCH_VIEWS)/tlu_fetch_fast.lib $(SLICE_VIEWS)/tlu_slice_fast.lib

# Floorplan (um)
# The die is built around the partitions' outlines as their LEFs give them: slices stacked
# north to south between the south port strip and the distribution strip, the fetch partition
# above, and the east column beside the slices. Partition origins lie on a grid of 0.432 by
# 2.16 um, where the partitions' M4 and M5 pin tracks meet the top's, so the strips and channels
# are whole steps of that grid and the east column takes what is left of the 208 um width.
export TOP_PARTITION_GRID_X = 0.432
export TOP_PARTITION_GRID_Y = 2.16
export TOP_NORTH_STRIP = 8.64
export TOP_DISTRIBUTION_STRIP = 10.8
export TOP_SLICE_CHANNEL = 8.64
export TOP_SOUTH_STRIP = 12.96
export TOP_EAST_COLUMN ?= 14
export TOP_WEST_CHANNEL = 8.64
TOP_SLICE_COUNT = 4
TOP_ROW_HEIGHT = 0.27
TOP_CORE_MARGIN_X = 0.216

lef_size = $(shell awk '/^ *SIZE / { print $$2, $$4; exit }' $(1) 2>/dev/null)
TOP_SLICE_SIZE := $(call lef_size,$(SLICE_VIEWS)/tlu_slice.lef)
TOP_FETCH_SIZE := $(call lef_size,$(FETCH_VIEWS)/tlu_fetch.lef)
TOP_DIE_WIDTH := $(shell echo $(TOP_SLICE_SIZE) | awk '{ printf "%.3f", $(TOP_WEST_CHANNEL) + $$1 + $(TOP_EAST_COLUMN) }')
TOP_DIE_HEIGHT := $(shell echo $(TOP_SLICE_SIZE) $(TOP_FETCH_SIZE) | awk '{ \
    h = $(TOP_SOUTH_STRIP) + $(TOP_SLICE_COUNT) * $$2 + ($(TOP_SLICE_COUNT) - 1) * $(TOP_SLICE_CHANNEL) \
        + $(TOP_DISTRIBUTION_STRIP) + $$4 + $(TOP_NORTH_STRIP); \
    rows = int(h / $(TOP_ROW_HEIGHT)); if (rows * $(TOP_ROW_HEIGHT) < h - 1e-6) rows++; \
    printf "%.3f", rows * $(TOP_ROW_HEIGHT) }')
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
# The core stops one row short of the die, so the outer rails lie on it
export CORE_AREA = $(TOP_CORE_MARGIN_X) $(TOP_ROW_HEIGHT) \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(TOP_DIE_WIDTH) - $(TOP_CORE_MARGIN_X), $(TOP_DIE_HEIGHT) - $(TOP_ROW_HEIGHT) }')

# Pins
# North and south pins are placed against the first revision's width: clk at its middle and no
# pin in its eastmost 5%, so a narrower second revision keeps every north and south pin.
export TOP_PIN_REFERENCE_WIDTH ?= $(TOP_DIE_WIDTH)
export TOP_PIN_KEEPOUT_EAST_PCT = 5
export TOP_CELL_KEEPOUT_EAST_PCT = 5
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl

# Scan flops in place of plain flops, ahead of the grid
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl

# Every partition is placed by floorplan.tcl; the macro placer then finds them all fixed
export MACRO_PLACE_HALO = 0 0

# Rows stop a micron from a partition beside it and 2 um above and below it
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/common/tapcell.tcl
# Segments under 5 um (the west channel and the gap east of the fetch partition) are removed, so
# those stay free of cells; the east column's rows stay.
export TAP_ROW_MIN_WIDTH = 5

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: the top's logic fenced into its strips for global placement, then its own chains
# stitched by location
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Buffers that timing-driven placement keeps join no fence and stay where it put them.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fences.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supplies.tcl

# Global placement leaves some of the top's cells over the partitions, and the nearest legal rows
# can lie some 100 um away beyond a channel, so legalisation may move a cell that far (um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}

# Routing: clock nets from M4, no antenna repair (ASAP7 has no antenna rules)
# FastRoute's layer assignment left the payload bus on M5 over the slices, where the partitions
# block it (350,000 of overflow); the CUGR router takes M7 there.
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -use_cugr -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# CUGR takes several hundred nets round the slices (runs 109, 110); straight_guides.tcl gives them
# straight guides over the slices on M7, and the short nets on the partitions' east-edge pins
# guides out of the pins on M4, before the global route is saved for the detailed router.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/straight_guides.tcl
# The resizer cannot rebuild CUGR's routes into trees (RSZ-0074), so timing repair ends with the
# repair after the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export DETAILED_ROUTE_END_ITERATION = 30
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
