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

The picture is the placed top of run "top clock tree 8 and route": the
eight slices and the PLL in blue, flops in orange, other cells in green,
SLVT cells in red. The response FIFOs and the merge fill the lower bay, the
PCS ingress and request buffer sit in the bay below the PLL, the order
queue at the spine center and the AXI registers at the west end. Both bays
are 116 um wide.

![Global-route congestion of counter_engine](doc/images/engine_congestion.png)

The second picture is the global-route congestion map of the same run,
drawn by `flow/lib/congestion_map.tcl` from the routing guides: demand
against tracks on the fullest layer of each tile of 8 x 8 gcells, grey
under 50%, blue 50 to 85%, orange 85 to 115%, dark red over 115%, slices
and PLL as outlines. The map does not take the macro and strap blockages
off; the router, which does, ends with no overflow.

**The top is not signed off; the slice is.** The slice is routed through
three ECO rounds, and its whole sign-off run on the final database gives
SIGNOFF PASS (27 groups). The top's last finished layout is that of tree 6
(78 um bays), whose sign-off run, without the drc group, is open in six
groups, listed below (its levels group, open there, passes since the
slice's run passes); its detailed route left 6,777 markers, 90% of them in
the lower bay. Tree 7 widened both bays to 116 um; its detailed route left
2,947 markers after three iterations, 2,644 in the lower bay, and was
stopped in its fourth for tree 8. Tree 8 cuts the top's scan chains into
tiles grouped by clock leaf, which halves the hold buffers (4,664 against
9,426), gates every scan output with the scan enable, which takes the
scan outputs out of functional timing, and bounds the reset inputs from the
clock's ideal edge: it is placed, clocked and globally routed with no
overflow, setup at SS -85.0 ps on the global routes (tree 7: -168.2 ps).
Its detailed route, capped at two iterations, left 5,714 markers, 4,942 in
the lower bay, against 4,459 and 3,840 on tree 7 after the same two: the
tiled chains' shift wire in the bay costs more than the hold buffers that
they save, so the routing of the lower bay is still open. The
top's RTL groups of sign-off (bench, coverage, mutants) pass. The RTL is
frozen at commit 7cc377e (doc/plan.rst, section RTL freeze).

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. The slice layout was built from the
slice RTL as it stands since commit 5226b92 and the flow of commit f97a5ad
through its first ECO round; its second ECO round comes from commit
ee3a895, and its third round, with the scan-enable net split, from commit
118b344; its sign-off ran on that `9_eco` with the configuration of commit
8c002a9, and the slice's own checks of `make final-checks` ran on it with
the checks of the commit that adds these figures. The top was synthesized with the RTL of
commit 7cc377e and placed, clocked, routed, finished and put through its
ECO round with the flow of commit d5efe76 (finish and ECO round with that
of commit 6cb04ac), whose functional SDC gave `scan_out` the whole period;
commit a9a8bc4 restored half a period, which sign-off requires, so the
top's stamps from global placement on are stale against the committed SDC
(run "top clock tree 6 and route", `7_eco`). Its sign-off run, without the
drc group, and the project's checks on the final layouts ran with the
configuration of commit a9a8bc4 and with the slice's `9_eco` before the
split (`make final-checks` with the checks of commit 72ad337). Tree 7 was
built with the flow of commit 118b344 and the SDC of that time through
global placement, and of commit fdcd58e from its global route on. Tree 8 is
built from synthesis with the flow, SDC and scripts of commit 9574aca, whose
stage stamps match every stage through the detailed route's start, on the
slice views of tree 7. CI (`bash .ci/run`) passed on commit 9574aca in a
clean clone with an empty build and an empty HOME, in 24 minutes beside
tree 8's detailed route (there the lock comparison had no locked files to
read); the later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | top sign-off, bench group |
| Testbench | every run passes | 15 of 15 bench items pass at the top; slice bench and 22 gate-level runs pass | top sign-off (RTL groups), slice sign-off |
| Coverage | 90% lines and branches | slice 100% / 100% (160 lines, 56 branches); top 100% / 100% (508 lines, 251 branches) | slice and top sign-off |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20; top 27 of 30, 18 of 20; survivors in `doc/verification.rst` | slice and top sign-off |
| Uncontended latency | 16 cycles | 14 cycles | operations run |
| Slice setup at SS | 0 ps | +10.2 ps, extracted, on `9_eco` | slice ECO round 3 |
| Slice hold at FF | 0 ps | +3.4 ps, extracted, on `9_eco` | slice ECO round 3 |
| Slice DRC, LVS, routing | clean | drc (38 windows), lvs and routing groups pass on `9_eco` | slice ECO round 3 |
| Slice electrical | Liberty and SDC limits | met: slew at most 288.7 ps at SS (limit 320 ps) after the scan-enable net's split into seven | slice ECO round 3 |
| Slice static IR | 1.0% | 0.82% | slice ECO round 3 |
| Slice cells | about 22,000 | 23,524 placed at sign-off | slice ECO round 3 |
| Slice insertion | its own, measured routed | 311.3 ps at SS (289.0 to 331.4 ps) | slice clock tree 2 |
| Slice starting utilization | 52% | 51.9% | slice floorplan |
| Top placed setup at SS | within about 5% of the period (-48 ps) | tree 8: -99.7 ps, merge lane 1 (tree 7: -830.1 ps, paths to `scan_out`) | top clock tree 8 and route |
| Top global route | no overflow | tree 8: no overflow; 72 tiles of the congestion map at their tracks and 3 over (tree 7: 34 and 1; tree 6: 372 and 34) | top clock trees 7 and 8 |
| Top detailed route | clean | tree 6: stopped after two iterations with 6,777 markers, 6,075 of them in the lower bay; tree 7: 4,459 after two iterations, 2,947 after three, 2,644 in the lower bay, stopped in its fourth; tree 8: 5,714 after two, 4,942 in the lower bay | top clock trees 6, 7 and 8 |
| Top timing on global routes | 0 ps | tree 8: setup at SS -85.0 ps, hold at FF -61.4 ps (tree 7: -168.2 ps and -206.2 ps) | top clock trees 7 and 8 |
| Top setup at SS | 0 ps | -157.6 ps extracted, merge lanes, 257 endpoints; `scan_out` output setup -246.1 ps at 116 ports | top sign-off on `7_eco` |
| Top hold at FF | 0 ps | -50.6 ps extracted at 198 endpoints after 312 flavour swaps (-59.4 ps before), shift links in the FIFOs | top sign-off on `7_eco` |
| Clock tree, flat | 595 ps +/- 50 ps at sinks, skew at most 100 ps | 444.1 to 842.7 ps at SS, mean 741.6 ps, skew 398.6 ps (top and slices on `7_eco` and `9_eco`) | `make clock-arrival` |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | 169.7 ps (miss), 396.2 ps (met), flat on `7_eco` | `make clock-arrival` |
| Port registers | within 40 ps of the mean | top 80.9 ps (SS), 74.2 ps (FF); slices 20.9 ps (SS), 15.4 ps (FF), flat | `make clock-arrival` |
| Flat timing | every mode and corner met | all 6 sessions fail: func SS setup -267.4 ps (slices to `scan_out`), func FF hold -50.6 ps; the rest in `signoff/pending` | `make flat-timing` on `7_eco` and `9_eco` |
| Top cells | about 18,000, ceiling 36,000 | tree 6: 55,865 before fill (about 11,200 hold buffers); tree 8: 51,972 at global route (4,664 hold buffers after the tree, against 9,426 on tree 7) | top clock trees 6 and 8 |
| SLVT share | at most 25% | slice 1.7%, top 4.4%, all 2.3% | `make check-slvt` on `9_eco` and `7_eco` |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 184 chains with the slices', longest 297 | `make check-scan` on `9_eco` and `7_eco` |
| Scan shift | every chain shifts | slice 18 of 18 on `9_eco` (5,331 flops, 602 cycles); top 184 of 184 on `7_eco` with the slices' `9_eco` (54,230 flops, 602 cycles) | `make check-scan-shift` |
| Scan inputs in functional mode | false setup paths proved | 184 scan_in bits at the top and 18 in the slice reach only SI pins | `make check-scan-inputs` on `7_eco` and `9_eco` |
| Top channels | at most 12 um | widest 10.03 um | `make check-floorplan` on `7_eco` |
| PLL keep-out | nothing within 8 um | no standard cell within 8 um, hard blockage | `make check-floorplan` on `7_eco` |
| Reset | no control output unknown after reset | none over 340 core cycles | `make check-reset` |

