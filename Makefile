# -----------------------------------------------------------------------------
# Makefile : Gorgan-NOE build, checks and sign-off
# -----------------------------------------------------------------------------
# make ci        what continuous integration runs (about 20 minutes)
# make signoff   every level to GDS and the whole sign-off (hours, outside CI)

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVELS := noe_lane noe_corner_turn noe_top
JOBS   ?= 4

export TMPDIR := /tmp

include flow/flow.mk
-include tb/bench.mk

.PHONY: all ci ci-flow model lock function early floorplan-check pictures clean

all: ci

# =============================================================================
# Model and vectors
# =============================================================================
model:
	python3 model/noe_model.py --report > build/model_report.txt
	python3 model/gen_twiddle.py --check
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests/test_model.py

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
	signoff run signoff/noe_top.toml -j $(JOBS) --early $(noe_top_results)/1_synth.v --out build/signoff/noe_top.early

floorplan-check: flow-noe_lane-check flow-noe_corner_turn-check

# =============================================================================
# Continuous integration
# =============================================================================
ci: model lock function early floorplan-check

# The flow and the function checks run side by side in CI
ci-flow: early floorplan-check

clean:
	rm -rf build/*

# =============================================================================
# Pictures of the placed levels (runs/images, committed)
# =============================================================================
pictures: $(noe_lane_results)/3_place.odb $(noe_top_results)/3_place.odb
	mkdir -p runs/images
	openroad -python -exit flow/lib/placement_picture.py $(noe_lane_results)/3_place.odb runs/images/noe_lane_place.png 900
	openroad -python -exit flow/lib/placement_picture.py $(noe_top_results)/3_place.odb runs/images/noe_top_place.png 1000
