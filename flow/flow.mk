# -----------------------------------------------------------------------------
# flow.mk : physical design of each level on ORFS
# -----------------------------------------------------------------------------
# Run from the project root (make -f flow/flow.mk TARGET), or include it.
# Targets for each LEVEL of FLOW_LEVELS:
#   flow-LEVEL-synth  flow-LEVEL-floorplan  flow-LEVEL-place   flow-LEVEL-cts
#   flow-LEVEL-route  flow-LEVEL-final      flow-LEVEL-abstract flow-LEVEL-report
#   flow-LEVEL-check  flow-LEVEL-run        flow-LEVEL-clean

FLOW_HOME   ?= /opt/orfs/flow
FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD  := $(FLOW_ROOT)/build/flow
FLOW_LEVELS := noe_lane noe_corner_turn noe_top
# Placement and repair repeat exactly only at one thread count
FLOW_CORES  := 8

# The kit's config.mk sets DONT_USE_CELLS from a design config, so the list
# goes on the command line. DFFHQx4 has no scan twin; SDF* is free for sizing
# the scan flops that the swap puts in. Synthesis maps to LVT and RVT only,
# and SLVT is left to timing repair.
FLOW_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

export TMPDIR := /tmp

# Stage of the partitions' views that the top reads
export ABSTRACT_STAGE ?= 6_final
ABSTRACT_INPUT := $(if $(filter 6_final,$(ABSTRACT_STAGE)),6_final.gds,$(ABSTRACT_STAGE).odb)

# ORFS in one level's build folder: level, cells not to use, targets
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
	LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(2)' $(3)

.PHONY: flow-force

# ECO rounds on the routed database (eco_repair.tcl): the top and the corner
# turn take a second, on the first round's extraction. After its first
# round, sign-off read setup -0.2 ps and hold -2.2 ps at the top on nets that
# the round had timed on placement estimates (run record 014), and -6.4 ps
# and 15 slew misses at the corner turn's unload outputs (run record 016).
# The second round repairs slew 10% under the limit, where the level sets no
# margin of its own. The lane takes one too: after its first round,
# sign-off read -3.8 ps at 5 of its 143 result outputs on nets that the
# round had timed on estimates (run record 018).
noe_top_eco_rounds             := 2
noe_corner_turn_eco_rounds     := 2
noe_lane_eco_rounds            := 2

# The top routes the nets that its last round left with markers again, with
# more iterations than its detailed routing takes (route_cleanup.tcl): the
# first round of run record 020 stopped at 166 markers between cell pins.
noe_top_route_cleanup          := 1

# The top's rounds move a port register that lies more than 40 ps from its
# clock's mean at any corner onto a leaf of the same gate nearer the mean,
# or behind a delay buffer where it is early at every corner
# (port_clock_balance.tcl). In run record 021 the rounds read SS alone
# against the port registers' own mean at 35 ps, and sign-off read 45.9 ps
# at SS at one register and 46.0 ps at FF at 42 free-running ones. Those
# rounds' own readings of the same registers lay within 3 ps of sign-off's
# (-45.7 ps against -46.0 ps at FF); 40 ps leaves that and 1.4 ps, and on
# that top's final wires leaves alone the 51 port registers between 35 and
# 40 ps, whose paths would lose a buffer's delay (59 lie further).
noe_top_port_clock_balance     := 40

# A third round, on the second round's extraction, as a stage of its own on
# 5_route.odb. In the build of run record 019, sign-off read the lane's
# second round at -0.6 ps on 1 result output, and the corner turn's at
# -2.5 ps on one output and 7 output buffers' inputs over the slew limit,
# on nets that the second round had timed on placement estimates.
noe_lane_eco_round3            := 1
noe_corner_turn_eco_round3     := 1

# The top takes a third round too, with its route cleanup after it: its
# second round's port clock balance read the sequencer's free-running port
# registers within 40 ps of the mean, and the final extraction of the first
# build of run record 022 read three of their leaves 48.6 ps early at FF,
# lightened by the registers that the round had moved off them, and a
# stream output register 46.2 ps late at SS
noe_top_eco_round3             := 1

# The corner turn takes one more round in the functional mode as sign-off
# reads it (eco_signoff_mode.tcl): its third round could not see setup to
# scan_out, which its SDC leaves to the shift mode when the flow reads it,
# and sign-off read -2.7 ps there (run record 019).
noe_corner_turn_eco_round4     := 1

