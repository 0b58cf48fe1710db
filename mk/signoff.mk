# SIGN-OFF
# make signoff builds every level to its GDS, runs the sign-off of each
# level with --record, then the project's own checks on the results. Each step
# runs even when one before it failed, and the target fails at the end if any
# did. A level whose misses are all in signoff/pending counts as run (OPEN).
SIGNOFF_RUNS := $(CURDIR)/build/signoff
SIGNOFF_LEVELS := cdm_lane cdm_cancel cdm_top
SIGNOFF_STEPS := $(addprefix signoff-,$(SIGNOFF_LEVELS)) scan-shift flat-timing metrics check-xcheck

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff: $(addprefix finish-,$(SIGNOFF_LEVELS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step ran and passed"

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/$*
