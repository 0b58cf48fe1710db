# CI CHECKS
# make check is the test command of the README and of .ci/run. Each stage
# fails on its own: a missing tool, file or report stops the build.

CHECK := $(CURDIR)/build/check
SIGNOFF_CORES ?= 6
FUNCTION_CHECKS ?= lock,design,bench

.PHONY: check check-model check-xcheck check-function check-eco-function check-mutants check-coverage check-early check-floorplan check-views check-uncertainty \
  check-outline

check: check-model check-xcheck check-function check-eco-function check-mutants check-coverage check-early check-floorplan check-uncertainty check-views \
  check-outline
	@echo "check: every stage passed"

check-model:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check

check-xcheck:
	bash scripts/xcheck.sh

# Lock, design and bench at every level, each in its own folder.
check-function:
	set -e; for level in cdm_top cdm_lane cdm_cancel; do \
	  signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CHECK)/$$level.function; \
	done

# The ECO's configurations read their RTL, bench and model from the patched tree.
check-eco-function: eco-tree
	set -e; for level in cdm_top_eco cdm_lane_eco; do \
	  signoff run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CHECK)/$$level.function; \
	done

# The partitions' benches are the top's, so one draw at the top covers the RTL of all levels.
check-mutants:
	signoff run signoff/cdm_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(CHECK)/cdm_top.mutants

# The lane goes through global placement, the other levels are judged on their netlists.
# Line and branch coverage of every level (mk/coverage.mk)
check-coverage: coverage

# The top is synthesized without views, as its own early variant.
EARLY_TOP_NETLIST := $(BUILD)/cdm_top/results/asap7/cdm_top/early/1_2_yosys.v

check-early: place-cdm_lane $(call results,cdm_cancel)/1_2_yosys.v
	$(MAKE) --no-print-directory VARIANT=early VIEWS=$(CHECK)/no-views $(EARLY_TOP_NETLIST)
	signoff run signoff/cdm_lane.toml --early $(call results,cdm_lane)/3_place.odb --out $(CHECK)/cdm_lane.early
	signoff run signoff/cdm_cancel.toml --early $(call results,cdm_cancel)/1_2_yosys.v --out $(CHECK)/cdm_cancel.early
	signoff run signoff/cdm_top.toml --early $(EARLY_TOP_NETLIST) --out $(CHECK)/cdm_top.early

check-floorplan: check-cdm_lane

# The outline comparison on a hand-made pair: changed.def moves one pin and
# turns one macro of unchanged.def, and both must be named.
OUTLINE_CASE := tests/cases/outline
check-outline:
	@mkdir -p $(CHECK)/outline
	$(PYTHON) scripts/def_outline.py compare $(OUTLINE_CASE)/unchanged.def $(OUTLINE_CASE)/reference.txt
	@$(PYTHON) scripts/def_outline.py compare $(OUTLINE_CASE)/changed.def $(OUTLINE_CASE)/reference.txt \
	  > $(CHECK)/outline/changed.txt; status=$$?; cat $(CHECK)/outline/changed.txt; \
	test $$status = 1 || { echo "check-outline: changed.def gave exit status $$status, not 1"; exit 1; }; \
	grep -q '^pin data_in\[0\]: placed ' $(CHECK)/outline/changed.txt || \
	  { echo "check-outline: the moved pin data_in[0] is not named"; exit 1; }; \
	grep -q '^macro u_delay/u_macro: orientation ' $(CHECK)/outline/changed.txt || \
	  { echo "check-outline: the turned macro u_delay/u_macro is not named"; exit 1; }
	@echo "check-outline: changed.def fails on the moved pin and the turned macro, unchanged.def passes"

# Clock tree paths of the views. The hand-made case has a leaf macro with its
# own tree behind a short wire and a register behind six buffers:
# write_timing_model alone gives it a max below its min, and the hand-off's
# rewrite must not. The committed views must pass as they stand.
VIEW_CASE := tests/cases/views
check-views:
	@mkdir -p $(CHECK)/views
	VIEW_CASE_OUT=$(CHECK)/views PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  sta -no_splash -exit $(VIEW_CASE)/run.tcl > $(CHECK)/views/run.log 2>&1 || { cat $(CHECK)/views/run.log; exit 1; }
	@$(PYTHON) scripts/check_clock_tree_paths.py $(CHECK)/views/written.lib; status=$$?; \
	test $$status = 1 || { echo "check-views: the view as written gave exit status $$status, not 1"; exit 1; }
	$(PYTHON) scripts/check_clock_tree_paths.py $(CHECK)/views/rewritten.lib
	$(PYTHON) scripts/check_clock_tree_paths.py views/*/*.lib

# Uncertainty of pins, cells and ports in the flow's reading of each level's
# SDC, on the netlists that check-early synthesizes. The hand-made pair gives
# one capture pin a hold figure alone (must fail) and both figures (must pass).
UNCERTAINTY_CASE := tests/cases/uncertainty
check_uncertainty = CHECK_NETLIST=$(1) CHECK_DESIGN=$(2) CHECK_SDC=$(3) CHECK_OUT=$(CHECK)/uncertainty/$(4).sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 sta -no_splash -exit scripts/check_uncertainty.tcl \
  > $(CHECK)/uncertainty/$(4).log 2>&1; status=$$?; grep -v '^Warning' $(CHECK)/uncertainty/$(4).log | tail -n 12
check-uncertainty: check-early
	@mkdir -p $(CHECK)/uncertainty
	@$(call check_uncertainty,$(UNCERTAINTY_CASE)/block.v,block,$(UNCERTAINTY_CASE)/pin_hold_only.sdc,pin_hold_only); \
	test $$status = 1 || { echo "check-uncertainty: pin_hold_only.sdc gave exit status $$status, not 1"; exit 1; }
	@$(call check_uncertainty,$(UNCERTAINTY_CASE)/block.v,block,$(UNCERTAINTY_CASE)/pin_both.sdc,pin_both); exit $$status
	@$(call check_uncertainty,$(call results,cdm_lane)/1_2_yosys.v,cdm_lane,constraints/cdm_lane.sdc,cdm_lane); exit $$status
	@$(call check_uncertainty,$(call results,cdm_cancel)/1_2_yosys.v,cdm_cancel,constraints/cdm_cancel.sdc,cdm_cancel); exit $$status
	@$(call check_uncertainty,$(EARLY_TOP_NETLIST),cdm_top,constraints/cdm_top.sdc,cdm_top); exit $$status
