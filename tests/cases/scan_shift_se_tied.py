#!/usr/bin/env python3
# the scan enable of the 100th flop of slice chain 5 tied low, so that the
# flop loads its functional input in shift while the chain still traces whole
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift

source, target = map(Path, sys.argv[1:3])
modules = {}
scan_shift.read_netlist(source, modules)
slice_module = modules["counter_slice"]
cells = scan_shift.read_cells({instance.master for instance in slice_module.instances})
flop = scan_shift.Level(slice_module, modules, cells).trace(5, {}).members[99]

text = source.read_text()
name = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else "\\" + flop + " "
start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
end = text.index(";", start)
statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
target.write_text(text[:start] + statement + text[end:])
print(f"{flop}: SE tied low")