# The corner turn's lane-facing pins are placed from the lane's own pins; its
# stamp holds the lane's height and pin shapes, not the whole floorplan
noe_corner_turn_upstream        := $(FLOW_BUILD)/noe_lane/results/2_1_floorplan.pins
noe_corner_turn_upstream_target := $(FLOW_BUILD)/noe_lane/results/2_1_floorplan.pins

# The top's stamp holds its partitions' abstracts: synthesis alone does not
# run again when only a view changes, and a top placed on an older abstract
# of the corner turn failed sign-off's comparison of the LEF (run record 018)
noe_top_upstream        := $(FLOW_BUILD)/noe_lane/results/views_$(ABSTRACT_STAGE)/noe_lane.lef \
                           $(FLOW_BUILD)/noe_corner_turn/results/views_$(ABSTRACT_STAGE)/noe_corner_turn.lef
noe_top_upstream_target := $(noe_top_upstream)

define flow_level
$(1)_results := $(FLOW_BUILD)/$(1)/results
port_clock_balance_$(1) := $$(if $$($(1)_port_clock_balance),PORT_CLOCK_BALANCE=$$($(1)_port_clock_balance))
$(1)_stamp   := $(FLOW_BUILD)/$(1)/inputs.md5
$(1)_stamp_cts := $(FLOW_BUILD)/$(1)/inputs_cts.md5
$(1)_stamp_route := $(FLOW_BUILD)/$(1)/inputs_route.md5
$(1)_inputs  := flow/$(1)/config.mk $(patsubst $(FLOW_ROOT)/%,%,$(filter-out $(FLOW_ROOT)/flow/$(1)/cts_%.tcl,$(wildcard $(FLOW_ROOT)/flow/$(1)/*.tcl))) \
                $(patsubst $(FLOW_ROOT)/%,%,$(filter-out %/report_place.tcl %/write_abstract.tcl %/cts_prepare.tcl %/cts_finish.tcl %/eco_repair.tcl %/far_leaf.tcl %/port_clock_balance.tcl %/route_cleanup.tcl %/eco_signoff_mode.tcl %/eco_extract.tcl %/vt_eco.tcl %/vt_apply.tcl %/final_connect.tcl,$(wildcard $(FLOW_ROOT)/flow/lib/*.tcl))) \
                constraints/$(1).func.sdc \
                constraints/noe_common.sdc constraints/noe_banks.sdc \
                $(if $(filter noe_top,$(1)),constraints/noe_partition_views.sdc)

.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-route flow-$(1)-final
.PHONY: flow-$(1)-abstract flow-$(1)-report flow-$(1)-run flow-$(1)-check flow-$(1)-clean

# ORFS decides whether the sources changed. The later stages run when the
# content of their inputs or of the netlist changes, not their dates, so a
# fresh checkout over a kept build folder redoes nothing.
$$($(1)_results)/1_synth.odb: flow-force
	$(call flow_orfs,$(1),$(FLOW_SYNTH_DONT_USE),synth)
	cp -p $$($(1)_results)/1_2_yosys.v $$($(1)_results)/1_synth.v

$$($(1)_stamp): $$($(1)_results)/1_synth.odb $$($(1)_upstream_target) flow-force
	cd $(FLOW_ROOT) && md5sum $$($(1)_inputs) > $$@.new
	cd $$($(1)_results) && md5sum 1_2_yosys.v >> $$@.new
	$$(if $$($(1)_upstream),md5sum $$($(1)_upstream) | cut -d' ' -f1 >> $$@.new)
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The clock tree's own scripts restart the flow from the tree; the top's
# tree also reads the partitions' mean clock arrivals from their views
$$($(1)_stamp_cts): $$($(1)_results)/3_place.odb flow-force
	cd $(FLOW_ROOT) && md5sum flow/$(1)/clock.mk $(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(FLOW_ROOT)/flow/$(1)/cts_*.tcl))) flow/lib/cts_prepare.tcl flow/lib/cts_finish.tcl flow/lib/far_leaf.tcl > $$@.new
	$$(if $$(filter noe_top,$(1)),md5sum $$(patsubst %.lef,%_clock.txt,$$(noe_top_upstream)) | cut -d' ' -f1 >> $$@.new)
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_results)/2_floorplan.odb: $$($(1)_stamp)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-floorplan)

$$($(1)_results)/3_place.odb: $$($(1)_results)/2_floorplan.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-place)

$$($(1)_results)/4_cts.odb: $$($(1)_results)/3_place.odb $$($(1)_stamp_cts)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-cts)

# The swap and the ECO rounds after routing restart from the routed
# database (5_3_fillcell.odb, which ORFS copies to 5_route.odb)
$$($(1)_stamp_route): $$($(1)_results)/5_3_fillcell.odb flow-force
	cd $(FLOW_ROOT) && md5sum flow/lib/vt_eco.tcl flow/lib/vt_apply.tcl flow/lib/eco_repair.tcl flow/lib/far_leaf.tcl flow/lib/port_clock_balance.tcl flow/lib/eco_extract.tcl flow/lib/route_cleanup.tcl > $$@.new
	echo "ECO rounds $$(or $$($(1)_eco_rounds),1)" >> $$@.new
	echo "Port clock balance $$(or $$($(1)_port_clock_balance),none)" >> $$@.new
	echo "Route cleanup $$(or $$($(1)_route_cleanup),0)" >> $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Detailed routing, then the threshold-voltage swap chosen on the extracted
# wires (vt_eco.tcl) and made on the routed database in place, keeping every
# wire (vt_apply.tcl), then the last repair on those extracted wires with
# routing of what it touched (eco_repair.tcl, from 5_route_vt.odb)
$$($(1)_results)/5_3_fillcell.odb: $$($(1)_results)/4_cts.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-route)

$$($(1)_results)/5_route.odb: $$($(1)_results)/5_3_fillcell.odb $$($(1)_stamp_route)
	rm -f $$($(1)_results)/5_route_round3.done $$($(1)_results)/5_route_round4.done
	cp -p $$($(1)_results)/5_3_fillcell.odb $$($(1)_results)/5_route.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply)
	cp -p $$($(1)_results)/5_route.odb $$($(1)_results)/5_route_vt.odb
	$$(port_clock_balance_$(1)) $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco)
	if [ "$$(or $$($(1)_eco_rounds),1)" = 2 ]; then \
	    cp -p $$($(1)_results)/5_route.odb $$($(1)_results)/5_route_eco1.odb && \
	    ECO_INPUT=5_route_eco1 $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_extract) && \
	    ECO_INPUT=5_route_eco1 SLEW_MARGIN=10 $$(port_clock_balance_$(1)) $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=5_8_eco); \
	fi
	if [ "$$(or $$($(1)_route_cleanup),0)" = 1 ]; then \
	    ROUTE_DRC_REPORT=$(FLOW_BUILD)/$(1)/reports/5_6_eco_drc.rpt ROUTE_CLEANUP_ITERATIONS=20 \
	    $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_cleanup.tcl RUN_LOG_NAME_STEM=5_9_route_cleanup); \
	fi

# The third round reads the second round's database (5_route_eco2.odb) and
# its extraction, and writes 5_route.odb again, as the fourth round does
# after it. 5_route.odb is therefore an order-only prerequisite of the later
# rounds, and the first two rounds remove their markers: with a plain one,
# the fourth round's write left the third round's marker older than
# 5_route.odb, and each later make (make signoff runs several) ran the third
# and fourth rounds again on the finished corner turn (run record 024).
$(1)_stamp_round3 := $(FLOW_BUILD)/$(1)/inputs_round3.md5
$$($(1)_stamp_round3): flow-force | $$($(1)_results)/5_route.odb
	cd $(FLOW_ROOT) && md5sum flow/lib/eco_repair.tcl flow/lib/far_leaf.tcl flow/lib/port_clock_balance.tcl flow/lib/eco_extract.tcl > $$@.new
	echo "ECO round 3" >> $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_results)/5_route_round3.done: $$($(1)_stamp_round3) | $$($(1)_results)/5_route.odb
	cp -p $$($(1)_results)/5_route.odb $$($(1)_results)/5_route_eco2.odb
	ECO_INPUT=5_route_eco2 $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_extract)
	ECO_INPUT=5_route_eco2 SLEW_MARGIN=10 $$(port_clock_balance_$(1)) $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=5_10_eco)
	if [ "$$(or $$($(1)_route_cleanup),0)" = 1 ]; then \
	    ROUTE_DRC_REPORT=$(FLOW_BUILD)/$(1)/reports/5_6_eco_drc.rpt ROUTE_CLEANUP_ITERATIONS=20 \
	    $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_cleanup.tcl RUN_LOG_NAME_STEM=5_10_route_cleanup); \
	fi
	touch $$@

# The round in sign-off's functional mode reads the third round's database
# (5_route_eco3.odb) and writes 5_route.odb again
$(1)_stamp_round4 := $(FLOW_BUILD)/$(1)/inputs_round4.md5
$$($(1)_stamp_round4): $$($(1)_results)/5_route_round3.done flow-force
	cd $(FLOW_ROOT) && md5sum flow/lib/eco_repair.tcl flow/lib/far_leaf.tcl flow/lib/port_clock_balance.tcl flow/lib/eco_extract.tcl flow/lib/eco_signoff_mode.tcl > $$@.new
	echo "ECO round 4, sign-off's functional mode" >> $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_results)/5_route_round4.done: $$($(1)_results)/5_route_round3.done $$($(1)_stamp_round4)
	cp -p $$($(1)_results)/5_route.odb $$($(1)_results)/5_route_eco3.odb
	ECO_INPUT=5_route_eco3 $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_11_extract)
	ECO_INPUT=5_route_eco3 SLEW_MARGIN=10 $(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/eco_signoff_mode.tcl RUN_LOG_NAME_STEM=5_12_eco)
	touch $$@

$$($(1)_results)/6_final.gds: $$($(1)_results)/5_route.odb $$(if $$($(1)_eco_round3),$$($(1)_results)/5_route_round3.done) $$(if $$($(1)_eco_round4),$$($(1)_results)/5_route_round4.done)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-finish PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/lib/final_connect.tcl)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-gds)

flow-$(1)-synth: $$($(1)_results)/1_synth.odb
flow-$(1)-floorplan: $$($(1)_results)/2_floorplan.odb
flow-$(1)-place: $$($(1)_results)/3_place.odb
flow-$(1)-cts: $$($(1)_results)/4_cts.odb
flow-$(1)-route: $$($(1)_results)/5_route.odb
flow-$(1)-final: $$($(1)_results)/6_final.gds

# Figures of a stage: make flow-LEVEL-report REPORT_STAGE=4_cts
REPORT_STAGE ?= 3_place
flow-$(1)-report:
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run REPORT_STAGE=$(REPORT_STAGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_$(REPORT_STAGE))

# Any script in an ORFS session of the level: make flow-LEVEL-run FLOW_SCRIPT=file
flow-$(1)-run:
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT)) RUN_LOG_NAME_STEM=run)

# Views for the top, one corner a session. CI builds them from placement
# (ABSTRACT_STAGE=3_place), sign-off from the routed database.
$$($(1)_results)/views_$(ABSTRACT_STAGE)/$(1).lef: $$($(1)_results)/$(ABSTRACT_INPUT)
	mkdir -p $$(dir $$@)
	if [ -f $$($(1)_results)/$(ABSTRACT_STAGE).gds ]; then cp $$($(1)_results)/$(ABSTRACT_STAGE).gds $$(dir $$@)$(1).gds; fi
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run CORNERS=slow ABSTRACT_SOURCE=$(ABSTRACT_STAGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(ABSTRACT_STAGE)_slow)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run CORNERS=fast ABSTRACT_SOURCE=$(ABSTRACT_STAGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(ABSTRACT_STAGE)_fast)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run CORNERS=typical 'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=$(ABSTRACT_STAGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(ABSTRACT_STAGE)_typical)

flow-$(1)-abstract: $$($(1)_results)/views_$(ABSTRACT_STAGE)/$(1).lef

flow-$(1)-check: $$($(1)_results)/3_place.odb
	cd $(FLOW_ROOT) && openroad -python -exit flow/check_floorplan.py $(1) $$($(1)_results)/3_place.odb

flow-$(1)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))


$(FLOW_BUILD)/noe_lane/results/2_1_floorplan.pins: $(FLOW_BUILD)/noe_lane/results/2_floorplan.odb flow-force
	openroad -python -exit $(FLOW_ROOT)/flow/lib/pin_listing.py $(FLOW_BUILD)/noe_lane/results/2_1_floorplan.odb $@

# The top places the partitions from their views
$(noe_top_results)/1_synth.odb: $(noe_lane_results)/views_$(ABSTRACT_STAGE)/noe_lane.lef \
                                $(noe_corner_turn_results)/views_$(ABSTRACT_STAGE)/noe_corner_turn.lef
