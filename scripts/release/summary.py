#!/usr/bin/env python3
"""Verdicts of the release flow and checks in one table, written to the release build folder."""
import argparse
import re
import sys
from pathlib import Path


def last_line(path, pattern):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError:
        return None
    found = [line for line in lines if re.search(pattern, line)]
    return found[-1] if found else None


def status(build, step):
    try:
        return int((build / f"{step}.rc").read_text().strip())
    except (OSError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--committed-seed", required=True)
    args = parser.parse_args()
    build, flow = Path(args.build), Path(args.flow_dir)

    rows = []
    failed = 0
    netlist = last_line(build / "flow.txt", r"^netlist sha256 ") or "netlist sha256 not reported"
    committed = args.committed_seed
    passing = []
    for seed in args.seeds:
        summary = flow / f"seed-{seed}" / "summary.md"
        lines = []
        for key in ("Timing", "Hold", "Crossings", "Floorplan"):
            line = last_line(summary, rf"^{key}:")
            lines.append(line if line else f"{key}: not reported")
        bitstream = (flow / f"seed-{seed}" / "bedrock_top.bit").is_file()
        ok = bitstream and all(re.match(r"^\w+: PASS", line) for line in lines)
        if ok:
            passing.append(seed)
        rows.append((f"seed {seed}", "pass" if ok else "FAIL",
                     "; ".join(lines) + ("; bitstream written" if bitstream else "; no bitstream")))

    # Every clock on the committed seed and on one other, all seeds reported
    reported = all(not row[2].startswith("Timing: not reported") for row in rows)
    others = [seed for seed in passing if seed != committed]
    flow_ok = reported and committed in passing and bool(others)
    failed += not flow_ok
    rows.insert(0, ("flow", "pass" if flow_ok else "FAIL",
                    f"committed seed {committed} {'passes' if committed in passing else 'fails'}, "
                    f"other seeds passing: {' '.join(others) or 'none'}, "
                    f"{'every seed reported' if reported else 'a seed without its report'}, "
                    f"flow/pnr.sh exit {status(build, 'flow')}"))

    checks = {
        "coverage": r"^release-coverage: line coverage",
        "smoke": r"^release-smoke: .* on the netlist",
        "xcheck": r"^release-xcheck: [0-9]+ passed",
    }
    for step, pattern in checks.items():
        rc = status(build, step)
        line = last_line(build / f"{step}.txt", pattern) or "no result line"
        ok = rc == 0
        failed += not ok
        rows.append((f"release-{step}", "pass" if ok else "FAIL", f"{line} (exit {rc if rc is not None else 'none'})"))

    text = [f"# Release checks of commit {args.commit}", "", netlist, "",
            "| Step | Verdict | Result |", "|---|---|---|"]
    text += [f"| {step} | {verdict} | {result} |" for step, verdict, result in rows]
    text.append("")
    text.append(f"release: {1 + len(checks) - failed} passed, {failed} failed")
    (build / "summary.md").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
