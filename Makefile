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
.PHONY: checks-half-even checks-scan-half-even checks-floorplan-half-even checks-flat-half-even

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
SCAN_INPUT := $(if $(filter 6_final,$(SCAN_STAGE)),6_final.gds,$(SCAN_STAGE).odb)
scan_blocks = --block noe_lane=$(noe_lane_results)/../reports/scan_chains.tsv \
              --block noe_corner_turn=$(noe_corner_turn_results)/../reports/scan_chains.tsv

checks-scan-%: $(FLOW_BUILD)/%/results/$(SCAN_INPUT)
	python3 checks/scan_shift/run.py $* --odb build/flow/$*/results/$(SCAN_STAGE).odb \
	    --chains build/flow/$*/reports/scan_chains.tsv --build build/checks/scan_shift/$(SCAN_STAGE) \
	    $(if $(filter noe_top,$*),$(scan_blocks))
	python3 checks/scan_shift/run.py $* --odb build/flow/$*/results/$(SCAN_STAGE).odb \
	    --chains build/flow/$*/reports/scan_chains.tsv --build build/checks/scan_shift/$(SCAN_STAGE) \
	    $(if $(filter noe_top,$*),$(scan_blocks)) --plant

checks-scan: $(addprefix checks-scan-,$(LEVELS))

