#!/usr/bin/env python3
"""First flops of the clock-crossing synchronizers in a synthesized netlist, checked for logic in front."""
import argparse
import collections
import csv
import json
import re
import sys

# Cells whose outputs are combinational functions of the listed inputs
COMBINATIONAL = {
    "LUT4": ("A", "B", "C", "D"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "PFUMX": ("ALUT", "BLUT", "C0"),
    "L6MUX21": ("D0", "D1", "SD"),
    "$_TBUF_": ("A", "E"),
}
# Cells that launch data on a clock pin: type, output prefix, clock pin
CLOCKED = {
    "TRELLIS_FF": [("Q", "CLK")],
    "IDDRX1F": [("Q", "SCLK")],
    "IDDRX2F": [("Q", "SCLK")],
    "DP16KD": [("DOA", "CLKA"), ("DOB", "CLKB")],
}
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "ECLKBRIDGECS"}
PAD_CELLS = {"DELAYF", "DELAYG"}
IGNORED = {"$scopeinfo", "ODDRX1F", "ODDRX2F"}


def edge(cell):
    """Clock edge of a flop: a TRELLIS_FF with its clock inverted takes the falling edge."""
    return "falling" if cell["type"] == "TRELLIS_FF" and \
        cell["parameters"].get("CLKMUX", "CLK").strip() == "INV" else "rising"


def width(value):
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text or 0)


