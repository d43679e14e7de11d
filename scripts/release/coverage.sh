#!/usr/bin/env bash
# Line coverage of the RTL over the unit testbenches and the short top-level cases
# Usage: scripts/release/coverage.sh CHECKOUT BUILD_DIR
set -uo pipefail
tree=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")/../.." && pwd)
name=release-coverage

# Every model build of these targets goes through the wrapper, which adds --coverage-line
targets=(test-common test-io test-fec test-tx test-eth test-host test-rxfe test-rxbe test-unmixer test-top)
real=$(command -v verilator) || { echo "$name: verilator not found"; echo "$name: 0 passed, 1 failed"; exit 1; }
command -v verilator_coverage > /dev/null || { echo "$name: verilator_coverage not found"; echo "$name: 0 passed, 1 failed"; exit 1; }
export RELEASE_VERILATOR=$real
export RELEASE_COVERAGE_DIR=$out/data
export PATH=$here/scripts/release/bin:$PATH
# Every build from scratch, because make does not know the wrapper or the dump hook
rm -rf "$out/data" "$out/units" "$out/logs"
mkdir -p "$out/data" "$out/logs"

# The top-level bench writes its own coverage file under the working folder as well
mkdir -p "$tree/build/top-tb/coverage/data"

# Two targets at a time, each Verilator build on two cores at most
status_file=$out/targets.txt
: > "$status_file"
printf '%s\n' "${targets[@]}" | xargs -P 2 -I{} sh -c 'make -C "$1" --no-print-directory BUILD="$2/units" TOP_TB_JOBS=2 {} \
    > "$2/logs/{}.log" 2>&1; echo "{} $?" >> "$3"' run "$tree" "$out" "$status_file"
sort -o "$status_file" "$status_file"
broken=()
while read -r target code; do
    results=$(grep -cE '^[a-z0-9_-]+: [0-9]+ passed, [0-9]+ failed' "$out/logs/$target.log")
    echo "$name: $target exit $code, $results result lines"
    [ "$code" = 0 ] && [ "$results" -gt 0 ] || broken+=("$target")
done < "$status_file"

# Merge the runs and judge
shopt -s nullglob
runs=("$out"/data/*.dat)
lists=("$out"/units/*/V*__verFiles.dat "$out"/units/*/*/V*__verFiles.dat "$out"/units/*/*/*/V*__verFiles.dat)
if [ ${#runs[@]} -eq 0 ]; then
    echo "$name: no coverage data in $out/data"
    echo "$name: 0 passed, 1 failed"
    exit 1
fi
echo "$name: ${#runs[@]} runs, ${#lists[@]} coverage builds"
verilator_coverage --write-info "$out/coverage.info" "${runs[@]}" > "$out/logs/merge.log" 2>&1 || {
    tail -5 "$out/logs/merge.log"; echo "$name: 0 passed, 1 failed"; exit 1; }
python3 "$here/scripts/release/coverage.py" --info "$out/coverage.info" --root "$tree" \
    --lists "${lists[@]}" --uncovered "$out/uncovered.txt" --broken "${broken[@]}"
