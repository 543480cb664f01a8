#!/usr/bin/env python3
# slice chain 5 ends through a scan output gate, a two-input AND beside the
# port: with the gate's other input on the scan enable (good) the chain must
# still shift through; with it on reset_n (bad) the chain must not trace
import re
import sys
from pathlib import Path

source, target, kind = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
enable = {"good": "scan_enable", "bad": "reset_n"}[kind]
text = Path(source).read_text()
match = re.search(r"^\s*assign scan_out\[5\] = (\S+);$", text, re.MULTILINE)
if match is None:
    sys.exit("no assign for scan_out[5] in " + source)
gate = (f" wire scan_out_gated_5;\n"
        f" AND2x2_ASAP7_75t_R scan_out_gate_5 (.A({match.group(1)}),\n"
        f"    .B({enable}),\n"
        f"    .Y(scan_out_gated_5));\n"
        f" assign scan_out[5] = scan_out_gated_5;")
target.write_text(text[:match.start()] + "\n" + gate + text[match.end():])
print(f"scan_out[5] gated by {enable}")
