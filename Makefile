FLOW_HOME ?= /opt/orfs/flow
# Threads of each flow run. A level may have its own count (NUM_CORES_cdm_cancel
# = 8, say); results repeat exactly only at the same count.
NUM_CORES ?= 6
VARIANT ?= base
PYTHON ?= /usr/bin/python3

BUILD := $(CURDIR)/build/flow
space := $(subst ,, )
comma := ,
LEVELS := cdm_lane cdm_cancel $(if $(wildcard flow/cdm_top/config.mk),cdm_top)
STAGES := synth floorplan place cts route finish

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list is
# given on the command line. DFFHQx4 and the other registers named here have
# no SDFH twin, and the scan swap needs one for every register.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*

# ABC maps to SLVT wherever it is fastest, which gave 41% of the lane's cells
# against a limit of 32%. Synthesis therefore maps to LVT and RVT only, and
# the repair steps bring in SLVT where a path needs it.
synth_dont_use := $(DONT_USE) *_ASAP7_75t_SL

.PHONY: all $(LEVELS) FORCE
all: $(addprefix place-,$(LEVELS))

# ORFS CALLS
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(or $(NUM_CORES_$(1)),$(NUM_CORES)) DONT_USE_CELLS='$(or $(2),$(DONT_USE))'
results = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)
stamps = $(BUILD)/$(1)/stamps/$(VARIANT)

# Stamps that change only with their content
include mk/stamp.mk

# STAGE SETTINGS
# A stage reruns when the content of its inputs changes, never for a date: the
# checkout is laid anew for every session. Each stamp holds a hash of the
# stage's settings as ORFS resolves them (its variables in ORFS' own table,
# plus those below) and a hash of the content of every file that they name
# outside the ORFS installation: RTL, SDC and hook scripts.
stage_variables_script := import sys, yaml; \
  table = yaml.safe_load(open(sys.argv[1])); \
  excluded = sys.argv[2].split(",") + ["NUM_CORES"]; \
  stages = sys.argv[3:] + ["All stages"]; \
  print(" ".join(name for name, entry in table.items() \
    if set(entry.get("stages", [])) & set(stages) and name not in excluded))

COMMON_VARIABLES := DESIGN_NAME PLATFORM CORNER CORNERS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES \
  TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS DONT_USE_CELLS LAYER_PARASITICS_FILE
# The SDC has a stamp of its own, so that a new constraint reloads the netlist
# with it instead of synthesizing again.
synth_orfs_stages := synth
synth_excluded := SDC_FILE
constraints_variables := SDC_FILE
floorplan_orfs_stages := floorplan
floorplan_variables := FLOORPLAN_PROCS_TCL SCAN_FLOP_FLAVOUR
place_orfs_stages := place
place_variables := SCAN_CHAINS SCAN_STITCH_TCL SCAN_CHAIN_TCL SLEW_MARGIN OUTPUT_BUFFER_DISTANCE
cts_orfs_stages := cts
cts_variables := LEVEL_SDC SLEW_MARGIN MACRO_CLOCK_BUFFERS MACRO_CLOCK_ADVANCE FAR_SINK_DISTANCE SCAN_CHAINS SCAN_CHAIN_TCL SCAN_ORDER_CHAINS REGISTER_SWAP_SLACK
route_orfs_stages := grt route
route_variables := SLEW_MARGIN LEVEL_SDC POWER_RECOVERY_SLACK POWER_RECOVERY_CANDIDATE POWER_RECOVERY_TOLERANCE POWER_RECOVERY_TIMING_TCL POWER_RECOVERY_ROUNDS
finish_orfs_stages := final

# Stamp of one stage. Its settings, too, go through a temporary file of each
# make's own.
define stamp_recipe
	@mkdir -p $(@D)
	@variables="$$($(PYTHON) -c '$(stage_variables_script)' $(FLOW_HOME)/scripts/variables.yaml \
	  '$(subst $(space),$(comma),$($(2)_excluded))' $($(2)_orfs_stages)) \
	  $(if $($(2)_orfs_stages),$(COMMON_VARIABLES)) $($(2)_variables) $($(1)_$(2)_variables)"; \
	settings=$$(mktemp $@.settings.XXXXXX); \
	$(call orfs,$(1),$($(2)_dont_use)) $$(printf 'print-%s ' $$variables) > $$settings; \
	files=$$(tr ' \t' '\n\n' < $$settings | grep '^/' | grep -v '^$(FLOW_HOME)' | sort -u | \
	  while read file; do if [ -f "$$file" ]; then echo "$$file"; fi; done); \
	{ echo "settings $$(sed 's|$(CURDIR)|.|g' $$settings | sha256sum | cut -d' ' -f1)"; \
	  echo "files $$(echo $$files | sed 's|$(CURDIR)|.|g' | sha256sum | cut -d' ' -f1)"; \
	  echo "content $$(cat /dev/null $$files | sha256sum | cut -d' ' -f1)"; } | $(call update_stamp,$(1) $(2)); \
	mv $$settings $@.settings
