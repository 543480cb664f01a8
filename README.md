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

The picture is the placed top (run "top placement 1"): the eight slices and
the PLL in blue at the north edge, flops in orange, other cells in green,
SLVT cells in red, in the bay below the PLL and along the spine.

**The design is not signed off.** Both levels are synthesized and placed at
full size. The slice meets setup and hold at placement. The top misses setup
by 311 ps at placement, on the response merge path from the spine center to
the PCS egress. The slice's clock tree is built and globally routed; its
hold repair added about 8,000 buffers, which is open. Detailed routing, the
top's clock tree and the whole sign-off run are open;
the open items stand in `signoff/pending`.

## Targets and results

Figures come from the runs of `runs/index.rst`. The slice figures were
made on the slice RTL of commit 0cdf921 and the top figures on the top RTL
of commit e35fd78; later commits changed the testbench and the flow stages
after placement. Timing at placement uses ideal clocks and placement
parasitics, and SRAM timing rests on a typical-only Liberty with a 10%
derate, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | `signoff run --only bench`, workload run |
| Testbench | every run passes | 11 of 11 runs pass | `signoff run --only lock,design,bench` |
| Coverage | 90% lines and branches | passed at the top | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | passed at the slice, 7 survivors listed | `signoff run --only mutants` |
| Uncontended latency | 16 cycles | 13 cycles | operations run |
| Slice setup at SS | 0 ps | +0.9 ps at placement | slice placement 3 |
| Slice hold at SS / FF | 0 ps | +31.3 / +9.8 ps at placement | slice placement 3 |
| Top setup at SS | 0 ps | -311.4 ps at placement | top placement 1 |
| Top hold at SS / FF | 0 ps | +25.6 / +10.0 ps at placement | top placement 1 |
| Slice cells | about 22,000 | 19,932 placed | slice placement 3 |
| Top cells | about 18,000 | 36,209 placed | top placement 1 |
| Total cells | about 194,000 | 195,665 placed (8 x 19,932 + 36,209) | slice placement 3, top placement 1 |
| Slice starting utilization | 52% | 51.9% | slice floorplan |
| SLVT share | at most 25% | slice 0.1%, top 2.6% | slice placement 3, top placement 1 |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297 | slice global placement |
| Top channels | at most 12 um | 10 um between pairs and at the west edge, 4 um elsewhere | top floorplan |
| Insertion and skew | 595 ps, 120 ps at clk_out, skew 100 ps | slice alone 327 ps at SS, 308 to 344 ps; top not built | slice clock tree 1 |
| Static IR | 3% per supply (1% slice, 2% top) | not measured | open |
| Flat timing, both levels | signed off | not run | open |
| PLL keep-out | nothing within 8 um | hard blockage placed | top floorplan |

## Building

The project needs the installed Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off tool `signoff`. The protocol
models need Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: continuous integration (`make ci`) |
| `make slice-place`, `make engine-place` | each level through placement, databases in `build/BLOCK/` |
| `make model` | the Murphi models of the messages and the slice pipeline |
| `make test-checks` | the project's own checks, each on a bad input |
| `make checks` | the project's own checks on the built layouts |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, models, verification and checks |
| `runs/` | the table of runs and a record of each run that decided something |
