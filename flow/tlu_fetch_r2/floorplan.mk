# Fetch outline, revision two: the slices' width, so that it fits the top's narrower die
export DIE_AREA = 0 0 190.944 88.56
export CORE_AREA = 0.54 0.54 190.404 88.02

# Revision one's floorplan, whose pin places this revision keeps
export REVISION_ONE_FLOORPLAN = $(PROJECT_DIR)/build/flow/tlu_fetch/results/asap7/tlu_fetch/base/2_1_floorplan.odb
