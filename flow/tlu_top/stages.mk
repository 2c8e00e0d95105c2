# Top level stages, included by the Makefile: make place-tlu_top, clock-tlu_top, route-tlu_top,
# final-tlu_top, picture-tlu_top

# Revision two (TOP_REVISION=2) is the same flow with its own configuration, folder and fetch
# partition; its targets, named -tlu_top_r2, call these with the revision set.
FLOW_HOME ?= /opt/orfs/flow
TOP_REVISION ?= 1
TOP_NAME := $(if $(filter 2,$(TOP_REVISION)),tlu_top_r2,tlu_top)
TOP_FETCH_LEVEL := $(if $(filter 2,$(TOP_REVISION)),tlu_fetch_r2,tlu_fetch)
TOP_BUILD ?= build/flow/$(TOP_NAME)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP_NAME)/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/$(TOP_NAME)/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/$(TOP_NAME)/base
# Thread counts: a run repeats exactly only at the same count, so the defaults are those of the
# recorded runs (revision one: runs 113 to 116 on 8 threads; revision two: runs 401 to 403 on 4,
# its ECO on 6).
TOP_CORES ?= $(if $(filter 2,$(TOP_REVISION)),4,8)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Partition views: the partitions' own results unless named on make's command line
TOP_FETCH_VIEWS ?= build/flow/$(TOP_FETCH_LEVEL)/results/asap7/$(TOP_FETCH_LEVEL)/base
# The slice's views are those of its closing ECO (make eco-tlu_slice), whose GDS the top merges.
TOP_SLICE_VIEWS ?= build/flow/tlu_slice/results/asap7/tlu_slice/eco
TOP_VIEW_FILES = $(wildcard $(foreach corner,slow typical fast,$(TOP_FETCH_VIEWS)/tlu_fetch_$(corner).lib $(TOP_SLICE_VIEWS)/tlu_slice_$(corner).lib) \
	$(TOP_FETCH_VIEWS)/tlu_fetch.lef $(TOP_SLICE_VIEWS)/tlu_slice.lef)

# Without the views (CI on a clean checkout) synthesis stops at the netlist, with the partitions
# as black boxes, for the early checks.
TOP_HAS_VIEWS = $(and $(wildcard $(TOP_FETCH_VIEWS)/tlu_fetch_slow.lib),$(wildcard $(TOP_SLICE_VIEWS)/tlu_slice_slow.lib))

# Flow settings given on make's command line
# Synthesis maps to RVT and LVT only, as in the partitions; repair may still take SLVT.
top_settings = NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	FETCH_VIEWS=$(abspath $(TOP_FETCH_VIEWS)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
	$(if $(filter 2,$(TOP_REVISION)),TOP_PIN_FILE=$(abspath $(TOP_R1_PINS)))
top_synth_settings = $(subst DONT_USE_CELLS=',DONT_USE_CELLS='*_ASAP7_75t_SL ,$(top_settings))

# Repair after the tree may use the HB delay cells for hold, as in the partitions.
TOP_WEAK_CELLS := A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
TOP_REPAIR_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(TOP_WEAK_CELLS)) SDF* ICG* DFFHQx4_ASAP7_75t_*
top_repair_settings = $(subst DONT_USE_CELLS='$(TOP_DONT_USE)',DONT_USE_CELLS='$(TOP_REPAIR_DONT_USE)',$(top_settings))
top_route_settings = $(top_repair_settings) TOP_PARTITION_LATENCY=$(abspath $(TOP_LATENCY))

top_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(TOP_NAME)/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	$(or $(top_$(1)_settings),$(top_settings))

# Inputs of each stage
# A stage reruns when the hash of its inputs changes, which includes the previous stage's result.
top_synth_inputs = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) constraints/tlu_top.sdc \
	flow/tlu_top/config.mk $(wildcard flow/$(TOP_NAME)/config.mk) $(TOP_VIEW_FILES)
top_floorplan_inputs = flow/tlu_top/floorplan.tcl flow/tlu_top/fastroute.tcl flow/common/scan_replace.tcl \
	$(if $(filter 2,$(TOP_REVISION)),$(TOP_R1_PINS) flow/$(TOP_NAME)/floorplan.tcl)
top_macros_inputs =
top_tapcell_inputs = flow/common/tapcell.tcl flow/tlu_top/config.mk
top_pdn_inputs = flow/tlu_top/pdn.tcl
top_place_inputs = flow/tlu_top/fences.tcl flow/tlu_top/global_place_done.tcl flow/tlu_top/scan_stitch.tcl \
	flow/common/scan_chain.tcl
