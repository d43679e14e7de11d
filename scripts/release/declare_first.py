#!/usr/bin/env python3
"""Copy of the RTL in which every net Icarus reports as used before its declaration is declared first.

Icarus refuses a use ahead of the declaration, which Verilator and yosys accept. We move each
reported single-line wire or reg declaration to the end of its module's port list, and leave an
initializer behind as a continuous assignment, so the logic is unchanged.
"""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

DECLARED = re.compile(r"^(\S+?):(\d+):\s+: A symbol with that name was declared here")
SIMPLE = re.compile(r"^(\s*)(wire|reg)(\s+signed)?(\s*\[[^\]]+\])?\s+(\w+)\s*(=\s*(.+?))?\s*;\s*(//.*)?$")
HEADER_PARAMETER = re.compile(r"\bparameter\s+(?:\[[^\]]*\]\s*)?(?:integer\s+|real\s+)?(\w+)")


def move(path, numbers, log):
    lines = path.read_text().splitlines()
    inserts = []
    for number in sorted(numbers):
        text = lines[number - 1]
        match = SIMPLE.match(text)
        if not match:
            raise SystemExit(f"declare-first: {path}:{number}: not a single-line wire or reg declaration: {text.strip()}")
        indent, kind, signed, width, name, _, value, _ = match.groups()
        declaration = f"{indent}{kind}{signed or ''}{width or ''} {name};"
        lines[number - 1] = ""
        if value is not None and kind == "wire":
            lines[number - 1] = f"{indent}assign {name} = {value};"
        elif value is not None:
            declaration = f"{indent}{kind}{signed or ''}{width or ''} {name} = {value};"

        # End of the port list of the module that holds the line
        start = max(i for i in range(number) if re.match(r"^\s*module\b", lines[i]))
        ends = [i for i in range(start, number) if re.search(r"\)\s*;\s*(//.*)?$", lines[i])]
        if not ends:
            raise SystemExit(f"declare-first: {path}:{number}: no end of the port list above the declaration")
        end = ends[0]

        # A width that names a localparam goes below the last localparam above the declaration
        header = set(HEADER_PARAMETER.findall("\n".join(lines[start:end + 1])))
        names = set(re.findall(r"[A-Za-z_]\w*", width or ""))
        place = end + 1
        if not names <= header:
            body = [i for i in range(end + 1, number) if re.match(r"^\s*localparam\b", lines[i])]
            place = body[-1] + 1 if body else end + 1
        inserts.append((place, declaration))
        log.append(f"{path}: {name} from line {number}")
    for index, declaration in sorted(inserts, key=lambda item: item[0], reverse=True):
        lines.insert(index, declaration)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="RTL folder to copy")
    parser.add_argument("--out", required=True, help="folder for the copy, replaced")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- iverilog command over the copy")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("declare-first: no iverilog command")

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)
    log = []
    for _ in range(8):
        result = subprocess.run(command, capture_output=True, text=True)
        found = {}
        for line in (result.stdout + result.stderr).splitlines():
            match = DECLARED.match(line)
            if match:
                found.setdefault(Path(match.group(1)), set()).add(int(match.group(2)))
        if not found:
            for line in log:
                print(f"declare-first: moved {line}")
            if result.returncode != 0:
                sys.stdout.write(result.stdout + result.stderr)
            return result.returncode
        for path, numbers in found.items():
            if out.resolve() not in path.resolve().parents:
                raise SystemExit(f"declare-first: {path} lies outside the copy {out}")
            move(path, numbers, log)
    raise SystemExit("declare-first: declarations still out of order after 8 passes")


if __name__ == "__main__":
    sys.exit(main())
