# A configuration that includes one whose routing layers go too high
include tests/cases/floorplan_bad.mk
