# Hand-off views of each level and revision: make handoff

HANDOFF := build/handoff

# Sources of each level: results folder, the stage that leaves the final database, the stage that
# leaves the LEF and Liberty views, and the make targets that build them. An entry whose stages
# this checkout does not define is written into the manifest as absent, with the reason.

# Slice, after its ECO where the ECO stage exists; revision two keeps the same frozen slice
SLICE_ECO_RESULTS ?= $(BUILD)/tlu_slice/results/asap7/tlu_slice/eco
ifneq ($(wildcard flow/stages/slice_eco.mk),)
handoff_tlu_slice = $(SLICE_ECO_RESULTS) eco-tlu_slice eco-tlu_slice
handoff_tlu_slice_needs = eco-tlu_slice
else
handoff_tlu_slice = $(call results,tlu_slice) final-tlu_slice views-tlu_slice
handoff_tlu_slice_needs = $(BUILD)/tlu_slice/views.done
handoff_tlu_slice_note = eco-tlu_slice: flow/stages/slice_eco.mk is not in this checkout, so the slice is the routed one without ECO
endif

handoff_tlu_fetch = $(call results,tlu_fetch) final-tlu_fetch views-tlu_fetch
handoff_tlu_fetch_needs = $(BUILD)/tlu_fetch/views.done

# Top, from its closing ECO, with the views that flow/tlu_top/stages.mk writes after it
ifdef TOP_ECO_RESULTS
handoff_tlu_top = $(TOP_ECO_RESULTS) eco-tlu_top $(if $(top_views_result),views-tlu_top,-)
handoff_tlu_top_needs = $(TOP_BUILD)/eco_final.done $(if $(top_views_result),$(TOP_BUILD)/views.done)
else ifdef top_final_result
handoff_tlu_top = $(TOP_RESULTS) final-tlu_top $(if $(top_views_result),views-tlu_top,-)
handoff_tlu_top_needs = $(TOP_BUILD)/final.done $(if $(top_views_result),$(TOP_BUILD)/views.done)
else
handoff_tlu_top_absent = the top's stages in flow/tlu_top/stages.mk end before a final stage
endif

# Revision two
ifneq ($(wildcard flow/stages/revision2_fetch.mk),)
handoff_tlu_fetch_r2 = $(call results,tlu_fetch_r2) final-tlu_fetch_r2 views-tlu_fetch_r2
handoff_tlu_fetch_r2_needs = $(BUILD)/tlu_fetch_r2/views.done
else
handoff_tlu_fetch_r2_absent = flow/stages/revision2_fetch.mk is not in this checkout
endif

ifneq ($(wildcard flow/tlu_top_r2/config.mk),)
handoff_tlu_top_r2 = $(BUILD)/tlu_top_r2/results/asap7/tlu_top_r2/eco eco-tlu_top_r2 views-tlu_top_r2
handoff_tlu_top_r2_needs = views-tlu_top_r2
else
handoff_tlu_top_r2_absent = flow/tlu_top_r2/config.mk is not in this checkout
endif

HANDOFF_ENTRIES := r1/tlu_slice r1/tlu_fetch r1/tlu_top r2/tlu_slice r2/tlu_fetch_r2 r2/tlu_top_r2

# handoff_entry REVISION/LEVEL, LEVEL
define handoff_entry
$(HANDOFF)/$(1)/manifest.txt: $(handoff_$(2)_needs) FORCE
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	$(if $(handoff_$(2)_absent),@echo "absent  $(2): $(handoff_$(2)_absent)" > $$@,\
		@python3 scripts/handoff.py $(HANDOFF)/$(1) $(2) $(handoff_$(2)))
	$(if $(handoff_$(2)_note),@echo "absent  $(handoff_$(2)_note)" >> $$@)
endef
$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_entry,$(entry),$(notdir $(entry)))))

# The partitions are built first, by a make of their own: the top's flow looks for their views
# when make reads its settings, and on a clean checkout they don't exist yet at that point.
.PHONY: handoff handoff-partitions handoff-entries
handoff:
	@$(MAKE) --no-print-directory handoff-partitions; partitions=$$?; \
		$(MAKE) --no-print-directory handoff-entries && exit $$partitions

handoff-partitions: $(handoff_tlu_slice_needs) $(handoff_tlu_fetch_needs) $(handoff_tlu_fetch_r2_needs)

handoff-entries: $(addsuffix /manifest.txt,$(addprefix $(HANDOFF)/,$(HANDOFF_ENTRIES)))
	@for entry in $(HANDOFF_ENTRIES); do echo "## $$entry"; cat $(HANDOFF)/$$entry/manifest.txt; done > $(HANDOFF)/manifest.txt
	@echo "handoff: $$(grep -c '^[^#a]' $(HANDOFF)/manifest.txt) files, $$(grep -c '^absent' $(HANDOFF)/manifest.txt) absent (see $(HANDOFF)/manifest.txt)"
