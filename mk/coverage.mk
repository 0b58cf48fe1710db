# COVERAGE
# Line and branch coverage comes from the sign-off's own coverage check, run once for each
# level. The top's configuration plays every bench run over the RTL of all levels, and a
# partition's configuration plays the runs that its design file lists. A level below its
# limits, a failing build or run, or a report that cannot be read fails the check and so the
# target. Levels are independent, so make -j3 runs them side by side.
COVERAGE := $(CURDIR)/build/coverage
COVERAGE_LEVELS ?= cdm_top cdm_lane cdm_cancel
COVERAGE_CORES ?= 1

.PHONY: coverage $(addprefix coverage-,$(COVERAGE_LEVELS))

coverage: $(addprefix coverage-,$(COVERAGE_LEVELS))
	@echo "coverage: every level passed"

# Annotated sources beside the sign-off's report, read from the counts of its own runs
$(addprefix coverage-,$(COVERAGE_LEVELS)): coverage-%:
	signoff run signoff/$*.toml --only coverage -v -j $(COVERAGE_CORES) --out $(COVERAGE)/$*
	verilator_coverage --annotate-all --annotate $(COVERAGE)/$*/annotated \
	  $(COVERAGE)/$*/coverage/line0/*.dat > $(COVERAGE)/$*/annotated.log
