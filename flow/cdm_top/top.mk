# PARTITION VIEWS
# The top reads each partition as a LEF and one Liberty file a corner, each
# corner written in a session of its own. VIEW_STAGE names the partitions'
# database: 6_final once they are routed, 3_place for a first look at the top.
VIEW_STAGE ?= 6_final
VIEW_CORNERS := slow typical fast
VIEWS_DIR := $(CURDIR)/build/views
view_tree = $(if $(filter 4_% 5_% 6_%,$(VIEW_STAGE)),1,0)

define view_rules
.PHONY: views-$(1)
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib)

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(call results,$(1))/$(VIEW_STAGE).odb \
    $(CURDIR)/constraints/$(1).sdc $(CURDIR)/flow/cdm_top/views.tcl
	@mkdir -p $$(@D)
	VIEW_ODB=$$< VIEW_SPEF=$$(wildcard $(call results,$(1))/$(VIEW_STAGE).spef) \
	VIEW_TREE=$(view_tree) VIEW_SDC=$(CURDIR)/constraints/$(1).sdc VIEW_CORNER=$$* \
	VIEW_DIR=$$(@D) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_splash -threads $(NUM_CORES) $(CURDIR)/flow/cdm_top/views.tcl > $$(@D)/$(1)_$$*.log 2>&1

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/$(1)_slow.lib
endef
$(foreach partition,cdm_lane cdm_cancel,$(eval $(call view_rules,$(partition))))

# TOP
# Reading the top's netlist into a database needs the partitions' LEF, and
# the floorplan needs their views. Yosys can run without them (the early
# variant that make check synthesizes), but the top's settings name the
# files that each stage reads, and those differ once the views exist. A top
# whose stamps were taken before the views was therefore built a second time
# by the next make. Outside the early variant, every stamp of the top, and
# so every stage, waits for the views. The pin order is generated from the
# top's RTL and committed; pin-order rewrites it.
TOP_VIEWS := $(foreach partition,cdm_lane cdm_cancel,\
  $(VIEWS_DIR)/$(partition)/$(partition).lef $(VIEWS_DIR)/$(partition)/$(partition)_slow.lib \
  $(VIEWS_DIR)/$(partition)/$(partition)_fast.lib)
$(call results,cdm_top)/1_synth.odb $(call results,cdm_top)/2_floorplan.odb: $(TOP_VIEWS)
ifneq ($(VARIANT),early)
$(foreach stage,$(STAGES) constraints,$(call stamps,cdm_top)/$(stage)): $(TOP_VIEWS)
endif

.PHONY: partition-views pin-order
partition-views: views-cdm_lane views-cdm_cancel

pin-order:
	$(PYTHON) flow/cdm_top/pin_order.py --rtl rtl/top/cdm_top.sv --out flow/cdm_top/pin_order.txt


# The top's floorplan also reads these files, so that their content joins the
# floorplan stage's stamp.
floorplan_variables += TOP_PLAN_TCL PIN_ORDER
cdm_top_cts_variables := CLOCK_BALANCE_TCL CLOCK_TRUNK_TCL CTS_PRE_COMMON_TCL CLOCK_TRUNK_BUFFER CLOCK_TRUNK_STEP CLOCK_TRUNK_REGISTER_STAGES CLOCK_TRUNK_AXI_STAGES \
  CLOCK_TRUNK_LANE_STAGES CLOCK_TRUNK_WEST_X CLOCK_TRUNK_WEST_STAGES VIEW_MARGIN_TCL VIEW_SETUP_MARGIN
cdm_top_route_variables := VIEW_MARGIN_TCL VIEW_SETUP_MARGIN POWER_RECOVERY_COMMON_TCL

# BUMPS
# The supply sources of the top's drop analysis, generated from its grid and
# committed with the sign-off configuration.
.PHONY: bumps
bumps: $(call results,cdm_top)/2_floorplan.odb
	BUMPS_ODB=$< BUMPS_OUT=signoff/cdm_top.bumps.toml openroad -exit -no_splash flow/cdm_top/bumps.tcl
