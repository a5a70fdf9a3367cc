# -----------------------------------------------------------------------------
# flow.mk : physical design of each level on ORFS
# -----------------------------------------------------------------------------
# Run from the project root (make -f flow/flow.mk TARGET), or include it.
# Targets for each LEVEL of FLOW_LEVELS:
#   flow-LEVEL-synth  flow-LEVEL-floorplan  flow-LEVEL-place  flow-LEVEL-abstract
#   flow-LEVEL-report flow-LEVEL-check      flow-LEVEL-run    flow-LEVEL-clean

FLOW_HOME   ?= /opt/orfs/flow
FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD  := $(FLOW_ROOT)/build/flow
FLOW_LEVELS := noe_lane noe_corner_turn noe_top
FLOW_CORES  ?= 4

# The kit's config.mk sets DONT_USE_CELLS from a design config, so the list
# goes on the command line. DFFHQx4 has no scan twin; SDF* is free for sizing
# the scan flops that the swap puts in. Synthesis maps to LVT and RVT only,
# and SLVT is left to timing repair.
FLOW_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

export TMPDIR := /tmp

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

define flow_level
$(1)_results := $(FLOW_BUILD)/$(1)/results
$(1)_inputs  := $(FLOW_ROOT)/flow/$(1)/config.mk $(wildcard $(FLOW_ROOT)/flow/$(1)/*.tcl) \
                $(filter-out %/report_place.tcl %/write_abstract.tcl,$(wildcard $(FLOW_ROOT)/flow/lib/*.tcl)) \
                $(wildcard $(FLOW_ROOT)/constraints/$(1).*.sdc) \
                $(FLOW_ROOT)/constraints/noe_common.sdc $(FLOW_ROOT)/constraints/noe_banks.sdc

.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-abstract flow-$(1)-report flow-$(1)-run flow-$(1)-check flow-$(1)-clean

# ORFS decides whether the sources changed. The later stages run by file
# dates here, so that ORFS never synthesizes with the later cell list.
$$($(1)_results)/1_synth.odb: flow-force
	$(call flow_orfs,$(1),$(FLOW_SYNTH_DONT_USE),synth)
	cp -p $$($(1)_results)/1_2_yosys.v $$($(1)_results)/1_synth.v

$$($(1)_results)/2_floorplan.odb: $$($(1)_results)/1_synth.odb $$($(1)_inputs)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-floorplan)

$$($(1)_results)/3_place.odb: $$($(1)_results)/2_floorplan.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),do-place)

flow-$(1)-synth: $$($(1)_results)/1_synth.odb
flow-$(1)-floorplan: $$($(1)_results)/2_floorplan.odb
flow-$(1)-place: $$($(1)_results)/3_place.odb

flow-$(1)-report: $$($(1)_results)/3_place.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_report)

# Any script in an ORFS session of the level: make flow-LEVEL-run FLOW_SCRIPT=file
flow-$(1)-run:
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run RUN_SCRIPT=$(abspath $(FLOW_SCRIPT)) RUN_LOG_NAME_STEM=run)

# Views for the top, one corner a session
$$($(1)_results)/$(1).lef: $$($(1)_results)/3_place.odb
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run CORNERS=slow ABSTRACT_SOURCE=3_place RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=3_abstract_slow)
	$(call flow_orfs,$(1),$(FLOW_DONT_USE),run CORNERS=fast ABSTRACT_SOURCE=3_place RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=3_abstract_fast)

flow-$(1)-abstract: $$($(1)_results)/$(1).lef

flow-$(1)-check: $$($(1)_results)/3_place.odb
	cd $(FLOW_ROOT) && openroad -python -exit flow/check_floorplan.py $(1) $$($(1)_results)/3_place.odb

flow-$(1)-clean:
	rm -rf $(FLOW_BUILD)/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The corner turn's lane-facing pins are placed from the lane's own pins
$(noe_corner_turn_results)/2_floorplan.odb: $(noe_lane_results)/2_floorplan.odb

# The top places the partitions from their views
$(noe_top_results)/1_synth.odb: $(noe_lane_results)/noe_lane.lef $(noe_corner_turn_results)/noe_corner_turn.lef
