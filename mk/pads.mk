# MEMORY SUPPLY PADS
# The final stage of every level gives each supply via onto a memory's M4 bar
# a pad that is legal without the memory's layout (flow/common/memory_pads.tcl).
# pads-diff-LEVEL writes the level's routed database, from before that
# stage, as DEF and compares it with the final DEF: nothing but those vias
# may differ (scripts/pad_stage_diff.py). pad-rules runs the rule deck on the
# stock and the new via, each drawn alone (scripts/pad_rules.py).
PADS := $(CURDIR)/build/pads
PAD_STOCK_VIA := via4_5_216_96_2_1_250_58
PAD_NEW_VIA := via4_5_240_90_2_1_250_58

.PHONY: pads-diff pad-rules $(addprefix pads-diff-,$(LEVELS))
pads-diff: $(addprefix pads-diff-,$(LEVELS))

define pads_rules
pads-diff-$(1): $(call results,$(1))/6_final.gds
	@mkdir -p $(PADS)/$(1)
	PADS_ODB=$(call results,$(1))/5_route.odb PADS_DEF=$(PADS)/$(1)/5_route.def \
	  openroad -exit -no_splash $(CURDIR)/scripts/route_def.tcl > $(PADS)/$(1)/route_def.log 2>&1
	$(PYTHON) scripts/pad_stage_diff.py $(PADS)/$(1)/5_route.def $(call results,$(1))/6_final.def \
	  --via $(PAD_STOCK_VIA)=$(PAD_NEW_VIA) > $(PADS)/$(1)/summary.txt 2>&1; \
	status=$$$$?; cat $(PADS)/$(1)/summary.txt; rm -f $(PADS)/$(1)/5_route.def; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call pads_rules,$(level))))

pad-rules: $(call results,cdm_lane)/6_final.gds
	$(PYTHON) scripts/pad_rules.py $(call results,cdm_lane)/6_final.def $(PAD_STOCK_VIA) $(PAD_NEW_VIA) \
	  $(PADS)/rules