top_report_inputs = flow/common/report_place.tcl
top_legal_inputs = flow/common/supplies.tcl
top_placed_inputs = flow/common/report_place.tcl
top_clock_inputs = flow/tlu_top/clock.tcl flow/common/remove_buffer.tcl $(TOP_LATENCY)
top_route_inputs = flow/tlu_top/route_report.tcl flow/tlu_top/straight_guides.tcl
top_detail_inputs =
top_final_inputs = flow/tlu_top/layer_rc.tcl flow/tlu_top/final_report.tcl

# Early views of the partitions from their clocked or globally routed databases, so that the top
# can start before the partitions' final views exist: make early-views-tlu_top, then name the
# folders in TOP_FETCH_VIEWS and TOP_SLICE_VIEWS.
TOP_EARLY_VIEWS ?= build/top_views
TOP_EARLY_STAGE ?= 5_1_grt
TOP_EARLY_LEVELS ?= tlu_fetch tlu_slice

# early_view LEVEL, PARTITION
define early_view
$(TOP_EARLY_VIEWS)/$(1)/views.inputs: FORCE
	@mkdir -p $$(@D)
	@sha256sum flow/tlu_top/early_views.tcl constraints/$(2).sdc \
		$(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base/$(TOP_EARLY_STAGE).odb > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_EARLY_VIEWS)/$(1)/views.done: $(TOP_EARLY_VIEWS)/$(1)/views.inputs
	@echo "$(1): early views from $(TOP_EARLY_STAGE) (log in $(TOP_EARLY_VIEWS)/$(1)/views.log)"
	@rm -f $$@ $(TOP_EARLY_VIEWS)/$(1)/views.log
	@for corner in slow typical fast; do \
		PARTITION=$(2) CORNER=$$$$corner OUTPUT=$(abspath $(TOP_EARLY_VIEWS)/$(1)) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) \
		DATABASE=$(abspath $(PARTITION_BUILD)/$(1)/results/asap7/$(1)/base/$(TOP_EARLY_STAGE).odb) \
			openroad -no_init -no_splash -threads $(TOP_CORES) -exit flow/tlu_top/early_views.tcl >> $(TOP_EARLY_VIEWS)/$(1)/views.log 2>&1 \
			|| { tail -20 $(TOP_EARLY_VIEWS)/$(1)/views.log; exit 1; }; \
	done
	@grep "^Views:" $(TOP_EARLY_VIEWS)/$(1)/views.log
	@sha256sum $$(addprefix $(TOP_EARLY_VIEWS)/$(1)/$(2),.lef .v _slow.spef _slow.lib _typical.lib _fast.lib) > $$@
endef
PARTITION_BUILD ?= build/flow
$(foreach level,$(TOP_EARLY_LEVELS),$(eval $(call early_view,$(level),$(patsubst %_r2,%,$(level)))))

.PHONY: early-views-tlu_top
early-views-tlu_top: $(foreach level,$(TOP_EARLY_LEVELS),$(TOP_EARLY_VIEWS)/$(level)/views.done)

# Clock arrival inside each partition at the slow corner, from its routed netlist and parasitics,
# for the clock stage to balance against
TOP_LATENCY = $(TOP_BUILD)/partition_latency.txt
# The cell of the clock groups' delay chains (flow/tlu_top/clock.tcl): BUFx4 in SLVT, whose delay
# shrinks less from SS to FF, so that the groups stay within the skew limit at FF too. Revision two
# has had it since run 405 (flat skew at FF 77.1 ps in run 409); revision one's chains of BUFx2 in
# RVT came early at FF (run 125: flat skew 105.1 ps at FF, with the read data port's group trimmed
# later at FF and so at SS too, which left its AXI inputs' flat hold at SS 5.1 ps short).
TOP_CLOCK_DELAY_CELL ?= BUFx4_ASAP7_75t_SL
top_clock_settings = $(top_repair_settings) TOP_PARTITION_LATENCY=$(abspath $(TOP_LATENCY)) TOP_CLOCK_DELAY_CELL=$(TOP_CLOCK_DELAY_CELL)
top_latency_inputs = flow/tlu_top/partition_latency.tcl constraints/tlu_fetch.sdc constraints/tlu_slice.sdc \
	$(wildcard $(foreach views,$(TOP_FETCH_VIEWS)/6_final $(TOP_FETCH_VIEWS)/tlu_fetch $(TOP_SLICE_VIEWS)/6_final $(TOP_SLICE_VIEWS)/tlu_slice,\
		$(views).v $(views).spef $(views)_slow.spef))
