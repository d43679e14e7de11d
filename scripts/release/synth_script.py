#!/usr/bin/env python3
"""The flow's synthesis script with its outputs moved to another folder and a Verilog netlist added."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_script.py FLOW_SCRIPT OUT_DIR")
    script, out = Path(sys.argv[1]), sys.argv[2].rstrip("/")
    lines = script.read_text().splitlines()
    if sum(1 for line in lines if line.startswith("synth_ecp5 ")) != 1:
        sys.exit(f"synth_script: {script} must hold exactly one synth_ecp5 command")
    result, json = [], 0
    for line in lines:
        if line.startswith("write_json "):
            json += 1
            result.append(f"write_json {out}/bedrock_top.json")
            result.append(f"write_verilog -noattr {out}/bedrock_top.v")
        elif re.match(r"^tee .*-o \S+ stat$", line):
            result.append(f"tee -q -o {out}/synth_stat.txt stat")
        elif re.match(r"^(write_|tee )", line):
            sys.exit(f"synth_script: unexpected output command in {script}: {line}")
        else:
            result.append(line)
    if json != 1:
        sys.exit(f"synth_script: {script} must write exactly one JSON netlist")
    print("\n".join(result))


if __name__ == "__main__":
    main()
