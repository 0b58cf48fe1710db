# SCAN SHIFT
# Shifts a random pattern through every chain of a level's final netlist.
# The top runs with the partitions' final netlists inside it. A missing
# netlist fails the run, so finish the levels first. SCAN_SHIFT_ARGS passes
# options, for example --break sim.
SCAN_LEVELS := cdm_lane cdm_cancel cdm_top
SCAN_SHIFT_ARGS ?=
scan_shift = FLOW_HOME=$(FLOW_HOME) VARIANT=$(VARIANT) bash scripts/scan_shift.sh $(SCAN_SHIFT_ARGS)

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS))

# One level after another, since each build takes two threads.
scan-shift:
	set -e; for level in $(SCAN_LEVELS); do $(scan_shift) $$level; done

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	$(scan_shift) $*
