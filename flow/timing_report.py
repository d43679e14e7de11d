#!/usr/bin/env python3
"""Summary of one place-and-route seed of bedrock_top in markdown, from the nextpnr log and report,
the routed design and its SDF, and the hierarchical synthesis statistics.

The summary gives the maximum frequency of every clock against its target in this route, the
worst paths, the utilization per unit against the estimates, the datapath delay of
every clock crossing against its bound, the skew between each tracker's parity and Gray bits, hold
margins by calculation and, with --floorplan, the cells of each placement region. It ends with the
lines Timing:, Hold:, Crossings: and Floorplan:, each PASS or FAIL and then its figures, which
flow/pnr.sh prints and the release summary judges. It exits non-zero when a clock misses its
target, a same-clock endpoint has a negative hold margin, a crossing exceeds its bound, a parity
path is not found or lies more than 0.3 ns from a Gray bit's, the DAC marker has a negative margin,
a constrained cell lies outside its region or an input is missing.
"""
import argparse
import collections
import csv
import importlib.util
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import paths  # noqa: E402

# Clocks that nextpnr times, with their targets in MHz
TARGETS = {"clk_sys": 125, "clk_adc0": 100, "clk_adc1": 100, "clk_dac": 100,
           "clk_eth_rx": 125, "clk_host": 50}
EDGE_CLOCKS = ("eclk_adc0", "eclk_adc1", "eclk_dac")

# Assumed skew of the primary clock tree between two flops of one clock, which nextpnr takes as zero:
# LOCAL_SKEW for flops at most LOCAL_TILES tiles apart, CLOCK_SKEW for any others
CLOCK_SKEW = 0.300
LOCAL_SKEW = 0.050
LOCAL_TILES = 2


# The DAC marker edge comes half an eclk_dac period after a CLKOP edge, and clk_dac reaches its
# flop after an insertion through ECLKSYNCB, CLKDIVF and the primary tree that nextpnr does not
# model, taken here as 0.6 to 1.5 ns (assumed)
MARKER_OFFSET = 2.5
DAC_INSERTION = (0.6, 1.5)

# Trackers that sample a cycle count's parity beside its Gray bits: the parity's datapath to its
# first flop must lie within PARITY_SKEW of every Gray bit's, or the tracker's bins widen. Name,
# launching and capturing clock, register group of the Gray bits' first flops and their number,
# register group of the parity's first flop.
PARITY_SKEW = 0.3
PARITY_CROSSINGS = [
    ("ingress phase tracker", "clk_eth_rx", "clk_dac", "ingress.core.tracker.count_sync.meta", 16,
     "ingress.core.tracker.parity_meta"),
    ("pilot stamp tracker", "clk_adc0", "clk_sys", "stamps.gray_first", 3, "stamps.parity_first"),
]


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", "")) if cell else None
    return (int(match.group(1)), int(match.group(2))) if match else None


def skew_for(design, end):
    here, there = location(design.cells.get(end["cell"])), location(design.cells.get(end["source"]))
    if here and there and abs(here[0] - there[0]) + abs(here[1] - there[1]) <= LOCAL_TILES:
        return LOCAL_SKEW
    return CLOCK_SKEW

# Estimates per copy: row, copies, LUT4, DP16KD, MULT18X18D, module names (regular
# expressions on the yosys module name), and modules counted in another row
UNITS = [
    ("ADC capture, deskew, gearbox and sample FIFO", 2, 1200, 2, 0, [r"adc_capture", r"sample_fifo"], []),
    ("Timing interpolator and AGC", 2, 2500, 1, 6, [r"rx_frontend"], [r"fir"]),
    ("Dispersion FIR", 2, 4000, 4, 20, [r"^fir$|\\fir\\"], []),
    ("Unmixer with RLS update", 1, 12000, 4, 40, [r"^unmixer$|\\unmixer\\"], []),
    ("Pilot sync, carrier tracking and demapper", 2, 3000, 6, 4, [r"rx_backend"], []),
    ("RS decoder and deinterleaver", 2, 4000, 12, 0, [r"fec_receive"], []),
    ("Transmit framer, encoder, interleaver, mapper, shaping", 2, 3500, 10, 4, [r"tx_chain", r"\\framer|^framer$"], []),
    ("Ethernet MAC with payload FIFOs", 1, 3000, 16, 0, [r"eth_ingress$|\\eth_ingress\\", r"eth_egress$"],
     [r"framer"]),
    ("Snapshot buffer, registers and host port", 1, 3000, 40, 0, [r"host_block"], []),
]