## Open items

- Lower bay. The response FIFOs (7,488 of the top's 11,749 registers) and
  the merge's two 64-way selects fill the lower bay between slices 5 and 6.
  On tree 6, in a 78 um bay, global route ended without overflow, but the
  detailed route, stopped after two iterations (123 minutes on ten
  threads), left 6,777 markers, 6,075 of them in the bay, nine in ten on M2
  and M3. Tree 7 makes both bays 116 um wide and places at a density of
  0.30, so that the bay's cells spread over it (at 0.45 they kept a 76 um
  column); its congestion map has 35 tiles at or over their tracks, against
  406. Its detailed route left 4,459 markers after its second iteration
  (6,777 on tree 6) and 2,947 after its third, 2,644 of them in the lower
  bay and eight in ten on M2 and M3: the bay's cells crowd the pin-access
  layers even at 20% of its area. It was stopped in its fourth iteration
  for tree 8, which has half the hold buffers, most of them in the bay, and
  more shift wire there (72 tiles at or over their tracks). Tree 8's
  detailed route, capped at two iterations, left 5,714 markers, 4,942 in
  the lower bay, a quarter more than tree 7 after two: the tiled chains'
  wire in the bay outweighs the hold buffers that they save. The next tree
  keeps tree 8's gated scan outputs and reset bound and needs chains, or
  pin access in the bay, that spare both (runs/top_clock_tree_8.rst); the
  top's routing, drc and lvs groups stay open until a route ends clean.
