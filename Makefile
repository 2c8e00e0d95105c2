# Saola-TLU build

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
LEVELS := tlu_slice tlu_fetch

# Flow settings given on make's command line
# The platform overwrites DONT_USE_CELLS, so DFFHQx4 (which has no scan twin) is barred here.
NUM_CORES := 4
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Synthesis maps to RVT and LVT only. ABC's delay script otherwise takes SLVT for half of the
# slice's cells, against the 28% limit; repair may still swap to SLVT where a path needs it.
synth_settings = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS) *_ASAP7_75t_SL'

# Hold repair may use the HB delay cells, which the platform's *xp* bars with the weak gates.
# With buffers alone it took 6,454 of them at the register file inputs and scan paths (run 015).
WEAK_CELLS := A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
REPAIR_DONT_USE_CELLS := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(WEAK_CELLS)) SDF* ICG* DFFHQx4_ASAP7_75t_*
cts_settings = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(REPAIR_DONT_USE_CELLS)'
grt_settings = $(cts_settings)

# ORFS for one level, with its work, results, reports and logs under build/flow/LEVEL
# Its do- steps carry no order between them, so it always runs them one at a time, also under make -j.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	$(or $($(2)_settings),$(FLOW_SETTINGS))

# Inputs of each stage
# A stage reruns when the hash of its inputs changes, which includes the previous stage's result.
RTL_tlu_slice = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
RTL_tlu_fetch = $(sort $(wildcard rtl/common/*.sv rtl/fetch/*.sv))
synth_inputs = $(RTL_$(1)) constraints/$(1).sdc flow/$(1)/config.mk flow/common/common.mk flow/common/synth.mk
floorplan_inputs = flow/$(1)/floorplan.mk flow/common/floorplan.mk flow/$(1)/layout.tcl flow/$(1)/pins.tcl \
	flow/common/pins.tcl flow/common/scan_replace.tcl
macros_inputs = flow/$(1)/macros.tcl
tapcell_inputs = flow/common/tapcell.tcl flow/common/floorplan.mk
pdn_inputs = flow/common/pdn.tcl
place_inputs = flow/common/place.mk flow/common/global_place_done.tcl flow/common/scan_stitch.tcl \
	flow/common/scan_chain.tcl flow/common/scan_enable_tree.tcl
report_inputs = flow/common/report_place.tcl
legal_inputs = flow/common/supplies.tcl
cts_inputs = flow/common/cts.mk flow/common/clock_pre.tcl flow/common/clock_post.tcl flow/common/clock_report.tcl
grt_inputs = flow/common/route.mk
route_inputs = flow/common/route.mk
final_inputs = $(if $(filter $(1),$(BLACKBOX_PIN_LEVELS)),scripts/blackbox_pins.py)
views_inputs = flow/common/views.tcl

# ORFS steps of each stage, and the result it leaves
synth_steps = do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps = do-2_1_floorplan
macros_steps = do-2_2_floorplan_macro
tapcell_steps = do-2_3_floorplan_tapcell
pdn_steps = do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
place_steps = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
report_steps = run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report
legal_steps = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
cts_steps = do-4_1_cts do-4_cts
grt_steps = do-5_1_grt
route_steps = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
final_steps = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
synth_result = $(results)/1_synth.odb
floorplan_result = $(results)/2_1_floorplan.odb
macros_result = $(results)/2_2_floorplan_macro.odb
tapcell_result = $(results)/2_3_floorplan_tapcell.odb
pdn_result = $(results)/2_floorplan.odb
place_result = $(results)/3_3_place_gp.odb
# A report stage passes its database on too, or a change that leaves the report as it was would
# stop there and the later stages keep the old database (as at the top, flow/tlu_top/stages.mk).
report_result = $(reports)/place_summary.txt $(results)/3_3_place_gp.odb
legal_result = $(results)/3_place.odb
cts_result = $(results)/4_cts.odb
grt_result = $(results)/5_1_grt.odb
route_result = $(results)/5_route.odb
final_result = $(results)/6_final.odb $(results)/6_final.gds
views_result = $(addprefix $(results)/$(1),.lef _slow.lib _typical.lib _fast.lib)

# stage LEVEL, NAME, PREVIOUS
define stage
$(BUILD)/$(1)/$(2).inputs: $(if $(3),$(BUILD)/$(1)/$(3).done) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(or $$($(2)_settings),$$(FLOW_SETTINGS))"; sha256sum $$(call $(2)_inputs,$(1)) $(if $(3),$(BUILD)/$(1)/$(3).done); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(2).done: $(BUILD)/$(1)/$(2).inputs
	@echo "$(1): $(2) (log in $(BUILD)/$(1)/$(2).log)"
	@$$(if $$($(2)_recipe),$$(call $(2)_recipe,$(1)),$$(call orfs,$(1),$(2)) $$($(2)_steps)) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	@sha256sum $$(call $(2)_result,$(1)) > $$@
endef

$(foreach level,$(LEVELS),$(eval $(call stage,$(level),synth,)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),floorplan,synth)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),macros,floorplan)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),tapcell,macros)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),pdn,tapcell)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),place,pdn)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),report,place)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),legal,report)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),cts,legal)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),grt,cts)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),route,grt)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),final,route)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),views,final)))

# The fetch partitions' grid lands M4-M5 vias on their register files' M4 supply pins. The
# register files are black boxes, empty in the GDS, so their GDS gets M4 over those pins as extra
# shapes (scripts/blackbox_pins.py), and the vias' pads no longer stand alone where the GDS is
# read without the pins, as at the top. The slice's vias there are single cuts, which the deck passes.
BLACKBOX_PIN_LEVELS := tlu_fetch tlu_fetch_r2
BLACKBOX_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_64x64.lef fakeregfile_128x64.lef)
final_recipe = ( $(call orfs,$(1),final) $(final_steps) \
	$(if $(filter $(1),$(BLACKBOX_PIN_LEVELS)),&& $(PYTHON_EXE) scripts/blackbox_pins.py $(results)/6_1_merged.gds \
		$(results)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(BLACKBOX_LEFS)) )

# Timing views, one corner a session, from the level's constraints without the input driver
views_recipe = for corner in slow typical fast; do \
	$(call orfs,$(1),views) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

# Stage targets
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.done
	@grep -E "cells$$|Chip area" $(call reports,$*)/synth_stat.txt | tail -3

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/legal.done
	@cat $(call reports,$*)/place_summary.txt

STAGES := cts grt route final views
$(foreach stage,$(STAGES),$(eval .PHONY: $(addprefix $(stage)-,$(LEVELS))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).done)))

# Placement picture, cells coloured by module
PYTHON_EXE ?= python3
.PHONY: $(addprefix picture-,$(LEVELS))
$(addprefix picture-,$(LEVELS)): picture-%: $(BUILD)/%/report.done
	$(PYTHON_EXE) flow/common/picture.py $(call reports,$*)/place_shapes.txt $(BUILD)/$*/place.png

# Routed layout picture from the GDS
.PHONY: $(addprefix layout-picture-,$(LEVELS))
$(addprefix layout-picture-,$(LEVELS)): layout-picture-%: $(BUILD)/%/final.done
	$(PYTHON_EXE) flow/common/layout_picture.py $(call results,$*)/6_final.gds $(BUILD)/$*/layout.png

# Floorplan picture of the top for the README and the integration notes: partitions, register
# files, pins by interface with the clock pins, and the east strip that revision two gives up,
# from the routed databases of both tops and of the partitions
.PHONY: floorplan-picture
floorplan-picture:
	openroad -python -exit scripts/floorplan_picture.py \
		--top $(BUILD)/tlu_top/results/asap7/tlu_top/eco/6_final.odb \
		--top-r2 $(BUILD)/tlu_top_r2/results/asap7/tlu_top_r2/eco/6_final.odb \
		--partition $(call results,tlu_fetch)/6_final.odb \
		--partition $(BUILD)/tlu_slice/results/asap7/tlu_slice/eco/6_final.odb \
		--output build/floorplan.png

.PHONY: FORCE
FORCE:

# Top level stages
-include flow/tlu_top/stages.mk

# ECO, revision two and hand-off stages
include $(sort $(wildcard flow/stages/*.mk))

# Protocol models (outside CI)
.PHONY: model model-faults
model:
	$(MAKE) -C model/murphi model

model-faults:
	$(MAKE) -C model/murphi model-faults

# Testbench on the RTL, through sign-off's own bench check
.PHONY: bench
bench:
	signoff run signoff/tlu_top.toml -j 4 --only design,bench --out build/bench/signoff

# Whole sign-off, outside CI: every level rebuilt to GDS with its views, signoff on each
# configuration and the project's own checks, each into its own folder under build/signoff, then a
# table of verdicts. It fails unless every row passes, and takes hours. SIGNOFF_KEEP="NAME ..." keeps
# those configurations' sign-off runs from an interrupted make signoff, and says so in the table.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
SIGNOFF_KEEP ?=
.PHONY: signoff
signoff:
	SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_KEEP='$(SIGNOFF_KEEP)' scripts/signoff_all.sh $(SIGNOFF_JOBS)

# The testbench on the RTL with the four slices at PIXELS_PER_CYCLE = 4, which sign-off's bench,
# on the design as built at 8, does not run
.PHONY: bench-width4
bench-width4:
	scripts/bench_width4.sh build/bench_width4

# CI: source checks, bench, coverage and mutants on the top, the bench with the slices at
# PIXELS_PER_CYCLE = 4, the slice through placement with its own checks, and the early checks of
# the fetch and the top on their synthesised netlists. The five parts run side by side and each
# prints its own ci: lines.
.PHONY: ci ci-design ci-width4 ci-slice ci-fetch ci-top
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -k -j5 ci-design ci-width4 ci-slice ci-fetch ci-top

ci-design:
	scripts/ci_signoff.sh design

ci-width4:
	scripts/ci_width4.sh

ci-slice:
	scripts/ci_place.sh

ci-fetch:
	$(MAKE) --no-print-directory synth-tlu_fetch > build/ci/synth_tlu_fetch.log 2>&1 || { echo "ci: FAIL synthesis of tlu_fetch"; exit 1; }
	scripts/ci_signoff.sh early tlu_fetch $(call results,tlu_fetch)/1_2_yosys.v

# Without partition views the slices stay black boxes that still carry their default
# PIXELS_PER_CYCLE, which OpenSTA can't read on a cell (STA-0171), so the early copy drops it.
ci-top:
	$(MAKE) --no-print-directory synth-tlu_top > build/ci/synth_tlu_top.log 2>&1 || { echo "ci: FAIL synthesis of tlu_top"; exit 1; }
	perl -0pe 's/tlu_slice #\(\s*\.PIXELS_PER_CYCLE\([^)]*\)\s*\)/tlu_slice/g' \
		build/flow/tlu_top/results/asap7/tlu_top/base/1_2_yosys.v > build/ci/tlu_top_early.v
	scripts/ci_signoff.sh early tlu_top build/ci/tlu_top_early.v