def luts(cells):
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)


def parse_units(path):
    """Own cells and child modules of every module of a yosys stat report."""
    own = {}
    children = {}
    name = None
    in_children = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            own[name] = collections.Counter()
            children[name] = collections.Counter()
            in_children = False
            continue
        if name is None or name == "design hierarchy":
            continue
        match = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if re.match(r"^\s+\d+ submodules", line):
            in_children = True
            continue
        if match and not re.match(r"^\s+\d+ (cells|wires|wire bits|ports|port bits|public)", line):
            (children if in_children else own)[name][match.group(2)] += int(match.group(1))
    own.pop("design hierarchy", None)
    return own, children


def unit_table(path, top="bedrock_top"):
    own, children = parse_units(path)
    memo = {}

    def total(module):
        if module not in memo:
            count = collections.Counter(own.get(module, {}))
            for child, copies in children.get(module, {}).items():
                for kind, value in total(child).items():
                    count[kind] += copies * value
            memo[module] = count
        return memo[module]

    def instances(module, pattern):
        """Copies of modules matching pattern below module, not looking inside a match."""
        found = collections.Counter()
        for child, copies in children.get(module, {}).items():
            if re.search(pattern, child):
                found[child] += copies
            else:
                for inner, count in instances(child, pattern).items():
                    found[inner] += copies * count
        return found

    rows = []
    accounted = collections.Counter()
    for label, copies, lut, ram, mult, patterns, minus in UNITS:
        used = collections.Counter()
        for pattern in patterns:
            for module, count in instances(top, pattern).items():
                for kind, value in total(module).items():
                    used[kind] += count * value
                for other in minus:
                    for inner, inner_count in instances(module, other).items():
                        for kind, value in total(inner).items():
                            used[kind] -= count * inner_count * value
        rows.append((label, copies, lut, ram, mult, used))
        for kind, value in used.items():
            accounted[kind] += value
    whole = total(top)
    rest = collections.Counter({kind: whole[kind] - accounted[kind] for kind in whole})
    rows.append(("Clocks, DAC output, monitors and top-level glue", 1, None, None, None, rest))
    return rows, whole


