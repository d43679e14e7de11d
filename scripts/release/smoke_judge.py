#!/usr/bin/env python3
"""Judge a top-level case on the netlist against the same case on the RTL, and its planted fault."""
import argparse
import collections
import contextlib
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import known_misses  # noqa: E402

CLOSING = re.compile(r"^(\S+): (\d+) passed, (\d+) failed")
FAIL = re.compile(r"^\s*(FAIL|NOT RUN) (.*)$")


def read(path):
    closing, failures = {}, collections.Counter()
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        return None, None, f"cannot read {path}: {error}"
    for line in text.splitlines():
        match = CLOSING.match(line)
        if match:
            closing[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = FAIL.match(line)
        if match:
            failures[line.strip()] += 1
    return closing, failures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plant", required=True)
    parser.add_argument("--known", help="known misses, named for each failing suite of the RTL")
    parser.add_argument("--name", default="release-smoke")
    args = parser.parse_args()
    name = args.name
    passed = failed = 0

    rtl, rtl_failures, error = read(args.rtl)
    if error or not rtl:
        print(f"{name}: {error or 'no closing line in ' + args.rtl}, so the netlist cannot be judged")
        print(f"{name}: 0 passed, 2 failed")
        return 1
    for suite, (good, bad) in sorted(rtl.items()):
        print(f"{name}: RTL     {suite}: {good} passed, {bad} failed")

    # The netlist must give the RTL's closing lines and failures exactly
    netlist, netlist_failures, error = read(args.netlist)
    problems = []
    if error:
        problems.append(error)
    else:
        for suite, (good, bad) in sorted(netlist.items()):
            print(f"{name}: netlist {suite}: {good} passed, {bad} failed")
        for suite in sorted(set(rtl) | set(netlist)):
            if rtl.get(suite) != netlist.get(suite):
                problems.append(f"{suite}: RTL {rtl.get(suite)}, netlist {netlist.get(suite)} (passed, failed)")
        for line in sorted((netlist_failures - rtl_failures).elements()):
            problems.append(f"netlist only: {line}")
        for line in sorted((rtl_failures - netlist_failures).elements()):
            problems.append(f"RTL only: {line}")
    for line in problems[:40]:
        print(f"  FAIL {name}: {line}")
    if problems:
        failed += 1
    else:
        passed += 1
        print(f"{name}: the netlist gives the RTL's {len(rtl)} closing lines and "
              f"{sum(rtl_failures.values())} failure lines exactly")

    # Failures of the RTL, judged against the known misses
    if args.known and any(bad for _, bad in rtl.values()):
        misses = known_misses.read_list(args.known)
        judged = io.StringIO()
        with contextlib.redirect_stdout(judged):
            verdict = known_misses.judge(misses, known_misses.read_log(args.rtl), args.case, 1)
        for line in judged.getvalue().splitlines():
            print(f"{name}: {line.strip()}")
        state = "known misses only" if verdict == 0 else "NOT known misses only"
        print(f"{name}: {args.case} fails {sum(bad for _, bad in rtl.values())} checks on the RTL, {state}")

    # The planted fault in the netlist must be caught
    plant, plant_failures, error = read(args.plant)
    if error or not plant:
        print(f"  FAIL {name}: planted fault: {error or 'no closing line in ' + args.plant}")
        failed += 1
    elif not any(bad > (netlist or rtl).get(suite, (0, 0))[1] for suite, (_, bad) in plant.items()):
        print(f"  FAIL {name}: the planted fault in the netlist was not caught")
        failed += 1
    else:
        extra = sorted((plant_failures - netlist_failures).elements())
        print(f"{name}: planted fault caught, {len(extra)} new failure lines, first: {extra[0] if extra else '-'}")
        passed += 1
    print(f"{name}: {args.case} on the netlist, {passed} passed, {failed} failed")
    print(f"{name}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
