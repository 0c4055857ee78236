# ==============================================================================
# config.mk              Layout flow settings for bcc on ASAP7
# ==============================================================================

export DESIGN_NAME     = bcc
export DESIGN_NICKNAME = bcc
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
TOP_DIR  := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step
export SYNTH_NETLIST_FILES ?= $(TOP_DIR)/build/flow/synth/bcc_synth.v
export SDC_FILE             = $(TOP_DIR)/constraints/bcc_func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# Release 5.0 holds the measurement store in two 256x256 macros
ifeq ($(FLOW_VARIANT),wm)
MACRO_NAMES = fakeram7_256x256 fakeram7_256x32 fakeram_256x128
else
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram_256x128
endif
MACRO_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 145.800 x 270.000 um inside a 1.08 um margin. Release 4.0's core
# is 135.648 x 245.970 um (2,512 sites by 911 rows), so that its die of
# 137.808 x 248.130 um stays under 85% of the others' (Design Plan, section
# 16). Release 5.0 keeps release 4.0's outline.
ifneq ($(filter ar wm,$(FLOW_VARIANT)),)
export CORE_AREA = 1.080 1.080 136.728 247.050
export DIE_AREA  = 0 0 137.808 248.130
else
export CORE_AREA = 1.080 1.080 146.880 271.080
export DIE_AREA  = 0 0 147.960 272.160
endif

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl

export TNS_END_PERCENT = 100

# Releases 2.0 to 5.0 are base layouts with their own spare cells
ifneq ($(filter lp hs ar wm,$(FLOW_VARIANT)),)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_spares.tcl
endif

# Release 3.0 is the 1.2288 GHz grade, with the constraints of its own
# period, and its hold is repaired in shift mode too (Makefile, after the
# clock tree)
ifeq ($(FLOW_VARIANT),hs)
export SPEED_GRADE = hs
export SHIFT_SDC   = $(TOP_DIR)/constraints/bcc_shift.sdc
endif

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl

# One tree for each leaf net of the trunk: the ungated branch, the five gated
# regions, cfg_clk, and the two branches of adc_clk (its ungated flops and the
# gated FIFO storage). The trunks themselves are left as placed.
CLOCK_LEAF_NETS = core_clk_free core_clk_sram core_clk_comb core_clk_meas \
                  core_clk_search core_clk_seq core_clk_table cfg_clk adc_clk_free adc_clk_storage
CLOCK_BUFFERS   = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                  BUFx24_ASAP7_75t_L

export CTS_ARGS = -clk_nets {$(CLOCK_LEAF_NETS)} -buf_list {$(CLOCK_BUFFERS)} \
                  -root_buf BUFx24_ASAP7_75t_L -max_skew 25 $(CLOCK_TREE_ARGS)

# Release 3.0's east outputs must settle by 506.8 ps after the core_clk pin
# edge at the slow corner and hold until 258 ps at the fast one, so the
# whole output path, clock tree included, may grow by no more than about
# 1.9 times from the fast corner to the slow one (Design Plan, section 15).
# The seq branch, which clocks the east port registers, has its gate, tree
# and delay stages in SLVT, whose factor is the lowest, with large buffers as
# the delay stages. The other branches keep the tree's LVT buffers and the
# RTL's gates, whose power is lower. The gated branches take their delay
# stages below their gates, where they switch only while the region works.
# No tree is built to end later for hold: the branch delay stages do the
# waiting, so the ungated branch keeps fewer buffers (run record r18).
ifeq ($(FLOW_VARIANT),hs)
export CLOCK_SLVT_BRANCHES     = seq
export CLOCK_DELAY_CELL        = BUFx12f_ASAP7_75t_SL
export CLOCK_DELAY_BRANCHES    = seq
export CLOCK_DELAY_BELOW_GATES = 1
CLOCK_TREE_ARGS = -no_tree_balance
export KEEP_PORT_BUFFERS       = 1
endif

# Release 4.0 repairs hold in shift mode with the flow's own repair, in a
# session after the tree (Makefile), in place of the delay stages that the
# other layouts place by hand ahead of the reset synchronizers and the FIFO
# crossings. Each port's buffer sits at its pin (place_repair.tcl). Release
# 5.0 does the same.
ifneq ($(filter ar wm,$(FLOW_VARIANT)),)
export SHIFT_SDC            = $(TOP_DIR)/constraints/bcc_shift.sdc
export SKIP_HOLD_STAGES     = 1
export PORT_CELLS_AT_PINS   = 1
endif

# Timing is repaired in the hook, after the SRAM clock pins are back and the
# branches are balanced, with the port budgets read against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export CLOSING_SDC            = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# ps; the fakeram hold times of about 50 ps are in their views already
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Upper levels of the clock trees stay on M5 and above, as the tree assumed
export MIN_CLK_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/east_hold.tcl

# ps of slack that the delay stages on the cw outputs aim at, hold at the
# fast corner and setup at the slow one, on extracted wires. The flow's
# extraction reads these outputs about 2 ps better than sign-off's, so the
# targets sit 2 ps above the 4 ps that sign-off should show.
export EAST_HOLD_TARGET ?= 6.0
export EAST_SETUP_FLOOR ?= 6.0

# Release 2.0's first layout left the cw outputs at +7.6 ps setup and +2.3 ps
# hold, so its hold target takes 1.5 ps more from the setup side, and the
# ser_status inputs get a delay stage for shift-mode hold (clock_repair.tcl)
ifeq ($(FLOW_VARIANT),lp)
export EAST_HOLD_TARGET = 7.5
export SHIFT_HOLD_PORTS = ser_status[*]
endif

export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ------------------------------------------------------------------------------
# Fill and final
# ------------------------------------------------------------------------------

# Rows are filled with filler cells after routing. The platform has no metal
# density rules (FILL_CONFIG), so metal fill stays off.
export USE_FILL             = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
