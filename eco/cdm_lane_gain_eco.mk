export DESIGN_NAME = cdm_lane_gain_eco
export DESIGN_NICKNAME = cdm_lane_gain_eco

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_TREE ?= $(REPO)/build/eco/tree
MACROS =

include $(REPO)/flow/common/settings.mk

# SYNTHESIS
# The new modules come from the patched tree, the splice module from eco/.
# The logic is flattened, so that the inversions at the frozen registers' QN
# outputs fold into it. Names keep their instance path with a slash, as in
# the lane's own hierarchical netlist.
export VERILOG_FILES = $(ECO_TREE)/rtl/common/cdm_clock_gate.sv \
                       $(ECO_TREE)/rtl/lane/cdm_lane_gain_table.sv \
                       $(ECO_TREE)/rtl/lane/cdm_lane_gain_scale.sv \
                       $(REPO)/eco/cdm_lane_gain_eco.sv
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
