export DESIGN_NAME = cdm_cancel
export DESIGN_NICKNAME = cdm_cancel

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RTL_DIR = cancel
MACROS = fakeregfile_128x64

include $(REPO)/flow/common/settings.mk

# FLOORPLAN
# Outline and core from the first synthesis, see the floorplan document.
export DIE_AREA = 0 0 146.016 90.18
export CORE_AREA = 1.08 1.08 144.936 89.1

export FOOTPRINT_TCL = $(REPO)/flow/cdm_cancel/pins.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/cdm_cancel/macros.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64
export SCAN_CHAINS = 2

# Output buffers farther than this from their pins move next to them
# (resize_post.tcl), as in the lane. With the top's loads and 150 ps at the
# pins, smp_chirp[1] reached 159 ps at SS from a BUFx2 37 um from its pin.
export OUTPUT_BUFFER_DISTANCE = 20

# CLOCK TREE
# Each macro's clock pins get a leaf buffer of their own (cts_post.tcl).
export MACRO_CLOCK_BUFFERS = 1

# The register files' clock buffers hang two levels above their leaves, as in
# the lane, and registers with setup to spare become RVT (cts_post.tcl). The
# first tree took 3,450 hold buffers with neither and 1,888 with both.
export MACRO_CLOCK_ADVANCE = 2
export REGISTER_SWAP_SLACK = 40

# Hold inside the partition reads worse in flat timing than alone (top-14:
# a scan link at +2.6 ps alone and -0.1 ps flat, against the flow's margin
# of 10), so the cancellation repairs to 15. At 20 the repair after the tree
# stalled at -59 ps on a register file's write data and gave up at -15 ps.
export HOLD_SLACK_MARGIN = 15