- Top timing (tree 6). On the extracted top, setup at SS misses at 257 endpoints,
  all merge lanes, to -157.6 ps, stretched across the bay; the `scan_out`
  ports miss their half-period output budget in functional mode by up to
  246.1 ps (the layout was built with the whole period there, see above).
  The lock gate's enable, -435.7 ps on tree 5, now meets. Hold at FF misses
  by up to 50.6 ps at 198 endpoints, mostly shift links between FIFO
  entries: hold was repaired after the tree on placement estimates, the
  ECO round swaps cells for slower flavours (312 swaps), and buffers on the
  routed wires would need the detailed route again. In shift mode the AXI
  divider's own toggle path misses setup at SS by 27.0 ps, and
  `core_reset_n` misses removal at the core reset synchronizer by 49.1 ps.
- Top timing (trees 7 and 8). On tree 7 after the tree, setup at SS was
  -144.1 ps and hold -391.6 ps at SS and -193.8 ps at FF, the worst hold
  paths 17 shift links from AXI registers into the event counters, and the
  `scan_out` ports missed their half-period budget in functional mode by up
  to 830 ps when placed. Tree 8 gates every scan output with the scan
  enable, so functional and capture mode have no path to them, and its
  tiled chains no longer step from the AXI registers into the event
  counters: after its tree, hold is met at both corners (+13.6 ps at SS,
  +4.9 ps at FF) and setup at SS is -123.0 ps; on its global routes setup
  is -85.0 ps and hold at FF -61.4 ps (total -339.8 ps), before any repair
  on routed wires. The setup misses are all in the merge's lane 1, whose
  entry select for a FIFO's second entry passes `head_select0` and then
  crosses the lower bay and back (eight repeaters); a select registered a
  cycle earlier, or copies of the head selects beside the storage, is the
  RTL fix, and it is not built. A lockup latch at each shift link between
  the two clocks is not built either: on tree 8's global routes in shift
  mode, two shift links miss hold at FF by 7.9 ps; there the core reset
  synchronizer misses removal from `core_reset_n` by 73.3 ps at SS, the
  AXI divider's toggle misses setup by 76.4 ps at SS, and the PCS request
  inputs miss hold against the test clock by up to 16.8 ps at FF, none of
  which the flow repairs (runs/top_clock_tree_8.rst).
