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
ECO_STAMPS := $(ECO)/stamps

# A stage of the ECO reruns when the content of its inputs changes, never
# for a date, as the flow's stages do. Each stamp holds a hash of the files
# that it names, and gets a new date only when that hash changes.
define eco_stamp_recipe
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$(notdir $@): missing $$file"; exit 1; }; done; \
	cat $(1) | sha256sum | $(call update_stamp,$(notdir $@))
endef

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
# Routing restarts in a new session after DRT-1231, which leaves
# eco_route_restart behind (cdm_lane_route.tcl).
ECO_ROUTE_SESSIONS := 1 2 3 4 5 6
eco_lane_inputs := $(ECO_RESULTS)/eco_0_frozen.odb $(ECO_LOGIC)/1_synth.odb \
  $(filter-out %/cdm_lane_setup.tcl,$(sort $(wildcard $(CURDIR)/eco/*.tcl)))
$(ECO_STAMPS)/cdm_lane: FORCE | $(ECO_RESULTS)/eco_0_frozen.odb $(ECO_LOGIC)/1_synth.odb
	$(call eco_stamp_recipe,$(eco_lane_inputs))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/cdm_lane
	$(eco_orfs) ECO_DIR=$(CURDIR)/eco ECO_LOGIC_ODB=$(ECO_LOGIC)/1_synth.odb \
	  RUN_SCRIPT=$(CURDIR)/eco/cdm_lane.tcl RUN_LOG_NAME_STEM=eco_cdm_lane run
	@for session in $(ECO_ROUTE_SESSIONS); do \
	  if $(eco_orfs) RUN_SCRIPT=$(CURDIR)/eco/cdm_lane_route.tcl RUN_LOG_NAME_STEM=eco_cdm_lane_route_$$session run; then \
	    exit 0; \
	  fi; \
	  test -f $(ECO_RESULTS)/eco_route_restart || exit 1; \
	done; \
	echo "eco-cdm_lane: routing restarted $(words $(ECO_ROUTE_SESSIONS)) times without an end"; exit 1

# SETUP ON THE ROUTED WIRES
# The routed, filled lane is kept as eco_3_fill.odb, and the setup stage
# (cdm_lane_setup.tcl) writes 6_1_fill.odb from it with its swaps.
$(ECO_RESULTS)/eco_3_fill.odb: $(ECO_STAMPS)/cdm_lane | $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.odb $@

$(ECO_STAMPS)/setup-cdm_lane: FORCE | $(ECO_RESULTS)/eco_3_fill.odb
	$(call eco_stamp_recipe,$(ECO_RESULTS)/eco_3_fill.odb $(CURDIR)/eco/cdm_lane_setup.tcl)

$(ECO_RESULTS)/eco_setup_swaps.txt: $(ECO_STAMPS)/setup-cdm_lane
	$(eco_orfs) ECO_SETUP_MODE=choose RUN_SCRIPT=$(CURDIR)/eco/cdm_lane_setup.tcl RUN_LOG_NAME_STEM=eco_cdm_lane_setup_choose run
	$(eco_orfs) ECO_SETUP_MODE=apply RUN_SCRIPT=$(CURDIR)/eco/cdm_lane_setup.tcl RUN_LOG_NAME_STEM=eco_cdm_lane_setup_apply run

# FINAL STAGE
# The flow's own final report and GDS, from 6_1_fill.odb of the ECO variant.
# The resynthesized lane comes along, as the ECO's sign-off reads it.
eco-cdm_lane: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)/1_2_yosys.v
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/eco_setup_swaps.txt
	$(eco_orfs) do-6_report do-gds

# TOP ECO
# The frozen routed top with the ECO lane in place of the frozen one. The top
# keeps every cell and wire, so its ECO is the flow's final stage on the
# frozen 6_1_fill.odb, read with the ECO lane's views and streamed with its
# GDS. ECO_FROZEN_TOP and ECO_FROZEN_CANCEL name the frozen results,
# ECO_FROZEN_CANCEL_VIEWS the cancellation's views that the frozen top read,
# and ECO_LANE_RESULTS the ECO lane, by default all built by this checkout.
ECO_FROZEN_TOP ?= $(call results,cdm_top)
ECO_FROZEN_CANCEL ?= $(call results,cdm_cancel)
ECO_FROZEN_CANCEL_VIEWS ?= $(VIEWS_DIR)/cdm_cancel
ECO_LANE_RESULTS ?= $(ECO_RESULTS)
ECO_TOP := $(ECO)/cdm_top
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/cdm_top/eco
ECO_VIEWS := $(ECO)/views

.PHONY: eco-views eco-cdm_top eco-flat-timing eco-scan-shift eco-xcheck eco-metrics eco-routing-diff


# LANE VIEWS
# Written from the ECO lane as the frozen views were from the frozen lane, one
# session a corner. The cancellation's views are those of the frozen top.
eco_lane_view_inputs := $(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/6_final.spef \
  $(CURDIR)/constraints/cdm_lane.sdc $(CURDIR)/flow/cdm_top/views.tcl
eco_cancel_views := $(foreach corner,$(VIEW_CORNERS),$(ECO_FROZEN_CANCEL_VIEWS)/cdm_cancel_$(corner).lib) \
  $(ECO_FROZEN_CANCEL_VIEWS)/cdm_cancel.lef
eco_views := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/cdm_lane/cdm_lane_$(corner).lib) \
  $(ECO_VIEWS)/cdm_lane/cdm_lane.lef $(ECO_VIEWS)/cdm_cancel

eco-views: $(eco_views)

$(ECO_STAMPS)/views-cdm_lane: FORCE | $(ECO_LANE_RESULTS)/6_final.gds
	$(call eco_stamp_recipe,$(eco_lane_view_inputs))

$(ECO_VIEWS)/cdm_lane/cdm_lane_%.lib: $(ECO_STAMPS)/views-cdm_lane
	@mkdir -p $(@D)
	VIEW_ODB=$(ECO_LANE_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_LANE_RESULTS)/6_final.spef VIEW_TREE=1 \
	VIEW_SDC=$(CURDIR)/constraints/cdm_lane.sdc VIEW_CORNER=$* VIEW_DIR=$(@D) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_splash -threads $(ECO_CORES) $(CURDIR)/flow/cdm_top/views.tcl > $(@D)/cdm_lane_$*.log 2>&1

$(ECO_VIEWS)/cdm_lane/cdm_lane.lef: $(ECO_VIEWS)/cdm_lane/cdm_lane_slow.lib

$(ECO_VIEWS)/cdm_cancel: $(eco_cancel_views)
	@mkdir -p $(@D)
	ln -sfn $(ECO_FROZEN_CANCEL_VIEWS) $@

# FROZEN TOP
# The frozen routed and filled top is the start of the flow's final stage and
# of the frozen check, and its netlist the reference of the equivalence check.
# The ECO's 6_final.odb equals the frozen one byte for byte while the top
# itself is unchanged, and sign-off refuses a start that is the final layout
# itself, so the frozen check starts from 6_1_fill.odb.
eco_top_inputs := $(addprefix $(ECO_FROZEN_TOP)/,6_1_fill.odb 6_1_fill.sdc 1_2_yosys.v) \
  $(ECO_LANE_RESULTS)/6_final.gds $(ECO_FROZEN_CANCEL)/6_final.gds \
  $(filter %.lib %.lef,$(eco_views)) $(eco_cancel_views) \
  $(CURDIR)/flow/cdm_top/config.mk $(CURDIR)/flow/cdm_top/final_pre.tcl

$(ECO_STAMPS)/cdm_top: FORCE | $(ECO_FROZEN_TOP)/6_final.gds $(ECO_FROZEN_CANCEL)/6_final.gds $(eco_views)
	$(call eco_stamp_recipe,$(eco_top_inputs))

# FINAL STAGE
eco_top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/cdm_top/config.mk WORK_HOME=$(ECO_TOP) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE)' VIEWS=$(ECO_VIEWS) \
  ADDITIONAL_GDS='$(ECO_LANE_RESULTS)/6_final.gds $(ECO_FROZEN_CANCEL)/6_final.gds'

eco-cdm_top: $(ECO_TOP_RESULTS)/6_final.gds
$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_STAMPS)/cdm_top
	@mkdir -p $(@D)
	cp $(ECO_FROZEN_TOP)/6_1_fill.odb $(@D)/eco_0_frozen.odb
	cp $(ECO_FROZEN_TOP)/6_1_fill.odb $(ECO_FROZEN_TOP)/6_1_fill.sdc $(ECO_FROZEN_TOP)/1_2_yosys.v $(@D)
	$(eco_top_orfs) do-6_report do-gds

$(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.spef: $(ECO_TOP_RESULTS)/6_final.gds

# OWN CHECKS ON THE ECO
# The frozen checks' scripts, given the ECO's netlists, parasitics, databases
# and patched tree. Each leaves its results under build/eco.
eco_levels = cdm_top=$(ECO_TOP_RESULTS) cdm_lane=$(ECO_LANE_RESULTS) cdm_cancel=$(ECO_FROZEN_CANCEL)
eco_level_files = $(foreach level,$(eco_levels),$(2) $(level)/$(1))

eco-flat-timing: $(ECO_TOP_RESULTS)/6_final.gds
	bash scripts/flat_timing.sh --jobs $(FLAT_JOBS) $(call eco_level_files,6_final.v,--netlist) \
	  $(call eco_level_files,6_final.spef,--spef) $(ECO)/flat_timing

# The lane alone, then the top with both partitions inside it.
eco-scan-shift: $(ECO_TOP_RESULTS)/6_final.gds
	$(scan_shift) --work $(ECO)/scan_shift/cdm_lane cdm_lane $(ECO_LANE_RESULTS)/6_final.v
	$(scan_shift) --work $(ECO)/scan_shift/cdm_top cdm_top $(ECO_TOP_RESULTS)/6_final.v \
	  $(ECO_LANE_RESULTS)/6_final.v $(ECO_FROZEN_CANCEL)/6_final.v

eco-xcheck: $(ECO_TREE)/.stamp
	@mkdir -p $(ECO)/xcheck
	bash scripts/xcheck.sh $(ECO_TREE) > $(ECO)/xcheck/xcheck.log 2>&1; \
	status=$$?; cat $(ECO)/xcheck/xcheck.log; exit $$status

# The frozen lane's routing that the ECO kept: the nets of the two DEF files,
# wire for wire.
eco-routing-diff: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO)/routing_diff
	$(PYTHON) scripts/routing_diff.py $(ECO_FROZEN)/6_final.def $(ECO_RESULTS)/6_final.def \
	  --changed $(ECO)/routing_diff/changed_nets.txt > $(ECO)/routing_diff/summary.txt 2>&1; \
	status=$$?; cat $(ECO)/routing_diff/summary.txt; exit $$status

ECO_METRICS_BENCH ?= $(SIGNOFF_RUNS)/cdm_top_eco/bench/run.test=workload.log
eco-metrics: $(ECO_TOP_RESULTS)/6_final.gds
	$(PYTHON) scripts/metrics.py --bench '$(ECO_METRICS_BENCH)' $(call eco_level_files,6_final.odb,--odb) \
	  --out $(ECO)/metrics

# PICTURES
# The finished ECO levels for the run records, as report-final-LEVEL draws
# the frozen ones. The ECO ends with the flow's final report, which reads
# 6_1_fill.sdc and writes no 6_final.sdc, so the picture's session is given
# a copy of the one that it read.
.PHONY: report-final-cdm_lane_eco report-final-cdm_top_eco
report-final-cdm_lane_eco: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call report_final,$(eco_orfs),$(ECO_LANE)/reports/final,cdm_lane_eco)

report-final-cdm_top_eco: $(ECO_TOP_RESULTS)/6_final.gds
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(call report_final,$(eco_top_orfs),$(ECO_TOP)/reports/final,cdm_top_eco)
