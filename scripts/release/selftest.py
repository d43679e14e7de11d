#!/usr/bin/env python3
"""Each release check's judge on one good input and on bad ones that it must refuse."""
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


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        for group in (coverage_cases(root / "coverage"), smoke_cases(root), declare_cases(root)):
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
