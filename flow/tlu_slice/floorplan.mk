# Slice outline, from the placed area at the 46% target (flow/budgets.rst, Outlines)
export DIE_AREA = 0 0 190.944 82.08
export CORE_AREA = 0.54 0.54 190.404 81.54
