#!/usr/bin/env python3
"""Line coverage of the RTL against the release's 90%, from merged lcov data."""
import argparse
import collections
import os
import re
import sys
from pathlib import Path

TARGET = 90.0
KNOWN = ("TN:", "SF:", "DA:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN:", "FNDA:", "FNF:", "FNH:")


class Unreadable(Exception):
    pass


def read_info(path, rtl):
    lines = collections.defaultdict(dict)
    current = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line == "end_of_record":
            continue
        if not line.startswith(KNOWN):
            raise Unreadable(f"{path}:{number}: unparsed line {line[:60]!r}")
        if line.startswith("SF:"):
            name = os.path.normpath(line[3:])
            current = name if name.startswith(rtl + os.sep) and name.endswith(".v") else None
        elif line.startswith("DA:") and current:
            fields = line[3:].split(",")
            try:
                row, count = int(fields[0]), int(fields[1])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unparsed line {line[:60]!r}")
            lines[current][row] = max(lines[current].get(row, 0), count)
    return lines


def read_sources(lists, rtl):
    # Verilator's <prefix>__verFiles.dat names every source file of a build on its S lines
    read = set()
    for listing in lists:
        try:
            text = Path(listing).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {listing}: {error}")
        for line in text.splitlines():
            if line.startswith("S "):
                name = os.path.normpath(line.rsplit('"', 2)[-2])
                if name.startswith(rtl + os.sep):
                    read.add(name)
    return read


def procedural(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    return re.search(r"\b(always|always_ff|always_comb|initial)\b", text) is not None


def ranges(rows):
    out, start, last = [], None, None
    for row in sorted(rows):
        if start is None:
            start = last = row
        elif row == last + 1:
            last = row
        else:
            out.append(f"{start}" if start == last else f"{start}-{last}")
            start = last = row
    if start is not None:
        out.append(f"{start}" if start == last else f"{start}-{last}")
    return ",".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True, help="merged lcov file of verilator_coverage")
    parser.add_argument("--root", required=True, help="checkout that was measured")
    parser.add_argument("--lists", nargs="*", default=[], help="__verFiles.dat of every coverage build")
    parser.add_argument("--uncovered", help="file for the uncovered lines of every RTL file")
    parser.add_argument("--broken", nargs="*", default=[], help="test targets that failed or printed no result")
    parser.add_argument("--name", default="release-coverage")
    args = parser.parse_args()

    os.chdir(args.root)
    rtl = "rtl"
    sources = sorted(os.path.normpath(str(path)) for path in Path(rtl).rglob("*.v"))
    failed = []
    try:
        lines = read_info(args.info, rtl)
        read = read_sources(args.lists, rtl)
    except Unreadable as error:
        print(f"{args.name}: {error}")
        print(f"{args.name}: 0 passed, 1 failed")
        return 1
    if not sources:
        print(f"{args.name}: no RTL under {args.root}/{rtl}")
        print(f"{args.name}: 0 passed, 1 failed")
        return 1
    if not args.lists:
        failed.append("no source list of any coverage build was given")

    # Per file
    total = covered = 0
    missing = []
    report = []
    for path in sources:
        hits = lines.get(path)
        if hits:
            done = sum(1 for count in hits.values() if count > 0)
            total += len(hits)
            covered += done
            print(f"{path:36s} {done:6d} of {len(hits):6d}  {100.0 * done / len(hits):5.1f}%")
            idle = [row for row, count in hits.items() if count == 0]
            if idle:
                report.append(f"{path}: {ranges(idle)}")
        elif path not in read:
            missing.append(f"{path}: read by no coverage build")
        elif procedural(path):
            missing.append(f"{path}: procedural code but no coverage data")
        else:
            print(f"{path:36s}      no procedural lines (instances and assignments only)")
    share = 100.0 * covered / total if total else 0.0
    print(f"{'total':36s} {covered:6d} of {total:6d}  {share:5.1f}%")

    # Uncovered lines
    if args.uncovered:
        Path(args.uncovered).write_text("".join(line + "\n" for line in report))
    if report:
        print(f"{args.name}: uncovered lines in {len(report)} files: " +
              " ".join(line.split(":")[0] for line in report))
    for line in missing:
        print(f"{args.name}: missing from the coverage data: {line}")
    if missing:
        failed.append(f"{len(missing)} RTL files missing from the coverage data")
    # A testbench that did not run leaves the figure short of what the release measures
    for target in args.broken:
        failed.append(f"{target} failed or printed no result, so its runs are missing from the figure")
    if share < TARGET:
        failed.append(f"line coverage {share:.1f}% below {TARGET:.0f}%")

    print(f"{args.name}: line coverage {share:.1f}% against {TARGET:.0f}%, {len(sources)} RTL files, "
          f"{len(missing)} missing")
    for reason in failed:
        print(f"{args.name}: FAIL {reason}")
    print(f"{args.name}: {int(not failed)} passed, {int(bool(failed))} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
