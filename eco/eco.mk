# -----------------------------------------------------------------------------
# eco.mk : revision B, half-to-even rounding as an ECO
# -----------------------------------------------------------------------------
# Included from the Makefile after flow/flow.mk, or run alone from the
# project root (make -f eco/eco.mk TARGET).
#   rtl-half-even     the patched rounding RTL
#   eco-noe_lane      revision B lane: ECO on revision A's routed lane, GDS,
#                     netlist and views
#   eco-noe_lane-timing  the changed cones' slack before and after
#   eco-noe_top       revision B top: revision A's top with revision B lanes
#   function-noe_lane_half_even, signoff-run-noe_lane_half_even and the
#   same for noe_top_half_even

ifndef FLOW_LEVELS
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
endif

ECO_ROOT := $(FLOW_ROOT)

# Patched RTL, relative to the root, where the revision B designs read it
export NOE_RTL_HALF_EVEN ?= build/rtl_half_even

# Start and build folders; a trial run may point them elsewhere
ECO_START       ?= $(FLOW_BUILD)/noe_lane/results
ECO_BUILD       ?= $(FLOW_BUILD)/noe_lane_half_even
ECO_TOP_START   ?= $(FLOW_BUILD)/noe_top/results
ECO_TOP_BUILD   ?= $(FLOW_BUILD)/noe_top_half_even
ECO_RESULTS     := $(ECO_BUILD)/results
ECO_TOP_RESULTS := $(ECO_TOP_BUILD)/results
ECO_LANE_VIEWS  := $(ECO_RESULTS)/views_6_final

# Threads of detailed routing in the ECO
ECO_CORES ?= $(FLOW_CORES)

# ORFS in a revision B build folder: level, build folder, cells not to use,
# targets
eco_orfs = $(MAKE) --no-print-directory -C $(ECO_ROOT) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(2) \
	RESULTS_DIR=$(2)/results \
	LOG_DIR=$(2)/logs \
	REPORTS_DIR=$(2)/reports \
	OBJECTS_DIR=$(2)/objects \
	NUM_CORES=$(ECO_CORES) \
	'DONT_USE_CELLS=$(3)' $(4)

.PHONY: rtl-half-even eco-noe_lane eco-noe_lane-timing eco-noe_top eco-clean

# =============================================================================
# Patched RTL
# =============================================================================
# patch writes to standard output, since it will not write through the
# build folder's link
$(NOE_RTL_HALF_EVEN)/noe_round.sv: rtl/noe_round.sv eco/noe_round_half_even.patch
	mkdir -p $(dir $@)
	patch --quiet -o - rtl/noe_round.sv eco/noe_round_half_even.patch > $@.new
	mv $@.new $@

rtl-half-even: $(NOE_RTL_HALF_EVEN)/noe_round.sv

# The revision B netlist names the file by its full path
$(ECO_ROOT)/$(NOE_RTL_HALF_EVEN)/noe_round.sv: $(NOE_RTL_HALF_EVEN)/noe_round.sv

# =============================================================================
# Revision B netlist, for equivalence
# =============================================================================
eco_lane_files = $(patsubst %/noe_round.sv,$(ECO_ROOT)/$(NOE_RTL_HALF_EVEN)/noe_round.sv, \
                   $(addprefix $(ECO_ROOT)/rtl/,noe_lane.sv noe_lane_address.sv noe_lane_register.sv \
                     noe_butterfly.sv noe_twiddle_rom.sv noe_round.sv noe_sram_256x128.sv noe_clock_gate.sv))

$(ECO_RESULTS)/1_synth.v: $(eco_lane_files)
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_SYNTH_DONT_USE),synth 'VERILOG_FILES=$(eco_lane_files)')
	cp -p $(ECO_RESULTS)/1_2_yosys.v $@

# =============================================================================
# Patch
# =============================================================================
# The patch netlist holds the changed outputs' cones, which stop at the
# signal that equals revision A's output; the edit list gives each rounding
# instance of revision A a copy
# It waits for the revision B synthesis, which makes the same build folder
$(ECO_RESULTS)/round_patch.json: $(NOE_RTL_HALF_EVEN)/noe_round.sv rtl/noe_round.sv eco/round_patch_synth.tcl | $(ECO_RESULTS)/1_synth.v
	mkdir -p $(ECO_BUILD)/logs $(ECO_RESULTS)
	ECO_RTL_A=$(ECO_ROOT)/rtl/noe_round.sv ECO_RTL_B=$(ECO_ROOT)/$(NOE_RTL_HALF_EVEN)/noe_round.sv \
	ECO_CUT=rounded_up ECO_PATCH=$(ECO_RESULTS)/round_patch \
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_SYNTH_DONT_USE),run-yosys \
	    'RUN_YOSYS_ARGS=-c $(ECO_ROOT)/eco/round_patch_synth.tcl -l $(ECO_BUILD)/logs/5_eco_patch.log')

# Revision A's synthesized netlist comes with its synthesis database
$(ECO_START)/1_synth.v: $(ECO_START)/1_synth.odb ;

