# -----------------------------------------------------------------------------
# config.mk : engine top-level settings for ORFS
# -----------------------------------------------------------------------------
export NOE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM    = asap7
export DESIGN_NAME = noe_top
# The constraints leave the test pins free when the flow reads them
export NOE_FLOW    = 1

# =============================================================================
# Sources and constraints
# =============================================================================
# The partitions come as hard blocks from their own runs; their Liberty views
# make synthesis keep them as black boxes, so their sources stay out.
export VERILOG_FILES = $(addprefix $(NOE_ROOT)/rtl/, \
                         noe_sync.sv noe_reset_sync.sv noe_clock_gate.sv \
                         noe_stream_in.sv noe_stream_out.sv noe_sequencer.sv \
                         noe_core_registers.sv noe_ring_node.sv noe_top.sv)
# The flow drops SDC_FILE before the clock tree, which reads it again
export NOE_SDC       = $(NOE_ROOT)/constraints/noe_top.func.sdc
export SDC_FILE      = $(NOE_SDC)

NOE_BLOCKS       = $(NOE_ROOT)/build/flow/noe_lane/results/views_$(ABSTRACT_STAGE)/noe_lane \
                   $(NOE_ROOT)/build/flow/noe_corner_turn/results/views_$(ABSTRACT_STAGE)/noe_corner_turn
export ADDITIONAL_LEFS = $(addsuffix .lef,$(NOE_BLOCKS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(NOE_BLOCKS))
export ADDITIONAL_GDS  = $(addsuffix .gds,$(NOE_BLOCKS))

# =============================================================================
# Libraries and corners
# =============================================================================
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(NOE_BLOCKS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(NOE_BLOCKS))

# =============================================================================
# Synthesis
# =============================================================================
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.8
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -booth
export ABC_AREA               = 1

# =============================================================================
# Floorplan
# =============================================================================
# Two lanes and the corner turn across, 12 um channels and a 2.16 um margin;
# the top's own logic stands in a strip along the south edge, whose height
# (floorplan.tcl) makes the die 2:1. The core ends on whole sites and rows.
export DIE_AREA           = 0 0 541.104 270.576
export CORE_AREA          = 1.080 1.080 540.000 269.460
export FOOTPRINT_TCL      = $(NOE_ROOT)/flow/noe_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(NOE_ROOT)/flow/lib/scan_swap.tcl
export PDN_TCL            = $(NOE_ROOT)/flow/noe_top/pdn.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MACRO_PLACE_HALO   = 1 1

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY         = 0.60
# The top's own cells gather under the corner turn, between its south pins
# and the stream ports: routed, the strip from 200 to 340 um east held 56% to
# 76% of its area in cells, and the west and east ends under 10%. Detailed
# routing of the first repair round there stayed at 1,834 to 2,092
# violations (shorts and end-of-line keep-outs on M2 to M4 between cell
# pins) for several iterations (run record 020). Each cell keeps two sites
# free on either side in global placement and one in legalization, in the
# repair rounds too (eco_repair.tcl), which spreads the strip's cells and
# leaves their pins room.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Slew repair aims 20% under the cells' limit. Repaired to the limit itself,
# three strip drivers read 350 ps against 320 ps at sign-off (run record
# 014). The round after routing repairs to the same margin.
export SLEW_MARGIN           = 20
export POST_GLOBAL_PLACE_TCL = $(NOE_ROOT)/flow/lib/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(NOE_ROOT)/flow/noe_top/detail_place.tcl
export SCAN_PORTS            = 40 41 42 43 44 45 46 47
export SCAN_MAX_LENGTH       = 1000
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export SCAN_SYNC_FIRST       = *.stage1* *.reset_meta*

# =============================================================================
# Clock tree
# =============================================================================
# In a file of its own, so that a change restarts the flow from the tree
include $(NOE_ROOT)/flow/noe_top/clock.mk

# =============================================================================
# Routing
# =============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(NOE_ROOT)/flow/noe_top/global_route.tcl
# Four sequencing nets run over the corner turn, which leaves them no track,
# and hold about 300 violations from the fourth iteration on; detailed
# routing stops after six iterations instead of running to 64.
export DETAILED_ROUTE_END_ITERATION = 6

# =============================================================================
# Finishing
# =============================================================================
export GDS_ALLOW_EMPTY = fakeram.*
