#!/usr/bin/env bash
# make ci: the CI targets in two lanes side by side, each target counted on
# its own
#
# scripts/ci_lanes.sh LOG_DIR
#
# The function lane runs the sign-off command's design, testbench, coverage
# and mutant checks on ten cores: its two simulator builds take four cores
# each, and the mutants' model proof one more, so with fewer the second build
# waits for the first. The layout lane runs the other targets, one after the
# other, on the remaining cores. Each lane is pinned to its own cores, so the
# machine is not oversubscribed; every tool keeps its thread count, so the
# results are those of a run on its own. Each target's output goes to
# LOG_DIR/TARGET.log, and is printed, in the order of CI_TARGETS, when both
# lanes have ended.
set -u
logs=${1:?usage: scripts/ci_lanes.sh LOG_DIR}
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status

function_lane=$(make -s print-ci-lane-function)
layout_lane=$(make -s print-ci-lane-layout)
function_cores=10

# The cores this process may use, as a list
cpus=$(python3 -c 'import os; print(" ".join(map(str, sorted(os.sched_getaffinity(0)))))')
read -r -a cpu_list <<< "$cpus"
if [ "${#cpu_list[@]}" -ge $((function_cores + 4)) ]; then
    function_cpus=$(IFS=,; echo "${cpu_list[*]:0:function_cores}")
    layout_cpus=$(IFS=,; echo "${cpu_list[*]:function_cores}")
    layout_cores=$((${#cpu_list[@]} - function_cores))
else
    # Too few cores to split: both lanes share them
    function_cpus=$(IFS=,; echo "${cpu_list[*]}")
    layout_cpus=$function_cpus
    function_cores=${#cpu_list[@]}
    layout_cores=${#cpu_list[@]}
fi

lane() {
    local cpus=$1 cores=$2
    shift 2
    local target started
    for target in "$@"; do
        started=$(date +%s)
        if taskset -c "$cpus" make --no-print-directory "$target" FUNCTION_CORES="$cores" > "$logs/$target.log" 2>&1; then
            echo "pass $(( $(date +%s) - started ))" > "$logs/$target.status"
        else
            echo "fail $(( $(date +%s) - started ))" > "$logs/$target.status"
        fi
    done
}

echo "function lane on cores $function_cpus: $function_lane"
echo "layout lane on cores $layout_cpus: $layout_lane"
started=$(date +%s)
# shellcheck disable=SC2086
lane "$function_cpus" "$function_cores" $function_lane &
function_pid=$!
# shellcheck disable=SC2086
lane "$layout_cpus" "$layout_cores" $layout_lane &
layout_pid=$!
wait "$function_pid" "$layout_pid"

passed=0
failed=0
for target in $(make -s print-ci-targets); do
    echo "=== make $target"
    cat "$logs/$target.log" 2>/dev/null
    result=missing
    seconds=""
    read -r result seconds < "$logs/$target.status" 2>/dev/null
    if [ "$result" = pass ]; then
        echo "--- make $target passed after ${seconds} s"
        passed=$((passed + 1))
    else
        echo "FAILED: make $target (${result}${seconds:+ after $seconds s})"
        failed=$((failed + 1))
    fi
done
echo "both lanes took $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