def floorplan_table(design, path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    boxes = {box[0]: box[1:] for box in module.REGIONS}
    cells = collections.Counter()
    outside = collections.Counter()
    for cell in design.cells.values():
        region = cell.get("attributes", {}).get("BEDROCK_REGION")
        if region is None:
            continue
        cells[region] += 1
        here = location(cell)
        x0, y0, x1, y1 = boxes.get(region, (0, 0, -1, -1))
        if not here or not (x0 <= here[0] <= x1 and y0 <= here[1] <= y1):
            outside[region] += 1
    return boxes, cells, outside


def final_fmax(log):
    """Last block of 'Max frequency' lines, clock name without nextpnr's global-net prefix."""
    found = {}
    for match in re.finditer(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", log):
        found[match.group(1).replace("$glbnet$", "")] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return found


def critical_paths(log, clock, lines=4):
    """Source, sink and total of the last critical path report of a clock."""
    blocks = re.findall(r"Critical path report for clock '(?:\$glbnet\$)?" + re.escape(clock) +
                        r"' \(posedge -> posedge\):\n(.*?)\n\n", log, re.S)
    if not blocks:
        return []
    block = blocks[-1].splitlines()
    hops = [line for line in block if re.match(r"Info:\s+(clk-to-q|routing|logic|setup|clk-skew)", line)]
    total = [line for line in block if "ns logic" in line]
    keep = hops[:2] + ["Info:   ..."] + hops[-2:] if len(hops) > 5 else hops
    return [line.replace("Info: ", "", 1) for line in keep + total][:lines + 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--routed")
    parser.add_argument("--sdf")
    parser.add_argument("--units")
    parser.add_argument("--seed", required=True)
    parser.add_argument("--netlist-sha", required=True)
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--floorplan", default="none")
    args = parser.parse_args()

    failures = []
    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"Timing: FAIL, no log ({error})")
        return 1

    print(f"# Seed {args.seed}\n")
    print(f"Netlist sha256 `{args.netlist_sha}`.\n")
    timer = os.path.join(os.path.dirname(args.log), "time.txt")
    if os.path.exists(timer):
        print(f"Run time: {open(timer).read().strip()}.\n")

    # clocks
    fmax = final_fmax(log)
    print("## Clocks\n")
    print("| Clock | Target (MHz) | Fmax (MHz) | Result |")
    print("|---|---|---|---|")
    passed = 0
    for clock, target in TARGETS.items():
        if clock not in fmax:
            print(f"| {clock} | {target} | not reported | FAIL |")
            failures.append(f"{clock} not reported")
            continue
        value, verdict, constraint = fmax[clock]
        ok = verdict == "PASS" and constraint >= target
        passed += ok
        print(f"| {clock} | {target} | {value:.2f} | {'PASS' if ok else 'FAIL'} |")
        if not ok:
            failures.append(f"{clock} at {value:.2f} MHz against {target}")
    for clock in EDGE_CLOCKS:
        print(f"| {clock} | 200 | not analysed (I/O cells and dividers only) | see hold section |")
    extra = sorted(set(fmax) - set(TARGETS))
    for clock in extra:
        value, verdict, constraint = fmax[clock]
        print(f"| {clock} (derived) | {constraint:.0f} | {value:.2f} | {verdict} |")
    print()

    # worst paths
    print("## Worst paths\n")
    order = sorted((fmax[c][0] / TARGETS[c], c) for c in TARGETS if c in fmax)
    for _, clock in order[:3]:
        print(f"{clock}:\n")
        print("```")
        for line in critical_paths(log, clock):
            print(line)
        print("```\n")

    # utilization
    print("## Utilization\n")
    device = re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW|ALU54B):\s+(\d+)/\s*(\d+)\s+(\d+)%", log)
    if device:
        print("| Resource | Used | Available | Share |")
        print("|---|---|---|---|")
        for kind, used, available, share in device:
            print(f"| {kind} | {used} | {available} | {share}% |")
        print()
    if args.units and os.path.exists(args.units):
        rows, whole = unit_table(args.units)
        print("| Unit | Copies | LUT4 | Estimate | DP16KD | Estimate | MULT18X18D | Estimate |")
        print("|---|---|---|---|---|---|---|---|")
        for label, copies, lut, ram, mult, used in rows:
            est = (lambda v: f"{copies * v:,}" if v is not None else "-")
            print(f"| {label} | {copies} | {luts(used):,} | {est(lut)} | {used['DP16KD']} | {est(ram)} | "
                  f"{used['MULT18X18D']} | {est(mult)} |")
        print(f"| Total | | {luts(whole):,} | 54,400 | {whole['DP16KD']} | 130 | {whole['MULT18X18D']} | 108 |")
        print("\nLUT4 counts a CCU2C as two and a TRELLIS_DPR16X4 as four, from the synthesis with the "
              "hierarchy kept, so the total differs a little from the flat netlist.\n")

    # crossings and hold
    crossings_line = "Crossings: FAIL, not analysed"
    hold_line = "Hold: FAIL, not analysed"
    floorplan_line = "Floorplan: PASS, placed without regions" if args.floorplan == "none" else \
        "Floorplan: FAIL, not analysed"
    if args.routed and args.sdf and os.path.exists(args.routed) and os.path.exists(args.sdf):
        clocks = [row["name"] for row in csv.DictReader(open(args.clocks))]
        design = paths.Design(args.routed, args.sdf, clocks)

        if args.floorplan != "none":
            boxes, cells, outside = floorplan_table(design, args.floorplan)
            print("## Floorplan\n")
            print(f"Regions of {args.floorplan}, with the cells constrained to each and any placed outside it.\n")
            print("| Region | Tiles | Cells | Outside |")
            print("|---|---|---|---|")
            for region, (x0, y0, x1, y1) in boxes.items():
                print(f"| {region} | x {x0}-{x1}, y {y0}-{y1} | {cells[region]:,} | {outside[region]} |")
            print()
            floorplan_ok = bool(cells) and not sum(outside.values())
            floorplan_line = (f"Floorplan: {'PASS' if floorplan_ok else 'FAIL'}, {len(boxes)} regions, "
                              f"{sum(cells.values()):,} cells constrained, {sum(outside.values())} outside their region")
            if not cells:
                failures.append("no cell carries a region, the floorplan did not run")
            if sum(outside.values()):
                failures.append(f"{sum(outside.values())} cells outside their region")
        unique = {}
        for end in design.analyse():
            key = (end["cell"], end["pin"], end["launch"])
            if key not in unique or end["longest"] > unique[key]["longest"]:
                unique[key] = end
        ends = list(unique.values())
        periods = {name: 1000.0 / float(row["mhz"]) for row in csv.DictReader(open(args.clocks))
                   for name in [row["name"]]}

        print("## Clock resources\n")
        print("| Cell | Type | Site |")
        print("|---|---|---|")
        for name, cell in sorted(design.cells.items()):
            if cell["type"] in ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DCCA"):
                print(f"| {name} | {cell['type']} | {cell['attributes'].get('NEXTPNR_BEL', 'unplaced')} |")
        print()

        groups = collections.defaultdict(list)
        for end in ends:
            if end["launch"].startswith("ram:"):
                if end["launch"][4:] == end["capture"]:
                    continue
                end = dict(end, launch=end["launch"][4:])
            if end["launch"] != end["capture"] and end["launch"] != "<pin>":
                groups[(end["launch"], end["capture"], paths.stem(end["source"]), end["pin"] == "LSR")].append(end)
        print("## Clock crossings\n")
        print("Every path between two clocks, grouped by launching register. The bound is one period of "
              "the faster clock. Reset assertions (LSR) and the asynchronous primitive inputs have no bound, and "
              "the DAC marker has its own table below.\n")
        print("| From | To | Launch | Bits | Longest (ns) | Shortest (ns) | Bound (ns) | Result |")
        print("|---|---|---|---|---|---|---|---|")
        over = 0
        for key in sorted(groups):
            launch, capture, source, reset = key
            members = groups[key]
            longest = max(m["longest"] for m in members)
            shortest = min(m["shortest"] for m in members)
            bound = None
            if not reset and launch in periods and capture in periods:
                bound = min(periods[launch], periods[capture])
            result = "-" if bound is None else ("ok" if longest < bound else "OVER")
            over += result == "OVER"
            print(f"| {launch} | {capture} | {source}{' (reset)' if reset else ''} | {len(members)} | "
                  f"{longest:.2f} | {shortest:.2f} | {'-' if bound is None else f'{bound:.1f}'} | {result} |")
        print()
        if over:
            failures.append(f"{over} crossing groups over their bound")

        print("## Parity crossings\n")
        print(f"The parity's datapath to its first flop against each Gray bit's, longest against longest and "
              f"shortest against shortest, within {PARITY_SKEW} ns.\n")
        print("| Tracker | From | To | Gray bits | Gray longest (ns) | Parity longest (ns) | Skew (ns) | Result |")
        print("|---|---|---|---|---|---|---|---|")
        parity_skew = None
        parity_bad = 0
        for label, launch, capture, gray_stem, bits, parity_stem in PARITY_CROSSINGS:
            def first_flops(stem):
                return [e for e in ends if e["launch"] == launch and e["capture"] == capture and
                        e["pin"] not in ("LSR", "CE") and paths.stem(e["cell"]) == stem]
            gray = first_flops(gray_stem)
            parity = first_flops(parity_stem)
            if len(gray) != bits or len(parity) != 1:
                print(f"| {label} | {launch} | {capture} | {len(gray)} of {bits} | - | "
                      f"{len(parity)} paths | - | FAIL |")
                failures.append(f"{label}: {len(gray)} of {bits} Gray paths and {len(parity)} parity paths found")
                parity_bad += 1
                continue
            bit = parity[0]
            skew = max(max(abs(bit["longest"] - g["longest"]), abs(bit["shortest"] - g["shortest"])) for g in gray)
            parity_skew = skew if parity_skew is None else max(parity_skew, skew)
            ok = skew <= PARITY_SKEW
            parity_bad += not ok
            print(f"| {label} | {launch} | {capture} | {bits} | {min(g['longest'] for g in gray):.3f} to "
                  f"{max(g['longest'] for g in gray):.3f} | {bit['longest']:.3f} | {skew:.3f} | "
                  f"{'ok' if ok else 'OVER'} |")
            if not ok:
                failures.append(f"{label}: parity {skew:.3f} ns from a Gray bit, over {PARITY_SKEW} ns")
        print()

        # every endpoint over its period, grouped by the unit it sits in and the unit that launches it
        late = collections.defaultdict(list)
        for end in ends:
            clock = end["capture"]
            if clock in TARGETS and end["launch"] == clock and \
                    end["longest"] + end["setup"] > 1000.0 / TARGETS[clock]:
                unit = end["cell"].split(".")[0]
                source = end["source"].split(".")[0]
                late[(clock, unit, source)].append(end)
        if late:
            print("## Endpoints over their period\n")
            print("| Clock | Unit | Launched in | Endpoints | Worst (ns) | Worst launch |")
            print("|---|---|---|---|---|---|")
            for key, members in sorted(late.items(), key=lambda item: -len(item[1])):
                worst = max(members, key=lambda e: e["longest"] + e["setup"])
                print(f"| {key[0]} | {key[1]} | {key[2]} | {len(members)} | "
                      f"{worst['longest'] + worst['setup']:.2f} | {paths.stem(worst['source'])} |")
            print()

        pins = collections.defaultdict(list)
        for end in ends:
            if end["launch"] == "<pin>" and end["type"] not in ("IOLOGIC", "SIOLOGIC"):
                pins[(paths.stem(end["source"]).split("$")[0], end["capture"])].append(end)
        if pins:
            print("Pad to register, the input buffer not included:\n")
            print("| Pad | Clock | Registers | Longest (ns) | Shortest (ns) |")
            print("|---|---|---|---|---|")
            for (pad, clock), members in sorted(pins.items()):
                print(f"| {pad} | {clock} | {len(members)} | {max(m['longest'] for m in members):.2f} | "
                      f"{min(m['shortest'] for m in members):.2f} |")
            print()

        # hold within each clock, the shortest arrivals with the routing part unscaled
        print("## Hold by calculation\n")
        print(f"nextpnr takes the skew of a global clock as zero and scales the shortest routing delays by "
              f"1.1. The margins below divide the routing part by 1.1 again. The margin at zero skew is the "
              f"skew that each path can tolerate. The last columns subtract an assumed skew of "
              f"{LOCAL_SKEW * 1000:.0f} ps between flops at most {LOCAL_TILES} tiles apart and "
              f"{CLOCK_SKEW * 1000:.0f} ps between any others.\n")
        print("| Clock | Endpoints | Worst at zero skew (ns) | Worst with skew (ns) | Endpoint | From | Below zero |")
        print("|---|---|---|---|---|---|---|")
        negative_total = 0
        for clock in sorted(set(e["capture"] for e in ends)):
            same = [e for e in ends if e["capture"] == clock and e["launch"] == clock]
            if not same:
                continue
            zero = min(e["shortest"] - e["hold"] for e in same)
            margins = [(e["shortest"] - e["hold"] - skew_for(design, e), e) for e in same]
            margin, worst = min(margins, key=lambda item: item[0])
            negative = sum(1 for value, _ in margins if value < 0)
            negative_total += negative
            print(f"| {clock} | {len(same)} | {zero:.3f} | {margin:.3f} | {paths.stem(worst['cell'])}.{worst['pin']} | "
                  f"{paths.stem(worst['source'])} | {negative} |")
        print()
        interface = [e for e in ends if e["launch"] == e["capture"] and
                     (design.cells.get(e["source"], {}).get("type") in ("IOLOGIC", "SIOLOGIC") or
                      e["type"] in ("IOLOGIC", "SIOLOGIC"))]
        if interface:
            print("Paths between the DDR I/O cells and the fabric, same clock:\n")
            print("| Clock | Paths | Shortest (ns) | Hold (ns) | Margin with skew (ns) |")
            print("|---|---|---|---|---|")
            by_clock = collections.defaultdict(list)
            for end in interface:
                by_clock[end["capture"]].append(end)
            for clock, members in sorted(by_clock.items()):
                worst = min(members, key=lambda e: e["shortest"] - e["hold"])
                print(f"| {clock} | {len(members)} | {worst['shortest']:.3f} | {worst['hold']:.3f} | "
                      f"{worst['shortest'] - worst['hold'] - skew_for(design, worst):.3f} |")
            print()
        hold_line = (f"Hold: {'FAIL' if negative_total else 'PASS'}, {negative_total} same-clock endpoints "
                     f"below zero with the assumed skew")
        if negative_total:
            failures.append(f"{negative_total} same-clock endpoints below zero hold margin")

        # The DAC marker is the one PLL output sampled as data. Its margin after one clk_dac edge
        # takes the latest insertion and before the next the earliest, less the flop's hold and setup.
        pll = [e for e in ends if e["launch"].startswith("<pll")]
        marker_margin = None
        print("## PLL outputs sampled as data\n")
        print(f"The DAC marker changes {MARKER_OFFSET} ns after a CLKOP edge, and the insertion of clk_dac "
              f"is taken as {DAC_INSERTION[0]} to {DAC_INSERTION[1]} ns.\n")
        print("| Signal | Flop | Clock | Longest (ns) | Shortest (ns) | After edge (ns) | Before edge (ns) | Result |")
        print("|---|---|---|---|---|---|---|---|")
        for end in pll:
            if end["capture"] != "clk_dac":
                print(f"| {end['launch']} | {paths.stem(end['cell'])} | {end['capture']} | "
                      f"{end['longest']:.3f} | {end['shortest']:.3f} | - | - | FAIL |")
                failures.append(f"{end['launch']} sampled in {end['capture']}, which has no bound")
                continue
            after = MARKER_OFFSET + end["shortest"] - DAC_INSERTION[1] - end["hold"]
            before = MARKER_OFFSET + DAC_INSERTION[0] - end["longest"] - end["setup"]
            margin = min(after, before)
            marker_margin = margin if marker_margin is None else min(marker_margin, margin)
            print(f"| {end['launch']} | {paths.stem(end['cell'])} | {end['capture']} | {end['longest']:.3f} | "
                  f"{end['shortest']:.3f} | {after:.3f} | {before:.3f} | {'ok' if margin >= 0 else 'FAIL'} |")
        print()
        if marker_margin is None:
            failures.append("no DAC marker path into clk_dac found")
        elif marker_margin < 0:
            failures.append(f"DAC marker margin {marker_margin:.3f} ns")
        crossings_ok = not over and not parity_bad and marker_margin is not None and marker_margin >= 0 and \
            all(end["capture"] == "clk_dac" for end in pll)
        marker_text = "no marker path" if marker_margin is None else f"DAC marker margin {marker_margin:.2f} ns"
        parity_text = (f"{parity_bad} of {len(PARITY_CROSSINGS)} parity crossings missing or over {PARITY_SKEW} ns"
                       if parity_bad else f"parity skew {parity_skew:.2f} ns")
        crossings_line = (f"Crossings: {'PASS' if crossings_ok else 'FAIL'}, {len(groups)} groups, {over} over "
                          f"their bound, {parity_text}, {marker_text}")
    else:
        failures.append("routed design or SDF missing, crossings not analysed")

    print(f"Timing: {'PASS' if passed == len(TARGETS) else 'FAIL'}, {passed} of {len(TARGETS)} clocks at target")
    print(hold_line)
    print(crossings_line)
    print(floorplan_line)
    for failure in failures:
        print(f"- {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
