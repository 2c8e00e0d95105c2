# Fetch outline, from the placed area at the 50% target (flow/budgets.rst, Outlines)
export DIE_AREA = 0 0 201.744 88.56
export CORE_AREA = 0.54 0.54 201.204 88.02
