#!/usr/bin/env python3
"""Run `make test`, echo its output, and close with the summed passed/failed counts.

Failures that the known-miss judge reports as waived by tests/known_misses.txt are counted apart.
"""
import re
import subprocess
import sys

LINE = re.compile(r"^(\S+): (\d+) passed, (\d+) failed")
WAIVED = re.compile(r"^known miss (\S+): (\d+) failures waived")


def main():
    known_failed = 0
    known_seen = set()
    command = ["make", "-k"] + sys.argv[1:] + ["test"]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    passed = failed = suites = 0
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        match = LINE.match(line.strip())
        if match and match.group(1) != "total":
            suites += 1
            passed += int(match.group(2))
            failed += int(match.group(3))
        match = WAIVED.match(line.strip())
        if match:
            known_failed += int(match.group(2))
            failed -= int(match.group(2))
            known_seen.add(match.group(1))
    status = process.wait()
    if suites == 0:
        print("run_tests: no test suite reported a result")
        status = status or 1
    if status != 0 and failed <= 0:
        failed = max(failed, 0) + 1  # a stage failed without a counted test failure
    if known_seen:
        print(f"known misses: {known_failed} failed checks in {len(known_seen)} listed suites "
              f"({', '.join(sorted(known_seen))}), see tests/known_misses.txt")
    print(f"total: {passed} passed, {failed} failed")
    sys.exit(status)


if __name__ == "__main__":
    main()
