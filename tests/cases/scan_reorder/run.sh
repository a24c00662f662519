#!/bin/bash
# The scan reorder keeps whole chains and stops on a cut one
#
# tests/cases/scan_reorder/run.sh ROUTED_DEF CHAINS
# The hook must reorder all eight chains of the layout, and stop with an
# error on a copy whose chain 7 is cut in the middle.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
run() {
    cp "$1" "$work/scan_chains.txt"
    shift
    env "$@" RESULTS_DIR="$work" openroad -exit -no_init "$here/reorder.tcl" > "$work/reorder.log" 2>&1
    status=$?
    grep -E '^(cut|\[INFO FLW-042[89]|\[ERROR FLW)' "$work/reorder.log"
    return $status
}
run "$2" DEF="$1" || { echo "scan_reorder case: the layout's chains failed"; exit 1; }
if run "$2" DEF="$1" BREAK=1 || ! grep -q 'ERROR FLW-0426.*chain 7' "$work/reorder.log"; then
    echo "scan_reorder case: the cut chain was not found"
    exit 1
fi
echo "scan_reorder case: pass (cut chain 7 found)"
