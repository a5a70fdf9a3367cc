# -----------------------------------------------------------------------------
# config.mk : corner-turn partition settings for ORFS
# -----------------------------------------------------------------------------
export NOE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM    = asap7
export DESIGN_NAME = noe_corner_turn
# The constraints leave the test pins free when the flow reads them
export NOE_FLOW    = 1

# =============================================================================
# Sources and constraints
# =============================================================================
export VERILOG_FILES = $(addprefix $(NOE_ROOT)/rtl/, \
                         noe_corner_turn.sv noe_banyan.sv noe_banyan_element.sv \
                         noe_kernel_store.sv noe_sram_256x128.sv noe_clock_gate.sv)
# The flow drops SDC_FILE before the clock tree, which reads it again
export NOE_SDC       = $(NOE_ROOT)/constraints/noe_corner_turn.func.sdc
export SDC_FILE      = $(NOE_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# =============================================================================
# Libraries and corners
# =============================================================================
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================
# Booth multipliers and ABC's delay-driven mapping, as in the lane (run
# record 002)
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -booth
export ABC_AREA               = 1

# =============================================================================
# Floorplan
# =============================================================================
# Two lanes and a channel high; 46% of the core holds the first synthesis
# with its scan flops, banks and taps (run record 001). Routed, 48.1% of it
# is used (run record 019). 4.32 um wider, the routed corner turn used
# 46.5%, but sign-off read 1.14% of IR drop where the register tree's root
# and a bank's clock buffer stood side by side, 60.2 ps of port skew and
# 334 ps of slew on a 98-load net (run record 024).
export DIE_AREA           = 0 0 117.072 240.960
export CORE_AREA          = 1.080 1.080 115.992 239.760
export FOOTPRINT_TCL      = $(NOE_ROOT)/flow/noe_corner_turn/floorplan.tcl
export LANE_FLOORPLAN_DB  = $(NOE_ROOT)/build/flow/noe_lane/results/2_1_floorplan.odb
export POST_FLOORPLAN_TCL = $(NOE_ROOT)/flow/lib/scan_swap.tcl
export PDN_TCL            = $(NOE_ROOT)/flow/lib/partition_pdn.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MACRO_PLACE_HALO   = 1 1

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(NOE_ROOT)/flow/lib/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(NOE_ROOT)/flow/lib/place_repair.tcl
export SCAN_PORTS            = 0 1 2 3 4 5 6 7
export SCAN_MAX_LENGTH       = 1000
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L

# =============================================================================
# Clock tree
# =============================================================================
# In a file of its own, so that a change restarts the flow from the tree
include $(NOE_ROOT)/flow/noe_corner_turn/clock.mk

# =============================================================================
# Routing
# =============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# =============================================================================
# Finishing
# =============================================================================
# The banks have no layout in the kit and stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fakeram.*