class Netlist:
    def __init__(self, path, clock_names):
        design = json.load(open(path))
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError(f"{len(tops)} top modules")
        module = design["modules"][tops[0]]
        self.top = tops[0]
        self.cells = module["cells"]
        self.clock_names = clock_names
        self.ports = {bit for port in module["ports"].values() if port["direction"] != "output"
                      for bit in port["bits"] if isinstance(bit, int)}
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit].append((name.startswith("$"), len(name), label, name))
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port)
        self.memo = {}
        self.unknown = collections.Counter()

    def label(self, bit):
        return min(self.names[bit])[2] if self.names.get(bit) else f"net {bit}"

    def clock(self, bit):
        """Clock name of a clock net, through the clock buffers, or None."""
        for _ in range(8):
            for _, _, _, name in self.names.get(bit, []):
                if name.replace("$glbnet$", "") in self.clock_names:
                    return name.replace("$glbnet$", "")
            driver = self.drivers.get(bit)
            if not driver or self.cells[driver[0]]["type"] != "DCCA":
                return None
            bit = self.cells[driver[0]]["connections"]["CLKI"][0]
        return None

    def pin_clock(self, cell, pin):
        bits = cell["connections"].get(pin, [])
        return self.clock(bits[0]) if bits and isinstance(bits[0], int) else None

    def sources(self, bit):
        """Launch points of a net: (kind, clock, name) with kind flop, ram, pll, clock or pad."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        found = set()
        driver = self.drivers.get(bit)
        if driver is None:
            found.add(("pad", None, self.label(bit)) if bit in self.ports else ("undriven", None, self.label(bit)))
        else:
            name, port = driver
            cell = self.cells[name]
            kind = cell["type"]
            if kind in CLOCKED:
                pins = [clock_pin for prefix, clock_pin in CLOCKED[kind] if port.startswith(prefix)]
                # a block RAM 36 bits wide writes on port A and reads every output on port B
                if kind == "DP16KD" and width(cell["parameters"].get("DATA_WIDTH_A")) == 36:
                    pins = ["CLKB"]
                found.add(("flop", self.pin_clock(cell, pins[0]) if pins else None, name))
            elif kind in COMBINATIONAL:
                for pin in COMBINATIONAL[kind]:
                    for inner in cell["connections"].get(pin, []):
                        found |= self.sources(inner)
            elif kind == "TRELLIS_DPR16X4":
                found.add(("ram", self.pin_clock(cell, "WCK"), name))
                for inner in cell["connections"].get("RAD", []):
                    found |= self.sources(inner)
            elif kind == "MULT18X18D":
                found |= self.multiplier(cell, name)
            elif kind == "EHXPLLL":
                found.add(("pll", f"{name}/{port}", name))
            elif kind in CLOCK_CELLS:
                found.add(("clock", self.clock(bit) or f"{name}/{port}", name))
            elif kind in PAD_CELLS:
                found.add(("pad", None, name))
            else:
                found.add(("unknown", kind, name))
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    def multiplier(self, cell, name):
        """A multiplier's output follows its unregistered operands and the clock of its registers."""
        parameters = cell["parameters"]
        found = set()
        for stage in ("REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
            if parameters.get(stage, "NONE").strip() != "NONE":
                return {("flop", self.pin_clock(cell, parameters[stage].strip()), name)}
        for operand in ("A", "B", "C"):
            register = parameters.get(f"REG_INPUT{operand}_CLK", "NONE").strip()
            pins = [pin for pin in cell["connections"] if re.fullmatch(operand + r"\d+", pin)]
            if register != "NONE":
                found.add(("flop", self.pin_clock(cell, register), name))
            else:
                for pin in pins:
                    for inner in cell["connections"][pin]:
                        found |= self.sources(inner)
        for pin in ("SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"):
            for inner in cell["connections"].get(pin, []):
                found |= self.sources(inner)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--list", action="store_true", help="print every crossing flop")
    args = parser.parse_args()

    try:
        clock_names = {row["name"] for row in csv.DictReader(open(args.clocks))}
        netlist = Netlist(args.netlist, clock_names)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"crossing-check: cannot read the netlist or the clocks ({error})")
        return 1

    failures = []
    kinds = collections.Counter()
    rows = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF":
            if cell["type"] not in COMBINATIONAL and cell["type"] not in CLOCKED and \
                    cell["type"] not in CLOCK_CELLS | PAD_CELLS | IGNORED | {"TRELLIS_DPR16X4", "MULT18X18D"}:
                netlist.unknown[cell["type"]] += 1
            continue
        own = netlist.pin_clock(cell, "CLK")
        if own is None:
            failures.append(f"{name}: clock {netlist.label(cell['connections']['CLK'][0])} is not in {args.clocks}")
            continue
        data = cell["connections"].get("DI", ["x"])[0]
        sources = netlist.sources(data)
        for kind, clock, source in sources:
            if kind in ("undriven", "unknown") or (kind in ("flop", "ram") and clock is None):
                failures.append(f"{name}: data from {source}, {kind} or on an unknown clock")
        # A flop whose data depends on one other clock only (or a PLL output) is the first flop
        # of a synchronizer and must take it straight from the launching cell, because logic in
        # between can glitch when several of its inputs change. A flop whose data or enable also
        # depends on its own clock takes held data, and one fed from a distributed RAM written in
        # another clock reads a FIFO behind its pointers. Both are left to the routed bounds.
        timed = [item for item in sources if item[0] in ("flop", "ram", "pll", "clock") and item[1] is not None]
        other = {clock for kind, clock, _ in timed if clock != own}
        label = netlist.label(cell["connections"]["Q"][0])
        driver = netlist.drivers.get(data)
        direct = driver is not None and len(timed) == 1 and netlist.cells[driver[0]]["type"] not in COMBINATIONAL

        # A flop on the other edge of its own clock has half a cycle, which only a plain flop to
        # flop path can be trusted to meet
        half = sorted(source for kind, clock, source in timed
                      if kind == "flop" and clock == own and edge(netlist.cells[source]) != edge(cell))
        if half:
            kinds["half-cycle path"] += 1
            rows.append((label, f"{own} {edge(cell)}", "half cycle" if direct else "half cycle THROUGH LOGIC",
                         [f"{own} {edge(netlist.cells[half[0]])}"]))
            if not direct:
                failures.append(f"{label} ({own}, {edge(cell)} edge) takes a half-cycle path through logic, from "
                                f"{', '.join(half[:4])}{' ...' if len(half) > 4 else ''}")
        if not other:
            continue
        enable = cell["connections"].get("CE", ["1"])[0]
        enabled = cell["parameters"].get("CEMUX", "CE").strip() == "CE" and \
            any(clock == own for kind, clock, _ in netlist.sources(enable) if kind in ("flop", "ram"))
        if all(kind == "ram" for kind, clock, _ in timed if clock != own):
            kinds["RAM read"] += 1
            rows.append((label, own, "RAM read", sorted(other)))
            continue
        if enabled or any(clock == own for _, clock, _ in timed):
            kinds["held data under the own clock"] += 1
            rows.append((label, own, "held", sorted(other)))
            continue
        kinds["synchronizer first flop"] += 1
        rows.append((label, own if edge(cell) == "rising" else f"{own} falling",
                     "first flop" if direct else "first flop FED THROUGH LOGIC", sorted(other)))
        if not direct:
            launches = sorted({source for _, _, source in timed})
            failures.append(f"{label} ({own}) samples {', '.join(sorted(other))} through logic, from "
                            f"{', '.join(launches[:4])}{' ...' if len(launches) > 4 else ''}")

    for kind, count in sorted(netlist.unknown.items()):
        failures.append(f"{count} cells of type {kind}, which the check does not know")
    if args.list:
        for label, own, kind, other in rows:
            print(f"  {label} ({own}) from {', '.join(other)}: {kind}")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "no crossing"
    print(f"crossing-check: {netlist.top}, {summary}")
    if not kinds:
        failures.append("no flop samples another clock, so the clocks were not found")
    for failure in failures[:40]:
        print(f"  FAIL {failure}")
    print(f"crossing-check: {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
