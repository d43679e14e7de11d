#!/usr/bin/env python3
"""Each release check's judge on one good input and on bad ones that it must refuse."""
import json
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent

ALWAYS = "module a(input clk, output reg q);\n  always @(posedge clk)\n    q <= !q;\nendmodule\n"
WIRES = "module b(input x, output y);\n  assign y = !x;\nendmodule\n"


def info(counts):
    text = "TN:verilator_coverage\n"
    for name, rows in counts.items():
        text += f"SF:{name}\n" + "".join(f"DA:{row},{count}\n" for row, count in rows) + "end_of_record\n"
    return text


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def coverage_cases(root):
    rtl = root / "rtl" / "unit"
    rtl.mkdir(parents=True)
    (rtl / "a.v").write_text(ALWAYS)
    (rtl / "b.v").write_text(WIRES)
    (rtl / "c.v").write_text(ALWAYS.replace("module a", "module c"))
    listing = root / "Vbench__verFiles.dat"
    listing.write_text("".join(f'S 1 2 3 4 5 6 "hash" "rtl/unit/{n}.v"\n' for n in "abc"))
    full = {"rtl/unit/a.v": [(2, 5), (3, 5)], "rtl/unit/c.v": [(2, 1), (3, 1)]}
    cases = [
        ("every line covered", info(full), [listing], 0, "1 passed, 0 failed"),
        ("half the lines covered", info({"rtl/unit/a.v": [(2, 5), (3, 0)], "rtl/unit/c.v": [(2, 1), (3, 0)]}),
         [listing], 1, "below 90%"),
        ("a file with procedural code and no data", info({"rtl/unit/a.v": [(2, 5), (3, 5)]}), [listing], 1,
         "rtl/unit/c.v: procedural code but no coverage data"),
        ("a file that no build reads", info(full), [], 1, "read by no coverage build"),
        ("an unparsed line", info(full) + "XX:1\n", [listing], 1, "unparsed line"),
        ("no data file", None, [listing], 1, "cannot read"),
        ("a testbench that did not run", info(full), [listing], 1, "test-tx failed or printed no result"),
    ]
    for number, (label, text, lists, expected, pattern) in enumerate(cases):
        path = root / f"case{number}.info"
        if text is not None:
            path.write_text(text)
        broken = ["--broken", "test-tx"] if "did not run" in label else []
        status, output = run([sys.executable, str(HERE / "coverage.py"), "--info", str(path), "--root", str(root),
                              "--lists", *[str(item) for item in lists], *broken])
        yield f"coverage: {label}", status == expected and pattern in output, output


def smoke_cases(root):
    rtl = "top-tx: seed 1\n  FAIL top-tx: known one\ntop-tx: 40 passed, 1 failed\ntop-tx: wall time 1.0 s\n"
    plant = "top-tx: seed 1\n  FAIL top-tx: known one\n  FAIL top-tx: DAC word\ntop-tx: 40 passed, 2 failed\n"
    cases = [
        ("netlist as the RTL, fault caught", rtl, rtl, plant, 0, "2 passed, 0 failed"),
        ("netlist with a failure of its own", rtl, plant, plant, 1, "netlist only"),
        ("planted fault not caught", rtl, rtl, rtl, 1, "was not caught"),
        ("netlist run without its closing line", rtl, "top-tx: seed 1\n", plant, 1, "netlist None"),
        ("RTL run without its closing line", "", rtl, plant, 1, "cannot be judged"),
    ]
    for number, (label, first, second, third, expected, pattern) in enumerate(cases):
        paths = []
        for kind, text in (("rtl", first), ("netlist", second), ("plant", third)):
            path = root / f"smoke{number}-{kind}.log"
            path.write_text(text)
            paths.append(str(path))
        status, output = run([sys.executable, str(HERE / "smoke_judge.py"), "--case", "top-tx", "--rtl", paths[0],
                              "--netlist", paths[1], "--plant", paths[2]])
        yield f"smoke: {label}", status == expected and pattern in output, output


