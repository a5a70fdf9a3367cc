# -----------------------------------------------------------------------------
# views.mk : hand-off views of each level and revision
# -----------------------------------------------------------------------------
# Included from the Makefile after flow/flow.mk and eco/eco.mk. make views
# writes, for each level of both revisions, from its signed-off database and
# its sign-off run, into build/views/NAME/:
#   NAME.gds                   the layout (partitions: banks as black boxes)
#   NAME.lef                   outline, pins and obstructions by shape
#   NAME_slow.lib, NAME_typical.lib, NAME_fast.lib
#                              timing models at SS, TT and FF, one corner a
#                              session, from the constraints without the
#                              clock port's driving cell
#   NAME.v                     the final netlist
#   NAME_SS.spef, NAME_TT.spef, NAME_FF.spef
#                              sign-off's extraction at each corner
#   NAME_clock.txt             the mean register clock arrival at SS without
#                              derates, which the top's tree sets the stall
#                              loop's pin budgets against
#   NAME.func.sdc, NAME.shift.sdc
#                              the constraints of each mode as sign-off read
#                              them at SS (with the built tree's reference pins)
# A level whose sign-off run is missing or ended SIGNOFF FAIL gets no views.
# Inside make signoff, each level's views wait for its own run.

VIEWS_BUILD := $(FLOW_ROOT)/build/views

# Block views that a top's session reads: revision A's, or revision B's lane
views_blocks_a := $(FLOW_BUILD)/noe_lane/results/views_6_final/noe_lane \
                  $(FLOW_BUILD)/noe_corner_turn/results/views_6_final/noe_corner_turn
views_blocks_b := $(ECO_LANE_VIEWS)/noe_lane \
                  $(FLOW_BUILD)/noe_corner_turn/results/views_6_final/noe_corner_turn

# Libraries of the typical corner's session: the banks' view in a partition,
# the blocks' typical views in a top
views_typical_noe_lane            = $$$$(ADDITIONAL_LIBS)
views_typical_noe_corner_turn     = $$$$(ADDITIONAL_LIBS)
views_typical_noe_lane_half_even  = $$$$(ADDITIONAL_LIBS)
views_typical_noe_top             = $(addsuffix _typical.lib,$(views_blocks_a))
views_typical_noe_top_half_even   = $(addsuffix _typical.lib,$(views_blocks_b))

# The top's sessions read the blocks of its revision
views_args_noe_top            := 'NOE_BLOCKS=$(views_blocks_a)'
views_args_noe_top_half_even  := 'NOE_BLOCKS=$(views_blocks_b)'

# 1 view name, 2 ORFS design, 3 build folder of the level's database
define views_level
$(VIEWS_BUILD)/$(1)/$(1).lef: $(3)/results/6_final.gds $(if $(SIGNOFF_CHAIN),| signoff-passed-$(1))
	python3 -c "import json, sys; verdict = json.load(open(sys.argv[1]))['verdict']; print('$(1): sign-off', verdict); sys.exit(verdict not in ('PASS', 'OPEN'))" $(FLOW_ROOT)/build/signoff/$(1)/report.json
	rm -rf $$(dir $$@) && mkdir -p $$(dir $$@)
	$(call eco_orfs,$(2),$(3),$(FLOW_DONT_USE),run CORNERS=slow ABSTRACT_SOURCE=6_final VIEWS_FOLDER=$$(dir $$@) VIEWS_LEF_BLOAT=0 $(views_args_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=views_slow)
	$(call eco_orfs,$(2),$(3),$(FLOW_DONT_USE),run CORNERS=fast ABSTRACT_SOURCE=6_final VIEWS_FOLDER=$$(dir $$@) $(views_args_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=views_fast)
	$(call eco_orfs,$(2),$(3),$(FLOW_DONT_USE),run CORNERS=typical 'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $(views_typical_$(1))' ABSTRACT_SOURCE=6_final VIEWS_FOLDER=$$(dir $$@) $(views_args_$(1)) RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/write_abstract.tcl RUN_LOG_NAME_STEM=views_typical)
	cd $$(dir $$@) && for corner in slow fast typical; do mv $(2)_$$$$corner.lib $(1)_$$$$corner.lib 2>/dev/null || test $(1) = $(2); done
	if [ $(1) != $(2) ]; then mv $$(dir $$@)$(2).lef $$@ && mv $$(dir $$@)$(2)_clock.txt $$(dir $$@)$(1)_clock.txt; fi
	cp $(3)/results/6_final.gds $$(dir $$@)$(1).gds
	cp $(3)/results/6_final.v $$(dir $$@)$(1).v
	for corner in SS TT FF; do cp $(FLOW_ROOT)/build/signoff/$(1)/parasitics/$$$$corner.spef $$(dir $$@)$(1)_$$$$corner.spef || exit 1; done
	for mode in func shift; do cp $(FLOW_ROOT)/build/signoff/$(1)/timing/$$$$mode/SS/effective.sdc $$(dir $$@)$(1).$$$$mode.sdc || exit 1; done
	ls $$(dir $$@)$(1)_slow.lib $$(dir $$@)$(1)_fast.lib $$(dir $$@)$(1)_typical.lib

views-$(1): $(VIEWS_BUILD)/$(1)/$(1).lef
endef

$(eval $(call views_level,noe_lane,noe_lane,$(FLOW_BUILD)/noe_lane))
$(eval $(call views_level,noe_corner_turn,noe_corner_turn,$(FLOW_BUILD)/noe_corner_turn))
$(eval $(call views_level,noe_top,noe_top,$(FLOW_BUILD)/noe_top))
$(eval $(call views_level,noe_lane_half_even,noe_lane,$(ECO_BUILD)))
$(eval $(call views_level,noe_top_half_even,noe_top,$(ECO_TOP_BUILD)))

.PHONY: views views-noe_lane views-noe_corner_turn views-noe_top views-noe_lane_half_even views-noe_top_half_even
views: views-noe_lane views-noe_corner_turn views-noe_top views-noe_lane_half_even views-noe_top_half_even
