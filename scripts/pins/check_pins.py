#!/usr/bin/env python3
"""Check bedrock.lpf against the pin plan, the top-level ports and the CABGA756 package."""

import argparse
import difflib
import json
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_lpf  # noqa: E402

ROOT = gen_lpf.ROOT
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Fixed bank supplies of the board
BANK_VCCIO = {7: "2.5", 6: "2.5", 3: "2.5", 2: "2.5", 0: "2.5", 1: "3.3", 4: "3.3"}
CONFIG_BANK = 8

# Converter pairs and the bank each must sit in
CONVERTER_BANKS = [
    (re.compile(r"^adc0_(dco|fco|d)$"), 7, "left"),
    (re.compile(r"^adc1_(dco|fco|d)$"), 6, "left"),
    (re.compile(r"^dac[01]_(d|bclk)$"), 3, "right"),
    (re.compile(r"^dac_clk$"), 3, "right"),
]

# Clock inputs and the pin function each needs
CLOCK_PINS = {
    "adc0_dco": re.compile(r"^PCLKT7_\d$"),
    "adc1_dco": re.compile(r"^PCLKT6_\d$"),
    "dac_clk": re.compile(r"^LRC_GPLL\dT_IN$"),
    "ref_clk": re.compile(r"^URC_GPLL\dT_IN$"),
    "eth_rxc": re.compile(r"^PCLKT0_\d$"),
    "qspi_sck": re.compile(r"^PCLKT1_\d$"),
}
CLOCK_BANKS = {"ref_clk": 1, "dac_clk": 3}

REQUIRED_CLOCKS = {
    ("PORT", "adc0_dco"): 200, ("PORT", "adc1_dco"): 200, ("PORT", "dac_clk"): 80,
    ("PORT", "ref_clk"): 125, ("PORT", "eth_rxc"): 125, ("PORT", "qspi_sck"): 50,
    ("NET", "clk_sys"): 125, ("NET", "clk_adc0"): 100, ("NET", "clk_adc1"): 100,
    ("NET", "clk_dac"): 100, ("NET", "eclk_adc0"): 200, ("NET", "eclk_adc1"): 200,
    ("NET", "eclk_dac"): 200, ("NET", "clk_eth_rx"): 125, ("NET", "clk_host"): 50,
}

DQS_GROUPS = {"adc0": "adc0_dco", "adc1": "adc1_dco"}

DIFFERENTIAL = {"LVDS", "LVDS25E", "MLVDS25", "MLVDS25E", "BLVDS25", "BLVDS25E", "SUBLVDS",
                "SUBLVDSEH", "SLVS", "LVPECL33", "LVPECL33E"}
TRUE_LVDS_OUTPUT = {"LVDS"}
SUPPLY = [
    (re.compile(r"^(LVCMOS33|LVTTL33|LVPECL33)"), "3.3"),
    (re.compile(r"^(LVCMOS25|LVDS|LVDS25E|BLVDS25|MLVDS25|SUBLVDSEH|SSTL25)"), "2.5"),
    (re.compile(r"^(LVCMOS18|SSTL18)"), "1.8"),
    (re.compile(r"^(LVCMOS15|SSTL15)"), "1.5"),
    (re.compile(r"^SSTL135"), "1.35"),
    (re.compile(r"^(LVCMOS12|HSUL12)"), "1.2"),
]
REFERENCED = re.compile(r"^(SSTL|HSUL)")

RULES = [
    "lpf-syntax", "generated", "doc-table", "plan-table", "ports-located", "ports-io-type",
    "ports-known", "balls", "config-pins", "unique-balls", "sides", "differential",
    "termination", "vccio", "clock-pins", "clock-constraints", "dqs-groups",
]


def is_differential(io_type):
    return io_type in DIFFERENTIAL or re.search(r"D(_I+)?$", io_type) is not None


def supply_of(io_type):
    for pattern, volts in SUPPLY:
        if pattern.match(io_type):
            return volts
    return None


def dqs_group(name):
    match = re.match(r"^([LR])DQS?N?(\d+)$", name or "")
    return f"{match.group(1)}{match.group(2)}" if match else None