endef

# Picture of a finished level, runs/$(3)-final.png, from the results of the
# ORFS call $(1), with its full-size copy under the report folder $(2).
report_final = QT_QPA_PLATFORM=offscreen $(1) REPORT_DIR=$(2) \
  REPORT_PNG=$(CURDIR)/runs/$(3)-final.png RUN_SCRIPT=$(CURDIR)/flow/common/report_final.tcl run

# LEVEL RULES
define level_rules
.PHONY: $(addsuffix -$(1),$(STAGES)) report-place-$(1) report-final-$(1) check-$(1)
$(1): finish-$(1)

$(BUILD)/$(1)/scratch.sdc:
	@mkdir -p $$(@D)
	printf '%s\n' 'create_clock -name clk -period 943 [get_ports clk]' \
	  'set_clock_uncertainty -setup 28 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 8 [get_clocks clk]' \
	  'set_timing_derate -early 0.95' 'set_timing_derate -late 1.05' > $$@

$(foreach stage,$(STAGES) constraints,$(stamps)/$(stage)): $(stamps)/%: FORCE | $(BUILD)/$(1)/scratch.sdc
	$$(call stamp_recipe,$(1),$$*)

synth-$(1): $(call results,$(1))/1_synth.odb
$(call results,$(1))/1_2_yosys.v: $(stamps)/synth
	$(call orfs,$(1),$(synth_dont_use)) do-yosys-canonicalize do-yosys

$(call results,$(1))/1_synth.odb: $(call results,$(1))/1_2_yosys.v $(stamps)/constraints
	cp $$$$($(call orfs,$(1)) print-SDC_FILE | sed -n 's/^SDC_FILE: //p') $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth

floorplan-$(1): $(call results,$(1))/2_floorplan.odb
$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_synth.odb $(stamps)/floorplan
	$(call orfs,$(1)) do-floorplan

place-$(1): $(call results,$(1))/3_place.odb
$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb $(stamps)/place
	$(call orfs,$(1)) do-place

cts-$(1): $(call results,$(1))/4_cts.odb
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb $(stamps)/cts
	$(call orfs,$(1)) do-cts

route-$(1): $(call results,$(1))/5_route.odb
$(call results,$(1))/5_route.odb: $(call results,$(1))/4_cts.odb $(stamps)/route
	$(call orfs,$(1)) do-route

finish-$(1): $(call results,$(1))/6_final.gds
$(call results,$(1))/6_final.gds: $(call results,$(1))/5_route.odb $(stamps)/finish
	$(call orfs,$(1)) do-finish do-gds

# The final database comes with the GDS, so that a parallel make waits for both.
$(call results,$(1))/6_final.odb: $(call results,$(1))/6_final.gds

# Timing, congestion and a picture of the placed level
report-place-$(1): $(call results,$(1))/3_place.odb
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) REPORT_DIR=$(BUILD)/$(1)/reports/place \
	  REPORT_PNG=$(CURDIR)/runs/$(1)-place.png RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl run

# Picture of the finished level for the run records
report-final-$(1): $(call results,$(1))/6_final.gds
	$(call report_final,$(call orfs,$(1)),$(BUILD)/$(1)/reports/final,$(1))

check-$(1): $(call results,$(1))/3_place.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$$<
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))


FORCE:

# The top level's own rules (partition views, pin order)
-include flow/cdm_top/top.mk

# The test command
include mk/check.mk

# Own checks on the finished levels, and the whole sign-off
include mk/coverage.mk mk/scan.mk mk/flat.mk mk/metrics.mk mk/signoff.mk

# Hand-off views of every level and the integration notes' pin table
include mk/handoff.mk

# The lane ECO on the frozen routed lane
include mk/eco.mk

# The memory supply pads' stage: its comparison and the rule deck on its vias
include mk/pads.mk

# Cells by origin, clock trees and power of every finished level
include mk/census.mk

# Outlines, pins and macros of the final DEFs against release 1.1's
include mk/outline.mk
