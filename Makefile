# -----------------------------------------------------------------------------
# Makefile : Gorgan-NOE build, checks and sign-off
# -----------------------------------------------------------------------------
# make ci        what continuous integration runs (about 20 minutes)
# make signoff   every level to GDS, the whole sign-off and the own checks
#                (hours, outside CI)

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVELS := noe_lane noe_corner_turn noe_top
JOBS   ?= 4

export TMPDIR := /tmp

include flow/flow.mk
include eco/eco.mk
include flow/views.mk
-include tb/bench.mk

.PHONY: all ci ci-flow model round-bench lock function early floorplan-check pictures pictures-route clean
.PHONY: power-sources signoff release checks checks-reset checks-floorplan checks-scan checks-flat checks-ir checks-ir-top

all: ci

# =============================================================================
# Model and vectors
# =============================================================================
model: round-bench
	python3 model/noe_model.py --report > build/model_report.txt
	python3 model/gen_twiddle.py --check
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests/test_model.py

# One rounding instance of each revision against tests/cases/rounding.hex,
# and each against the other revision's results, which must fail
ROUND_FOLDER := build/round

round-bench: $(NOE_RTL_HALF_EVEN)/noe_round.sv
	for case in up:rtl/noe_round.sv:pass even:$(NOE_RTL_HALF_EVEN)/noe_round.sv:pass \
	            even:rtl/noe_round.sv:fail up:$(NOE_RTL_HALF_EVEN)/noe_round.sv:fail; do \
	    rounding=$$(echo $$case | cut -d: -f1); source=$$(echo $$case | cut -d: -f2); \
	    expect=$$(echo $$case | cut -d: -f3); folder=$(ROUND_FOLDER)/$$(basename $$(dirname $$source))_$$rounding; \
	    mkdir -p $$folder; \
	    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	        --Mdir $$folder/obj --top-module noe_round_tb -o noe_round_tb \
	        $$source tests/noe_round_tb.sv > $$folder/build.log 2>&1 || exit 1; \
	    $$folder/obj/noe_round_tb +rounding=$$rounding > $$folder/run.log 2>&1; \
	    last=$$(grep -v "^- " $$folder/run.log | tail -n 1); \
	    if [ "$$expect" = pass ] && [ "$$last" != "BENCH PASS" ]; then echo "FAIL $$case: $$last"; exit 1; fi; \
	    if [ "$$expect" = fail ] && [ "$$last" = "BENCH PASS" ]; then echo "FAIL $$case passed"; exit 1; fi; \
	    echo "PASS $$case"; \
	done

# =============================================================================
# Sign-off groups run in CI
# =============================================================================
lock:
	signoff lock

function: $(addprefix function-,$(LEVELS))

# Bench, coverage and mutants of each level; a miss listed in signoff/pending
# leaves the verdict open
function-%:
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$*.function

# The partitions are judged on the databases that CI places, the top on its
# synthesized netlist (which needs the partitions' views)
early: early-noe_lane early-noe_corner_turn early-noe_top

early-noe_lane: $(noe_lane_results)/3_place.odb
	signoff run signoff/noe_lane.toml -j $(JOBS) --early $< --out build/signoff/noe_lane.early

early-noe_corner_turn: $(noe_corner_turn_results)/3_place.odb
	signoff run signoff/noe_corner_turn.toml -j $(JOBS) --early $< --out build/signoff/noe_corner_turn.early

early-noe_top: $(noe_top_results)/1_synth.odb
	signoff run signoff/noe_top.toml -j $(JOBS) --early $(noe_top_results)/1_synth.v -D views=$(ABSTRACT_STAGE) --out build/signoff/noe_top.early

floorplan-check: flow-noe_lane-check flow-noe_corner_turn-check

# =============================================================================
# Own checks
# =============================================================================
# Each check also runs once on a planted fault, which it must catch.

# Four-state reset simulation of the top (RTL, own bank model)
checks-reset:
	python3 checks/reset_x/run.py
	python3 checks/reset_x/run.py --negative

# Scan shift through every chain, on the placed partitions in CI and on the
# routed levels at sign-off
SCAN_STAGE ?= 6_final
scan_blocks = --block noe_lane=$(noe_lane_results)/../reports/scan_chains.tsv \
              --block noe_corner_turn=$(noe_corner_turn_results)/../reports/scan_chains.tsv

checks-scan-%:
	python3 checks/scan_shift/run.py $* --odb build/flow/$*/results/$(SCAN_STAGE).odb \
	    --chains build/flow/$*/reports/scan_chains.tsv --build build/checks/scan_shift/$(SCAN_STAGE) \
	    $(if $(filter noe_top,$*),$(scan_blocks))
	python3 checks/scan_shift/run.py $* --odb build/flow/$*/results/$(SCAN_STAGE).odb \
	    --chains build/flow/$*/reports/scan_chains.tsv --build build/checks/scan_shift/$(SCAN_STAGE) \
	    $(if $(filter noe_top,$*),$(scan_blocks)) --plant

checks-scan: $(addprefix checks-scan-,$(LEVELS))

# Floorplan, scan, layer, SLVT and reserved M7 targets on the routed levels
checks-floorplan-%: $(FLOW_BUILD)/%/results/6_final.gds
	openroad -python -exit flow/check_floorplan.py $* $(FLOW_BUILD)/$*/results/6_final.odb

