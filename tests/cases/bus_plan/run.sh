#!/bin/bash
# The bus plan times a layout at its own corner and stops on unfit inputs
#
# tests/cases/bus_plan/run.sh ROUTED_DEF SLOW_SPEF
# SLOW_SPEF is the slow_1p08V_125C extraction of ROUTED_DEF. It must pass at
# the slow corner. The same file given for the fast corner, a flow log that
# lists no path and a missing sign-off report folder must each stop the
# script before anything is timed.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/bus_plan.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
def=$1
spef=$2
run() {
    env "$@" DEF="$def" OUT="$work" openroad -exit -no_init -threads 3 "$script" > "$work/bus_plan.log" 2>&1
    status=$?
    grep -E '^MISS' "$work/bus_plan.log" | head -5
    return $status
}
run CORNER=slow SPEF="$spef" || { echo "bus_plan case: the slow corner failed"; exit 1; }
if run CORNER=fast SPEF="$spef" || ! grep -q '^MISS .* is not the fast_1p32V_m40C extraction' "$work/bus_plan.log"; then
    echo "bus_plan case: a slow SPEF passed at the fast corner"
    exit 1
fi
: > "$work/empty.log"
if run CORNER=slow SPEF="$spef" FLOW_TIMING="$work/empty.log" || ! grep -q '^MISS no max path' "$work/bus_plan.log"; then
    echo "bus_plan case: an empty flow log passed"
    exit 1
fi
if run CORNER=slow SPEF="$spef" SIGNOFF_TIMING="$work/none" || ! grep -q '^MISS cannot read' "$work/bus_plan.log"; then
    echo "bus_plan case: a missing sign-off report passed"
    exit 1
fi
echo "bus_plan case: pass (wrong-corner SPEF, empty flow log and missing report refused)"
