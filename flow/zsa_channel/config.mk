# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the channel partition
# -----------------------------------------------------------------------------

export ZSA_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ZSA_COMMON := $(ZSA_ROOT)/flow/common
export ZSA_LEVEL  := $(ZSA_ROOT)/flow/zsa_channel

export PLATFORM        = asap7
export DESIGN_NAME     = zsa_channel
export DESIGN_NICKNAME = zsa_channel

# =============================================================================
# Synthesis
# =============================================================================

export VERILOG_FILES ?= $(ZSA_ROOT)/rtl/zsa_pkg.sv \
                        $(sort $(wildcard $(ZSA_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(ZSA_ROOT)/rtl/channel/*.sv))
export SDC_FILE           = $(ZSA_ROOT)/constraints/zsa_channel.sdc
export ZSA_SDC            = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =

# The SDC sets its period by mode, which the flow cannot parse
export ABC_CLOCK_PERIOD_IN_PS = 888

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAM has only a typical view, so both corners read it
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Floorplan
# =============================================================================

# Outline from the synthesis at 16 tracker entries (33,436 cells, 4,794 um2,
# 8,496 flops): scan adds 0.073 um2 a flop and placement about 2%, so 5,520
# um2 at 54% needs 10,220 um2 of free core. The SRAM columns with their halos
# take 3,340 um2. A height of 146.88 um (68 x 2.16) keeps the die near 1.6:1
# with four channels abreast, and 95.904 um (222 x 0.432) gives the width.
# Core inset 1.08 um.
export DIE_AREA  = 0 0 95.904 146.88
export CORE_AREA = 1.08 1.08 94.824 145.8

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export FOOTPRINT_TCL       = $(ZSA_LEVEL)/pins.tcl
export POST_FLOORPLAN_TCL  = $(ZSA_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZSA_LEVEL)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(ZSA_LEVEL)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(ZSA_COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ZSA_COMMON)/supplies.tcl
export ZSA_SCAN_CHAINS      = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} \
                              {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}
export HOLD_SLACK_MARGIN    = 5
export SKIP_REPORT_METRICS  = 0

# =============================================================================
# Clock tree
# =============================================================================

export PRE_CTS_TCL            = $(ZSA_COMMON)/cts_pre.tcl
export POST_CTS_TCL           = $(ZSA_COMMON)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 10

# =============================================================================
# Routing
# =============================================================================

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
