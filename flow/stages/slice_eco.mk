# Closing ECO of the slice on the routed database of its final stage
# Round one splits clock leaves, mends data slew and repairs hold. The nets that it changes are
# timed on estimates until they are routed, so a check round repairs hold again on the extraction
# of the routed ECO, and routes only if that changed something. The ECO writes a flow variant of
# its own, so the final stage's database stays its start.
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/eco
eco_inputs = flow/tlu_slice/eco.tcl flow/tlu_slice/eco_clock.tcl flow/tlu_slice/eco_hold.tcl \
	flow/tlu_slice/eco_report.tcl flow/common/eco_results.tcl
# Each round routes the whole slice again, so it may take more threads than the other stages
ECO_CORES := 8
eco_settings = NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(REPAIR_DONT_USE_CELLS)' FLOW_VARIANT=eco CORNERS='slow typical fast'
eco_result = $(addprefix $(call eco_results,$(1))/,6_final.odb 6_final.gds)

# round LEVEL, NAME, EDITS, HOLD_MARGIN, START, RESULT
eco_round = $(call orfs,$(1),eco) run RUN_SCRIPT=$(CURDIR)/flow/tlu_slice/eco.tcl RUN_LOG_NAME_STEM=$(2) \
	ECO_ROUND=$(2) ECO_EDITS='$(addprefix $(CURDIR)/flow/tlu_slice/,$(3))' ECO_HOLD_MARGIN=$(4) \
	ECO_START=$(CURDIR)/$(5) ECO_RESULT=$(CURDIR)/$(6)

eco_recipe = ( \
	$(call eco_round,$(1),eco_edits,eco_clock.tcl eco_hold.tcl,15,$(call results,$(1))/6_final.odb,$(call eco_results,$(1))/6_1_edits.odb) && \
	$(call eco_round,$(1),eco_check,eco_hold.tcl,8,$(call eco_results,$(1))/6_1_edits.odb,$(call eco_results,$(1))/6_1_fill.odb) && \
	$(call orfs,$(1),eco) run RUN_SCRIPT=$(CURDIR)/flow/tlu_slice/eco_report.tcl RUN_LOG_NAME_STEM=eco_report && \
	$(call orfs,$(1),eco) do-gds )

# Timing views of the ECO database, one corner a session
eco_views_inputs = flow/common/views.tcl
eco_views_settings = $(FLOW_SETTINGS) FLOW_VARIANT=eco
eco_views_result = $(addprefix $(call eco_results,$(1))/$(1),.lef _slow.lib _typical.lib _fast.lib)
eco_views_recipe = for corner in slow typical fast; do \
	$(call orfs,$(1),eco_views) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

$(eval $(call stage,tlu_slice,eco,final))
$(eval $(call stage,tlu_slice,eco_views,eco))

.PHONY: eco-tlu_slice layout-picture-eco-tlu_slice
eco-tlu_slice: $(BUILD)/tlu_slice/eco_views.done

layout-picture-eco-tlu_slice: $(BUILD)/tlu_slice/eco.done
	$(PYTHON_EXE) flow/common/layout_picture.py $(call eco_results,tlu_slice)/6_final.gds $(BUILD)/tlu_slice/eco_layout.png
