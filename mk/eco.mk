# LANE ECO
# The gain change is made on the frozen routed lane. make eco-cdm_lane copies
# the frozen results, synthesizes the new logic on its own, splices it into
# the frozen database, routes only what the splice touched and finishes the
# level with the flow's own final stage and GDS. ECO_FROZEN names the frozen
# results, by default the lane that this checkout builds.
ECO := $(CURDIR)/build/eco
ECO_TREE := $(ECO)/tree
ECO_PATCHES ?= $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_FROZEN ?= $(call results,cdm_lane)
ECO_CORES ?= 4
ECO_LANE := $(ECO)/cdm_lane
ECO_RESULTS := $(ECO_LANE)/results/asap7/cdm_lane/eco

.PHONY: eco-tree eco-synth-cdm_lane eco-logic-cdm_lane eco-cdm_lane

# PATCHED TREE
# A copy of the tracked files with eco/*.patch applied. Files whose content
# is unchanged keep their date, and the stamp gets a new date only when some
# file changed, so that only what a patch touches rebuilds.
eco-tree: $(ECO_TREE)/.stamp
$(ECO_TREE)/.stamp: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-tree: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_TREE).new && mkdir -p $(ECO_TREE).new $(ECO_TREE)
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE).new
	@set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_TREE).new < $$patch; \
	done
	@changes=$$(rsync -rc --delete --exclude /.stamp --itemize-changes $(ECO_TREE).new/ $(ECO_TREE)/); \
	rm -rf $(ECO_TREE).new; \
	if [ -n "$$changes" ] || [ ! -f $@ ]; then touch $@; echo "eco-tree: patched tree changed"; fi

# ORFS CALLS
# eco_orfs runs a stage of the ECO, eco_synth a synthesis from the patched tree.
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/cdm_lane/config.mk WORK_HOME=$(ECO_LANE) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)'
eco_synth = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) ECO_TREE=$(ECO_TREE) FLOW_VARIANT=base \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(synth_dont_use)'

# RESYNTHESIS
# The whole lane from the patched RTL, as the reference of the equivalence
# check in the ECO's sign-off.
ECO_SYNTH := $(ECO)/synth/results/asap7/cdm_lane/base
eco-synth-cdm_lane: $(ECO_SYNTH)/1_2_yosys.v
$(ECO_SYNTH)/1_2_yosys.v: $(ECO_TREE)/.stamp
	$(call eco_synth,$(ECO_TREE)/flow/cdm_lane/config.mk,$(ECO)/synth) do-yosys-canonicalize do-yosys

# NEW LOGIC
# The new modules and the splice module alone, with the lane's settings.
ECO_LOGIC := $(ECO)/logic/results/asap7/cdm_lane_gain_eco/base
eco-logic-cdm_lane: $(ECO_LOGIC)/1_synth.odb
$(ECO_LOGIC)/1_synth.odb: $(ECO_TREE)/.stamp eco/cdm_lane_gain_eco.sv eco/cdm_lane_gain_eco.mk
	@mkdir -p $(ECO)/logic
	printf '%s\n' 'create_clock -name clk -period 943 [get_ports clk]' > $(ECO)/logic/scratch.sdc
	$(call eco_synth,$(CURDIR)/eco/cdm_lane_gain_eco.mk,$(ECO)/logic) do-yosys-canonicalize do-yosys
	cp $(ECO)/logic/scratch.sdc $(ECO_LOGIC)/1_2_yosys.sdc
	$(call eco_synth,$(CURDIR)/eco/cdm_lane_gain_eco.mk,$(ECO)/logic) do-1_synth

# FROZEN LANE
# The start of the ECO and of its frozen check.
$(ECO_RESULTS)/eco_0_frozen.odb: $(ECO_FROZEN)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_FROZEN)/6_final.odb $@
	cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/eco_0_frozen.sdc

# SPLICE, PLACEMENT AND ROUTING
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_0_frozen.odb $(ECO_LOGIC)/1_synth.odb $(wildcard eco/*.tcl)
	$(eco_orfs) ECO_DIR=$(CURDIR)/eco ECO_LOGIC_ODB=$(ECO_LOGIC)/1_synth.odb \
	  RUN_SCRIPT=$(CURDIR)/eco/cdm_lane.tcl RUN_LOG_NAME_STEM=eco_cdm_lane run

# FINAL STAGE
# The flow's own final report and GDS, from 6_1_fill.odb of the ECO variant.
# The resynthesized lane comes along, as the ECO's sign-off reads it.
eco-cdm_lane: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)/1_2_yosys.v
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(eco_orfs) do-6_report do-gds
