# Settings shared by the hardened partitions. A level's config.mk sets
# DESIGN_NAME, REPO, MACROS, RTL_DIR and its floorplan, then includes this file.

# PLATFORM
export PLATFORM = asap7

# The first flavour gives the flops, clock buffers, taps and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. The platform's default is the fast one.
export CORNER = WC

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# MACROS
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register files ship no layout, like the fakerams.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# RTL_ROOT may name an exported commit in place of the checkout's rtl folder.
RTL_ROOT ?= $(REPO)/rtl
export VERILOG_FILES = $(RTL_ROOT)/common/cdm_twiddle_pkg.sv \
                       $(filter-out %/cdm_twiddle_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/common/*.sv))) \
                       $(sort $(wildcard $(RTL_ROOT)/$(RTL_DIR)/*.sv))

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and yosys' own ABC pass both gave slower logic at
# this clock, so adders go through ABC with the rest.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The period is given here because the SDC may write it through a variable.
export ABC_CLOCK_PERIOD_IN_PS = 943

export SDC_FILE = $(firstword $(wildcard $(REPO)/constraints/$(DESIGN_NAME).sdc) $(WORK_HOME)/scratch.sdc)

# FLOORPLAN
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export LAYER_PARASITICS_FILE = $(REPO)/flow/common/parasitics.tcl
export PRE_FLOORPLAN_TCL = $(REPO)/flow/common/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/common/scan_swap.tcl
export PDN_TCL = $(REPO)/flow/common/pdn.tcl
export FLOORPLAN_PROCS_TCL = $(REPO)/flow/common/floorplan_procs.tcl

export POST_TAPCELL_TCL = $(REPO)/flow/common/tapcell_post.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/common/global_place_post.tcl
export SCAN_STITCH_TCL = $(REPO)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_TCL = $(REPO)/flow/common/scan_chain.tcl
export POST_RESIZE_TCL = $(REPO)/flow/common/resize_post.tcl

# Repair fixes slew to 80% of the limit: sign-off's extraction read up to
# 150 ps more than the flow's estimate at some loads of long nets.
export SLEW_MARGIN = 20

# Flat timing read hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# Memory clock pins hang on the register tree (cts_pre.tcl, cts_post.tcl).
# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree is built, and timing is repaired after that. The flow unsets
# SDC_FILE by then, so the hook reads it as LEVEL_SDC.
# BUFx12f is the platform's fastest clock buffer: a trunk of BUFx24 reached
# the top's partitions 206 ps later, and the lane's 270 BUFx24 took 1.0 mW
# more than BUFx12f at the same activity.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(REPO)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(REPO)/flow/common/cts_post.tcl


# ROUTING
# Cells with setup to spare move to a slower flavour once the level is
# routed (power_recovery.tcl). Only cells with 60 ps of setup slack are
# tried, and every path keeps 20 ps at the flow's SS extraction, or what
# the level had if that was less, less 2 ps that side loads may take. Each
# of at most four rounds times the swaps afresh.
export PRE_FILLCELL_TCL = $(REPO)/flow/common/power_recovery.tcl
export POWER_RECOVERY_TIMING_TCL = $(REPO)/flow/common/power_recovery_timing.tcl
export POWER_RECOVERY_ROUNDS = 4
export POWER_RECOVERY_SLACK = 20
export POWER_RECOVERY_CANDIDATE = 60
export POWER_RECOVERY_TOLERANCE = 2

# FINISH
# After routing, every supply via onto a memory's M4 bar gets a pad that is
# legal without the memory's layout (memory_pads.tcl).
export POST_DENSITY_FILL_TCL = $(REPO)/flow/common/memory_pads.tcl
