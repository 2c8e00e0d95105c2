# Settings shared by both partitions, ahead of each level's own

export PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))/../..)
export COMMON_DIR = $(PROJECT_DIR)/flow/common
export LEVEL_DIR = $(abspath $(dir $(DESIGN_CONFIG)))
export PLATFORM = asap7

# Timing corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
