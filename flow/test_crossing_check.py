#!/usr/bin/env python3
"""flow/crossing_check.py on small synthesized cases and on inputs that it must refuse."""
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "crossings"


def check(netlist):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "crossing_check.py"), str(netlist),
                             "--clocks", str(ROOT / "constraints" / "clocks.csv")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def synthesize(source, netlist):
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -nowidelut -top crossing_case; "
                             f"write_json {netlist}"], capture_output=True, text=True)
    return result.returncode == 0 and netlist.is_file()


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        logic = work / "gray_logic.json"
        registered = work / "gray_registered.json"
        half_cycle = work / "half_cycle_logic.json"
        built = synthesize(CASES / "gray_logic.v", logic) and synthesize(CASES / "gray_registered.v", registered) and \
            synthesize(CASES / "half_cycle_logic.v", half_cycle)

        unknown = work / "unknown_cell.json"
        (work / "not_json.json").write_text("crossing_case\n")
        if built:
            design = json.loads(registered.read_text())
            module = next(item for item in design["modules"].values() if item.get("attributes", {}).get("top"))
            flop = next(cell for cell in module["cells"].values()
                        if cell["type"] == "TRELLIS_FF" and cell["connections"]["DI"] and
                        isinstance(cell["connections"]["DI"][0], int))
            module["cells"]["odd"] = {"type": "ODD_CELL", "parameters": {}, "attributes": {},
                                      "port_directions": {"Z": "output"}, "connections": {"Z": [999999]}}
            flop["connections"]["DI"] = [999999]
            unknown.write_text(json.dumps(design))

        cases = [
            ("Gray count formed by logic in front of its synchronizer", logic, 1, "through logic"),
            ("registered Gray count, falling-edge parity and a held word", registered, 0, "1 half-cycle path"),
            ("falling-edge flop fed through logic from its own clock", half_cycle, 1, "half-cycle path through logic"),
            ("a flop fed from a cell type the check does not know", unknown, 1, "does not know"),
            ("a missing netlist", work / "missing.json", 1, "cannot read"),
            ("a file that is not a netlist", work / "not_json.json", 1, "cannot read"),
        ]
        if not built:
            print("  FAIL test-crossing-check: yosys did not synthesize the cases")
            failed += 1
            cases = cases[4:]
        for label, netlist, expected, pattern in cases:
            status, output = check(netlist)
            if status == expected and pattern in output:
                passed += 1
            else:
                failed += 1
                print(f"  FAIL test-crossing-check: {label}, exit {status}")
                print("    " + "\n    ".join(output.strip().splitlines()[-6:]))
    print(f"test-crossing-check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
