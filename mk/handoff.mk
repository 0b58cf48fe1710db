# HAND-OFF VIEWS
# make views writes the partitions' views that the top reads (build/views),
# then the hand-off set of every level of both databases: the frozen one
# under build/handoff/frozen/LEVEL/ and the ECO one under
# build/handoff/eco/LEVEL/. A set is the GDS, netlist, abstract LEF, Liberty
# and SPEF at the slow, typical and fast corners, and the SDC of each mode.
# make views-frozen and make views-eco write one database's sets. Each
# Liberty corner is written in a session of its own. Sessions run side by
# side under make -j, HANDOFF_THREADS threads each.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_LEVELS := cdm_lane cdm_cancel cdm_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1

# RESULTS
# The routed results of each level in each database. Any of them may be
# given on the command line, for example HANDOFF_eco_cdm_top=path/to/results,
# a folder that holds 6_final.odb, 6_final.gds and 6_final.v. The ECO leaves
# the cancellation partition as it is.
HANDOFF_frozen_cdm_lane ?= $(call results,cdm_lane)
HANDOFF_frozen_cdm_cancel ?= $(call results,cdm_cancel)
HANDOFF_frozen_cdm_top ?= $(call results,cdm_top)
HANDOFF_eco_cdm_lane ?= $(CURDIR)/build/eco/cdm_lane/results/asap7/cdm_lane/eco
HANDOFF_eco_cdm_cancel ?= $(HANDOFF_frozen_cdm_cancel)
HANDOFF_eco_cdm_top ?= $(CURDIR)/build/eco/cdm_top/results/asap7/cdm_top/eco

# CONSTRAINTS OF THE TIMING VIEWS
# The partitions' views are written as the ones that the top reads, from
# the flow's constraints with the scan enable free. The top's view models
# its functional mode.
handoff_view_sdc_cdm_lane := constraints/cdm_lane.sdc
handoff_view_sdc_cdm_cancel := constraints/cdm_cancel.sdc
handoff_view_sdc_cdm_top := constraints/cdm_top.func.sdc

# The top reads its partitions' hand-off views of the same database.
handoff_partitions = $(if $(filter cdm_top,$(2)),$(HANDOFF)/$(1)/cdm_lane/cdm_lane $(HANDOFF)/$(1)/cdm_cancel/cdm_cancel)

# Environment of a session on level $(2) of database $(1)
handoff_session = HANDOFF_ODB=$(HANDOFF_$(1)_$(2))/6_final.odb HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) \
  HANDOFF_PARTITIONS='$(call handoff_partitions,$(1),$(2))' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

define handoff_rules
.PHONY: views-$(1)-$(2)
views-$(1)-$(2): $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# GDS and netlist as the flow wrote them
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_$(1)_$(2))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF_$(1)_$(2))/6_final.gds
	@mkdir -p $$(@D)
	cp $$(<D)/6_final.v $$@

# SPEF, Liberty and, at the slow corner, LEF
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(HANDOFF_$(1)_$(2))/6_final.gds $(wildcard constraints/$(2)*.sdc) \
    flow/handoff/views.tcl flow/handoff/libraries.tcl flow/handoff/clock_tree_paths.tcl \
    scripts/check_clock_tree_paths.py $(addsuffix _%.lib,$(call handoff_partitions,$(1),$(2)))
	@mkdir -p $$(@D)/logs
	$(call handoff_session,$(1),$(2)) HANDOFF_CORNER=$$* HANDOFF_SDC=$(CURDIR)/$(handoff_view_sdc_$(2)) \
	  openroad -exit -no_splash -threads $(HANDOFF_THREADS) flow/handoff/views.tcl > $$(@D)/logs/$(2)_$$*.log 2>&1
	$(PYTHON) scripts/check_clock_tree_paths.py $$@ || { mv $$@ $$@.failed; exit 1; }

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(HANDOFF)/$(1)/$(2)/$(2)_%.lib ;

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF)/$(1)/$(2)/$(2)_slow.lib ;

# SDC of each mode
$(HANDOFF)/$(1)/$(2)/$(2).%.sdc: constraints/$(2).%.sdc $(wildcard constraints/$(2)*.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).lib) flow/handoff/sdc.tcl
	@mkdir -p $$(@D)/logs
	$(call handoff_session,$(1),$(2)) HANDOFF_MODE_SDC=$(CURDIR)/$$< HANDOFF_OUT=$$@ \
	  openroad -exit -no_splash -threads $(HANDOFF_THREADS) flow/handoff/sdc.tcl > $$(@D)/logs/$(2).$$*.log 2>&1
endef
$(foreach database,frozen eco,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(database),$(level)))))

.PHONY: views views-frozen views-eco
views: partition-views views-frozen views-eco
views-frozen: $(addprefix views-frozen-,$(HANDOFF_LEVELS))
views-eco: $(addprefix views-eco-,$(HANDOFF_LEVELS))

# PIN TABLE
# The integration notes' table of the top's pins, from the order file that
# the pin script reads.
.PHONY: pin-table
pin-table:
	$(PYTHON) flow/cdm_top/pin_table.py --order flow/cdm_top/pin_order.txt --out doc/pin_order.rst

# CLOCK INSERTION TABLE
# The integration notes' table of clock insertion, from the committed ECO
# top views and the ECO database's flat timing in this build.
# INSERTION_SOURCE names the run and commit that made that flat timing.
INSERTION_FLAT ?= $(CURDIR)/build/eco/flat_timing
.PHONY: insertion-table
insertion-table:
	@test -n "$(INSERTION_SOURCE)" || { echo "insertion-table: give INSERTION_SOURCE, the run and commit of the flat timing"; exit 1; }
	$(PYTHON) scripts/clock_insertion.py --views views/cdm_top_eco --flat $(INSERTION_FLAT) \
	  --source "$(INSERTION_SOURCE)" --out doc/clock_insertion.rst
