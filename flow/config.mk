# Mangrove-SRCH implementation settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
export MANGROVE_FLOW = $(FLOW_DIR)

export DESIGN_NAME = mangrove_srch
export DESIGN_NICKNAME = mangrove_srch
export PLATFORM = asap7

# Design sources
# The 1.2 GHz grade builds a patched copy of the RTL (eco/grade_1200.patch, make grade-rtl).
ifeq ($(FLOW_VARIANT),1200)
RTL_DIR ?= $(PROJECT_DIR)/build/grade_1200_rtl/rtl
else
RTL_DIR ?= $(PROJECT_DIR)/rtl
endif
ifeq ($(strip $(wildcard $(RTL_DIR)/*.sv)),)
$(error no RTL in $(RTL_DIR); make grade-rtl builds the 1.2 GHz grade's copy)
endif
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(FLOW_DIR)/mangrove_srch.sdc
export MANGROVE_SDC = $(FLOW_DIR)/mangrove_srch.sdc

# SRAM macros
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. The RVT buffers are read only for the port
# driver of the constraints and are kept out of use on the make command line.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_LIB_SLOW) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_LIB_FAST) $(MACRO_LIBS)

# Core clock period in ps, from the grade's variant when make is not started from the project
MANGROVE_CORE_PERIOD ?= $(if $(filter 1200,$(FLOW_VARIANT)),833,888)
export MANGROVE_CORE_PERIOD

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = $(MANGROVE_CORE_PERIOD)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Map the accumulate stages, the fingers and the combiner apart from the rest in the 1.2 GHz grade
# ABC maps the flat design for the delay of its one slowest path and then recovers area on every
# path up to that delay, so the energy adds came out 23 cells deep at 751 ps (no wires). Kept as
# modules, each is mapped for its own slowest path: the energy adds take 504 ps and the slowest
# path of the design 653 ps, for 4% more cell area. Slang names each instance's module, hence one
# name for each instance.
ifeq ($(FLOW_VARIANT),1200)
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3,srch_accumulate$$mangrove_srch.u_core.u_accumulate_$(lane)) \
  $(foreach finger,0 1 2 3,fngr_finger$$mangrove_srch.u_fingers.g_finger[$(finger)].u_finger) \
  fngr_combiner$$mangrove_srch.u_fingers.u_combiner
endif

# Floorplan
# The outline at RTL freeze: 2:1 at 53% starting utilization, the core on whole rows and sites
# within a 1.08 um margin. The two targets stay for the floorplan check.
export DIE_AREA = 0 0 210.06 105.03
export CORE_AREA = 1.08 1.08 208.98 103.95
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_placement.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# Clock tree and timing repair
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The hold margin covers what hold lost from the flow's global-route repair to sign-off at FF: up
# to 10.8 ps in run close1 (west_data and SRAM address pins, repaired to 10 ps and signed off at
# -0.1 and -0.8), with 4 ps more for the spread between runs.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
# The port buffer of core_rst_n (flow/post_cts.tcl)
export RESET_PORT_CELL = BUFx12f_ASAP7_75t_SL

# Reset entry of both grades
# The reset synchronizer is clocked about 30 ps ahead of the mean register clock at SS
# (flow/reset_entry.tcl), which leaves room for one delay cell instead of two. Without the lead the
# 1.125 GHz grade missed the functional bound by 10.0 ps in run release-1.5.
export RESET_CLOCK_EARLY_PS = 30
export RESET_CLOCK_BUFFERS = BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L
export RESET_DELAY_CELLS = BUFx2_ASAP7_75t_SL

# The 1.2 GHz grade
# Repair aims 10 ps above zero, since run 1200-trial lost 30 ps of setup from the clock tree to
# global route.
ifeq ($(FLOW_VARIANT),1200)
export SETUP_SLACK_MARGIN = 10
endif

# Both grades take the pins of release 1.3's layout (make grade-pin-file wrote them), so a new
# synthesis moves no pin. The 1.2 GHz grade's nets are split above 32 loads (flow/floorplan.tcl),
# and each synchronizer stage is placed beside the stage that it feeds before the clock tree
# (flow/pre_cts.tcl).
export MANGROVE_PIN_FILE = $(FLOW_DIR)/pins_1125.tcl
ifeq ($(FLOW_VARIANT),1200)
export MANGROVE_MAX_FANOUT = 32
export MANGROVE_SYNC_TOGETHER = 1
endif

# Repair slew to 20% below the Liberty limit. One 80-load net ended at 330 ps against 320 ps after
# detailed routing in run close4, and at 329 ps with a 10% margin in the first release attempt: the
# flow's estimate of it was at least 14% low.
export SLEW_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# Stream out
# The SRAM macros have an abstract only, so the merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
