# Global route with repair on its parasitics, then detailed route on M1 to M6 and fill
# ASAP7 has no antenna rules, so no antenna repair is run.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export DETAILED_ROUTE_END_ITERATION = 30
