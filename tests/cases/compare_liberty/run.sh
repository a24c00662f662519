#!/bin/bash
# The Liberty comparison pairs two models and gives their largest difference,
# and fails on a model with a table missing and on a file with no table
set -u
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../../scripts/compare_liberty.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
model() {  # model FILE RISE_DELAY [no_fall]
    {
        echo 'library (case) {'
        echo '  cell (kwango) {'
        echo '    pin ("out") {'
        echo '      direction : output;'
        echo '      timing () {'
        echo '        related_pin : "clk";'
        echo '        timing_type : rising_edge;'
        echo "        cell_rise (delay_template) { values(\"$2,4.0\"); }"
        test "${3:-}" = no_fall || echo '        cell_fall (delay_template) { values("3.5,4.5"); }'
        echo '      }'
        echo '    }'
        echo '  }'
        echo '}'
    } > "$1"
}
model "$work/a.lib" 3.000
model "$work/b.lib" 3.002
model "$work/c.lib" 3.000 no_fall
echo 'library (empty) { }' > "$work/empty.lib"
out=$(python3 "$script" "$work/a.lib" "$work/b.lib") || { echo "compare_liberty: good pair failed: $out"; exit 1; }
echo "$out"
echo "$out" | grep -q 'largest difference 2.0 ps at pin out, related pin clk, rising_edge cell_rise' \
    || { echo "compare_liberty: wrong difference for the good pair"; exit 1; }
for bad in c empty; do
    if python3 "$script" "$work/a.lib" "$work/$bad.lib"; then
        echo "compare_liberty: the pair with $bad.lib passed"
        exit 1
    fi
done
echo "compare_liberty: pass"
