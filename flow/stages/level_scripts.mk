# A level's own power grid, clock tree and route scripts join the common ones in their stages' inputs
pdn_inputs = flow/common/pdn.tcl $(wildcard flow/$(1)/pdn.tcl)
grt_inputs = flow/common/route.mk $(wildcard flow/$(1)/route.tcl flow/$(1)/route_post.tcl)
cts_inputs = flow/common/cts.mk flow/common/clock_pre.tcl flow/common/clock_post.tcl flow/common/clock_report.tcl \
	$(wildcard flow/$(1)/clock_post.tcl)
