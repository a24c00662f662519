#!/bin/bash
# The pad list passes the final DEF and fails on two swapped pads
#
# tests/cases/pad_list/run.sh FINAL_DEF
# cb_clav and spi_miso trade places across edges, which the pin table of the
# interface specification catches. pb_data[3] and pb_data[4] trade places on
# the east edge, which the pin table passes and the pad order of the plan and
# the numbering of the integration notes catch.
set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/pad_list.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$check" "$1" --out "$work/good.rst" | tail -1
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "pad_list case: the final DEF failed"; exit 1; }

swap() {
    python3 "$here/swap_pads.py" "$1" "$work/swapped.def" "$2" "$3" || exit 1
    python3 "$check" "$work/swapped.def" --out "$work/swapped.rst" > "$work/swapped.log"
    status=$?
    cat "$work/swapped.log"
    if [ $status -eq 0 ] || [ -e "$work/swapped.rst" ] || ! grep -q "$4" "$work/swapped.log"; then
        echo "pad_list case: $2 and $3 swapped were not caught"
        exit 1
    fi
}
swap "$1" u_pad_cb_clav u_pad_spi_miso "MISS cb_clav is on the north edge, the specification says west"
swap "$1" u_pad_pb_data_3 u_pad_pb_data_4 "MISS east edge, pad 13 from the south: pb_data\[4\] where the plan has pb_data\[3\]"
echo "pad_list case: pass (both swaps caught)"
