#!/usr/bin/env bash
# Four-state run of bedrock_top in Icarus from power-up, and the same run with an uninitialised register
# Usage: scripts/release/xcheck.sh CHECKOUT BUILD_DIR
set -uo pipefail
tree=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")/../.." && pwd)
name=release-xcheck
run_us=${XCHECK_RUN_US:-40}
fail() { echo "$name: $*"; echo "$name: 0 passed, 1 failed"; exit 1; }
cd "$tree" || fail "no checkout at $tree"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog not found"

# Compile a copy of the RTL with Icarus, the copy's declarations put ahead of their first use
compile() {
    local rtl=$1 copy=$2 image=$3
    python3 "$here/scripts/release/declare_first.py" --rtl "$rtl" --out "$copy" -- \
        iverilog -g2012 -o "$image" -s xcheck_tb -P "xcheck_tb.RUN_US=$run_us" -I "$copy/eth" -I "$copy/fec" \
        -y sim/ecp5 -y tb/top/cells -y tb/host $(for d in "$rtl"/*/; do echo "-y $copy/$(basename "$d")"; done) \
        "$here/tb/release/xcheck_tb.v" tb/io/adc_model.v
}

# The RTL as committed
compile rtl "$out/rtl" "$out/xcheck.vvp" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "Icarus compile failed"; }
grep "^declare-first" "$out/compile.log" | sed "s|$out/||"
start=$(date +%s)
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
echo "$name: Icarus run of $run_us us in $(( $(date +%s) - start )) s"
grep -E "FAIL|release-xcheck: (every|[0-9]+ signals)" "$out/run.log"
result=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed" "$out/run.log") || fail "no closing line in $out/run.log"

# The planted fault: clock_loss loses its reset, and it feeds led[3]
mkdir -p "$out/plant"
rm -rf "$out/plant/rtl-source" && cp -r rtl "$out/plant/rtl-source"
python3 - "$out/plant/rtl-source/host/sys_registers.v" <<'PLANT' || fail "cannot plant the uninitialised register"
import sys
path = sys.argv[1]
text = open(path).read()
line = "            clock_loss <= 4'h0;\n"
if text.count(line) != 1:
    sys.exit(f"{path}: the reset of clock_loss is not found exactly once")
open(path, "w").write(text.replace(line, ""))
PLANT
compile "$out/plant/rtl-source" "$out/plant/rtl" "$out/plant/xcheck.vvp" > "$out/plant/compile.log" 2>&1 ||
    { tail -20 "$out/plant/compile.log"; fail "Icarus compile of the planted copy failed"; }
vvp -n "$out/plant/xcheck.vvp" > "$out/plant/run.log" 2>&1
planted=0
if grep -Eq "^$name: [0-9]+ passed, [1-9][0-9]* failed" "$out/plant/run.log" && grep -q "FAIL $name: led unknown" "$out/plant/run.log"; then
    echo "$name: planted fault caught: $(grep -m1 "FAIL $name: led" "$out/plant/run.log" | sed 's/^ *//')"
    planted=1
else
    echo "  FAIL $name: the uninitialised clock_loss register was not caught on led"
fi

good=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/')
bad=$(echo "$result" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/')
echo "$name: $((good + planted)) passed, $((bad + 1 - planted)) failed"
[ "$bad" = 0 ] && [ "$planted" = 1 ]
