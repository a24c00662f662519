#!/bin/bash
# The power split by supply passes a sign-off run and fails on three bad copies
#
# tests/cases/power_by_supply/run.sh DESIGN_JSON RUN
# RUN is a sign-off output folder whose power check has run. It must pass.
# Copies without the figure pad_power_mw, with an activity line that cannot
# be read and with one instance's power doubled must each fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/power_by_supply.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
design=$1
run=$2

python3 "$script" "$design" "$run" > "$work/good.log" 2>&1 \
    || { tail -3 "$work/good.log"; echo "power_by_supply case: the run failed"; exit 1; }

copy() {
    mkdir -p "$work/$1/power" "$work/$1/activity"
    cp "$run/report.json" "$work/$1/"
    cp "$run/power/instances.tsv" "$run/power/power.tcl" "$work/$1/power/"
    cp "$run/activity/activity.tcl" "$work/$1/activity/"
}
expect_fail() {
    if python3 "$script" "$design" "$work/$1" > "$work/$1.log" 2>&1 || ! grep -q "$2" "$work/$1.log"; then
        echo "power_by_supply case: $3 passed"
        exit 1
    fi
}

copy figure
python3 - "$work/figure/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["pad_power_mw"]
json.dump(report, open(sys.argv[1], "w"))
PY
expect_fail figure "has no figure pad_power_mw" "a report without pad_power_mw"

copy activity
sed -i -E '0,/^(set "::so::activity\(u_pad_[^)]*\)" \{\S+) \S+\}$/s//\1}/' "$work/activity/activity/activity.tcl"
expect_fail activity "not read" "an activity line that cannot be read"

copy instance
awk -F'\t' -v OFS='\t' '$1 == "u_pad_pb_clk_out" {$6 = 2 * $6} {print}' "$run/power/instances.tsv" > "$work/instance/power/instances.tsv"
expect_fail instance "sums to" "an instance table that disagrees with the report"

echo "power_by_supply case: pass"
