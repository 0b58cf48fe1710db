export DESIGN_NAME = cdm_lane
export DESIGN_NICKNAME = cdm_lane

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RTL_DIR = lane
MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

include $(REPO)/flow/common/settings.mk

# FLOORPLAN
# Outline and core from the first synthesis, see the floorplan document.
export DIE_AREA = 0 0 96.768 191.16
export CORE_AREA = 1.08 1.08 95.688 190.08

export FOOTPRINT_TCL = $(REPO)/flow/cdm_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(REPO)/flow/cdm_lane/macros.tcl

# The lane repairs hold to 20 ps (below). A scan link between two LVT
# registers on one leaf holds only about 20 ps at FF, so nearly every link
# took a hold buffer. RVT registers hold about 31 ps there, for about 11 ps
# of setup at SS.
export SCAN_FLOP_FLAVOUR = R

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 2

# CLOCK TREE
# Each macro's clock pins get a leaf buffer of their own (cts_post.tcl).
export MACRO_CLOCK_BUFFERS = 1

# The memories' clock buffers hang two levels above their leaves
# (cts_post.tcl), so that most inputs hold without hold buffers: in the first
# tree, 2,236 hold buffers against 1,568 with the buffers on the leaves' nets.
export MACRO_CLOCK_ADVANCE = 2

# Registers farther than this from their leaf's buffer move to a nearer leaf
# (cts_post.tcl).
export FAR_SINK_DISTANCE = 40

# Routing takes up to 16 ps of hold from a scan link after the flow's repair
# (lane-10: -0.97 ps at FF against a margin of 10; lane-13: -0.92 ps against
# 15), so the lane repairs to 20.
export HOLD_SLACK_MARGIN = 20

# Output buffers farther than this from their pins move next to them
# (resize_post.tcl), so that the top's 150 ps holds at the pins.
export OUTPUT_BUFFER_DISTANCE = 20
