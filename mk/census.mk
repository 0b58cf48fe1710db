# CENSUS
# Cells by origin, hold buffers by what they serve, clock trees, insertion
# delay and power of every finished level (scripts/census.py), written to
# CENSUS_OUT and beside it as JSON. BUILD on the command line names a whole
# build folder, for example a release's, in place of this checkout's build/;
# the Makefile's own BUILD is its flow folder, so the census keeps its own.
CENSUS_BUILD ?= $(if $(filter command line,$(origin BUILD)),$(BUILD),$(CURDIR)/build)
CENSUS_LEVELS ?= cdm_lane cdm_cancel cdm_top cdm_lane_eco cdm_top_eco
CENSUS_OUT ?= $(or $(OUT),$(CENSUS_BUILD)/census/census.txt)
CENSUS_JOBS ?= 2
CENSUS_THREADS ?= 2

.PHONY: census
census:
	$(PYTHON) scripts/census.py --build $(CENSUS_BUILD) --levels '$(CENSUS_LEVELS)' --out $(CENSUS_OUT) \
	  --jobs $(CENSUS_JOBS) --threads $(CENSUS_THREADS) --flow-home $(FLOW_HOME)