def declare_cases(root):
    source = root / "declare" / "top"
    source.mkdir(parents=True)
    (source / "late.v").write_text("module late(input a, output y);\n  assign y = b;\n  wire b = !a;\nendmodule\n")
    status, output = run([sys.executable, str(HERE / "declare_first.py"), "--rtl", str(root / "declare"),
                          "--out", str(root / "declare-copy"), "--", "iverilog", "-o", str(root / "late.vvp"),
                          str(root / "declare-copy" / "top" / "late.v")])
    yield "declare-first: a wire used before it is declared", status == 0 and "moved" in output, output
    (source / "late.v").write_text("module late(input a, output y);\n  assign y = b;\n  wire b\n    = !a;\nendmodule\n")
    status, output = run([sys.executable, str(HERE / "declare_first.py"), "--rtl", str(root / "declare"),
                          "--out", str(root / "declare-copy"), "--", "iverilog", "-o", str(root / "late.vvp"),
                          str(root / "declare-copy" / "top" / "late.v")])
    yield "declare-first: a declaration it cannot move", status != 0 and "not a single-line" in output, output


ROOT = HERE.parent.parent
TARGETS = {"clk_sys": 125, "clk_adc0": 100, "clk_adc1": 100, "clk_dac": 100, "clk_eth_rx": 125, "clk_host": 50}
REGIONS = 'REGIONS = [("unit", 0, 0, 20, 20)]\n'


# Parity crossings of the two trackers: launching and capturing clock, the first flops of the Gray
# bits and of the parity as nextpnr names them, and the number of Gray bits
TRACKERS = [("clk_eth_rx", "clk_dac", "ingress.core.tracker.count_sync.meta", "ingress.core.tracker.parity_meta", 16),
            ("clk_adc0", "clk_sys", "stamps.gray_first", "stamps.parity_first", 3)]