$(TOP_LATENCY): $(top_latency_inputs)
	@mkdir -p $(@D)
	@rm -f $@.new
	@for partition in tlu_fetch tlu_slice; do \
		views=$(abspath $(TOP_FETCH_VIEWS)); [ $$partition = tlu_slice ] && views=$(abspath $(TOP_SLICE_VIEWS)); \
		PARTITION=$$partition VIEWS=$$views OUTPUT=$@.$$partition FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) \
			sta -no_init -threads $(TOP_CORES) -exit flow/tlu_top/partition_latency.tcl > $(TOP_BUILD)/latency_$$partition.log 2>&1 \
			|| { tail -20 $(TOP_BUILD)/latency_$$partition.log; exit 1; }; \
		cat $@.$$partition >> $@.new; rm $@.$$partition; \
	done
	@mv $@.new $@
	@cat $@

$(TOP_BUILD)/clock.inputs: $(TOP_LATENCY)

# ORFS steps of each stage, and the result it leaves. A report stage passes its database on too,
# or a change that leaves the report as it was (the grid above M7) stops there.
top_synth_steps = do-yosys-canonicalize do-yosys $(if $(TOP_HAS_VIEWS),do-1_synth)
top_floorplan_steps = do-2_1_floorplan
top_macros_steps = do-2_2_floorplan_macro
top_tapcell_steps = do-2_3_floorplan_tapcell
top_pdn_steps = do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
top_place_steps = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
top_report_steps = run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report
top_legal_steps = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
top_placed_steps = run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_legal PLACE_REPORT=legal
top_clock_steps = run RUN_SCRIPT=$(CURDIR)/flow/tlu_top/clock.tcl RUN_LOG_NAME_STEM=4_1_cts
top_route_steps = do-5_1_grt run RUN_SCRIPT=$(CURDIR)/flow/tlu_top/route_report.tcl RUN_LOG_NAME_STEM=5_report
top_detail_steps = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
top_final_steps = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
top_synth_result = $(TOP_RESULTS)/$(if $(TOP_HAS_VIEWS),1_synth.odb,1_2_yosys.v)
top_floorplan_result = $(TOP_RESULTS)/2_1_floorplan.odb
top_macros_result = $(TOP_RESULTS)/2_2_floorplan_macro.odb
top_tapcell_result = $(TOP_RESULTS)/2_3_floorplan_tapcell.odb
top_pdn_result = $(TOP_RESULTS)/2_floorplan.odb
top_place_result = $(TOP_RESULTS)/3_3_place_gp.odb
top_report_result = $(TOP_REPORTS)/place_summary.txt $(TOP_RESULTS)/3_3_place_gp.odb
top_legal_result = $(TOP_RESULTS)/3_place.odb
top_placed_result = $(TOP_REPORTS)/place_legal_summary.txt $(TOP_RESULTS)/3_place.odb
top_clock_result = $(TOP_RESULTS)/4_cts.odb
top_route_result = $(TOP_RESULTS)/5_1_grt.odb
top_detail_result = $(TOP_RESULTS)/5_route.odb
top_final_result = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

# top_stage NAME, PREVIOUS
define top_stage
$(TOP_BUILD)/$(1).inputs: $(if $(2),$(TOP_BUILD)/$(2).done) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(or $$(top_$(1)_settings),$$(top_settings))"; sha256sum $$(top_$(1)_inputs) $(if $(2),$(TOP_BUILD)/$(2).done) /dev/null; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_BUILD)/$(1).done: $(TOP_BUILD)/$(1).inputs
	@echo "$(TOP_NAME): $(1) (log in $(TOP_BUILD)/$(1).log)"
	@$$(call top_orfs,$(1)) $$(top_$(1)_steps) > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }
	@sha256sum $$(top_$(1)_result) > $$@
endef

$(eval $(call top_stage,synth,))
$(eval $(call top_stage,floorplan,synth))
$(eval $(call top_stage,macros,floorplan))
$(eval $(call top_stage,tapcell,macros))
$(eval $(call top_stage,pdn,tapcell))
$(eval $(call top_stage,place,pdn))
$(eval $(call top_stage,report,place))
$(eval $(call top_stage,legal,report))
$(eval $(call top_stage,placed,legal))
$(eval $(call top_stage,clock,placed))
$(eval $(call top_stage,route,clock))
$(eval $(call top_stage,detail,route))
$(eval $(call top_stage,final,detail))

