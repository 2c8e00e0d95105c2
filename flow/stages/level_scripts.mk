# A level's own power grid and route scripts join the common ones in their stages' inputs
pdn_inputs = flow/common/pdn.tcl $(wildcard flow/$(1)/pdn.tcl)
grt_inputs = flow/common/route.mk $(wildcard flow/$(1)/route.tcl)
