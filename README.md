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

![Global-route congestion of counter_engine](doc/images/engine_congestion.png)

The second picture is the congestion map of the top's trial route (run
"top trial route"), drawn by `flow/lib/congestion_map.tcl` from the routing
guides: demand against tracks on the fullest layer of each tile of 8 x 8
gcells, grey under 50%, blue 50 to 85%, orange 85 to 115%, dark red over
115%, slices and
PLL as outlines.

**The design is not signed off.** This is the first full pass, and it did
not reach the end at the top. The slice is routed, through two ECO rounds,
and its whole sign-off run on the final database leaves slack and
electrical open. The top has its tree and a trial global route, which
overflows at the centre of the spine where placement packed its logic;
its detailed route did not finish, so the top has no sign-off run on a
layout and there is no flat timing. The top's RTL groups of sign-off
(bench, coverage, mutants) pass. The RTL is frozen at commit 7cc377e
(doc/plan.rst, section RTL freeze).

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. The slice layout was built from the
slice RTL as it stands since commit 5226b92 and the flow of commit f97a5ad
through its first ECO round; its second ECO round and its sign-off come from
commit 8e0033a. The top was placed with the RTL and flow of commit 7cc377e,
its tree built with the flow of commit 8e0033a, and its trial global route
comes from the flow of the commit that adds `runs/top_route.rst`. The top's
RTL groups of sign-off ran on commit 8e0033a
(`signoff run signoff/counter_engine.toml --only lock,design,bench,coverage,mutants`). CI (`bash .ci/run`) passed on commit
4e4167e in a clean clone with an empty build and an empty HOME (there the
lock comparison had no locked files to read).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | top sign-off, bench group |
| Testbench | every run passes | 15 of 15 bench items pass at the top; slice bench and 22 gate-level runs pass | top sign-off (RTL groups), slice sign-off |
| Coverage | 90% lines and branches | slice 100% / 100% (160 lines, 56 branches); top 100% / 100% (508 lines, 251 branches) | slice and top sign-off |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20; top 27 of 30, 18 of 20; survivors in `doc/verification.rst` | slice and top sign-off |
| Uncontended latency | 16 cycles | 14 cycles | operations run |
| Slice setup at SS | 0 ps | -0.9 ps at 2 endpoints, extracted, on `8_eco` | slice ECO round 2 |
| Slice hold at FF | 0 ps | -1.9 ps at 2 endpoints, on `8_eco` | slice ECO round 2 |
| Slice DRC | clean | drc group passes (38 windows); 328 grid V1 cuts taken out for V1.S.3 | slice ECO round 2 |
| Slice electrical | Liberty and SDC limits | 17 scan inputs slew up to 385 ps (limit 320 ps) | slice ECO round 2 |
| Slice static IR | 1.0% | 0.83% | slice ECO round 2 |
| Slice cells | about 22,000 | 23,405 placed at sign-off | slice sign-off |
| Slice insertion | its own, measured routed | 311.3 ps at SS (289.0 to 331.4 ps) | slice clock tree 2 |
| Slice starting utilization | 52% | 51.9% | slice floorplan |
| Top global route | no overflow | 67,705 gcell tracks over (58,196 with five rounds against overflow), at the centre of the spine | top trial route |
| Top tree, tree stage | 595 ps +/- 50 ps at sinks, skew at most 100 ps | registers 500 to 675 ps, 1,989 of them over 645 ps; slice pins 312.7 to 337.6 ps against 319.3 ps | top clock tree 2 |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | 128.3 ps, 423.8 ps at the tree stage | top clock tree 2 |
| Port registers | within 40 ps of the mean | 39.3 ps (SS), 26.2 ps (FF) at the tree stage | top clock tree 2 |
| Top cells | about 18,000 | 48,030 after the tree (6,986 hold buffers, 675 leaf pads) | top clock tree 2 |
| SLVT share | at most 25% | slice 1.2%, top 4.7% after the tree | slice sign-off, top clock tree 2 |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 40 chains, longest 284 | slice and top placement |
| Scan shift | every chain shifts | slice 18 of 18 on its final netlist (`7_eco`, the same netlist as `8_eco`); top: no final netlist | `make check-scan-shift` |
| Top channels | at most 12 um | 10 um between pairs and at the west edge, 4 um elsewhere | top floorplan |
| PLL keep-out | nothing within 8 um | hard blockage placed | top floorplan |
| Top detailed route, sign-off, flat timing, top IR | signed off | not reached: the trial's detailed route had not ended its first iteration when the pass stopped | top trial route |

## Open items

- Top routing. The global route overflows by 67,705 gcell tracks where
  the spine meets the bays: placement packs the top's logic, most of it the
  9,500 flops of the response FIFOs and the request buffer, into one block
  there, and the slices leave the top only M7 above them. A lower target
  density (0.45) with routability-driven global placement made it worse
  (44,455 against 19,657 at global placement). The cause is in the
  floorplan and the storage: the FIFOs and their merge want room along the spine's arms and
  in the south bay, or fewer entries, or the slices' M7 left to the top.
- Top tree. The gated branches of the tree builder arrive late (643 ps
  mean at SS) and the free leaves are padded up to them, so 1,989
  registers sit beyond 645 ps and the tree is 6,986 hold buffers heavy,
  most of them on shift links between leaves. The padding counts pads
  from one measurement; the timer shows no arrival past a load that odb
  adds to the PLL's net until the database is read again.
- Scan port budgets. The func-mode budgets of the scan ports (485 ps from
  the mean arrival) leave under 200 ps to cross the die to the eastern
  slices; the tree stage missed by 388 ps on slice 7's scan inputs, which
  the route stage now buffers from their ports.
- Slice closure. Slack (-0.9 ps setup, -1.9 ps hold) and 17 scan-input
  slews stay open on `8_eco`: the second ECO round's repair on extracted
  wires stopped the detailed router (`checkConnectivity break`) and is off.
- The slice's views for the top come from the finished slice ahead of its
  ECO rounds (18 scan-output buffers and 21 nets changed in the first, grid
  cuts only in the second).
- The flow's stamps: the slice's tree and placement stages were changed
  after its layout was built, so `make` rebuilds the slice from placement,
  and the top's floorplan script now places the two clock pins over the PLL
  keep-out, so `make` rebuilds the top from its floorplan. The committed
  figures come from the builds that `runs/` describes; `make signoff` from
  an empty build has not been run on this flow.
- Top detailed route. The trial's first iteration stood at 91,392
  violations after 40% of the die and 16 minutes on 12 threads, and was
  stopped there unfinished, to land this pass; so the top has no routed database, GDS, sign-off run
  on a layout, flat timing, clock-arrival report or IR figure. The detailed
  router also found no path to `clk_out_port` at its new pin over the
  keep-out (DRT-0255, reported and passed over).

## Building

The project needs the installed Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off tool `signoff`. The protocol
models need Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: continuous integration (`make ci`) |
| `make signoff` | both levels to GDS, then `signoff` at each level and the project's checks on the final layouts |
| `make slice-eco2`, `make BLOCK=counter_engine cts` | a level through a stage, databases in `build/BLOCK/` (`ROUTE_TRIAL_counter_engine=0` routes the top without the trial's limits) |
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
