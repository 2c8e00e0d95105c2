# Fetch outline, 172 x 79 um
export DIE_AREA = 0 0 172.044 79.38
export CORE_AREA = 0.54 0.54 171.504 78.84
