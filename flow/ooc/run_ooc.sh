#!/bin/sh
# Out-of-context synthesis, placement and routing of the unmixer against the 166 MHz target.
# Usage: flow/ooc/run_ooc.sh [seed] [placer] [floorplan]; the defaults are those of the recorded run,
# and a floorplan is a variant of flow/ooc/unmixer_floorplan.py.
set -eu
cd "$(dirname "$0")/../.."

seed=${1:-1}
placer=${2:-static}
floorplan=${3:-}
out=build/unmixer-rtl/ooc/$placer-$seed${floorplan:+-$floorplan}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log "$out"/*.sdf "$out"/*.svg "$out"/*.png

# Synthesis
yosys -q -l "$out/synth.log" \
    -p "read_verilog rtl/unmixer/unmixer.v rtl/unmixer/unmixer_rls.v rtl/common/dsp_mult18.v" \
    -p "synth_ecp5 -top unmixer -json $out/unmixer.json"
echo "netlist sha256 $(sha256sum "$out/unmixer.json" | cut -c1-64)"

# Placement and routing
regions=
if [ -n "$floorplan" ]; then
    regions="--pre-place flow/ooc/unmixer_floorplan.py"
fi
UNMIXER_FLOORPLAN=$floorplan nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/unmixer.json" --freq 166 --seed "$seed" --placer "$placer" $regions \
    --report "$out/report.json" --placed-svg "$out/placed.svg" --sdf "$out/routed.sdf" \
    --log "$out/nextpnr.log" --quiet || status=$?

# Figures for the run record
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1
python3 -c "import json, sys; u = json.load(open(sys.argv[1]))['utilization']; \
print(' '.join(f'{k} {u[k][\"used\"]}' for k in ('TRELLIS_COMB', 'TRELLIS_FF', 'MULT18X18D', 'DP16KD')))" \
    "$out/report.json"
python3 flow/ooc/sdf_timing.py "$out/routed.sdf" --period 6.024
python3 flow/ooc/placement_png.py "$out/placed.svg" "$out/placed.png" 760
exit "${status:-0}"
