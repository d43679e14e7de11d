#!/usr/bin/env bash
# Netlist smoke test: a short top-level case on the synthesized netlist against the same case on the RTL
# Usage: scripts/release/smoke.sh CHECKOUT BUILD_DIR [NETLIST.json]
set -uo pipefail
tree=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
json=${3:+$(cd "$(dirname "$3")" && pwd)/$(basename "$3")}
here=$(cd "$(dirname "$0")/../.." && pwd)
name=release-smoke
case_name=${SMOKE_CASE:-top-tx}
share=${YOSYS_SHARE:-/usr/local/share/yosys}
cells=$share/ecp5
fail() { echo "$name: $*"; echo "$name: 0 passed, 1 failed"; exit 1; }
cd "$tree" || fail "no checkout at $tree"
[ -f "$cells/cells_sim.v" ] && [ -f "$share/simcells.v" ] || fail "no yosys simulation models in $share"

# Netlist: the flow's own netlist when given, else synthesis with the flow's script
if [ -n "$json" ]; then
    [ -f "$json" ] || fail "no netlist $json"
    yosys -q -l "$out/write_verilog.log" -p "read_json $json; write_verilog -noattr $out/bedrock_top.v" ||
        fail "yosys could not write the netlist of $json"
else
    python3 "$here/scripts/release/synth_script.py" flow/synth.ys "$out" > "$out/synth.ys" ||
        fail "cannot derive the synthesis script from flow/synth.ys"
    /usr/bin/time -f "synthesis wall %e s, peak %M kB" -o "$out/synth.time" \
        yosys -q -l "$out/synth.log" -s "$out/synth.ys" > "$out/synth.out" 2>&1 ||
        { tail -5 "$out/synth.out"; fail "synthesis failed"; }
    cat "$out/synth.time"
fi
echo "$name: netlist sha256 $(sha256sum "$out/bedrock_top.v" | cut -c1-64)"
python3 "$here/scripts/release/netlist_plant.py" "$out/bedrock_top.v" "$out/bedrock_top_smoke.v" ||
    fail "cannot place the planted fault in the netlist"

# The top-level bench on the netlist: the logic cells and tri-state buffers from yosys, our block
# RAM model, and the project's models of the I/O, clocking and DSP cells
model_lib=$out/rtl/model/libbedrock.a
make --no-print-directory BUILD="$out/rtl" "$model_lib" > "$out/model.log" 2>&1 || { tail -5 "$out/model.log"; fail "model library failed"; }
bench=(verilator --cc --exe --build --timing --vpi -j 2 --quiet-build --timescale 1ns/1fs
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP --top-module top_tb
    -CFLAGS "-std=c++17 -O2 -I$tree/model/include -I$tree/tb/top"
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
    tb/top/probes.vlt tb/top/top_tb.v "$tree"/tb/top/*.cpp "$model_lib")
cell_models=("$here/tb/release/ecp5_cells.v" "$here/tb/release/DP16KD.v")
start=$(date +%s)
python3 flow/stage.py "netlist model" --stamp "$out/netlist.stamp" \
    --inputs "$out/bedrock_top_smoke.v" "${cell_models[@]}" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
        "$share/simcells.v" tb/top/probes.vlt tb/top/top_tb.v tb/top/*.cpp tb/top/*.h tb/top/cells/*.v sim/ecp5/*.v \
        "$model_lib" --outputs "$out/netlist/top_tb" \
    -- "${bench[@]}" -Mdir "$out/netlist" -o top_tb -I"$cells" -y sim/ecp5 -y tb/top/cells -v "$share/simcells.v" \
        "${cell_models[@]}" "$out/bedrock_top_smoke.v" > "$out/netlist-build.log" 2>&1 ||
    { tail -20 "$out/netlist-build.log"; fail "netlist model build failed"; }
echo "$name: netlist model ready after $(( $(date +%s) - start )) s, $(grep -m1 "^netlist model:" "$out/netlist-build.log")"
if [ ! -x "$out/rtl-model/top_tb" ]; then
    "${bench[@]}" -Mdir "$out/rtl-model" -o top_tb -Irtl/eth -Irtl/fec -y sim/ecp5 -y tb/top/cells -y tb/host \
        $(for d in rtl/*/; do echo "-y $d"; done) > "$out/rtl-build.log" 2>&1 ||
        { tail -20 "$out/rtl-build.log"; fail "RTL model build failed"; }
fi

# The case on the RTL, then on the netlist with and without its planted fault side by side
"$out/rtl-model/top_tb" "$case_name" --quick > "$out/rtl.log" 2>&1
echo "$name: RTL $(grep -E "^$case_name: wall time" "$out/rtl.log")"
"$out/netlist/top_tb" "$case_name" --quick > "$out/netlist.log" 2>&1 &
"$out/netlist/top_tb" "$case_name" --quick +release_plant > "$out/plant.log" 2>&1 &
wait
echo "$name: netlist $(grep -E "^$case_name: wall time" "$out/netlist.log")"
python3 "$here/scripts/release/smoke_judge.py" --case "$case_name" --rtl "$out/rtl.log" \
    --netlist "$out/netlist.log" --plant "$out/plant.log" --known tests/known_misses.txt