# Closing ECO on the routed top: clock leaves split where their far pins see over 50 ps of slew at
# TT and data slew mended (the slice's edits, flow/tlu_slice/eco_clock.tcl), setup repaired by
# sizing, hold repaired with 15 ps to spare, then the top routed again (flow/tlu_top/eco.tcl). One
# round, a check round on its routed extraction (flow/tlu_top/eco_check.tcl: slew, capacitance and
# hold with 8 ps to spare), then the report (flow/tlu_top/eco_report.tcl) takes the grid down to
# the middle of each partition supply pin (flow/tlu_top/eco_grid.tcl), times the result on its
# own extraction at each corner, and the GDS. The ECO writes a flow variant of its own, so the routed database stays
# its start.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP_NAME)/eco
TOP_ECO_CORES ?= $(if $(filter 2,$(TOP_REVISION)),6,8)
top_eco_inputs = flow/tlu_top/eco.tcl flow/tlu_top/eco_setup.tcl flow/tlu_top/straight_guides.tcl flow/tlu_top/east_pin_guides.tcl \
	flow/tlu_slice/eco_clock.tcl flow/tlu_slice/eco_hold.tcl
top_eco_settings = $(subst NUM_CORES=$(TOP_CORES),NUM_CORES=$(TOP_ECO_CORES),$(top_repair_settings)) FLOW_VARIANT=eco \
	CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_FETCH_VIEWS))/tlu_fetch_typical.lib $(abspath $(TOP_SLICE_VIEWS))/tlu_slice_typical.lib' \
	STRAIGHT_GUIDES_TCL=$(CURDIR)/flow/tlu_top/straight_guides.tcl EAST_PIN_GUIDES_TCL=$(CURDIR)/flow/tlu_top/east_pin_guides.tcl
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/final.done FORCE
	@mkdir -p $(@D)
	@{ echo '$(subst ','\'',$(top_eco_settings))'; sha256sum $(top_eco_inputs) $(TOP_BUILD)/final.done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.inputs
	@echo "$(TOP_NAME): eco (log in $(TOP_BUILD)/eco.log)"
	@$(call top_orfs,eco) run RUN_SCRIPT=$(CURDIR)/flow/tlu_top/eco.tcl RUN_LOG_NAME_STEM=eco_edits ECO_ROUND=eco_edits \
		ECO_EDITS='$(CURDIR)/flow/tlu_slice/eco_clock.tcl $(CURDIR)/flow/tlu_top/eco_setup.tcl $(CURDIR)/flow/tlu_slice/eco_hold.tcl' \
		ECO_HOLD_MARGIN=15 ECO_START=$(CURDIR)/$(TOP_RESULTS)/6_final.odb ECO_RESULT=$(CURDIR)/$(TOP_ECO_RESULTS)/6_1_fill.odb \
		> $(TOP_BUILD)/eco.log 2>&1 || { tail -30 $(TOP_BUILD)/eco.log; exit 1; }
	@sha256sum $(TOP_ECO_RESULTS)/6_1_fill.odb > $@

# Check round: the fast-corner trim of the register groups named in flow/LEVEL/fast_trim.txt
# (flow/tlu_top/eco_fast_trim.tcl), then setup, slew, capacitance and hold again on the first
# round's routed extraction, and hold once more with that extraction read again
# (flow/tlu_top/eco_hold_routed.tcl)
TOP_FAST_TRIM = flow/$(TOP_NAME)/fast_trim.txt
top_eco_check_inputs = flow/tlu_top/eco_fast_trim.tcl $(TOP_FAST_TRIM) flow/tlu_top/eco_check.tcl flow/tlu_top/far_repeaters.tcl flow/tlu_top/eco_hold_routed.tcl flow/common/remove_buffer.tcl

