#!/usr/bin/env bash
# Runs each bench once on a bad input and requires it to fail with the expected line
set -u
build=$1
logs=$build/selfcheck
mkdir -p "$logs"
passed=0
failed=0

# bench, fault, line the bench must print
checks=(
    "frontend|sample|segment channel-full-rate: output"
    "frontend|rf|segment channel-controls: output"
    "frontend|table|derotator table differs"
    "fir|coef|rtl"
    "fir|z|rtl"
)
for check in "${checks[@]}"; do
    IFS='|' read -r bench fault pattern <<<"$check"
    log="$logs/$bench-$fault.log"
    "$build/$bench/bench" --scale 0.3 --fault "$fault" >"$log" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && grep -q -- "FAIL.*$pattern" "$log"; then
        echo "rxfe-selfcheck: $bench fault $fault caught: $(grep -m1 -- "FAIL" "$log" | cut -c1-110)"
        passed=$((passed + 1))
    else
        echo "rxfe-selfcheck: $bench fault $fault not caught (exit $status, see $log)"
        failed=$((failed + 1))
    fi
done

# The judge of the out-of-context floor passes on figures at the floor and fails on a figure
# below it, on a log without the figure and on a seed not run
cases=tests/cases/ooc_floor
judge() {
    local expect=$1 name=$2
    shift 2
    python3 tb/rx_frontend/ooc_floor.py "$@" >"$logs/floor-$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expect" ]; then
        echo "rxfe-selfcheck: floor judge $name exits $status: $(tail -1 "$logs/floor-$name.log")"
        passed=$((passed + 1))
    else
        echo "rxfe-selfcheck: floor judge $name exits $status, expected $expect (see $logs/floor-$name.log)"
        failed=$((failed + 1))
    fi
}
judge 0 met 1=$cases/seed1-met.log 2=$cases/seed2-met.log
judge 1 below 1=$cases/seed1-below.log 2=$cases/seed2-met.log
judge 1 unfinished 1=$cases/seed1-met.log 2=$cases/seed2-unfinished.log
judge 1 missing 1=$cases/seed1-met.log 2=$cases/no-such.log
judge 1 one-seed 1=$cases/seed1-met.log

echo "rxfe-selfcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
