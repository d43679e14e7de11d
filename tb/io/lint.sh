#!/usr/bin/env bash
# Lint of the converter I/O: RTL against the yosys ECP5 black boxes, the behavioral models, and a yosys read
set -u
cells="$(yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v"
passed=0
failed=0

step() {
    local name=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        echo "$output" | head -20
    fi
}

if [ ! -f "$cells" ]; then
    echo "io-lint: yosys ECP5 cell library not found (yosys-config --datdir)"
    echo "io-lint: 0 passed, 1 failed"
    exit 1
fi

for top in adc_capture sample_fifo dac_output clock_monitor clock_restart; do
    step "verilator -Wall $top" verilator --lint-only -Wall -Wno-PINCONNECTEMPTY tb/io/lint.vlt -v "$cells" -v sim/ecp5/LUT4.v \
        -Irtl/io --top-module "$top" "rtl/io/$top.v"
done

for model in sim/ecp5/*.v; do
    top=$(basename "$model" .v)
    step "verilator model $top" verilator --lint-only --timing --timescale 1ns/1fs tb/io/models.vlt -Isim/ecp5 \
        --top-module "$top" "$model"
done

for top in adc_capture sample_fifo dac_output; do
    step "yosys $top" yosys -q -p "read_verilog rtl/io/*.v; synth_ecp5 -top $top -run begin:coarse"
done

echo "io-lint: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
