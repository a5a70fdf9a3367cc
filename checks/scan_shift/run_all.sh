#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_all.sh : scan shift of the three levels
# -----------------------------------------------------------------------------
# Usage: checks/scan_shift/run_all.sh [final|place] [--plant]
set -u
cd "$(dirname "$0")/../.."

source_kind=${1:-final}
shift || true
if [ "$source_kind" != final ] && [ "$source_kind" != place ]; then
    echo "unknown source $source_kind (final or place)" >&2
    exit 2
fi

# Inputs by level
inputs() {
    local level=$1
    if [ "$source_kind" = place ]; then
        echo "--odb build/flow/$level/results/3_place.odb --chains build/flow/$level/reports/scan_chains.tsv"
    else
        echo "--netlist build/flow/$level/results/6_final.v --chains build/flow/$level/reports/scan_chains.tsv"
    fi
}

blocks() {
    echo "--block noe_lane=build/flow/noe_lane/reports/scan_chains.tsv" \
         "--block noe_corner_turn=build/flow/noe_corner_turn/reports/scan_chains.tsv"
}

# Levels, largest first
status=0
for level in noe_lane noe_corner_turn noe_top; do
    extra=""
    if [ "$level" = noe_top ]; then
        extra=$(blocks)
    fi
    python3 checks/scan_shift/run.py "$level" $(inputs "$level") $extra \
        --build "build/checks/scan_shift/$source_kind" "$@" || status=1
    echo
done

if [ $status -eq 0 ]; then
    echo "scan shift: PASS on every level $*"
else
    echo "scan shift: FAIL $*"
fi
exit $status