- Top electrical. 1,001 pins slew over 320 ps at SS, the worst at
  repeaters on the `scan_in` wires that cross the die into the lower bay
  (1.131 ns), and one tie output drives 59.9 fF against 46.1 fF.
- Top IR. VSS dropped 3.81% at `u_pll` on tree 6 against the top's 2.0%
  share. Tree 7 gives VSS four bumps over the PLL; its drop is measured at
  its sign-off.
- Top tree. The registers arrive at 801.3 ps on average at SS on the top's
  own extracted wires of tree 6 (882.9 ps on tree 7 after the tree, on
  placement estimates), against 595 +/- 50 ps, and the slices are padded to
  that mean so that the interface between them holds. The FIFOs' gated
  branches reach across the bay and set the depth. With the chains in
  stripes, neighbours in a chain sat on different gated branches, and hold
  repair took 9,426 buffers on tree 7, 7,770 of them on shift links between
  FIFO and request-buffer entries; tree 8's tiles grouped by leaf took
  4,664.
- Top cells. 55,865 before fill on tree 6, 56,668 at tree 7's global route
  and 51,972 at tree 8's, against the specification's ceiling of 36,000 for
  the top: the FIFO storage, the repeaters on the bay's long wires and the
  hold buffers.
- Top sign-off run. The run on `7_eco` left out the drc group, which takes
  over an hour at the top and cannot pass with the routing markers above.
- The slice's views for the top (LEF, Liberty, insertion) come from the
  finished slice ahead of its three ECO rounds; the top's GDS holds the
  slice's `9_eco` layout. The tree-6 GDS holds the `9_eco` before the
  scan-enable split.
- The flow's stamps: the slice's placement and later stages were changed
  after its layout was built, so `make` rebuilds the slice from placement.
  The committed figures come from the builds that `runs/` describes; `make
  signoff` from an empty build has not been run on this flow. A rebuild of
  the slice alone in a clean clone (run "slice rebuild") gave a global
  placement equal to the signed-off one byte for byte, then stopped in
  global route with GRT-0228 in the incremental route after setup repair;
  the repaired block is now routed globally in whole, and the rebuild's
  global route then passed (setup at SS -14.5 ps after repair, -14.7 ps in
  the signed-off build). Its detailed route was ended by the memory that
  the top's detailed route beside it took, so the rebuilt slice has not
  reached its ECO rounds or sign-off.

## Building

The project needs the installed Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off tool `signoff`. The protocol
models need Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: continuous integration (`make ci`) |
| `make signoff` | both levels to GDS, then `signoff` at each level and the project's checks on the final layouts |
| `make slice-eco3`, `make BLOCK=counter_engine groute` | a level through a stage, databases in `build/BLOCK/` (`groute` stops after global route with `5_1_grt.odb`, `route` goes on to the detailed route; `ROUTE_TRIAL_counter_engine=1` routes the top as a trial, `ROUTE_GLOBAL_REPAIR_counter_engine=1` and `ROUTE_GLOBAL_HOLD_counter_engine=1` repair setup and hold on its global routes, `ROUTE_DETAIL_ITERATIONS_counter_engine=N` caps the detailed route, `ECO3_SPLIT=1` splits the slice's nets over the slew limit in its third ECO round, and `ECO3_RESUME=1` with the round run by `openroad -no_init -exit flow/lib/eco3.tcl` goes on from its saved route) |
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
