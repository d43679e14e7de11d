#!/usr/bin/env bash
# Full place and route of bedrock_top: synthesis, nextpnr for each seed, the reports and ecppack.
# Usage: flow/pnr.sh [seed ...], the committed seed in flow/seed by default. nextpnr runs on one
# core, so at most four seeds are routed side by side. PNR_ROUTER=router2 routes with the second
# router into seed-N-router2, PNR_FLOORPLAN=none places without the regions of flow/floorplan.py
# into seed-N-no-floorplan.
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=${*:-$(cat flow/seed)}
out=build/top
mkdir -p "$out"
rtl=(rtl/*/*.v rtl/*/*.vh rtl/*/*.mem)

# Synthesis, flat for place and route and with the hierarchy kept for the unit figures
python3 flow/stage.py synth --stamp "$out/synth.stamp" --key "$(yosys -V)" \
    --inputs "${rtl[@]}" flow/synth.ys --outputs "$out/bedrock_top.json" "$out/synth_stat.txt" \
    -- yosys -q -l "$out/synth.log" -s flow/synth.ys || exit 1
python3 flow/check_synth.py "$out/synth.log" || exit 1
python3 flow/crossing_check.py "$out/bedrock_top.json" || exit 1
python3 flow/stage.py units --stamp "$out/units.stamp" --key "$(yosys -V)" \
    --inputs "${rtl[@]}" flow/synth_units.ys --outputs "$out/units_stat.txt" \
    -- yosys -q -l "$out/units.log" -s flow/synth_units.ys || exit 1
netlist_sha=$(sha256sum "$out/bedrock_top.json" | cut -c1-64)
echo "netlist sha256 $netlist_sha"

# Place and route, no allow-fail and no allow-unconstrained option
nextpnr_version=$(nextpnr-ecp5 --version 2>&1 | head -1)
router=${PNR_ROUTER:-router1}
suffix=
[ "$router" = router1 ] || suffix=-$router
floorplan=${PNR_FLOORPLAN:-flow/floorplan.py}
if [ "$floorplan" = none ]; then
    suffix=$suffix-no-floorplan
    plan=()
    plan_inputs=()
else
    # the regions before placement, and before routing any held cell that the legaliser left
    # outside its region moved back in
    plan=(--pre-place "$floorplan" --pre-route flow/region_repair.py)
    plan_inputs=("$floorplan" flow/region_repair.py)
fi
route() {
    local seed=$1 dir=$out/seed-$1$suffix
    mkdir -p "$dir"
    # A route that misses timing still writes its results, so the stage keeps them with the
    # exit status of nextpnr and the summary decides the verdict from the log
    python3 flow/stage.py "route seed $seed" --stamp "$dir/route.stamp" --key "$nextpnr_version $router $floorplan" \
        --inputs "$out/bedrock_top.json" constraints/bedrock.lpf "${plan_inputs[@]}" \
        --outputs "$dir/bedrock_top.config" "$dir/routed.json" "$dir/routed.sdf" "$dir/report.json" \
        -- bash -c '/usr/bin/time -f "nextpnr wall %e s, peak %M kB" -o "$1/time.txt" \
            nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/bedrock.lpf \
                --json "$2" "${@:5}" --placer static --router "$4" --seed "$3" --threads 1 \
                --report "$1/report.json" --detailed-timing-report --sdf "$1/routed.sdf" \
                --write "$1/routed.json" --textcfg "$1/bedrock_top.config" \
                --log "$1/nextpnr.log" --quiet; echo $? > "$1/status"' route "$dir" "$out/bedrock_top.json" "$seed" "$router" "${plan[@]}" \
        > "$dir/stage.txt" 2>&1
    echo "seed $seed: $(tail -1 "$dir/stage.txt"), nextpnr status $(cat "$dir/status" 2>/dev/null || echo none)"
}

running=0
for seed in $seeds; do
    route "$seed" &
    running=$((running + 1))
    if [ "$running" -ge 4 ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# Reports of every seed that wrote a routed design, and a bitstream only where nextpnr and the
# summary both pass, so that a route with a hold or marker failure leaves no bitstream behind
status=0
for seed in $seeds; do
    dir=$out/seed-$seed$suffix
    if [ ! -f "$dir/route.stamp" ]; then
        echo "seed $seed: no routed design, see $dir/nextpnr.log"
        status=1
        continue
    fi
    python3 flow/timing_report.py --log "$dir/nextpnr.log" --report "$dir/report.json" \
        --routed "$dir/routed.json" --sdf "$dir/routed.sdf" --units "$out/units_stat.txt" \
        --seed "$seed" --netlist-sha "$netlist_sha" --floorplan "$floorplan" > "$dir/summary.md"
    report=$?
    python3 flow/placement_png.py "$dir/routed.json" "$dir/placement.png" --floorplan "$floorplan" || status=1
    if [ "$(cat "$dir/status")" != 0 ]; then
        echo "seed $seed: nextpnr failed, no bitstream"
        rm -f "$dir/bedrock_top.bit" "$dir/pack.stamp"
        status=1
    elif [ "$report" != 0 ]; then
        echo "seed $seed: the summary fails, no bitstream"
        rm -f "$dir/bedrock_top.bit" "$dir/pack.stamp"
        status=1
    else
        python3 flow/stage.py "ecppack seed $seed" --stamp "$dir/pack.stamp" --inputs "$dir/bedrock_top.config" \
            --outputs "$dir/bedrock_top.bit" -- ecppack --input "$dir/bedrock_top.config" --bit "$dir/bedrock_top.bit" \
            || status=1
    fi
    grep -E "^(Timing|Hold|Crossings|Floorplan):" "$dir/summary.md" | sed "s/^/seed $seed: /"
done
exit $status
