# FLAT TIMING
# Both levels flat, with each level's extracted parasitics, in every mode and
# corner. The script exits with 1 on a timing miss and with 2 when it could
# not run, and leaves the word pass, miss or error in $(FLAT_TIMING)/status.
FLAT_TIMING ?= $(CURDIR)/build/flat_timing
FLAT_JOBS ?= 2

.PHONY: flat-timing
flat-timing: $(foreach level,cdm_lane cdm_cancel cdm_top,$(call results,$(level))/6_final.gds)
	bash scripts/flat_timing.sh --variant $(VARIANT) --jobs $(FLAT_JOBS) $(FLAT_TIMING)
