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
SIGNOFF PASS (27 groups). The top's last finished layout is tree 8's
(116 um bays, scan chains in tiles grouped by clock leaf, scan outputs
gated by the scan enable): detailed route of two iterations, finish and
ECO round, and the top's first whole sign-off run, drc included, which
ends SIGNOFF FAIL. Nineteen groups pass (structure, crossings, power, grid,
macros, sdc, constrained, exceptions, corners, parasitics, placement, the
RTL groups and more). Seven are open on the unfinished route and its
timing: routing (4,803 markers, 423 shorts), drc (352 markers), lvs (361
shorts), ir (VSS 2.22% against 2.0%), slack (setup at SS -114.8 ps on the
merge lanes), clocks and electrical. Four fail: equiv, rtl and gatesim,
since the tree stage's chain restitch moved repair buffers that also drove
functional loads (23 registers and 8 slice inputs differ from the
synthesized netlist; the flow now moves only pins that carry the chain
alone and stops on any other change), and record, since this run was not
recorded. All are listed in `signoff/pending`.

Tree 9 changes the RTL once after the freeze, for tree 8's placement
report: the response merge registers its entry selects beside the FIFO
entries. Placed setup at SS is +1.0 ps (tree 8: -99.7 ps), within the bar
of about -48 ps at both levels, and -7.2 ps after the tree with hold met
at both corners. It is clocked with the fixed chain restitch. Its global
route did not clear its overflow in 67 extra iterations and was stopped:
the bay's placement region takes in the select flops' input cones, 3,494
cells more than tree 8's (runs/top_clock_tree_9.rst), so tree 9 has no
routed database. In a placement trial's global route, the select flops
placed in the bay without their cones left no overflow (10,158 with them);
the committed flow places them so, and tree 10, built with it, is placed
with setup at SS of +2.1 ps; its tree and routes have not run. The RTL was frozen at commit
7cc377e; its one change since is listed in doc/plan.rst, section RTL
freeze.

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. The slice layout was built from the
slice RTL as it stands since commit 5226b92 and the flow of commit f97a5ad
through its first ECO round; its second ECO round comes from commit
ee3a895, and its third round, with the scan-enable net split, from commit
118b344; its sign-off ran on that `9_eco` with the configuration of commit
8c002a9, and the slice's own checks of `make final-checks` ran on it with
the checks of the commit that adds these figures. Tree 6 of the top was
synthesized with the RTL of commit 7cc377e and built with the flow of
commits d5efe76 and 6cb04ac (run "top clock tree 6 and route"); its
figures below are marked with its name. Tree 8 was built from synthesis
through its two-iteration detailed route with the flow, SDC and scripts of
commit 9574aca and the RTL of commit 7cc377e, on the slice views of tree 7,
and finished and put through its ECO round with the flow of commit 67d4e52;
the stamps of every stage matched the committed files when each ran. Its
sign-off run used the configuration of commit 67d4e52, and the project's
checks of `make final-checks` on it the checks of commit 97546e1. From
commit b2cbf4b on, the tree stage's restitch differs, so tree 8's stamps
are stale from the tree on; with tree 9's RTL they are stale from
synthesis. Tree 9 was synthesized and placed with the RTL of commit a30eb0c
and the flow of commit 9574aca, and clocked and routed globally with the
flow of commit b2cbf4b (run "top clock tree 9"). CI (`bash .ci/run`)
passed on commit 9574aca in a clean clone with an empty build and an empty
HOME, in 24 minutes, and on commit 3bf9ca4 (tree 9's RTL and the fixed
restitch) in 30 minutes, beside tree 9's global route, and on commit
3932f5f (the bare select flops) in 30 minutes (there the lock comparison
had no locked files to read); the later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | top sign-off, bench group |
| Testbench | every run passes | 15 of 15 bench items pass at the top; slice bench and 22 gate-level runs pass; top gate-level 11 of 22: every run on tree 8's final netlist fails (chain restitch fault) | top sign-off (RTL groups, tree 9's RTL for the bench; gatesim on tree 8), slice sign-off |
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
| Top placed setup at SS | within about 5% of the period (-48 ps) | tree 9: +1.0 ps, with SLVT 0.5%; tree 10: +2.1 ps, SLVT 0.8% (tree 8: -99.7 ps, merge lane 1) | top clock tree 9 |
| Top global route | no overflow | tree 9: overflow not cleared after 67 extra iterations, stopped; tree 8: no overflow; 72 tiles of the congestion map at their tracks and 3 over (tree 7: 34 and 1; tree 6: 372 and 34) | top clock trees 7, 8 and 9 |
| Top detailed route | clean | tree 8: 5,714 router markers after two iterations, 4,942 in the lower bay; sign-off's routing group 4,803 markers and 423 shorts on `7_eco`; a third iteration from the routed database rerouted every net (5,990); tree 7: 2,947 after three iterations | top clock trees 7 and 8 |
| Top timing on global routes | 0 ps | tree 8: setup at SS -85.0 ps, hold at FF -61.4 ps (tree 7: -168.2 ps and -206.2 ps) | top clock trees 7 and 8 |
| Top setup at SS | 0 ps | tree 8: -114.8 ps extracted at 255 endpoints, merge lanes (tree 6: -157.6 ps); tree 9 after its tree: -7.2 ps | top sign-off on tree 8's `7_eco`; top clock tree 9 |
| Top hold at FF | 0 ps | tree 8: met (0.0 ps) after 38 flavour swaps (-9.5 ps before); at SS -3.7 ps on two `scan_in` links; in shift and capture mode -38.2 ps on `scan_in` links and -192.8 ps output hold at 39 `s_axi_rdata` ports | top sign-off on tree 8's `7_eco` |
| Top DRC, LVS, routing | clean | tree 8: drc 352 markers in 9 rules, lvs 361 shorts, routing group 4,803 markers and 423 shorts, from the unfinished route in the lower bay | top sign-off on tree 8's `7_eco` |
| Top static IR | 2.0% | tree 8: VSS 2.22% (15.6 mV) at `u_slice0` (tree 6: 3.81% at `u_pll`); VDD and VDD_PLL within | top sign-off on tree 8's `7_eco` |
| Top equivalence | final netlist equal to the RTL | tree 8: 23 registers and 8 slice inputs differ (chain restitch fault, fixed in the flow; tree 9 clocked with the fix) | top sign-off on tree 8's `7_eco`, equiv and rtl groups |
| Clock tree, flat | 595 ps +/- 50 ps at sinks, skew at most 100 ps | tree 8: 417.3 to 798.5 ps at SS, mean 742.1 ps, skew 381.2 ps (top and slices on `7_eco` and `9_eco`) | `make clock-arrival` |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | tree 8: 157.8 ps (miss), 369.4 ps (miss by 5.6 ps; tree 6: 396.2 ps), flat on `7_eco` | `make clock-arrival` |
| Port registers | within 40 ps of the mean | tree 8: top 77.5 ps (SS), 47.5 ps (FF); slices 20.8 ps (SS), 15.5 ps (FF), flat | `make clock-arrival` |
| Flat timing | every mode and corner met | tree 8 with the slices' `9_eco`, all 6 sessions fail: func SS setup -114.8 ps (241 endpoints, out of the slices -57.6 ps), func hold -17.0 ps (SS) and -14.6 ps (FF), shift and capture hold to -84.5 ps at FF; the rest in `signoff/pending` | `make flat-timing` on tree 8's `7_eco` |
| Top cells | about 18,000, ceiling 36,000 | tree 8: 51,972 on `7_eco` without fill and taps (4,664 hold buffers after the tree); tree 9: 56,254 after its tree (5,875 hold buffers; 3,304 more placed cells than tree 8) | top clock trees 8 and 9 |
| SLVT share | at most 25% | slice 1.7%, top 9.1% (tree 8), all 3.3% | `make check-slvt` on `9_eco` and tree 8's `7_eco` |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 184 chains with the slices', longest 297 | `make check-scan` on `9_eco` and tree 8's `7_eco` |
| Scan shift | every chain shifts | slice 18 of 18 on `9_eco` (5,331 flops, 602 cycles); top 184 of 184 on tree 8's `7_eco` with the slices' `9_eco` (54,230 flops, 602 cycles) | `make check-scan-shift` |
| Scan inputs in functional mode | false setup paths proved | 184 scan_in bits at the top and 18 in the slice reach only SI pins | `make check-scan-inputs` on tree 8's `7_eco` and `9_eco` |
| Top channels | at most 12 um | widest 10.03 um | `make check-floorplan` on tree 8's `7_eco` |
| PLL keep-out | nothing within 8 um | no standard cell within 8 um, hard blockage | `make check-floorplan` on tree 8's `7_eco` |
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
  top's routing, drc and lvs groups stay open until a route ends clean. A
  detailed route that goes on from a routed database (`make route-more`)
  does not help: its first iteration routes every net again (5,990 markers
  after 57 minutes, from 5,714), and the next changed none. Tree 9's
  registered selects brought their input cones into the bay's region, and
  its global route did not clear its overflow; the next tree leaves those
  cones out of the region.
