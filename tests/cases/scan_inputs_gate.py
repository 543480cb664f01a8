#!/usr/bin/env python3
# the first NAND2 of the slice netlist takes scan_in[5] on its A input, so a
# scan input reaches a gate of the logic and the false path from the scan
# inputs would no longer hold
import re
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()
match = re.search(r"NAND2\w+ (\S+) \(\.A\(([^)]*)\)", text)
if not match:
    sys.exit(f"{source}: no NAND2 cell")
start, end = match.span(2)
target.write_text(text[:start] + "scan_in[5]" + text[end:])
print(f"{match.group(1)}: A takes scan_in[5] in place of {match.group(2)}")
