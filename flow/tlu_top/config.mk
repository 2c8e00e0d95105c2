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

# Partition views, written by each partition's flow
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/flow
FETCH_VIEWS ?= $(PARTITION_RESULTS)/tlu_fetch/results/asap7/tlu_fetch/base
SLICE_VIEWS ?= $(PARTITION_RESULTS)/tlu_slice/results/asap7/tlu_slice/base
export ADDITIONAL_LEFS = $(FETCH_VIEWS)/tlu_fetch.lef $(SLICE_VIEWS)/tlu_slice.lef
export ADDITIONAL_LIBS = $(FETCH_VIEWS)/tlu_fetch_slow.lib $(SLICE_VIEWS)/tlu_slice_slow.lib
export ADDITIONAL_GDS = $(wildcard $(FETCH_VIEWS)/6_final.gds $(SLICE_VIEWS)/6_final.gds)

# Synthesis, flat, with the partitions as black boxes from their Liberty
# RVT comes first, as in the partitions, so flops and clock buffers are RVT.
export CORNER = WC
export ASAP7_USE_VT = RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_MINIMUM_KEEP_SIZE = 0
export GDS_ALLOW_EMPTY = fake.*

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FETCH_VIEWS)/tlu_fetch_slow.lib $(SLICE_VIEWS)/tlu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FETCH_VIEWS)/tlu_fetch_fast.lib $(SLICE_VIEWS)/tlu_slice_fast.lib

# Floorplan (um), from the plan's floorplan table
export DIE_AREA = 0 0 178 357
# The core stops one row short of the die, so the outer rails lie on it
export CORE_AREA = 0.216 0.27 177.784 356.73
export TOP_SOUTH_STRIP = 12
export TOP_SLICE_CHANNEL = 8
export TOP_DISTRIBUTION_STRIP = 10
export TOP_EAST_COLUMN = 12
export TOP_PIN_KEEPOUT_EAST = 8.9
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl

# Every partition is placed by floorplan.tcl; the macro placer then finds them all fixed
export MACRO_PLACE_HALO = 0 0

# Rows stop 3.1 um from a partition, so no sliver of rows is left in the 3 um west channel
export MACRO_ROWS_HALO_X = 3.1
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