checks-floorplan: $(addprefix checks-floorplan-,$(LEVELS))
	openroad -python -exit flow/check_floorplan.py noe_top $(noe_top_results)/6_final.odb --plant m7; test $$? -eq 1
	openroad -python -exit flow/check_floorplan.py noe_top $(noe_top_results)/6_final.odb --plant outline; test $$? -eq 1

# Flat timing of the whole hierarchy from the routed netlists and SPEF; its
# report is made again with the corner turn's mean clock arrival taken 100 ps
# earlier, where the corner turn's conflict-pin budget row must fail
checks-flat:
	python3 checks/flat_timing/run_flat_timing.py --name final; status=$$?; \
	python3 checks/flat_timing/flat_timing_report.py build/checks/flat_timing/final --plant u_corner_turn=100 > /dev/null; \
	grep -q "stall loop: Corner turn conflict pins" build/checks/flat_timing/final/report_planted.txt || exit 1; \
	exit $$status

# First IR estimate of the placed partitions with 5 mW per bank
checks-ir:
	python3 checks/ir_estimate/run.py noe_lane --db $(noe_lane_results)/3_place.odb
	python3 checks/ir_estimate/run.py noe_corner_turn --db $(noe_corner_turn_results)/3_place.odb
	python3 checks/ir_estimate/run.py noe_lane --db $(noe_lane_results)/3_place.odb --plant banks; test $$? -eq 1

# The top's drop at the partitions' pins with their current spread over the
# vias onto their M6 pins, and its sum with each partition's own drop, from
# the sign-off runs' power (stands in for sign-off's ir at the top)
checks-ir-top:
	python3 checks/ir_top/run.py --db $(noe_top_results)/6_final.odb
	python3 checks/ir_top/run.py --db $(noe_top_results)/6_final.odb --plant; test $$? -eq 1

checks: checks-reset checks-scan checks-floorplan checks-flat checks-ir checks-ir-top

# =============================================================================
# Sign-off of every level, partitions first
# =============================================================================
# Every level to GDS, the partitions' views for the top, the whole signoff
# run of each level and the own checks. Hours; not part of CI.
signoff-run-noe_lane: $(noe_lane_results)/6_final.gds
signoff-run-noe_corner_turn: $(noe_corner_turn_results)/6_final.gds
signoff-run-noe_top: $(noe_top_results)/6_final.gds

# Each run records its figures in runs/signoff.csv. signoff takes the
# release bars in a run of their own (it refuses --record with --release),
# which compares its figures with that record: make release, after make
# signoff, into build/signoff/NAME.release.
signoff-run-%:
	signoff run signoff/$*.toml -j $(JOBS) --record

RELEASE_LEVELS := noe_lane noe_corner_turn noe_top noe_lane_half_even noe_top_half_even

release-run-%:
	signoff run signoff/$*.toml -j $(JOBS) --release --out build/signoff/$*.release

release: $(addprefix release-run-,$(RELEASE_LEVELS))

# The top's IR-drop feed points follow its M9 straps; the file is committed
# and this target writes it again from the top's floorplan
power-sources: $(noe_top_results)/2_floorplan.odb
	openroad -python -exit flow/bump_sources.py $< signoff/noe_top.power.toml

# Partitions first: the top's run reads their verdicts, and the top's drop
# check reads the top's run. With make -j, the top's flow runs beside the
# partitions' sign-off, and revision B's lane (the ECO on revision A's
# routed lane) beside the top's sign-off. Revision B's top reads revision
# B's lane run. The hand-off views come last, from the sign-off runs. A
# level whose run does not pass stops none of the later steps; each run
# prints its own verdict, and make's status is that of the views.
signoff:
	-$(MAKE) -k signoff-run-noe_lane signoff-run-noe_corner_turn $(noe_top_results)/6_final.gds
	-$(MAKE) -k signoff-run-noe_top signoff-run-noe_lane_half_even
	-$(MAKE) -k signoff-run-noe_top_half_even checks
	$(MAKE) -k views

# =============================================================================
# Continuous integration
# =============================================================================
ci: model lock function early floorplan-check

# The flow and the function checks run side by side in CI. CI passes
# ABSTRACT_STAGE=3_place and SCAN_STAGE=3_place, as nothing is routed there.
ci-flow: early floorplan-check checks-reset checks-scan-noe_lane checks-scan-noe_corner_turn

clean:
	rm -rf build/*

# =============================================================================
# Pictures of the placed and routed levels (runs/images, committed)
# =============================================================================
pictures: $(noe_lane_results)/3_place.odb $(noe_top_results)/3_place.odb
	mkdir -p runs/images
	openroad -python -exit flow/lib/placement_picture.py $(noe_lane_results)/3_place.odb runs/images/noe_lane_place.png 900
	openroad -python -exit flow/lib/placement_picture.py $(noe_top_results)/3_place.odb runs/images/noe_top_place.png 1000

pictures-route: $(noe_lane_results)/6_final.odb $(noe_corner_turn_results)/6_final.odb $(noe_top_results)/6_final.odb
	mkdir -p runs/images
	openroad -python -exit flow/lib/placement_picture.py $(noe_lane_results)/6_final.odb runs/images/noe_lane_route.png 1200
	openroad -python -exit flow/lib/placement_picture.py $(noe_corner_turn_results)/6_final.odb runs/images/noe_corner_turn_route.png 409
	openroad -python -exit flow/lib/placement_picture.py $(noe_top_results)/6_final.odb runs/images/noe_top_route.png 1200
