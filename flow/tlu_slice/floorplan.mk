# Slice outline, 163 x 56 um
export DIE_AREA = 0 0 163.08 56.16
export CORE_AREA = 0.54 0.54 162.54 55.62
