# SIGN-OFF
# make signoff builds every level to its GDS, runs the sign-off of each level
# with --record, then the project's own checks on the results. Steps run side
# by side as soon as their inputs are built (SIGNOFF_JOBS at a time): a
# partition's sign-off runs while the top is built. Each step runs even when
# one before it failed, and the target fails at the end if any step failed or
# did not run. A level whose misses are all in signoff/pending counts as run
# (OPEN). SIGNOFF_CORES_cdm_top, say, gives one level's run its own thread
# count; the top's runs after the partitions', so it can take the most. The
# ECO database follows the frozen one: the lane ECO starts once the frozen
# lane is routed, the top ECO once the frozen top and the lane ECO are, and
# each gets the same sign-off and own checks as the frozen levels.
SIGNOFF_RUNS := $(CURDIR)/build/signoff
SIGNOFF_LEVELS := cdm_lane cdm_cancel cdm_top cdm_lane_eco cdm_top_eco
# SIGNOFF_RELEASE=1 adds a run under the release bars for each level, beside
# its --record run, since signoff records in no release run. Each writes its
# own folder under build/signoff/release.
SIGNOFF_RELEASE ?=
SIGNOFF_STEPS := $(addprefix signoff-,$(SIGNOFF_LEVELS)) scan-shift flat-timing metrics check-xcheck \
  pads-diff pad-rules eco-scan-shift eco-flat-timing eco-metrics eco-xcheck eco-routing-diff \
  outline-check $(if $(SIGNOFF_RELEASE),$(addprefix release-,$(SIGNOFF_LEVELS)))
SIGNOFF_STEP_TARGETS := $(addprefix step-,$(SIGNOFF_STEPS))
SIGNOFF_STATUS := $(SIGNOFF_RUNS)/steps
SIGNOFF_JOBS ?= 3

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix release-,$(SIGNOFF_LEVELS)) \
  $(SIGNOFF_STEP_TARGETS)

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	-@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_STEP_TARGETS)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "not run"); \
	  echo "signoff: $$step: exit status $$status"; \
	  if [ "$$status" != 0 ]; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step ran and passed"

# Each step keeps the exit status of its own make in SIGNOFF_STATUS (2 for any
# failure) and succeeds, so that the steps after it still run. A step whose
# inputs failed to build has none.
step-signoff-cdm_lane step-release-cdm_lane: finish-cdm_lane
step-signoff-cdm_cancel step-release-cdm_cancel: finish-cdm_cancel
# The top's sign-off reads the partitions' views at every corner, and the
# flow builds only the slow and fast ones. It also takes the partitions' power
# and results from their own runs, which empty their folders while they run.
step-signoff-cdm_top step-release-cdm_top: finish-cdm_top partition-views step-signoff-cdm_lane \
  step-signoff-cdm_cancel
step-scan-shift step-flat-timing step-pads-diff: $(addprefix finish-,cdm_lane cdm_cancel cdm_top)
step-pad-rules: finish-cdm_lane
step-metrics: step-signoff-cdm_top
# The ECO levels' sign-off compares the committed hand-off views with the
# ones built from their databases.
step-signoff-cdm_lane_eco step-release-cdm_lane_eco: eco-cdm_lane views-eco-cdm_lane
step-signoff-cdm_top_eco step-release-cdm_top_eco: eco-cdm_top views-eco-cdm_top step-signoff-cdm_lane_eco \
  step-signoff-cdm_cancel
step-eco-scan-shift step-eco-flat-timing: eco-cdm_top
step-eco-metrics: step-signoff-cdm_top_eco
step-eco-xcheck: eco-tree
step-eco-routing-diff: eco-cdm_lane
# The outline check reads the final DEF of every level of both databases.
step-outline-check: $(addprefix finish-,cdm_lane cdm_cancel cdm_top) eco-cdm_lane eco-cdm_top
$(SIGNOFF_STEP_TARGETS): step-%:
	@mkdir -p $(SIGNOFF_STATUS)
	@if $(MAKE) --no-print-directory $*; then echo 0 > $(SIGNOFF_STATUS)/$*; \
	else echo $$? > $(SIGNOFF_STATUS)/$*; fi

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --record -j $(or $(SIGNOFF_CORES_$*),$(SIGNOFF_CORES)) --out $(SIGNOFF_RUNS)/$*

$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	signoff run signoff/$*.toml --release -j $(or $(SIGNOFF_CORES_$*),$(SIGNOFF_CORES)) \
	  --out $(SIGNOFF_RUNS)/release/$*
