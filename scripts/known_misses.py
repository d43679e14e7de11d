#!/usr/bin/env python3
"""Judge a test's log against the list of known misses in tests/known_misses.txt."""
import argparse
import collections
import re
import sys

SEPARATOR = " | "
CLOSING = re.compile(r"^(\S+): (\d+) passed, (\d+) failed")
FAILURE = re.compile(r"^\s*(FAIL|NOT RUN) (.*)$")
FAILURE_SUITE = re.compile(r"^([A-Za-z0-9_.-]+): (.*)$")

Miss = collections.namedtuple("Miss", "suite most pattern reason line")
Failure = collections.namedtuple("Failure", "kind suite message")


class ListError(Exception):
    pass


def parse_list(text, path="tests/known_misses.txt"):
    """Entries of the list in order; any line that is not a comment, blank or a whole entry is an error."""
    misses = []
    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = [field.strip() for field in line.split(SEPARATOR)]
        if len(fields) != 4:
            raise ListError(f"{where}: {len(fields)} fields, expected 'suite | most | pattern | reason'")
        suite, most, pattern, reason = fields
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", suite):
            raise ListError(f"{where}: suite '{suite}' is not a suite name")
        if not re.fullmatch(r"[1-9][0-9]*", most):
            raise ListError(f"{where}: '{most}' is not a positive count of failures")
        try:
            compiled = re.compile(pattern)
        except re.error as error:
            raise ListError(f"{where}: pattern does not compile: {error}") from None
        if not pattern or not reason:
            raise ListError(f"{where}: empty pattern or reason")
        misses.append(Miss(suite, int(most), compiled, reason, number))
    return misses


def read_list(path):
    try:
        with open(path) as handle:
            return parse_list(handle.read(), path)
    except (OSError, ListError) as error:
        sys.exit(f"known_misses: {error}")


def parse_log(text):
    """Closing lines by suite, failure lines in order, and failure lines that name no suite."""
    closing, failures, unparsed = {}, [], []
    for raw in text.splitlines():
        line = raw.strip()
        match = CLOSING.match(line)
        if match:
            closing[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = FAILURE.match(raw)
        if not match:
            continue
        named = FAILURE_SUITE.match(match.group(2))
        if named:
            prefix = "not run: " if match.group(1) == "NOT RUN" else ""
            failures.append(Failure(match.group(1), named.group(1), prefix + named.group(2).rstrip()))
        else:
            unparsed.append(line)
    return closing, failures, unparsed


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            return parse_log(handle.read())
    except OSError as error:
        sys.exit(f"known_misses: cannot read {path}: {error}")


def judge(misses, log, suite, rc):
    """0 when the suite passed or failed only in listed misses within their counts, 1 otherwise.

    Each failure line of the suite and its sub-suites NAME-* is waived by the first entry of its
    suite whose pattern matches the whole message, which for a check not run begins with
    "not run: ". Every failed check must have its line, so a count beyond the lines printed, an
    unparsed failure line, an exit status other than the checks' or a missing closing line fails
    the suite.
    """
    closing, failures, unparsed = log
    own = {name: counts for name, counts in closing.items() if name == suite or name.startswith(suite + "-")}
    if not own:
        print(f"{suite}: no closing line (exit {rc}), counted as a failure")
        return 1
    problems = [f"{suite}: failure line that names no suite: {line}" for line in unparsed]
    failed_total = sum(failed for _, failed in own.values())
    if rc not in (0, 1) or (rc == 1) != (failed_total > 0):
        problems.append(f"{suite}: exit {rc} with {failed_total} failed checks")

    waived = collections.Counter()
    for failure in failures:
        if failure.suite not in own:
            problems.append(f"failure line of a suite without a closing line: {failure.suite}: {failure.message}")
            continue
        entry = next((m for m in misses if m.suite == failure.suite and m.pattern.fullmatch(failure.message)), None)
        if entry is None:
            problems.append(f"{failure.suite}: unlisted failure: {failure.message}")
        else:
            waived[entry] += 1
    for name, (_, failed) in sorted(own.items()):
        lines = sum(1 for failure in failures if failure.suite == name)
        if lines != failed:
            problems.append(f"{name}: {failed} failed checks but {lines} failure lines, so not every failure "
                            f"can be matched with the list")

    for entry in misses:
        if entry.suite not in own:
            continue
        count = waived[entry]
        if count > entry.most:
            problems.append(f"{entry.suite}: {count} failures match line {entry.line} of the list, which waives "
                            f"at most {entry.most}")
        elif count:
            print(f"known miss {entry.suite}: {count} failures waived by line {entry.line} of the list, at most "
                  f"{entry.most} ({entry.reason})")
        else:
            print(f"listed miss did not occur, take it off the list if it no longer fails: {entry.suite} "
                  f"(line {entry.line})")
    for problem in problems:
        print(f"  FAIL known misses: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/known_misses.txt")
    parser.add_argument("--suite", required=True, help="the suite, with its sub-suites NAME-*, whose lines decide")
    parser.add_argument("--log", required=True)
    parser.add_argument("--rc", type=int, required=True, help="exit status of the test program")
    args = parser.parse_args()
    return judge(read_list(args.list), read_log(args.log), args.suite, args.rc)


if __name__ == "__main__":
    sys.exit(main())
