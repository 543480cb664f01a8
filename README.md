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

The picture is the placed top of run "top clock tree 5 and route": the
eight slices and the PLL in blue, flops in orange, other cells in green,
SLVT cells in red. The response FIFOs and the merge fill the lower bay, the
PCS ingress and request buffer sit in the bay below the PLL, the order
queue at the spine center and the AXI registers at the west end.

![Global-route congestion of counter_engine](doc/images/engine_congestion.png)

The second picture is the global-route congestion map of the same run,
drawn by `flow/lib/congestion_map.tcl` from the routing guides: demand
against tracks on the fullest layer of each tile of 8 x 8 gcells, grey
under 50%, blue 50 to 85%, orange 85 to 115%, dark red over 115%, slices
and PLL as outlines. The map does not take the macro and strap blockages
off; the router, which does, ends with no overflow.

**The design is not signed off.** This is the first full pass. The slice
is routed, through three ECO rounds, and its whole sign-off run on the
final database passes every group but electrical, which stays open for 22
scan-enable pins on one net over the slew limit. The top is placed,
clocked, globally routed without overflow and detailed routed for two
iterations, which left 6,581 routing markers, 90% of them in the lower bay
where the response FIFOs and the merge sit; it has a GDS and a sign-off
run on that layout, with the misses listed below. The top's RTL groups of
sign-off (bench, coverage, mutants) pass. The RTL is frozen at commit
7cc377e (doc/plan.rst, section RTL freeze).

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. The slice layout was built from the
slice RTL as it stands since commit 5226b92 and the flow of commit f97a5ad
through its first ECO round; its second ECO round and its sign-off come from
commit ee3a895. The top was synthesized with the RTL of commit 7cc377e and
placed, built and globally routed with the flow of commit ee3a895 (run "top
clock tree 4 and route"). The top's RTL groups of sign-off ran on commit 8e0033a
(`signoff run signoff/counter_engine.toml --only lock,design,bench,coverage,mutants`). CI (`bash .ci/run`) passed on commit
bcb6494 in a clean clone with an empty build and an empty HOME (there the
lock comparison had no locked files to read).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | top sign-off, bench group |
| Testbench | every run passes | 15 of 15 bench items pass at the top; slice bench and 22 gate-level runs pass | top sign-off (RTL groups), slice sign-off |
| Coverage | 90% lines and branches | slice 100% / 100% (160 lines, 56 branches); top 100% / 100% (508 lines, 251 branches) | slice and top sign-off |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20; top 27 of 30, 18 of 20; survivors in `doc/verification.rst` | slice and top sign-off |
| Uncontended latency | 16 cycles | 14 cycles | operations run |
| Slice setup at SS | 0 ps | +10.1 ps, extracted, on `9_eco` | slice ECO round 3 |
| Slice hold at FF | 0 ps | +3.2 ps, extracted, on `9_eco` | slice ECO round 3 |
| Slice DRC, LVS, routing | clean | drc (38 windows), lvs and routing groups pass on `9_eco` | slice ECO round 3 |
| Slice electrical | Liberty and SDC limits | 22 scan-enable pins on one 105-load net slew up to 338.7 ps at SS (limit 320 ps) | slice ECO round 3 |
| Slice static IR | 1.0% | 0.83% | slice ECO round 3 |
| Slice cells | about 22,000 | 23,517 placed at sign-off | slice ECO round 3 |
| Slice insertion | its own, measured routed | 311.3 ps at SS (289.0 to 331.4 ps) | slice clock tree 2 |
| Slice starting utilization | 52% | 51.9% | slice floorplan |
| Top global route | no overflow | no overflow after the tree, 10 rounds (67,705 over on the trial route of tree 2) | top clock tree 4 and route |
| Top tree, tree stage | 595 ps +/- 50 ps at sinks, skew at most 100 ps | registers 734.8 to 812.4 ps (tree 4); slice pins 312.7 to 337.6 ps against 319.3 ps (tree 2) | top clock tree 4 and route, top clock tree 2 |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | 128.3 ps, 423.8 ps at the tree stage | top clock tree 2 |
| Port registers | within 40 ps of the mean | 36.2 ps (SS), 30.9 ps (FF) at the tree stage | top clock tree 4 and route |
| Top cells | about 18,000, ceiling 36,000 | 55,234 after the tree (about 11,000 hold buffers) | top clock tree 4 and route |
| SLVT share | at most 25% | slice 1.3% (ECO round 2), top 4.8% after the tree | slice ECO round 2 with repair, top clock tree 4 and route |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 40 chains, longest 290 | slice placement, top clock tree 4 and route |
| Scan shift | every chain shifts | slice 18 of 18 on its final netlist (`8_eco`, 5,331 flops, 602 cycles); top: no final netlist | `make check-scan-shift` on commit ee3a895 |
| Top channels | at most 12 um | 10 um between pairs and at the west edge, 4 um elsewhere | top floorplan |
| PLL keep-out | nothing within 8 um | hard blockage placed | top floorplan |
| Top detailed route, sign-off, flat timing, top IR | signed off | not reached: the detailed route on tree 4 had not ended when these figures were taken | top clock tree 4 and route |

## Open items

- Top detailed route. The route of tree 4 (no overflow at global route)
  ended its first detailed-route iteration with 26,209 violations, most of
  them in the lower bay, and was stopped in its second iteration (24,587
  violations at 30% of the die, 36.6 GB), so the top has no routed database, GDS, sign-off run on a layout, flat timing,
  clock-arrival report or IR figure. On its global routes, hold at FF read
  -190.5 ps (total -129,868 ps) against +6.1 ps after the tree, which an ECO
  round on the routed top will have to repair.
- Top tree. The registers arrive at 774.5 ps on average at SS on tree 4
  (734.8 to 812.4 ps), against 595 +/- 50 ps. The FIFOs' gated branches
  reach to the south end of the lower bay and set the depth, and the free
  leaves are padded up to them. With the chains in location order, hold
  repair added about 11,000 buffers on shift links between leaves and
  stopped at its buffer limit (SS -32.3 ps, FF -17.2 ps at the tree stage).
  A shallower tree, with less on-chip variation between leaves, is the
  cause to work on.
- Top cells. 55,234 after the tree, against the specification's ceiling of
  36,000 for the top; 7,488 of the 11,749 registers are the response FIFOs'
  storage, and the hold buffers come on top.
- Lower bay. The response region is the tightest part of the top: most of
  the 421 tiles that the congestion map puts at or over their nominal
  tracks lie there.
- Scan port budgets. The func-mode budgets of the scan ports (485 ps from
  the mean arrival) leave too little to cross the die to the eastern slices;
  the worst setup paths of every top stage run from `scan_in` into slices 3
  and 7 (-497.5 ps after tree 4).
- Slice closure. One SRAM write-data pin misses hold by 1.7 ps at FF, and
  22 scan-enable pins slew up to 338.7 ps: the second ECO round repaired
  slew with the scan enable held at 0, which skips its tree.
- The slice's views for the top come from the finished slice ahead of its
  ECO rounds.
- The flow's stamps: the slice's tree and placement stages were changed
  after its layout was built, so `make` rebuilds the slice from placement.
  The committed figures come from the builds that `runs/` describes;
  `make signoff` from an empty build has not been run on this flow.

## Building

The project needs the installed Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off tool `signoff`. The protocol
models need Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: continuous integration (`make ci`) |
| `make signoff` | both levels to GDS, then `signoff` at each level and the project's checks on the final layouts |
| `make slice-eco3`, `make BLOCK=counter_engine groute` | a level through a stage, databases in `build/BLOCK/` (`groute` stops after global route with `5_1_grt.odb`, `route` goes on to the detailed route; `ROUTE_TRIAL_counter_engine=1` routes the top as a trial, `ROUTE_GLOBAL_REPAIR_counter_engine=1` and `ROUTE_GLOBAL_HOLD_counter_engine=1` repair setup and hold on its global routes, `ROUTE_DETAIL_ITERATIONS_counter_engine=N` caps the detailed route, `ECO3_SPLIT=1` splits the slice's nets over the slew limit in its third ECO round) |
| `BLOCK=counter_engine TRIAL=name TRIAL_DENSITY=0.45 TRIAL_PAD=1 TRIAL_REGIONS=1 openroad -no_init -exit flow/lib/placement_trial.tcl` | a placement trial on the power-grid database, judged at global route (congestion map in `build/BLOCK/trial_name/`) |
| `make model` | the Murphi models of the messages and the slice pipeline |
| `make test-checks`, `make test-checks-scan-shift`, `make test-checks-scan-inputs`, `make test-checks-flat` | the project's own checks, each on its bad inputs |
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
