#!/bin/bash
# The ECO timing comparison passes the ECO and fails on two bad inputs
#
# tests/cases/eco_timing/run.sh START_RUN ECO_RUN ECO_NETLIST NEW_CELLS CHANGED_NETS
# The runs are the sign-off output folders of Release 1.0 and of its ECO.
# The pair must pass. A copy of the ECO run in which one endpoint far from
# the patch (the cell bus capture of cb_soc) loses 50 ps at the slow corner
# must fail, and so must a copy with a corner's timing table missing.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/eco_timing.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
start=$1
eco=$2
shift 2
layout=("$@")
run() {
    python3 "$script" "$start" "$1" "${layout[@]}" --noise 0.020 > "$work/timing.log" 2>&1
}
run "$eco" || { tail -3 "$work/timing.log"; echo "eco_timing case: the ECO failed"; exit 1; }

mkdir -p "$work/worse"
cp -r "$eco/timing" "$work/worse/"
table=$work/worse/timing/func/slow_1p08V_125C/sta.tsv
line=$(grep -P -m1 '^slack\tmax\tsetup\t.*u_core\.u_ingress\.' "$table")
test -n "$line" || { echo "eco_timing case: no cell bus endpoint in $table"; exit 1; }
slack=$(echo "$line" | cut -f5)
worse=$(python3 -c "print(f'{$slack - 0.050:.6f}')")
python3 - "$table" "$line" "$worse" <<'PY'
import sys
path, line, worse = sys.argv[1:]
fields = line.split("\t")
fields[4] = worse
text = open(path).read().replace(line + "\n", "\t".join(fields) + "\n", 1)
open(path, "w").write(text)
PY
if run "$work/worse" || ! grep -q '^  LOST setup u_core.u_ingress' "$work/timing.log"; then
    echo "eco_timing case: a 50 ps loss outside the patch passed"
    exit 1
fi

mkdir -p "$work/missing"
cp -r "$eco/timing" "$work/missing/"
rm "$work/missing/timing/shift/fast_1p32V_m40C/sta.tsv"
if run "$work/missing" || ! grep -q 'is missing' "$work/timing.log"; then
    echo "eco_timing case: a missing timing table passed"
    exit 1
fi
echo "eco_timing case: pass"