def routed_design(hold=0.05, marker=(0.50, 0.55), pll=True, parity_skew=0.1, parity=True):
    """A routed netlist and SDF in the form nextpnr writes: two same-clock paths, one crossing, the
    marker and the trackers' Gray and parity crossings."""
    nets = {"clk_sys": 2, "clk_adc0": 3, "clk_dac": 4, "clk_eth_rx": 5, "dac_marker": 10,
            "sys_a": 11, "sys_b": 12, "adc_a": 13, "sys_c": 14, "sys_d": 15, "dac_m": 16}
    flops = [("sys_a", "clk_sys", "sys_d", 5, 5), ("sys_b", "clk_sys", "sys_a", 5, 5),
             ("sys_d", "clk_sys", "sys_b", 6, 5), ("adc_a", "clk_adc0", "adc_a", 2, 9),
             ("sys_c", "clk_sys", "adc_a", 6, 9), ("dac_m", "clk_dac", "dac_marker", 15, 15)]
    tracker_paths = []
    for number, (launch, capture, gray, bit, bits) in enumerate(TRACKERS):
        for index in range(bits + 1):
            source = f"tracker{number}_count_{index}"
            first = f"{gray}_TRELLIS_FF_Q_{index}" if index < bits else f"{bit}_TRELLIS_FF_Q"
            if index == bits and not parity:
                continue
            nets[source] = 100 + 40 * number + 2 * index
            nets[first] = 101 + 40 * number + 2 * index
            flops += [(source, launch, source, 3, 3), (first, capture, source, 4, 3)]
            tracker_paths.append((source, first, 0.5 + (parity_skew if index == bits else 0.0)))
    cells = {}
    for name, clock, data, x, y in flops:
        attributes = {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA/FF0"}
        if name == "sys_b":
            attributes["BEDROCK_REGION"] = "unit"
        cells[name] = {"type": "TRELLIS_FF", "attributes": attributes, "parameters": {},
                       "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                       "connections": {"CLK": [nets[clock]], "DI": [nets[data]], "Q": [nets[name]]}}
    if pll:
        cells["dac_pll"] = {"type": "EHXPLLL", "attributes": {"NEXTPNR_BEL": "X20/Y20/EHXPLL_LR"}, "parameters": {},
                            "port_directions": {"CLKOS2": "output"}, "connections": {"CLKOS2": [nets["dac_marker"]]}}
    design = {"modules": {"bedrock_top": {"cells": cells, "ports": {},
                                          "netnames": {name: {"bits": [bit]} for name, bit in nets.items()}}}}
    triple = (lambda value: f"({value * 1000:.0f}:{value * 1000:.0f}:{value * 1000:.0f})")
    sdf = ["(DELAYFILE"]
    for name, _, data, _, _ in flops:
        sdf += ['(CELL (CELLTYPE "TRELLIS_FF")', f"(INSTANCE {name.replace('.', chr(92) + '.')})"]
        if name != "dac_m":
            sdf.append(f"(IOPATH CLK Q {triple(0.1 if name == 'sys_a' else 0.4)} {triple(0.4)})")
        sdf.append(f"(SETUPHOLD (posedge DI) (posedge CLK) {triple(0.1)} {triple(hold if name == 'sys_b' else 0.05)})")
        sdf.append(")")
    sdf += ['(CELL (CELLTYPE "bedrock_top")', "(INSTANCE )",
            f"(INTERCONNECT sys_a/Q sys_b/DI {triple(0.01)} {triple(0.3)})",
            f"(INTERCONNECT sys_b/Q sys_d/DI {triple(0.3)} {triple(0.3)})",
            f"(INTERCONNECT sys_d/Q sys_a/DI {triple(0.3)} {triple(0.3)})",
            f"(INTERCONNECT adc_a/Q sys_c/DI {triple(0.8)} {triple(1.0)})",
            f"(INTERCONNECT adc_a/Q adc_a/DI {triple(0.3)} {triple(0.3)})",
            f"(INTERCONNECT dac_pll/CLKOS2 dac_m/DI {triple(marker[0])} {triple(marker[1])})"]
    sdf += [f"(INTERCONNECT {source}/Q {first}/DI {triple(delay)} {triple(delay)})"
            for source, first, delay in tracker_paths]
    sdf += [")", ")"]
    log = "".join(f"Info: Max frequency for clock '{clock}': {mhz + 20:.2f} MHz (PASS at {mhz:.2f} MHz)\n"
                  for clock, mhz in TARGETS.items())
    return json.dumps(design), "\n".join(sdf) + "\n", log


def seed_summary(folder, seed, design):
    """flow/timing_report.py on one routed design, as flow/pnr.sh runs it, with a bitstream beside it."""
    routed, sdf, log = design
    seed_dir = folder / f"seed-{seed}"
    seed_dir.mkdir(parents=True, exist_ok=True)
    (seed_dir / "routed.json").write_text(routed)
    (seed_dir / "routed.sdf").write_text(sdf)
    (seed_dir / "nextpnr.log").write_text(log)
    (seed_dir / "bedrock_top.bit").write_text("")
    (folder / "regions.py").write_text(REGIONS)
    status, output = run([sys.executable, str(ROOT / "flow" / "timing_report.py"), "--log", str(seed_dir / "nextpnr.log"),
                          "--routed", str(seed_dir / "routed.json"), "--sdf", str(seed_dir / "routed.sdf"),
                          "--seed", str(seed), "--netlist-sha", "0" * 64, "--floorplan", str(folder / "regions.py"),
                          "--clocks", str(ROOT / "constraints" / "clocks.csv")])
    (seed_dir / "summary.md").write_text(output)
    return status, output


def flow_cases(root):
    cases = [
        ("a route that meets everything", routed_design(), 0, "pass"),
        ("a route with one same-clock endpoint below zero hold", routed_design(hold=0.3), 1, "FAIL"),
        ("a route with the DAC marker margin below zero", routed_design(marker=(3.10, 3.20)), 1, "FAIL"),
        ("a route without the DAC marker path", routed_design(pll=False), 1, "FAIL"),
        ("a route with a parity path 0.4 ns from its Gray bits", routed_design(parity_skew=0.4), 1, "FAIL"),
        ("a route without the trackers' parity paths", routed_design(parity=False), 1, "FAIL"),
    ]
    for number, (label, design, expected, verdict) in enumerate(cases):
        folder = root / f"flow{number}"
        seed_summary(folder, 2, routed_design())
        status, report = seed_summary(folder, 1, design)
        build = folder / "release"
        build.mkdir()
        judged, output = run([sys.executable, str(HERE / "summary.py"), "--build", str(build), "--commit", "0000000",
                              "--seeds", "1", "2", "--flow-dir", str(folder), "--committed-seed", "1"])
        ok = status == expected and f"| seed 1 | {verdict} |" in output and f"| flow | {verdict} |" in output
        yield f"flow: {label}", ok, report + output


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        for group in (coverage_cases(root / "coverage"), smoke_cases(root), declare_cases(root), flow_cases(root)):
            for label, ok, output in group:
                if ok:
                    passed += 1
                else:
                    failed += 1
                    print(f"  FAIL test-release-selfcheck: {label}")
                    print("    " + "\n    ".join(output.strip().splitlines()[-6:]))
    print(f"test-release-selfcheck: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
