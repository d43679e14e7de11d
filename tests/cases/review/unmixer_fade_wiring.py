#!/usr/bin/env python3
"""Fails unless the top level's unmixer takes sym_first and fade, which arm its recovery rule."""
import re
import sys

text = open(sys.argv[1] if len(sys.argv) > 1 else "rtl/top/bedrock_top.v").read()
match = re.search(r"\bunmixer\s+\w+\s*\((.*?)\);", text, re.S)
if not match:
    print("FAIL: no unmixer instance found")
    sys.exit(1)
ports = set(re.findall(r"\.(\w+)\s*\(\s*[^)\s]", match.group(1)))
missing = [port for port in ("sym_first", "fade") if port not in ports]
if missing:
    print("FAIL: unmixer instance leaves " + ", ".join(missing) + " unconnected, so the recovery rule is never armed")
    sys.exit(1)
print("PASS")