# A level whose flow folder has clock_drivers.txt first swaps the clock buffers named there
# (flow/tlu_top/eco_clock_drivers.tcl); a level without one keeps its check round as it was.
TOP_CLOCK_DRIVERS = $(wildcard flow/$(TOP_NAME)/clock_drivers.txt)
top_eco_check_inputs += $(if $(TOP_CLOCK_DRIVERS),flow/tlu_top/eco_clock_drivers.tcl $(TOP_CLOCK_DRIVERS))
top_clock_driver_edits = $(if $(TOP_CLOCK_DRIVERS),$(CURDIR)/flow/tlu_top/eco_clock_drivers.tcl )
$(TOP_BUILD)/eco_check.inputs: $(TOP_BUILD)/eco.done FORCE
	@{ echo '$(subst ','\'',$(top_eco_settings))'; sha256sum $(top_eco_inputs) $(top_eco_check_inputs) $(TOP_BUILD)/eco.done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/eco_check.done: $(TOP_BUILD)/eco_check.inputs
	@echo "$(TOP_NAME): eco_check (log in $(TOP_BUILD)/eco_check.log)"
	@$(call top_orfs,eco) run RUN_SCRIPT=$(CURDIR)/flow/tlu_top/eco.tcl RUN_LOG_NAME_STEM=eco_check ECO_ROUND=eco_check \
		ECO_EDITS='$(top_clock_driver_edits)$(CURDIR)/flow/tlu_top/eco_fast_trim.tcl $(CURDIR)/flow/tlu_top/eco_check.tcl $(CURDIR)/flow/tlu_slice/eco_hold.tcl $(CURDIR)/flow/tlu_top/eco_hold_routed.tcl' \
		ECO_FAST_TRIM=$(CURDIR)/$(TOP_FAST_TRIM) ECO_CLOCK_DRIVERS=$(CURDIR)/$(TOP_CLOCK_DRIVERS) ECO_HOLD_MARGIN=8 ECO_START=$(CURDIR)/$(TOP_ECO_RESULTS)/6_1_fill.odb ECO_RESULT=$(CURDIR)/$(TOP_ECO_RESULTS)/6_1_check.odb \
		> $(TOP_BUILD)/eco_check.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_check.log; exit 1; }
	@sha256sum $(TOP_ECO_RESULTS)/6_1_check.odb > $@

# The GDS merges the partitions' own, so it is made again when one of theirs changes.
$(TOP_BUILD)/eco_final.inputs: $(TOP_BUILD)/eco_check.done FORCE
	@{ echo '$(subst ','\'',$(top_eco_settings))'; sha256sum flow/tlu_top/eco_report.tcl flow/tlu_top/eco_grid.tcl flow/common/eco_results.tcl $(TOP_BUILD)/eco_check.done \
		$(wildcard $(TOP_FETCH_VIEWS)/6_final.gds $(TOP_SLICE_VIEWS)/6_final.gds); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/eco_final.done: $(TOP_BUILD)/eco_final.inputs
	@echo "$(TOP_NAME): eco_final (log in $(TOP_BUILD)/eco_final.log)"
	@( $(call top_orfs,eco) run RUN_SCRIPT=$(CURDIR)/flow/tlu_top/eco_report.tcl RUN_LOG_NAME_STEM=eco_report && \
	  $(call top_orfs,eco) do-gds ) > $(TOP_BUILD)/eco_final.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_final.log; exit 1; }
	@sha256sum $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds > $@

.PHONY: eco-tlu_top
eco-tlu_top: $(TOP_BUILD)/eco_final.done
	@grep -E "^(worst slack|Clock pins over)" $(TOP_BUILD)/logs/asap7/$(TOP_NAME)/eco/eco_report.log | tail -3

# LEF abstract and Liberty views of the top after its closing ECO, one corner a session, for the
# chip's integration (flow/common/views.tcl, as for the partitions), the partitions read as their
# own views at the same corner; flow/tlu_top/views.tcl then adds the partitions' own clock latency
# to the view's clock tree path arcs. The constraints are the top's without their input driver, whose
# delay write_timing_model would count into every arc: the chip drives the ports with its own cells.
TOP_VIEW_SDC = $(TOP_BUILD)/tlu_top_view.sdc
top_views_inputs = flow/common/views.tcl flow/tlu_top/views.tcl flow/tlu_top/view_latency.tcl constraints/tlu_top.sdc
top_views_settings = $(subst NUM_CORES=$(TOP_CORES),NUM_CORES=$(TOP_ECO_CORES),$(top_repair_settings)) FLOW_VARIANT=eco \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(TOP_FETCH_VIEWS))/tlu_fetch_typical.lib $(abspath $(TOP_SLICE_VIEWS))/tlu_slice_typical.lib' \
	LEVEL_SDC=$(abspath $(TOP_VIEW_SDC))
