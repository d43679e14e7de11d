#!/usr/bin/env python3
"""Copy of the netlist with a planted fault behind +release_plant: one data input of the ODDRX2F that drives dac0_d[0] inverted."""
import re
import sys
from pathlib import Path

PORT = "dac0_d"


def driver_of(text, net, bit):
    # Follow assignments from the port back to a named bit, for example
    # "assign dac0_d = \converters.lane_out [3:0];"
    for _ in range(8):
        pattern = re.compile(r"^\s*assign\s+" + re.escape(net) + r"\s*=\s*(\\\S+|\w+)\s*\[(\d+):(\d+)\]\s*;", re.M)
        match = pattern.search(text)
        if not match:
            return net, bit
        net, bit = match.group(1), int(match.group(3)) + bit
    raise SystemExit(f"netlist_plant: no end to the assignments behind {PORT}[0]")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_plant.py NETLIST.v OUT.v")
    text = Path(sys.argv[1]).read_text()
    net, bit = driver_of(text, PORT, 0)
    target = rf"\.Q\({re.escape(net)}\s*\[{bit}\]\s*\)" if net != PORT else rf"\.Q\({PORT}\s*\[0\]\s*\)"

    # The ODDRX2F whose Q is that bit
    cells = [match for match in re.finditer(r"^\s*ODDRX2F\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
             if re.search(target, match.group(2))]
    if len(cells) != 1:
        sys.exit(f"netlist_plant: {len(cells)} ODDRX2F cells drive {net} [{bit}], expected one")
    cell = cells[0]
    body = cell.group(2)
    data = re.search(r"\.D0\((.*?)\)\s*,", body, re.S)
    if not data:
        sys.exit(f"netlist_plant: no D0 connection on {cell.group(1)}")
    planted = body[:data.start(1)] + f"{data.group(1).strip()} ^ release_plant" + body[data.end(1):]
    text = text[:cell.start(2)] + planted + text[cell.end(2):]

    # The plusarg, read once at time zero
    header = re.search(r"^module bedrock_top\(.*?\);\n", text, re.M | re.S)
    if not header:
        sys.exit("netlist_plant: no module bedrock_top in the netlist")
    plant = '  reg release_plant = 1\'b0;\n  initial release_plant = $test$plusargs("release_plant");\n'
    text = text[:header.end()] + plant + text[header.end():]
    Path(sys.argv[2]).write_text(text)
    print(f"netlist_plant: D0 of ODDRX2F {cell.group(1)} (drives {PORT}[0]) inverted under +release_plant")


if __name__ == "__main__":
    main()
