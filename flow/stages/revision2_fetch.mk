# Fetch partition, revision two: make final-tlu_fetch_r2, views-tlu_fetch_r2, layout-picture-tlu_fetch_r2
# It holds the same module as revision one, so it starts from revision one's synthesized netlist,
# and its floorplan reads revision one's pins.

FETCH_R2 := tlu_fetch_r2

# Netlist from revision one
netlist_inputs = flow/$(1)/config.mk flow/tlu_fetch/config.mk $(BUILD)/tlu_fetch/synth.done \
	$(BUILD)/tlu_fetch/floorplan.done
netlist_recipe = mkdir -p $(call results,$(1)) && \
	cp $(addprefix $(call results,tlu_fetch)/,1_synth.odb 1_synth.sdc 1_2_yosys.v 1_2_yosys.sdc) $(call results,$(1))
netlist_result = $(results)/1_synth.odb
$(BUILD)/$(FETCH_R2)/netlist.inputs: $(BUILD)/tlu_fetch/synth.done $(BUILD)/tlu_fetch/floorplan.done

# The views keep the module's name, which the top instantiates
views_result = $(addprefix $(results)/$(patsubst %_r2,%,$(1)),.lef _slow.lib _typical.lib _fast.lib)

$(eval $(call stage,$(FETCH_R2),netlist,))
$(eval $(call stage,$(FETCH_R2),floorplan,netlist))
$(eval $(call stage,$(FETCH_R2),macros,floorplan))
$(eval $(call stage,$(FETCH_R2),tapcell,macros))
$(eval $(call stage,$(FETCH_R2),pdn,tapcell))
$(eval $(call stage,$(FETCH_R2),place,pdn))
$(eval $(call stage,$(FETCH_R2),report,place))
$(eval $(call stage,$(FETCH_R2),legal,report))
$(eval $(call stage,$(FETCH_R2),cts,legal))
$(eval $(call stage,$(FETCH_R2),grt,cts))
$(eval $(call stage,$(FETCH_R2),route,grt))
$(eval $(call stage,$(FETCH_R2),final,route))
$(eval $(call stage,$(FETCH_R2),views,final))

# Stage targets
.PHONY: place-$(FETCH_R2) $(addsuffix -$(FETCH_R2),$(STAGES)) layout-picture-$(FETCH_R2)
place-$(FETCH_R2): $(BUILD)/$(FETCH_R2)/legal.done
	@cat $(call reports,$(FETCH_R2))/place_summary.txt
$(foreach stage,$(STAGES),$(eval $(stage)-$(FETCH_R2): $(BUILD)/$(FETCH_R2)/$(stage).done))

layout-picture-$(FETCH_R2): $(BUILD)/$(FETCH_R2)/final.done
	$(PYTHON_EXE) flow/common/layout_picture.py $(call results,$(FETCH_R2))/6_final.gds $(BUILD)/$(FETCH_R2)/layout.png