top_views_result = $(addprefix $(TOP_ECO_RESULTS)/tlu_top,.lef _slow.lib _typical.lib _fast.lib)
$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/eco_final.done FORCE
	@{ echo '$(subst ','\'',$(top_views_settings))'; sha256sum $(top_views_inputs) $(TOP_BUILD)/eco_final.done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/views.done: $(TOP_BUILD)/views.inputs
	@echo "$(TOP_NAME): views (log in $(TOP_BUILD)/views.log)"
	@grep -v '^set_driving_cell ' constraints/tlu_top.sdc > $(TOP_VIEW_SDC)
	@[ $$(grep -c '^set_driving_cell ' constraints/tlu_top.sdc) -eq 1 ] && ! grep -q 'set_driving_cell' $(TOP_VIEW_SDC) \
		|| { echo "views: constraints/tlu_top.sdc should set the input driver in one line of its own"; exit 1; }
	@( for corner in slow typical fast; do \
		$(call top_orfs,views) run RUN_SCRIPT=$(CURDIR)/flow/tlu_top/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done ) > $(TOP_BUILD)/views.log 2>&1 || { tail -30 $(TOP_BUILD)/views.log; exit 1; }
	@sha256sum $(top_views_result) > $@

.PHONY: views-tlu_top
views-tlu_top: $(TOP_BUILD)/views.done
	@ls -l $(top_views_result)


# Stage targets
.PHONY: synth-tlu_top floorplan-tlu_top place-tlu_top clock-tlu_top route-tlu_top detail-tlu_top final-tlu_top picture-tlu_top
synth-tlu_top: $(TOP_BUILD)/synth.done
	@grep -E "cells$$|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -3

floorplan-tlu_top: $(TOP_BUILD)/pdn.done
	@grep "^Floorplan:" $(TOP_LOGS)/2_1_floorplan.log

place-tlu_top: $(TOP_BUILD)/placed.done
	@cat $(TOP_REPORTS)/place_legal_summary.txt

clock-tlu_top: $(TOP_BUILD)/clock.done
	@grep "^Clock:" $(TOP_LOGS)/4_1_cts.log

route-tlu_top: $(TOP_BUILD)/route.done
	@grep -E "GRT-0(096|018)|overflow" $(TOP_LOGS)/5_1_grt.log | tail -5
	@grep "^Route:" $(TOP_LOGS)/5_report.log

detail-tlu_top: $(TOP_BUILD)/detail.done
	@grep -E "DRT-0199|Total wire length =|Number of violations" $(TOP_LOGS)/5_2_route.log | tail -3

final-tlu_top: $(TOP_BUILD)/final.done
	@grep "^Final:" $(TOP_LOGS)/6_report.log

# Revision two: pins where revision one's floorplan put them, the east ones on the new edge
TOP_R1_BUILD ?= build/flow/tlu_top
TOP_R1_PINS = $(TOP_BUILD)/tlu_top.pins
$(TOP_R1_PINS): $(TOP_R1_BUILD)/results/asap7/tlu_top/base/2_1_floorplan.odb scripts/pin_order.tcl
	@mkdir -p $(@D)
	ODB=$< OUT=$@ openroad -no_init -no_splash -exit scripts/pin_order.tcl > $(TOP_BUILD)/pin_order.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/pin_order.log; exit 1; }

ifeq ($(TOP_REVISION),2)
$(TOP_BUILD)/floorplan.inputs: $(TOP_R1_PINS)
endif

TOP_R2_TARGETS := synth floorplan place clock route detail final eco views picture
.PHONY: $(addsuffix -tlu_top_r2,$(TOP_R2_TARGETS))
$(addsuffix -tlu_top_r2,$(TOP_R2_TARGETS)): %-tlu_top_r2: FORCE
	@$(MAKE) --no-print-directory $*-tlu_top TOP_REVISION=2

# Revision two's floorplan reads revision one's pins, so under make -j its later targets wait for
# revision one's floorplan, where this make builds revision one in its own folder.
ifneq ($(TOP_REVISION),2)
ifeq ($(TOP_R1_BUILD),$(TOP_BUILD))
$(addsuffix -tlu_top_r2,$(filter-out synth,$(TOP_R2_TARGETS))): $(TOP_BUILD)/floorplan.done
endif
endif

# Placement picture, cells coloured by module
PYTHON_EXE ?= python3
picture-tlu_top: $(TOP_BUILD)/placed.done
	$(PYTHON_EXE) flow/common/picture.py $(TOP_REPORTS)/place_legal_shapes.txt $(TOP_BUILD)/place.png

.PHONY: FORCE
FORCE:
