#!/usr/bin/env python3
"""Judge of the front end's out-of-context runs (make ooc-rxfe-floor) against its listed figures.

The receive front end (timing_frontend: interpolators, AGC, derotators and timing loop) misses
its 166 MHz target out of context, and the figures listed for it are 147.95 MHz on seed 1 and
144.05 MHz on seed 2. A change may not take them lower. The judge reads the nextpnr log of each
seed and fails when a seed's figure is below its floor, when a log is missing, or when it has no
line with the figure. It prints the figure and the cell counts of every seed.

Usage: ooc_floor.py SEED=LOG [SEED=LOG ...]
"""
import re
import sys

FLOORS = {1: 147.95, 2: 144.05}
FMAX = re.compile(r"Max frequency for clock '[^']+': ([\d.]+) MHz")
CELLS = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF):\s+(\d+)/")


def judge(seed, path):
    try:
        text = open(path).read()
    except OSError as error:
        return False, f"seed {seed}: no log ({error.strerror}: {path})"
    figures = FMAX.findall(text)
    if not figures:
        return False, f"seed {seed}: no maximum frequency in {path}"
    cells = {}
    for line in text.splitlines():
        match = CELLS.match(line)
        if match:
            cells[match.group(1)] = int(match.group(2))
    fmax = float(figures[-1])
    floor = FLOORS[seed]
    counts = ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items())) or "no cell counts"
    verdict = "PASS" if fmax >= floor else "FAIL"
    return fmax >= floor, f"seed {seed}: {verdict} {fmax:.2f} MHz against {floor:.2f} ({counts})"


def main(arguments):
    if not arguments:
        print("ooc-rxfe-floor: no seed given")
        return 1
    passed = failed = 0
    seen = set()
    for argument in arguments:
        seed_text, _, path = argument.partition("=")
        if not seed_text.isdigit() or int(seed_text) not in FLOORS or not path:
            print(f"ooc-rxfe-floor: {argument}: expected SEED=LOG with a seed of {sorted(FLOORS)}")
            failed += 1
            continue
        seed = int(seed_text)
        seen.add(seed)
        good, line = judge(seed, path)
        print(f"ooc-rxfe-floor: {line}")
        passed += 1 if good else 0
        failed += 0 if good else 1
    for seed in sorted(set(FLOORS) - seen):
        print(f"ooc-rxfe-floor: seed {seed}: not run")
        failed += 1
    print(f"ooc-rxfe-floor: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
