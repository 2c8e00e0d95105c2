# Slice outline, resized from the trial placement (runs/002-tlu_slice-place.rst)
# The trial at 163 x 56 um placed 4,485 um2 of cells and taps; with 12% more for the tree and
# repair and the macros by their outline, 46% needs 13,360 um2 of core, so the width stays and
# the core takes 306 rows.
export DIE_AREA = 0 0 163.08 83.70
export CORE_AREA = 0.54 0.54 162.54 83.16