$(ECO_RESULTS)/round_patch_edits.tcl: $(ECO_RESULTS)/round_patch.json $(ECO_START)/1_synth.v eco/round_patch.py
	python3 eco/round_patch.py --patch $< --changed $(ECO_RESULTS)/round_patch.changed.txt \
	    --cut rounded_up --synth $(ECO_START)/1_synth.v --out $@

# =============================================================================
# ECO on the routed lane
# =============================================================================
# No repair round follows: it would add, move or resize clock cells. Only
# the new cells' combinational fan-in, this many cells deep, is resized,
# to a setup margin in ps.
# The second pass sizes the same fan-in on the first pass's extraction, to
# a smaller margin, since only the nets that it changes are estimated there.
ECO_SIZE_LEVELS  ?= 8
ECO_SIZE_MARGIN  ?= 80
ECO_SIZE_MARGIN2 ?= 20

$(ECO_RESULTS)/5_route.odb: $(ECO_START)/6_final.gds $(ECO_RESULTS)/round_patch_edits.tcl eco/round_eco.tcl flow/lib/eco_extract.tcl
	cp -p $(ECO_START)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp -p $(ECO_START)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	cp -p $(ECO_START)/6_final.spef $(ECO_RESULTS)/5_eco_start.spef
	ECO_SIZE_LEVELS=$(ECO_SIZE_LEVELS) ECO_SIZE_MARGIN=$(ECO_SIZE_MARGIN) $(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run RUN_SCRIPT=$(ECO_ROOT)/eco/round_eco.tcl RUN_LOG_NAME_STEM=5_eco)
	cp -p $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_pass1.odb
	ECO_INPUT=5_route_pass1 $(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run RUN_SCRIPT=$(ECO_ROOT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract)
	ECO_INPUT=5_route_pass1 ECO_SIZE_LEVELS=$(ECO_SIZE_LEVELS) ECO_SIZE_MARGIN=$(ECO_SIZE_MARGIN2) $(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run RUN_SCRIPT=$(ECO_ROOT)/eco/round_eco.tcl RUN_LOG_NAME_STEM=5_eco2)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),do-finish PRE_FINAL_REPORT_TCL=$(ECO_ROOT)/flow/lib/final_connect.tcl)
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),do-gds)

# Views for the top, one corner a session, as for revision A
$(ECO_LANE_VIEWS)/noe_lane.lef: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $(ECO_RESULTS)/6_final.gds $(dir $@)noe_lane.gds
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run CORNERS=slow ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(ECO_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_6_final_slow)
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run CORNERS=fast ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(ECO_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_6_final_fast)
	$(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=6_final RUN_SCRIPT=$(ECO_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_6_final_typical)

eco-noe_lane: $(ECO_RESULTS)/1_synth.v $(ECO_LANE_VIEWS)/noe_lane.lef

# Slack of the changed cones on revision A's and revision B's extraction
eco-noe_lane-timing: $(ECO_RESULTS)/6_final.gds
	ECO_TIMING_INPUT=5_eco_start $(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run RUN_SCRIPT=$(ECO_ROOT)/eco/round_timing.tcl RUN_LOG_NAME_STEM=timing_revision_a)
	ECO_TIMING_INPUT=6_final $(call eco_orfs,noe_lane,$(ECO_BUILD),$(FLOW_DONT_USE),run RUN_SCRIPT=$(ECO_ROOT)/eco/round_timing.tcl RUN_LOG_NAME_STEM=timing_revision_b)

# =============================================================================
# Revision B top
# =============================================================================
# Revision A's routed top, unchanged, streamed again with the revision B
# lane's layout. The lane's abstract is revision A's: the ECO keeps its pins
# and outline, and the platform would lose its other LEFs if the list were
# given here.
eco_top_gds = ADDITIONAL_GDS='$(ECO_LANE_VIEWS)/noe_lane.gds $(FLOW_BUILD)/noe_corner_turn/results/views_6_final/noe_corner_turn.gds'

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_LANE_VIEWS)/noe_lane.lef $(ECO_TOP_START)/6_final.gds
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_BUILD)/logs $(ECO_TOP_BUILD)/objects
	cmp $(ECO_LANE_VIEWS)/noe_lane.lef $(FLOW_BUILD)/noe_lane/results/views_6_final/noe_lane.lef
	cp -p $(addprefix $(ECO_TOP_START)/6_final.,odb def sdc v spef) $(ECO_TOP_RESULTS)/
	$(call eco_orfs,noe_top,$(ECO_TOP_BUILD),$(FLOW_DONT_USE),do-gds $(eco_top_gds))

eco-noe_top: $(ECO_TOP_RESULTS)/6_final.gds

# =============================================================================
# Sign-off of revision B
# =============================================================================
function-noe_lane_half_even function-noe_top_half_even: $(NOE_RTL_HALF_EVEN)/noe_round.sv
signoff-run-noe_lane_half_even: eco-noe_lane $(NOE_RTL_HALF_EVEN)/noe_round.sv
signoff-run-noe_top_half_even: eco-noe_top $(NOE_RTL_HALF_EVEN)/noe_round.sv

eco-clean:
	rm -rf $(ECO_BUILD) $(ECO_TOP_BUILD) $(NOE_RTL_HALF_EVEN)
