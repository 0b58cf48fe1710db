export DESIGN_NAME = cdm_top
export DESIGN_NICKNAME = cdm_top
export PLATFORM = asap7

REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# PARTITION VIEWS
# The lanes and the cancellation enter as abstracts, a LEF and one Liberty
# file a corner. VIEWS points at another set for an early run. Without views,
# synthesis reads the partitions' RTL for their ports alone.
VIEWS ?= $(REPO)/build/views
PARTITIONS = cdm_lane cdm_cancel
view_files = $(wildcard $(foreach partition,$(or $(2),$(PARTITIONS)),$(VIEWS)/$(partition)/$(partition)$(1)))

# LIBRARIES
# The first flavour gives the flops, clock buffers, taps and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at the slow corner. The platform's default is the fast one.
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(call view_files,.lef)

# A partition with views enters as their Liberty cell. Without them, its RTL
# gives slang the ports and its body is dropped, with the parameter values
# that slang leaves on the instance. The register files that such RTL names
# are then read from their Liberty files, in synthesis only.
partition_rtl = $(if $(call view_files,_slow.lib,$(1)),,$(sort $(wildcard $(REPO)/rtl/$(2)/*.sv)))
partition_sources = $(strip $(call partition_rtl,cdm_lane,lane) $(call partition_rtl,cdm_cancel,cancel))
macro_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
register_files = 128x64 64x64 32x46

export ADDITIONAL_LIBS = $(macro_libs) $(call view_files,_slow.lib) \
  $(if $(partition_sources),$(foreach macro,$(register_files),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_$(macro).lib))

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_libs) $(call view_files,_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_libs) $(call view_files,_fast.lib)

# SYNTHESIS
export VERILOG_FILES = $(REPO)/rtl/common/cdm_twiddle_pkg.sv \
                       $(REPO)/rtl/common/cdm_clock_gate.sv \
                       $(REPO)/rtl/common/cdm_sram_256x128.sv \
                       $(if $(partition_sources),$(foreach macro,$(register_files),$(REPO)/rtl/common/cdm_regfile_$(macro).sv)) \
                       $(partition_sources) \
                       $(sort $(wildcard $(REPO)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = $(PARTITIONS)
export SYNTH_CANONICALIZE_TCL = $(REPO)/flow/cdm_top/synth_partitions.tcl
export SYNTH_HDL_FRONTEND = slang

# As in the partitions, adders go through ABC with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943

# The flow reads the functional constraints with the scan enable left free.
export SDC_FILE = $(REPO)/constraints/cdm_top.sdc
export LAYER_PARASITICS_FILE = $(REPO)/flow/cdm_top/parasitics.tcl

# FLOORPLAN
# Outline from the partitions' outlines, see the top floorplan document.
export DIE_AREA = 0 0 395.928 298.62
export CORE_AREA = 1.08 1.08 394.848 297.54

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export TOP_PLAN_TCL = $(REPO)/flow/cdm_top/plan.tcl
export FLOORPLAN_PROCS_TCL = $(REPO)/flow/common/floorplan_procs.tcl
export FOOTPRINT_TCL = $(REPO)/flow/cdm_top/pins.tcl
export PIN_ORDER = $(REPO)/flow/cdm_top/pin_order.txt
export MACRO_PLACEMENT_TCL = $(REPO)/flow/cdm_top/macros.tcl
export PDN_TCL = $(REPO)/flow/cdm_top/pdn.tcl
export PRE_FLOORPLAN_TCL = $(REPO)/flow/common/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(REPO)/flow/common/scan_swap.tcl

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(REPO)/flow/cdm_top/scan_stitch.tcl
export SCAN_CHAIN_TCL = $(REPO)/flow/common/scan_chain.tcl
# The top's own chains. Chains 3 to 12 pass to the partitions.
export SCAN_ORDER_CHAINS = 0 1 2
export POST_RESIZE_TCL = $(REPO)/flow/common/resize_post.tcl
# The top's own long nets read more slew at sign-off than the partitions'
# (top-10: 204 ps on scan_out[3], 140 um of M2 from its last buffer), so
# repair aims at 70% of the limit.
export SLEW_MARGIN = 30

# Output buffers farther than this from their pins move next to them
# (resize_post.tcl): in top-11, amp_gate[8] and amp_gate[9] switched in
# 155 and 158 ps at their pins.
export OUTPUT_BUFFER_DISTANCE = 20

# CLOCK TREE
# As in the partitions, the SRAM clock pins hang on the register tree and the
# SDC is read again once the tree is built. Before the tree, both clocks get
# trunks of their own (clock_trunk.tcl): clk's reaches the partitions' clock
# pins and the root of the register tree, and axi_clk's runs beside it. The
# tree builder then builds only below the two roots.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(REPO)/flow/cdm_top/cts_pre.tcl
export CTS_PRE_COMMON_TCL = $(REPO)/flow/common/cts_pre.tcl
export CLOCK_TRUNK_TCL = $(REPO)/flow/cdm_top/clock_trunk.tcl
export POST_CTS_TCL = $(REPO)/flow/common/cts_post.tcl
export CLOCK_BALANCE_TCL = $(REPO)/flow/cdm_top/clock_balance.tcl

# The clock buffer of the trunks and the tree, as in the partitions.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# The trunks' buffer and the greatest distance between two of them, in um.
# An SLVT BUFx12f every 90 um reached the lanes' pins 65 ps sooner than an
# LVT one every 60 um.
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 90

# Stages added to the register root's leg, and to axi_clk's last leg, so
# that the top's registers meet the partitions' and axi_clk meets clk (see
# the top floorplan document).
export CLOCK_TRUNK_REGISTER_STAGES = 1
export CLOCK_TRUNK_AXI_STAGES = 5

# Stages added to each lane's leg. The lanes' inputs pass up to eight hold
# buffers inside the lane, and in top-29 paths from the top's registers and
# the cancellation into the lanes read -31.8 ps in flat timing, against at
# least +86.7 ps on every path out of the lanes (flow figure). Two stages
# moved the lanes' pins 27 ps later at the tree (top-30), four about 55 ps.
export CLOCK_TRUNK_LANE_STAGES = 4

# Registers west of this, in um, hang on a register root of their own, whose
# leg takes CLOCK_TRUNK_WEST_STAGES more stages (clock_trunk.tcl). With five,
# top-34's west registers came at a mean of 426.1 ps at SS after routing and
# the main ones at 487.7 ps, so 22 cube input registers missed sign-off's
# port skew and a scan link from the west root to the main one missed hold
# by 1.7 ps at FF. A stage adds about 13 ps at SS.
export CLOCK_TRUNK_WEST_X = 100
export CLOCK_TRUNK_WEST_STAGES = 9

# Each SRAM's clock pins get a leaf buffer of their own (cts_post.tcl), as in
# the partitions.
export MACRO_CLOCK_BUFFERS = 1

# As in the partitions, the SRAMs are clocked two levels above their leaves,
# and registers with setup to spare become RVT (cts_post.tcl).
export MACRO_CLOCK_ADVANCE = 2
export REGISTER_SWAP_SLACK = 30

# Registers farther than this from their leaf's buffer move to a nearer leaf
# (cts_post.tcl).
export FAR_SINK_DISTANCE = 40

# Hold is repaired to 20 ps, 10 more than in the partitions: the top reads
# the partitions' views, whose arcs carry no derate, and in top-29 flat
# timing read -5.2 ps at FF from the cancellation into the top's registers,
# and sign-off -3.5 ps inside the top, where the flow had read 10 ps.
export HOLD_SLACK_MARGIN = 20

# The partitions' timing views carry no derate on their own arcs, so a path
# into a lane reads about 5% of the lane's part better at the top than in
# flat timing: in top-25 a path from the top's registers into lane 0 read
# +1 ps in the flow and -27.1 ps flat, with 273 ps of the lane's input
# buffers and 206 ps of its clock tree inside the view. Setup is repaired
# with 35 ps to spare, so that flat timing keeps sign-off's 5 ps.
export SETUP_SLACK_MARGIN = 35

# Setup uncertainty added at the lanes' clock pins in the flow's sessions
# from the tree on (view_margin.tcl), in ps: the views read paths into the
# lanes about 50 ps better than flat timing, and the setup margin above left
# top-31 at -11.3 ps flat. With 30 ps (top-32) the worst path, from the
# cancellation into lane 3, read +22.2 ps in the flow and -6.5 ps flat.
export VIEW_MARGIN_TCL = $(REPO)/flow/cdm_top/view_margin.tcl
export VIEW_SETUP_MARGIN = 50


# ROUTING
# Power recovery as in the partitions (power_recovery.tcl).
export PRE_FILLCELL_TCL = $(REPO)/flow/common/power_recovery.tcl
export POWER_RECOVERY_TIMING_TCL = $(REPO)/flow/cdm_top/power_recovery_timing.tcl
export POWER_RECOVERY_COMMON_TCL = $(REPO)/flow/common/power_recovery_timing.tcl
export POWER_RECOVERY_ROUNDS = 4
export POWER_RECOVERY_SLACK = 20
export POWER_RECOVERY_CANDIDATE = 60
export POWER_RECOVERY_TOLERANCE = 2

# FINISH
# The partitions' layouts go into the top's GDS. The SRAMs ship no layout.
export ADDITIONAL_GDS = $(REPO)/build/flow/cdm_lane/results/asap7/cdm_lane/base/6_final.gds \
                        $(REPO)/build/flow/cdm_cancel/results/asap7/cdm_cancel/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# After routing, every supply via onto an SRAM's M4 bar gets a pad that is
# legal without the SRAM's layout, as in the partitions (memory_pads.tcl).
export POST_DENSITY_FILL_TCL = $(REPO)/flow/common/memory_pads.tcl

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/cdm_top/final_pre.tcl