- Chain restitch fault (tree 8). The tree stage regroups each chain by
  clock leaf; it moved a chain's last link from the first pin on its way to
  the scan output, and where that pin was a repair buffer that also drove
  functional loads, those loads moved with it to the chain's new last flop.
  Sign-off's equiv and rtl groups find 23 registers and 8 slice inputs that
  differ on tree 8's `7_eco`, and every gate-level run on its final
  netlist fails. The restitch now moves only pins that carry the chain
  alone and stops the stage (FLW-0174) on any other change of source
  (`make case-scan_reorder_first_tail` shows the check failing on the old
  choice); tree 9 is clocked with it. Tree 8's layout keeps the fault.
- Top timing (tree 8, extracted). Setup at SS misses at 255 endpoints,
  all merge lanes, to -114.8 ps; tree 9's registered selects take these
  paths away (placed +1.0 ps, -7.2 ps after its tree, where the order
  queue's head pointer through its 64-entry read now binds). Hold in
  functional mode is met at FF after 38 flavour swaps and misses by 3.7 ps
  at SS on two `scan_in` links; flat, with the slices' wires, it misses by
  17.0 ps (SS) and 14.6 ps (FF). In shift and capture mode the AXI
  divider's own toggle misses setup by 39.8 ps, `core_reset_n` misses
  removal at the core reset synchronizer by 64.4 ps, `scan_in` links miss
  hold by up to 38.2 ps, and 39 `s_axi_rdata` ports miss output hold by up
  to 192.8 ps: the flow repairs hold in functional mode only, and no
  lockup latch stands at a shift link between the clocks.
- Top electrical (tree 8). 409 pins slew over 320 ps at SS, the worst the
  lock gate's SE pin (1.054 ns); no repair ran on the routed wires. Eleven
  ports meet logic with no buffer between (`axi_reset_n`, `pll_reset_n`,
  `pcs_req_valid[0]`, `s_axi_arready`, `s_axi_arvalid` and six more).
- Top IR. VSS drops 2.22% at `u_slice0` on tree 8 against the top's 2.0%
  share (3.81% at `u_pll` on tree 6, before the four VSS bumps over the
  PLL); VDD and VDD_PLL are within theirs.
- Top tree. The registers arrive at 801.3 ps on average at SS on the top's
  own extracted wires of tree 6 (882.9 ps on tree 7 after the tree, on
  placement estimates), against 595 +/- 50 ps, and the slices are padded to
  that mean so that the interface between them holds. The FIFOs' gated
  branches reach across the bay and set the depth. With the chains in
  stripes, neighbours in a chain sat on different gated branches, and hold
  repair took 9,426 buffers on tree 7, 7,770 of them on shift links between
  FIFO and request-buffer entries; tree 8's tiles grouped by leaf took
  4,664.
- Top cells. 55,865 before fill on tree 6, 51,972 on tree 8's `7_eco`
  and 56,254 after tree 9's tree, against the specification's ceiling of
  36,000 for the top: the FIFO storage, the repeaters on the bay's long
  wires and the hold buffers (5,875 on tree 9).
- Top sign-off run. Tree 8's whole run, drc included (81 minutes on ten
  cores), ends SIGNOFF FAIL: the four failed groups are the restitch fault
  above and record (the run was not made with `--record`); seven are
  open. It has not run on a tree 9 layout, which is not detailed-routed.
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
| `make slice-eco3`, `make BLOCK=counter_engine groute` | a level through a stage, databases in `build/BLOCK/` (`groute` stops after global route with `5_1_grt.odb`, `route` goes on to the detailed route; `ROUTE_TRIAL_counter_engine=1` routes the top as a trial, `ROUTE_GLOBAL_REPAIR_counter_engine=1` and `ROUTE_GLOBAL_HOLD_counter_engine=1` repair setup and hold on its global routes, `ROUTE_DETAIL_ITERATIONS_counter_engine=N` caps the detailed route, `make BLOCK=counter_engine ROUTE_MORE_ITERATIONS_counter_engine=N route-more` runs N more iterations on the routed database (no gain on tree 8, so off), `ECO3_SPLIT=1` splits the slice's nets over the slew limit in its third ECO round, and `ECO3_RESUME=1` with the round run by `openroad -no_init -exit flow/lib/eco3.tcl` goes on from its saved route) |
| `BLOCK=counter_engine TRIAL=name TRIAL_DENSITY=0.45 TRIAL_PAD=1 TRIAL_REGIONS=1 openroad -no_init -exit flow/lib/placement_trial.tcl` | a placement trial on the power-grid database, judged at global route (congestion map in `build/BLOCK/trial_name/`) |
| `make model` | the Murphi models of the messages and the slice pipeline |
| `make test-checks`, `make test-checks-scan-shift`, `make test-checks-scan-inputs`, `make test-checks-flat`, `make case-scan_reorder_first_tail` | the project's own checks, each on its bad inputs (the last one the tree stage's restitch check, on the placed top) |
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
