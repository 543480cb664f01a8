#!/usr/bin/env python3
# the scan enable of the flop that scan_in[5] reaches first comes through an
# inverter, so that flop would shift in functional mode and the false path
# from the scan inputs would no longer hold
import re
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()
# follow scan_in[5] through its repeaters to the first SI pin
net = "scan_in[5]"
for _ in range(64):
    flop = re.search(r"(\w+) (\S+)\s+\([^;]*\.SI\(" + re.escape(net) + r"\)[^;]*;", text)
    if flop:
        break
    repeater = re.search(r"\w+ \S+\s+\(\.A\(" + re.escape(net) + r"\),\s*\.Y\(([^)]*)\)\);", text)
    if not repeater:
        sys.exit(f"{source}: cannot follow {net}")
    net = repeater.group(1)
else:
    sys.exit(f"{source}: no flop behind scan_in[5]")
statement = flop.group(0)
enable = re.search(r"\.SE\(([^)]*)\)", statement).group(1)
inverter = f" INVx1_ASAP7_75t_R case_enable_inverter (.A({enable}),\n    .Y(case_enable_inverted));\n"
edited = statement.replace(f".SE({enable})", ".SE(case_enable_inverted)")
start = flop.start()
text = text[:start] + edited + "\n" + inverter + text[flop.end():]
text = text.replace("endmodule", " wire case_enable_inverted;\nendmodule", 1)
target.write_text(text)
print(f"{flop.group(2)}: SE through an inverter from {enable}")
