# Fetch outline, resized from the trial placement (runs/001-tlu_fetch-place.rst)
# The trial at 172 x 79 um placed 3,973 um2 of cells and taps; with 12% more for the tree and
# repair and the macros by their outline, 50% needs 17,140 um2 of core, so the width stays and
# the core takes 372 rows.
export DIE_AREA = 0 0 172.044 101.52
export CORE_AREA = 0.54 0.54 171.504 100.98