# Revision B's routed lane shifts through revision A's chain list, which the
# ECO keeps; its top is revision A's database with revision B lanes
checks-scan-half-even: $(ECO_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_final.gds
	python3 checks/scan_shift/run.py noe_lane --odb $(ECO_RESULTS)/6_final.odb \
	    --chains $(noe_lane_results)/../reports/scan_chains.tsv --build build/checks/scan_shift/6_final_half_even
	python3 checks/scan_shift/run.py noe_lane --odb $(ECO_RESULTS)/6_final.odb \
	    --chains $(noe_lane_results)/../reports/scan_chains.tsv --build build/checks/scan_shift/6_final_half_even --plant
	python3 checks/scan_shift/run.py noe_top --odb $(ECO_TOP_RESULTS)/6_final.odb \
	    --chains $(noe_top_results)/../reports/scan_chains.tsv --build build/checks/scan_shift/6_final_half_even \
	    $(scan_blocks)

# Floorplan, scan, layer, SLVT and reserved M7 targets on the routed levels
checks-floorplan-%: $(FLOW_BUILD)/%/results/6_final.gds
	openroad -python -exit flow/check_floorplan.py $* $(FLOW_BUILD)/$*/results/6_final.odb

checks-floorplan: $(addprefix checks-floorplan-,$(LEVELS))
	openroad -python -exit flow/check_floorplan.py noe_top $(noe_top_results)/6_final.odb --plant m7; test $$? -eq 1
	openroad -python -exit flow/check_floorplan.py noe_top $(noe_top_results)/6_final.odb --plant outline; test $$? -eq 1

checks-floorplan-half-even: $(ECO_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_final.gds
	openroad -python -exit flow/check_floorplan.py noe_lane $(ECO_RESULTS)/6_final.odb
	openroad -python -exit flow/check_floorplan.py noe_top $(ECO_TOP_RESULTS)/6_final.odb

# Flat timing of the whole hierarchy from the routed netlists and SPEF; its
# report is made again with the corner turn's mean clock arrival taken 100 ps
# earlier, where the corner turn's conflict-pin budget row must fail
flat_inputs := $(noe_lane_results)/6_final.gds $(noe_corner_turn_results)/6_final.gds $(noe_top_results)/6_final.gds

checks-flat: $(flat_inputs)
	python3 checks/flat_timing/run_flat_timing.py --name final; status=$$?; \
	python3 checks/flat_timing/flat_timing_report.py build/checks/flat_timing/final --plant u_corner_turn=100 > /dev/null; \
	grep -q "stall loop: Corner turn conflict pins" build/checks/flat_timing/final/report_planted.txt || exit 1; \
	exit $$status

checks-flat-half-even: $(flat_inputs) $(ECO_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_final.gds
	python3 checks/flat_timing/run_flat_timing.py --name final_half_even \
	    --results noe_lane=$(ECO_RESULTS) --results noe_top=$(ECO_TOP_RESULTS); status=$$?; \
	python3 checks/flat_timing/flat_timing_report.py build/checks/flat_timing/final_half_even --plant u_corner_turn=100 > /dev/null; \
	grep -q "stall loop: Corner turn conflict pins" build/checks/flat_timing/final_half_even/report_planted.txt || exit 1; \
	exit $$status

# First IR estimate of the placed partitions with 5 mW per bank
checks-ir: $(noe_lane_results)/3_place.odb $(noe_corner_turn_results)/3_place.odb
	python3 checks/ir_estimate/run.py noe_lane --db $(noe_lane_results)/3_place.odb
	python3 checks/ir_estimate/run.py noe_corner_turn --db $(noe_corner_turn_results)/3_place.odb
	python3 checks/ir_estimate/run.py noe_lane --db $(noe_lane_results)/3_place.odb --plant banks; test $$? -eq 1

# The top's drop at the partitions' pins with their current spread over the
# vias onto their M6 pins, and its sum with each partition's own drop, from
# the sign-off runs' power (stands in for sign-off's ir at the top)
checks-ir-top: $(noe_top_results)/6_final.gds $(if $(SIGNOFF_CHAIN),| signoff-status-noe_top)
	python3 checks/ir_top/run.py --db $(noe_top_results)/6_final.odb
	python3 checks/ir_top/run.py --db $(noe_top_results)/6_final.odb --plant; test $$? -eq 1

checks-half-even: checks-scan-half-even checks-floorplan-half-even checks-flat-half-even

checks: checks-reset checks-scan checks-floorplan checks-flat checks-ir checks-ir-top checks-half-even

# =============================================================================
# Sign-off of every level, partitions first
# =============================================================================
signoff-run-noe_lane: $(noe_lane_results)/6_final.gds
signoff-run-noe_corner_turn: $(noe_corner_turn_results)/6_final.gds
signoff-run-noe_top: $(noe_top_results)/6_final.gds

# Each run records its figures in runs/signoff.csv. signoff takes the
# release bars in a run of their own (it refuses --record with --release),
# which compares its figures with that record: make release, after make
# signoff, into build/signoff/NAME.release.
signoff-run-%:
	signoff run signoff/$*.toml -j $(JOBS) --record

# Inside make signoff, each run writes its exit status, so that a level's
# later steps wait for its run whatever its verdict: the top's run reads the
# partitions' verdicts, and fails on a partition that failed. A level's
# views and make's status then follow that exit status (0 for SIGNOFF PASS,
# and for SIGNOFF OPEN, where every failure is listed in signoff/pending).
SIGNOFF_NAMES := noe_lane noe_corner_turn noe_lane_half_even noe_top noe_top_half_even

signoff-status-noe_lane: $(noe_lane_results)/6_final.gds
signoff-status-noe_corner_turn: $(noe_corner_turn_results)/6_final.gds
signoff-status-noe_top: $(noe_top_results)/6_final.gds | signoff-status-noe_lane signoff-status-noe_corner_turn
signoff-status-noe_lane_half_even: eco-noe_lane $(NOE_RTL_HALF_EVEN)/noe_round.sv
signoff-status-noe_top_half_even: eco-noe_top $(NOE_RTL_HALF_EVEN)/noe_round.sv | signoff-status-noe_lane_half_even signoff-status-noe_corner_turn

# Inside make signoff the partitions' runs wait for the top's tree stage, so
# that the top's routing, the longest step, takes a job slot first: at -j3
# the partitions' runs had taken every slot while the top's routing waited
signoff-status-noe_lane signoff-status-noe_corner_turn signoff-status-noe_lane_half_even: \
    $(if $(SIGNOFF_CHAIN),| $(noe_top_results)/4_cts.odb)

signoff-status-%:
	mkdir -p build/signoff
	rm -f build/signoff/$*.status
	signoff run signoff/$*.toml -j $(JOBS) --record; echo $$? > build/signoff/$*.status

$(addprefix signoff-passed-,$(SIGNOFF_NAMES)): signoff-passed-%: signoff-status-%
	@status=$$(cat build/signoff/$*.status); echo "$*: signoff run exit status $$status"; test "$$status" = 0

RELEASE_LEVELS := noe_lane noe_corner_turn noe_top noe_lane_half_even noe_top_half_even

release-run-%:
	signoff run signoff/$*.toml -j $(JOBS) --release --out build/signoff/$*.release

release: $(addprefix release-run-,$(RELEASE_LEVELS))

# The top's IR-drop feed points follow its M9 straps; the file is committed
# and this target writes it again from the top's floorplan
power-sources: $(noe_top_results)/2_floorplan.odb
	openroad -python -exit flow/bump_sources.py $< signoff/noe_top.power.toml

# Every level of both revisions to GDS, the signoff run of each, the own
# checks of both revisions and the hand-off views, in one make (-k): a failed
# step stops only the steps that need it, and make exits non-zero when any
# level's run ends SIGNOFF FAIL or any own check fails. Hours; not part of CI.
# SIGNOFF_KEEP_RUNS=1 keeps the last runs that wrote an exit status, runs
# the others, and makes the checks and any missing views again.
signoff_kept_runs = $(patsubst build/signoff/%.status,%,$(wildcard $(addprefix build/signoff/,$(addsuffix .status,$(SIGNOFF_NAMES)))))

signoff:
	$(MAKE) -k SIGNOFF_CHAIN=1 $(if $(SIGNOFF_KEEP_RUNS),$(addprefix -o signoff-status-,$(signoff_kept_runs))) \
	    $(noe_top_results)/6_final.gds views checks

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
