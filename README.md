# Counter-update engine

`counter_engine` is the Interlaken Look-Aside counter-update engine of a
statistics coprocessor. It takes up to two 128-bit requests per cycle from
the adjacent Look-Aside PCS and applies add, fetch-and-add, read,
read-and-clear and write to 8,192 counter pairs (46-bit packets, 64-bit
bytes), returning responses in request order. Eight copies of the hardened
partition `counter_slice` hold 1,024 pairs each in four 256 x 128 SRAMs
with SEC-DED, behind a read-modify-write pipeline with an address-hazard
table. The top integrates the core PLL black box `core_pll`. The target is
ASAP7 at 1.03125 GHz (969.697 ps) at SS, 0.63 V, 100 C.

![Placed counter_engine](doc/images/engine_placed.png)

The picture is the placed top of run "top placement 3": the eight slices
and the PLL in blue at the north edge, flops in orange, other cells in
green, SLVT cells in red, in the bay below the PLL and along the spine.

**The design is not signed off.** The slice is routed, through an ECO
round, with a whole sign-off run on its final database; the open items of
that run stand in `signoff/pending`. The top has its clock tree built in
parts on the finished slice's views, and is not routed, so it has no
sign-off run, no flat timing and no IR figure yet. The RTL is not frozen,
since the top's RTL changed in this pass and its layout has not been
carried through with it.

## Targets and results

Figures come from the runs of `runs/index.rst`. The slice layout and its
sign-off were made on the slice RTL of commit 5226b92 (unchanged since) and
the flow of commit f97a5ad; later commits changed the top RTL, the
placement stage's setup repair and the tree stage's reporting. The top's
tree figures come from the top RTL of commit 5226b92, and top placement 3
from the RTL and flow of commit 7cc377e. CI (`bash .ci/run`) passed on
commit 7cc377e in a clean clone with an empty build (there the lock
comparison had no locked files to read). SRAM timing rests on
a typical-only Liberty with a 10% derate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | `signoff run --only bench`, workload run |
| Testbench | every run passes | 11 of 11 runs pass at both levels; 22 of 22 gate-level runs of the slice | slice sign-off |
| Coverage | 90% lines and branches | passed at both levels | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | passed at both levels, survivors listed in `doc/verification.rst` | `signoff run --only mutants` |
| Uncontended latency | 16 cycles | 14 cycles | operations run |
| Slice setup at SS | 0 ps | -1.9 ps extracted on the finished slice, before its ECO round | slice clock tree 2 |
| Slice hold at FF | 0 ps | -1.4 ps extracted, before its ECO round | slice clock tree 2 |
| Slice routing | no marker | 0 markers, and 0 after the ECO round | slice clock tree 2 |
| Slice cells | about 22,000 | 23,381 | slice clock tree 2 |
| Top setup at SS | 0 ps | placement, ideal clocks: every path but the scan ports' meets (to registers +230.7 ps, to PCS and AXI outputs +118.2 ps); scan port paths of slices 3 and 7 miss by up to 719.5 ps | top placement 3 |
| Top cells | about 18,000 | 36,105 placed | top placement 3 |
| Top insertion | 595 ps at sinks, 120 ps at clk_out | tree stage, placement parasitics: registers 611 and 598 ps, clk_out 128 ps, axi_clk_out 423 ps (400 ps target); not measured flat | top clock tree |
| Slice insertion | its own, measured routed | 311.3 ps at SS (289.0 to 331.4 ps) | slice clock tree 2 |
| Slice starting utilization | 52% | 51.9% | slice floorplan |
| SLVT share | at most 25% | slice 1.2%, top 1.2% | slice clock tree 2, top clock tree |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 40 chains, longest 284 | slice and top placement |
| Scan shift | every chain shifts | slice 18 of 18 on its final netlist; top chain 144 failed on the placed netlist, fixed in the tree stage, not simulated again | `make check-scan-shift` |
| Top channels | at most 12 um | 10 um between pairs and at the west edge, 4 um elsewhere | top floorplan |
| Static IR | 1% slice, 2% top | slice passed its sign-off share; top not measured | slice sign-off |
| Flat timing, both levels | signed off | not run: the top is not routed | open |
| PLL keep-out | nothing within 8 um | hard blockage placed | top floorplan |

## Open items

- The top is not routed. Its tree stage ran on the previous top RTL;
  the tree of the present RTL, routing, extraction, the top's sign-off,
  flat timing, the clock-arrival report and the top's IR are open.
- The scan ports of slices 3 and 7 miss their func-mode budget of 485 ps by
  up to 719 ps at placement, across the die to the west edge.
- The flops on the ungated PLL output (lock synchronizers and the divider)
  have no insertion of their own, and the first tree reads -480 ps of hold
  from them into core registers.
- The top RTL now registers the response merge beside the FIFOs, with
  one-hot selects, and gives the AXI registers a copy of the core reset
  state (latency 14 cycles), and placement repairs setup with scan_enable
  held at 0. A scratch placement with both reached -6.7 ps on the top's
  functional paths, and with the committed flow every path of the placed
top but the scan ports' has positive slack at SS (run "top placement 3"). The top's tree
record was made before both.
- The slice's views for the top come from the finished slice ahead of its
  ECO round, which added 18 scan-output port buffers and changed 21 nets.

## Building

The project needs the installed Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off tool `signoff`. The protocol
models need Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: continuous integration (`make ci`) |
| `make signoff` | both levels to GDS, then `signoff` at each level and the project's checks on the final layouts |
| `make slice-eco`, `make BLOCK=counter_engine cts` | a level through a stage, databases in `build/BLOCK/` |
| `make model` | the Murphi models of the messages and the slice pipeline |
| `make test-checks`, `make test-checks-scan-shift`, `make test-checks-flat` | the project's own checks, each on its bad inputs |
| `make final-checks` | the project's own checks on the final layouts |

`build/` holds every generated file. A stage runs again when the content of
its inputs changes.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench, reference model and SRAM simulation model |
| `views/core_pll/` | PLL LEF, Liberty, simulation model and stub |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and each level's setup, floorplan, power grid, clock and ECO files |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, models, verification, checks and integration |
| `runs/` | the table of runs and a record of each run that decided something |