class Device:
    def __init__(self, path):
        data = json.loads(Path(path).read_text())
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.max_row = max(m["row"] for m in data["pio_metadata"])
        self.max_col = max(m["col"] for m in data["pio_metadata"])
        self.balls = {}
        site_ball = {}
        for ball, site in data["packages"][PACKAGE].items():
            key = (site["row"], site["col"], site["pio"])
            info = dict(meta.get(key, {}))
            info.update(site)
            self.balls[ball] = info
            site_ball[key] = ball
        for ball, info in self.balls.items():
            partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
            info["partner"] = site_ball.get((info["row"], info["col"], partner))
            info["side"] = self.side(info["row"], info["col"])

    def side(self, row, col):
        if col == 0:
            return "left"
        if col == self.max_col:
            return "right"
        if row == 0:
            return "top"
        if row == self.max_row:
            return "bottom"
        return "inner"


class Lpf:
    def __init__(self, text):
        self.errors = []
        self.banks = []
        self.clocks = []
        self.locates = []
        self.iobufs = []
        self.parse(text)

    def parse(self, text):
        pending = ""
        start = 0
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#", 1)[0].split("//", 1)[0]
            if not line.strip():
                continue
            if not pending.strip():
                start = number
            pending += " " + line
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                self.statement(statement.strip(), start)
                start = number
        if pending.strip():
            self.errors.append(f"line {start}: statement without a closing ';'")

    def statement(self, text, number):
        try:
            words = shlex.split(text)
        except ValueError as error:
            self.errors.append(f"line {number}: {error}")
            return
        verb = words[0] if words else ""
        if verb == "BANK" and len(words) == 5 and words[2] == "VCCIO" and words[4] == "V":
            self.banks.append((words[1], words[3], number))
        elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET") \
                and words[4].upper() == "MHZ":
            try:
                self.clocks.append((words[1], words[2], float(words[3]), number))
            except ValueError:
                self.errors.append(f"line {number}: bad frequency '{words[3]}'")
        elif verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            self.locates.append((words[2], words[4], number))
        elif verb == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            settings = {}
            for word in words[3:]:
                if "=" not in word:
                    self.errors.append(f"line {number}: expected KEY=VALUE, got '{word}'")
                    return
                key, value = word.split("=", 1)
                settings[key] = value
            self.iobufs.append((words[2], settings, number))
        else:
            self.errors.append(f"line {number}: unparsed statement '{text}'")


def ports_from_top(path):
    with tempfile.TemporaryDirectory() as work:
        out = Path(work) / "top.json"
        script = f"read_verilog -sv {path}; hierarchy -top bedrock_top; proc; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not out.exists():
            raise RuntimeError(f"yosys could not read {path}: {result.stderr.strip() or result.stdout.strip()}")
        module = json.loads(out.read_text())["modules"]["bedrock_top"]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        if width == 1 and offset == 0:
            ports[name] = direction
        else:
            for index in range(width):
                ports[f"{name}[{offset + index}]"] = direction
    return ports


