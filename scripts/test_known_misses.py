#!/usr/bin/env python3
"""Cases for the known-miss judge: it must pass clean and listed runs and fail everything else."""
import contextlib
import io
import sys

sys.path.insert(0, "scripts")
import known_misses  # noqa: E402

LIST = """\
# suite | most | pattern | reason
top-tx | 2 | frame \\d+ lost at the DAC reset | a listed reason
top-link-traffic | 1 | latency (\\d+\\.\\d+) ns off | another
top-counters | 1 | SEARCH_FAILURES did not count | a third
top-counters | 1 | TX_RESTARTS did not count | a fourth
top-counters | 1 | not run: FORMAT_ERRORS counting \\(no stimulus\\) | a fifth
"""

LISTED = "  FAIL top-tx: frame 12 lost at the DAC reset\n"
CASES = [
    ("clean run", "top-host: 91 passed, 0 failed\n", "top-host", 0, 0),
    ("listed miss", LISTED + "top-tx: 40 passed, 1 failed\n", "top-tx", 1, 0),
    ("listed miss at its count", LISTED * 2 + "top-tx: 40 passed, 2 failed\n", "top-tx", 1, 0),
    ("listed miss over its count", LISTED * 3 + "top-tx: 40 passed, 3 failed\n", "top-tx", 1, 1),
    ("listed suite failing a check outside its reason",
     "  FAIL top-tx: DAC word 3 differs\ntop-tx: 40 passed, 1 failed\n", "top-tx", 1, 1),
    ("listed suite failing as listed and outside its reason",
     LISTED + "  FAIL top-tx: DAC word 3 differs\ntop-tx: 40 passed, 2 failed\n", "top-tx", 1, 1),
    ("pattern matches part of the message only",
     "  FAIL top-tx: frame 12 lost at the DAC reset and 3 more\ntop-tx: 40 passed, 1 failed\n", "top-tx", 1, 1),
    ("listed sub-suite miss",
     "top-link: 13 passed, 0 failed\n  FAIL top-link-traffic: latency 9.1 ns off\n"
     "top-link-traffic: 129 passed, 1 failed\n", "top-link", 1, 0),
    ("unlisted sub-suite beside a listed one",
     "  FAIL top-link-traffic: latency 9.1 ns off\ntop-link-traffic: 129 passed, 1 failed\n"
     "  FAIL top-link-dropout: no restart\ntop-link-dropout: 5 passed, 1 failed\n", "top-link", 1, 1),
    ("listed message in another suite",
     "  FAIL top-resets: frame 12 lost at the DAC reset\ntop-resets: 100 passed, 1 failed\n", "top-resets", 1, 1),
    ("two entries of one suite, each within its count",
     "  FAIL top-counters: SEARCH_FAILURES did not count\n  FAIL top-counters: TX_RESTARTS did not count\n"
     "top-counters: 112 passed, 2 failed\n", "top-counters", 1, 0),
    ("two entries of one suite, one over its count",
     "  FAIL top-counters: SEARCH_FAILURES did not count\n  FAIL top-counters: SEARCH_FAILURES did not count\n"
     "top-counters: 112 passed, 2 failed\n", "top-counters", 1, 1),
    ("more failed checks than failure lines",
     LISTED + "top-tx: 40 passed, 117 failed\n", "top-tx", 1, 1),
    ("listed check not run",
     "  NOT RUN top-counters: FORMAT_ERRORS counting (no stimulus)\ntop-counters: 112 passed, 1 failed\n",
     "top-counters", 1, 0),
    ("listed message failing as a check not run",
     "  NOT RUN top-counters: SEARCH_FAILURES did not count\ntop-counters: 112 passed, 1 failed\n",
     "top-counters", 1, 1),
    ("listed suite with a check not run outside its reason",
     LISTED + "  NOT RUN top-tx: frames across the release (probe not found)\ntop-tx: 40 passed, 2 failed\n",
     "top-tx", 1, 1),
    ("failure line without a suite", LISTED + "  FAIL frontend, words: 3 differ\ntop-tx: 40 passed, 1 failed\n",
     "top-tx", 1, 1),
    ("listed failures and a crash", LISTED + "top-tx: 40 passed, 1 failed\n", "top-tx", 139, 1),
    ("no closing line", LISTED, "top-tx", 139, 1),
    ("exit status without a failed check", "top-host: 91 passed, 0 failed\n", "top-host", 1, 1),
    ("failed checks with exit status 0", LISTED + "top-tx: 40 passed, 1 failed\n", "top-tx", 0, 1),
]

# Each must be refused when the list is read
BAD_LISTS = [
    ("suite and reason only", "top-tx | a listed reason\n"),
    ("count missing", "top-tx | frame lost | a listed reason\n"),
    ("count zero", "top-tx | 0 | frame lost | a listed reason\n"),
    ("count not a number", "top-tx | two | frame lost | a listed reason\n"),
    ("pattern that does not compile", "top-tx | 1 | frame (lost | a listed reason\n"),
    ("separator inside a field", "top-tx | 1 | frame lost | at the DAC | reset\n"),
    ("empty reason", "top-tx | 1 | frame lost |  \n"),
    ("suite with a space", "top tx | 1 | frame lost | a listed reason\n"),
]


def main():
    passed = failed = 0
    misses = known_misses.parse_list(LIST)
    for name, text, suite, rc, expected in CASES:
        with contextlib.redirect_stdout(io.StringIO()):
            got = known_misses.judge(misses, known_misses.parse_log(text), suite, rc)
        if got == expected:
            passed += 1
        else:
            failed += 1
            print(f"  FAIL known_misses: case '{name}': judged {got}, expected {expected}")
    for name, text in BAD_LISTS:
        try:
            known_misses.parse_list(text)
        except known_misses.ListError:
            passed += 1
        else:
            failed += 1
            print(f"  FAIL known_misses: list with {name} was accepted")

    # The committed list must read
    try:
        known_misses.read_list("tests/known_misses.txt")
        passed += 1
    except SystemExit as error:
        failed += 1
        print(f"  FAIL known_misses: {error}")
    print(f"known_misses: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
