#!/usr/bin/env bash
# Plants one fault at a time in the testbench's expectations and requires each to be caught
set -u
bench=$1
logs=$2
mkdir -p "$logs"
passed=0
failed=0

if "$bench" --case channel --case dropout --scale 0.05 >"$logs/baseline.log" 2>&1; then
    passed=$((passed + 1))
else
    echo "unmixer-selfcheck: the unfaulted short run fails, so a planted fault proves nothing (see $logs/baseline.log)"
    failed=$((failed + 1))
fi

# fault, case, line the testbench must print
checks=(
    "latency|channel|y_valid rtl 1 model 0"
    "y-bit|channel|strobe 100 y1r rtl"
    "w-bit|channel|w21i rtl"
    "p-bit|channel| E rtl"
    "counter|channel|cnt_update rtl"
    "held|channel|cnt_held rtl"
    "pd|dropout|A\*B - Cr^2 - Ci^2 rtl"
    "boost|recovery| E rtl"
)
for check in "${checks[@]}"; do
    IFS='|' read -r fault name pattern <<<"$check"
    log="$logs/$fault.log"
    "$bench" --case "$name" --scale 0.05 --fault "$fault" >"$log" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && grep -q -- "$pattern" "$log"; then
        echo "unmixer-selfcheck: fault $fault caught: $(grep -m1 -- "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "unmixer-selfcheck: fault $fault not caught (exit $status, no line matching '$pattern' in $log)"
        failed=$((failed + 1))
    fi
done

echo "unmixer-selfcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