class Checker:
    def __init__(self, args):
        self.args = args
        self.failures = {rule: [] for rule in RULES}

    def fail(self, rule, message):
        self.failures[rule].append(message)

    def run(self):
        args = self.args
        try:
            self.device = Device(args.iodb)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL device: cannot read {args.iodb}: {error}")
            return None
        try:
            self.plan = gen_lpf.read_table(args.ports)
            self.banks = gen_lpf.read_table(args.banks)
            self.clock_plan = gen_lpf.read_table(args.clocks)
            self.text = Path(args.lpf).read_text()
        except (OSError, KeyError) as error:
            print(f"FAIL inputs: {error}")
            return None

        self.lpf = Lpf(self.text)
        self.by_name = {gen_lpf.bit_name(row): row for row in self.plan}
        self.sites = {}
        for name, ball, _ in self.lpf.locates:
            self.sites.setdefault(name, []).append(ball)
        self.settings = {}
        for name, settings, _ in self.lpf.iobufs:
            self.settings.setdefault(name, []).append(settings)

        self.top_ports = None
        if args.top:
            try:
                self.top_ports = ports_from_top(args.top)
            except (RuntimeError, OSError, KeyError) as error:
                self.top_error = str(error)
        self.port_list = self.top_ports if self.top_ports is not None else \
            {name: row["direction"] for name, row in self.by_name.items()}

        for rule in RULES:
            getattr(self, "check_" + rule.replace("-", "_"))()
        return self.failures

    # helpers
    def placed(self):
        for name, balls in self.sites.items():
            if len(balls) == 1 and balls[0] in self.device.balls:
                yield name, balls[0], self.device.balls[balls[0]]

    def io_type(self, name):
        for settings in self.settings.get(name, []):
            if "IO_TYPE" in settings:
                return settings["IO_TYPE"]
        return None

    def direction(self, name):
        return self.port_list.get(name) or self.by_name.get(name, {}).get("direction")

    def base(self, name):
        return name.split("[", 1)[0]

    # rules
    def check_lpf_syntax(self):
        for error in self.lpf.errors:
            self.fail("lpf-syntax", error)

    def check_generated(self):
        expected = gen_lpf.render_lpf(self.plan, self.banks, self.clock_plan).splitlines()
        got = self.text.splitlines()
        differences = []
        matcher = difflib.SequenceMatcher(a=got, b=expected, autojunk=False)
        for tag, low, high, wanted_low, wanted_high in matcher.get_opcodes():
            if tag in ("replace", "delete"):
                differences += [f"line {n + 1}: '{got[n]}' is not written by gen_lpf.py" for n in range(low, high)]
            if tag in ("replace", "insert"):
                differences += [f"after line {low}: gen_lpf.py writes '{line}'"
                                for line in expected[wanted_low:wanted_high]]
        for message in differences[:6]:
            self.fail("generated", f"{self.args.lpf} {message}")
        if len(differences) > 6:
            self.fail("generated", f"{self.args.lpf} has {len(differences) - 6} more differences")

    def check_doc_table(self):
        doc = Path(self.args.doc)
        if not doc.exists():
            self.fail("doc-table", f"{doc} not found")
            return
        text = doc.read_text()
        if gen_lpf.render_doc_table(self.plan) not in text:
            self.fail("doc-table", f"port table in {doc} is not what gen_lpf.py writes from ports.csv")

    def check_plan_table(self):
        for name, row in self.by_name.items():
            info = self.device.balls.get(row["ball"])
            if info is None:
                self.fail("plan-table", f"{name}: ball {row['ball']} is not a user I/O of {PACKAGE}")
                continue
            expected = {"bank": str(info.get("bank")), "function": info.get("function", ""),
                        "dqs": info.get("dqs", ""),
                        "ball_n": info["partner"] if is_differential(row["io_type"]) else ""}
            for column, value in expected.items():
                if row[column] != (value or ""):
                    self.fail("plan-table", f"{name}: ports.csv {column} is '{row[column]}', "
                                            f"the package database gives '{value}' for {row['ball']}")
            bank = int(row["bank"]) if row["bank"].isdigit() else None
            if BANK_VCCIO.get(bank) != row["vccio"]:
                self.fail("plan-table", f"{name}: ports.csv VCCIO {row['vccio']} V, bank {row['bank']} "
                                        f"runs at {BANK_VCCIO.get(bank)} V")
        for bank in self.banks:
            number = int(bank["bank"])
            sides = {info["side"] for info in self.device.balls.values() if info.get("bank") == number}
            if sides != {bank["side"]}:
                self.fail("plan-table", f"banks.csv puts bank {number} on the {bank['side']} side, "
                                        f"the package database gives {sorted(sides)}")

    def check_ports_located(self):
        if self.top_ports is None and self.args.top:
            self.fail("ports-located", f"port list unavailable: {self.top_error}")
            return
        for name in self.port_list:
            count = len(self.sites.get(name, []))
            if count == 0:
                self.fail("ports-located", f"{name} has no LOCATE")
            elif count > 1:
                self.fail("ports-located", f"{name} has {count} LOCATE statements")

    def check_ports_io_type(self):
        if self.top_ports is None and self.args.top:
            self.fail("ports-io-type", f"port list unavailable: {self.top_error}")
            return
        for name in self.port_list:
            types = [s["IO_TYPE"] for s in self.settings.get(name, []) if "IO_TYPE" in s]
            if not types:
                self.fail("ports-io-type", f"{name} has no IO_TYPE")
            elif len(types) > 1:
                self.fail("ports-io-type", f"{name} has {len(types)} IO_TYPE settings")

    def check_ports_known(self):
        if self.top_ports is None and self.args.top:
            self.fail("ports-known", f"port list unavailable: {self.top_error}")
            return
        named = [(name, n, "LOCATE") for name, _, n in self.lpf.locates]
        named += [(name, n, "IOBUF") for name, _, n in self.lpf.iobufs]
        named += [(name, n, "FREQUENCY PORT") for kind, name, _, n in self.lpf.clocks if kind == "PORT"]
        for name, number, verb in named:
            if name not in self.port_list:
                self.fail("ports-known", f"line {number}: {verb} names '{name}', which is no port of bedrock_top")
        if self.top_ports is not None:
            for name, direction in self.top_ports.items():
                planned = self.by_name.get(name)
                if planned is None:
                    self.fail("ports-known", f"{name} is a port of bedrock_top but has no row in ports.csv")
                elif planned["direction"] != direction:
                    self.fail("ports-known", f"{name} is '{direction}' in bedrock_top but "
                                             f"'{planned['direction']}' in ports.csv")

    def check_balls(self):
        for name, balls in self.sites.items():
            for ball in balls:
                info = self.device.balls.get(ball)
                if info is None:
                    self.fail("balls", f"{name}: ball {ball} is not a user I/O ball of {PACKAGE}")
                    continue
                planned = self.by_name.get(name)
                if planned and planned["bank"] != str(info.get("bank")):
                    self.fail("balls", f"{name}: ball {ball} is in bank {info.get('bank')}, "
                                       f"the plan puts {name} in bank {planned['bank']}")

    def check_config_pins(self):
        for name, ball, info in self.placed():
            if info.get("bank") == CONFIG_BANK:
                self.fail("config-pins", f"{name}: ball {ball} is a configuration pin "
                                         f"({info.get('function', 'bank 8')})")

    def check_unique_balls(self):
        owner = {}
        for name, ball, info in self.placed():
            used = [ball]
            if is_differential(self.io_type(name) or "") and info["partner"]:
                used.append(info["partner"])
            for each in used:
                if each in owner and owner[each] != name:
                    self.fail("unique-balls", f"ball {each} is used by both {owner[each]} and {name}")
                owner.setdefault(each, name)

    def check_sides(self):
        for name, ball, info in self.placed():
            for pattern, bank, side in CONVERTER_BANKS:
                if pattern.match(self.base(name)):
                    if info.get("bank") != bank or info["side"] != side:
                        self.fail("sides", f"{name}: ball {ball} is in bank {info.get('bank')} "
                                           f"({info['side']} side), {name} must be in bank {bank} ({side} side)")

    def check_differential(self):
        for name, ball, info in self.placed():
            io_type = self.io_type(name) or ""
            if not is_differential(io_type):
                continue
            if info["pio"] not in ("A", "C"):
                self.fail("differential", f"{name}: ball {ball} is a complement ({info['pio']}) pin, "
                                          f"a differential pair is named by its true (A or C) pin")
                continue
            direction = self.direction(name)
            if io_type in TRUE_LVDS_OUTPUT and direction in ("out", "inout"):
                if info["pio"] != "A" or info["side"] not in ("left", "right"):
                    self.fail("differential", f"{name}: ball {ball} is PIO{info['pio']} on the {info['side']} "
                                              f"side, true LVDS outputs exist only on A pins of left and right banks")
            if io_type == "LVDS" and info["side"] not in ("left", "right"):
                self.fail("differential", f"{name}: ball {ball} is on the {info['side']} side, "
                                          f"LVDS needs a left or right bank")
            if not info["partner"]:
                self.fail("differential", f"{name}: ball {ball} has no complement ball in {PACKAGE}")

    def check_termination(self):
        for name, ball, info in self.placed():
            io_type = self.io_type(name) or ""
            for settings in self.settings.get(name, []):
                if "DIFFRESISTOR" in settings:
                    if not is_differential(io_type) or self.direction(name) != "in":
                        self.fail("termination", f"{name}: DIFFRESISTOR on a port that is not a differential input")
                    elif info["side"] not in ("left", "right") or info["pio"] not in ("A", "C"):
                        self.fail("termination", f"{name}: ball {ball} (PIO{info['pio']}, {info['side']} side) "
                                                 f"has no differential termination resistor")
                    elif settings["DIFFRESISTOR"] not in ("100", "OFF"):
                        self.fail("termination", f"{name}: DIFFRESISTOR={settings['DIFFRESISTOR']}, "
                                                 f"only 100 (ohm) or OFF exist")
                if "TERMINATION" in settings and not (REFERENCED.match(io_type) and info["side"] in ("left", "right")):
                    self.fail("termination", f"{name}: TERMINATION on {io_type} at ball {ball}, "
                                             f"parallel termination exists only for SSTL and HSUL on left and right banks")

    def check_vccio(self):
        declared = {}
        for bank, volts, number in self.lpf.banks:
            if bank in declared:
                self.fail("vccio", f"line {number}: bank {bank} VCCIO declared twice")
            declared[bank] = volts
        for bank, volts in BANK_VCCIO.items():
            if str(bank) not in declared:
                self.fail("vccio", f"bank {bank} has no BANK VCCIO statement (board supply is {volts} V)")
            elif declared[str(bank)] != volts:
                self.fail("vccio", f"bank {bank} VCCIO is declared {declared[str(bank)]} V, "
                                   f"the board supplies it with {volts} V")
        needs = {}
        for name, ball, info in self.placed():
            io_type = self.io_type(name)
            if io_type is None:
                continue
            volts = supply_of(io_type)
            bank = info.get("bank")
            if volts is None:
                self.fail("vccio", f"{name}: unknown IO_TYPE {io_type}")
                continue
            needs.setdefault(bank, {}).setdefault(volts, []).append(name)
            supply = declared.get(str(bank), BANK_VCCIO.get(bank))
            if supply != volts:
                self.fail("vccio", f"{name}: {io_type} needs VCCIO {volts} V, bank {bank} is at {supply} V")
        for bank, groups in needs.items():
            if len(groups) > 1:
                summary = ", ".join(f"{volts} V ({groups[volts][0]})" for volts in sorted(groups))
                self.fail("vccio", f"bank {bank} mixes I/O types of {summary}")

    def check_clock_pins(self):
        placed = {name: (ball, info) for name, ball, info in self.placed()}
        for name, pattern in CLOCK_PINS.items():
            if name not in placed:
                continue
            ball, info = placed[name]
            function = info.get("function", "")
            if not pattern.match(function):
                self.fail("clock-pins", f"{name}: ball {ball} ({function or 'no clock function'}) "
                                        f"is not a {pattern.pattern.strip('^$').replace(chr(92) + 'd', 'x')} pin")
            elif name in CLOCK_BANKS and info.get("bank") != CLOCK_BANKS[name]:
                self.fail("clock-pins", f"{name}: ball {ball} is in bank {info.get('bank')}, "
                                        f"needed in bank {CLOCK_BANKS[name]}")
        for kind, name, _, number in self.lpf.clocks:
            if kind == "PORT" and name in placed:
                ball, info = placed[name]
                if not re.match(r"^(PCLKT\d_\d|\w+_GPLL\dT_IN)$", info.get("function", "")):
                    self.fail("clock-pins", f"line {number}: clock port {name} on ball {ball} "
                                            f"is neither a PCLK nor a PLL input pin")

    def check_clock_constraints(self):
        seen = {}
        for kind, name, mhz, number in self.lpf.clocks:
            if (kind, name) in seen:
                self.fail("clock-constraints", f"line {number}: second FREQUENCY {kind} for {name}")
            seen[(kind, name)] = mhz
        for (kind, name), mhz in REQUIRED_CLOCKS.items():
            if (kind, name) not in seen:
                self.fail("clock-constraints", f"FREQUENCY {kind} \"{name}\" {mhz} MHz is missing")
            elif abs(seen[(kind, name)] - mhz) > 1e-6:
                self.fail("clock-constraints", f"{name} is constrained to {seen[(kind, name)]:g} MHz, "
                                               f"the architecture runs it at {mhz} MHz")
        for kind, name in seen:
            if (kind, name) not in REQUIRED_CLOCKS:
                self.fail("clock-constraints", f"FREQUENCY {kind} \"{name}\" is not a clock of the architecture")

    def check_dqs_groups(self):
        placed = {name: (ball, info) for name, ball, info in self.placed()}
        for prefix, clock in DQS_GROUPS.items():
            if clock not in placed:
                continue
            group = dqs_group(placed[clock][1].get("dqs"))
            for name, (ball, info) in placed.items():
                if name.startswith(prefix + "_") and name != clock:
                    lane = dqs_group(info.get("dqs"))
                    if lane != group:
                        self.fail("dqs-groups", f"{name}: ball {ball} is in DQS group {lane}, "
                                                f"{clock} is in {group}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=ROOT / "constraints/bedrock.lpf")
    parser.add_argument("--ports", default=ROOT / "constraints/ports.csv")
    parser.add_argument("--banks", default=ROOT / "constraints/banks.csv")
    parser.add_argument("--clocks", default=ROOT / "constraints/clocks.csv")
    parser.add_argument("--doc", default=ROOT / "doc/pins.rst")
    parser.add_argument("--top", help="Verilog file with module bedrock_top (default: port list of ports.csv)")
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()

    failures = Checker(args).run()
    if failures is None:
        print("pins: 0 passed, 1 failed")
        return 1

    passed = 0
    for rule in RULES:
        if failures[rule]:
            for message in failures[rule]:
                print(f"FAIL {rule}: {message}")
        else:
            passed += 1
            print(f"ok   {rule}")
    failed = len(RULES) - passed
    print(f"pins: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
