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

The picture is the placed top of run "top clock tree 10 and route": the
eight slices and the PLL in blue, flops in orange, other cells in green,
SLVT cells in red. The response FIFOs and the merge fill the lower bay, the
PCS ingress and request buffer sit in the bay below the PLL, the order
queue at the spine center and the AXI registers at the west end. Both bays
are 116 um wide.

![Global-route congestion of counter_engine](doc/images/engine_congestion.png)

The second picture is the global-route congestion map of the same run (its
trial global route, with the clock nets' non-default rules off),
drawn by `flow/lib/congestion_map.tcl` from the routing guides: demand
against tracks on the fullest layer of each tile of 8 x 8 gcells, grey
under 50%, blue 50 to 85%, orange 85 to 115%, dark red over 115%, slices
and PLL as outlines. The map does not take the macro and strap blockages
off; the router, which does, ends with no overflow.

![Routed counter_engine](doc/images/engine_routed.png)

The third picture is the finished top of run "top ECO round 2 on tree
10" (`8_eco`), drawn from its GDS by `flow/lib/layout_picture.py`:
the top's own wires and power grid on M2 (blue), M3 (green), M4 (yellow),
M5 (orange), M6 (red) and M7 (purple) over the slices' outlines in grey; the
slices' insides and the standard cells are not drawn.

**Neither level is signed off as the design and its limits stand.** Since
commit 372a6f7 the AXI reset chain follows `axi_reset_n` alone, so a
relock after a divider apply or a `pll_reset_n` pulse no longer drops an
AXI response that the port holds; the testbench's `relock` run shows the
fault on the earlier RTL and its absence now.

The slice was rebuilt from an empty build folder with the current flow
(run "second rebuild with the AXI reset mend", flow of commit 9a91b87).
Its sign-off on that `9_eco` ends SIGNOFF OPEN: 26 groups pass, static
IR at SS among them (VDD 0.83%, VSS 0.82% of 0.63 V, limit 1.0%), and two
are open on their pending rows: hold at FF misses by 6.5 ps at two SRAM
write-data pins and setup at SS by 0.026 ps at one endpoint, and 4 scan
input pins slew up to 349.1 ps against 320 ps. The slice's ECO
rounds now route every signal net anew (the router had lost the access
of untouched scan pins), and that route moved the slice's last picoseconds
from the earlier signed-off build (SIGNOFF PASS on its `9_eco`, run "slice
ECO round 3", static IR then judged at the typical corner).

The top was rebuilt with the mended RTL through its first ECO round
(`7_eco`; setup at SS -5.6 ps, hold at FF -23.0 ps on its own timer).
Its second round (run "top's second ECO round on the rebuilt top") ends
its first three sessions, but its detailed route stops in the router: after
three iterations (6,708, 171 and 81 markers) the router's pass in tiles
drawn from the guides ends with a length error, whatever the cap on
iterations, and keeps nothing. The top therefore has no `8_eco` and no
sign-off on the mended RTL. On the routed
netlist of the previous rebuild (run "rebuild with the AXI reset mend") the
gate-level runs (24 of 24, `relock` among them) and the crossings group
pass, and static IR at SS passes on the grid before the second round's
added straps (VSS 1.54%, VDD 1.22%, VDD_PLL 0.55% of 0.63 V). The top's
layout figures in the table are of tree 10 after its second ECO round
(`8_eco`, run "top ECO round 2 on tree 10"), built with the RTL, flow and
configuration of commit 482a4f9, before the AXI reset mend, so that layout
still carries the fault; its sign-off ended SIGNOFF FAIL with slack and
electrical open, and its static IR was judged at the typical corner.
The whole build takes longer than one working session of this machine.

The RTL was frozen at commit 7cc377e; its changes since are listed in
doc/plan.rst, section RTL freeze.

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. Top figures marked tree 10 are of
the layout built with commit 482a4f9 and its sign-off run (run "top ECO
round 2 on tree 10"), with the project's checks of `make final-checks` of
that commit; tree 8 and tree 6 figures come from their own runs.
The slice rows give the rebuilt `9_eco` (run "second rebuild with the AXI
reset mend", flow of commit 9a91b87, sign-off configuration as committed)
and, where they differ, the earlier signed-off `9_eco` (run "slice ECO
round 3", flow of commit 118b344); the slice's RTL is the same in both. The bench, coverage and mutant figures are of the RTL as
it stands (twelve runs, the `relock` run among them). CI (`bash .ci/run`)
passed on commit 89d0ecd in a clean clone with an empty build and an empty
HOME in 19.3 minutes, beside the top's route session on the same machine;
later commits change only the top's second ECO round, which CI does not
run, and documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | top sign-off, bench group |
| Testbench | every run passes | 16 of 16 bench items pass at the top, the `relock` run among them, and 14 of 14 in the slice; gate-level 24 of 24 on the rebuilt top's routed netlist (`5_route`, mended RTL) and its synthesized one; tree 10's `8_eco` 22 of 22 with the earlier bench | bench: `signoff run --only bench` at commit babc5b2; gate level: rebuild with the AXI reset mend |
| Coverage | 90% lines and branches | slice 100% / 100% (160 lines, 56 branches); top 100% / 100% (522 lines, 255 branches) | slice sign-off; top `signoff run --only coverage` at commit babc5b2 |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20; top 27 of 30, 18 of 20; survivors in `doc/verification.rst` | slice sign-off; top `signoff run --only mutants` at commit babc5b2 |
| Uncontended latency | 16 cycles | 14 cycles | operations run |
| Slice setup at SS | 0 ps | rebuilt `9_eco`: -0.026 ps at one endpoint (miss); earlier signed-off `9_eco`: +10.2 ps, extracted | second rebuild with the AXI reset mend; slice ECO round 3 |
| Slice hold at FF | 0 ps | rebuilt `9_eco`: -6.5 ps at 2 SRAM write-data pins (miss); earlier signed-off `9_eco`: +3.4 ps, extracted | second rebuild with the AXI reset mend; slice ECO round 3 |
| Slice DRC, LVS, routing | clean | drc (38 windows), lvs and routing groups pass on the rebuilt `9_eco` and on the earlier one | second rebuild with the AXI reset mend; slice ECO round 3 |
| Slice electrical | Liberty and SDC limits | rebuilt `9_eco`: 4 scan input pins over the 320 ps slew limit at SS, up to 349.1 ps (miss); earlier `9_eco`: at most 288.7 ps | second rebuild with the AXI reset mend; slice ECO round 3 |
| Slice static IR | 1.0% at SS | rebuilt `9_eco` at SS: VDD 0.83% (5.25 mV), VSS 0.82% (5.16 mV) of 0.63 V | second rebuild with the AXI reset mend |
| Slice cells | about 22,000 | 23,545 placed at sign-off on the rebuilt `9_eco` (23,524 on the earlier one) | second rebuild with the AXI reset mend |
| Slice insertion | its own, measured routed | 311.3 ps at SS (289.0 to 331.4 ps) | slice clock tree 2 |
| Slice starting utilization | 52% | 51.9% | slice floorplan |
| Top placed setup at SS | within about 5% of the period (-48 ps) | tree 9: +1.0 ps, with SLVT 0.5%; tree 10: +2.1 ps, SLVT 0.8% (tree 8: -99.7 ps, merge lane 1) | top clock tree 9 |
| Top global route | no overflow | tree 10: no overflow in the stage's trial (clock nets' non-default rules off), 199 tiles of the congestion map at their tracks and 4 over; the full stage stopped after 18 extra iterations; tree 9: overflow not cleared after 67, stopped; tree 8: no overflow (72 and 3 tiles) | top clock trees 8, 9 and 10 |
| Top detailed route | clean | tree 10: 0 router markers after five iterations (24,978, 4,080, 2,288, 28, 0; 108 minutes on 12 threads); after two, 4,080 (tree 8: 5,714; tree 7: 2,947 after three) | top clock tree 10, longer route and flavour swaps |
| Top timing on global routes | 0 ps | tree 10: setup at SS -103.0 ps, hold at FF -40.4 ps; tree 8: -85.0 ps and -61.4 ps (tree 7: -168.2 ps and -206.2 ps) | top clock trees 7, 8 and 10 |
| Top setup at SS | 0 ps | tree 10: +2.2 ps extracted on `8_eco`, functional mode, after the second round's 87 setup swaps (+2.0 ps on `7_eco` after the first round's 1,605); shift and capture setup met | top sign-off on tree 10's `8_eco` (top ECO round 2 on tree 10) |
| Top hold at FF | 0 ps | tree 10 `8_eco`: functional mode -8.4 ps at FF (4 endpoints, shift links into the delayed PCS response registers); shift and capture mode -39.3 ps at SS (6 endpoints behind `scan_in`), -9.3 ps at FF; core_reset_n removal and the AXI ports' output hold met (-97.1 and -217.8 ps on `7_eco`) | top sign-off on tree 10's `8_eco` (top ECO round 2 on tree 10) |
| Top DRC, LVS, routing | clean | tree 10 `8_eco`: routing (5 of 5), lvs (7 of 7) and drc (3 of 3, on the deck's 467 of 2,332 windows) pass, as on `7_eco`; on two iterations drc 205 markers, lvs 227 shorts, routing 3,407 markers | top sign-off on tree 10's `8_eco` (top ECO round 2 on tree 10) |
| Top static IR | 2.0% at SS | at SS on the rebuilt top's `5_route` (run "rebuild with the AXI reset mend", grid before the second round's added straps): VSS 1.54% (9.73 mV), VDD 1.22% (7.67 mV), VDD_PLL 0.55% of 0.63 V; with the rebuilt slice's own drop, at most 2.36% (VSS) of the 3% in all; tree 10 `8_eco` at the typical corner (shares of 0.7 V): VSS 1.56% (10.9 mV), VDD 1.40% (9.77 mV at `u_slice2`), VDD_PLL 0.45%, with one more M8 and M9 strap in every gap (`7_eco`: VSS 2.22% at `u_slice0`, VDD 1.96%); with the slice's 0.82%, 2.38% of 3% | rebuild with the AXI reset mend; top sign-off on tree 10's `8_eco` (top ECO round 2 on tree 10) |
| Top equivalence | final netlist equal to the RTL | tree 10 `8_eco`: equal to the synthesized netlist and to the RTL (tree 8: 23 registers and 8 slice inputs differed, chain restitch fault) | top sign-off on tree 10's `8_eco`, equiv and rtl groups |
| Clock tree, flat | 595 ps +/- 50 ps at sinks, skew at most 100 ps | tree 10: 452.8 to 864.0 ps at SS, mean 771.3 ps, skew 411.3 ps (top and slices on `8_eco` and `9_eco`; on `7_eco` mean 770.1 ps, skew 411.0 ps) | `make clock-arrival` (top ECO round 2 on tree 10) |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | tree 10: 163.7 ps (miss), 404.9 ps (met), flat on `8_eco` | `make clock-arrival` (top ECO round 2 on tree 10) |
| Port registers | within 40 ps of the mean | tree 10 `8_eco`: sign-off's 496 PCS port registers within 48.5 ps of the mean at every corner (75.3 ps at SS on `7_eco`); the round's own timer 24.7 ps (SS), 17.0 ps (FF); flat, the top's 612 port registers, the scan ports' included, 102.8 ps (SS), 64.3 ps (FF) from the top's mean, a chain's end in the request buffer the worst, as on `7_eco`; slices 20.8 ps (SS), 15.5 ps (FF), flat | top sign-off, `make clock-arrival` (top ECO round 2 on tree 10) |
| Flat timing | every mode and corner met | tree 10's `8_eco` with the slices' `9_eco`, all 6 sessions fail: functional setup met (+2.2 ps at SS), functional hold -36.4 ps at SS (5 endpoints) and -33.2 ps at FF (493 endpoints, out of the slices), shift and capture hold -74.0 ps at SS and -57.2 ps at FF, every endpoint now constrained in the test modes; the rest in `signoff/pending` | `make flat-timing` on tree 10's `8_eco` (top ECO round 2 on tree 10) |
| Top cells | about 18,000, ceiling 36,000 | tree 10: 56,322 on `8_eco` without fill and taps, 55,836 on `7_eco` (the tree stage's timing repair added 5,193 cells, most of them hold buffers); tree 8: 51,972 | top clock trees 8 and 10, top ECO round 2 on tree 10 |
| SLVT share | at most 25% | slice 1.7%, top 2.9% (1,613 of 56,322 on tree 10's `8_eco`; 2.8% on `7_eco`), all 2.0% | `make check-slvt` on `9_eco` and tree 10's `8_eco` (top ECO round 2 on tree 10) |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 184 chains with the slices', longest 297 | `make check-scan` on `9_eco` and tree 10's `8_eco` |
| Scan shift | every chain shifts | slice 18 of 18 on `9_eco` (5,331 flops, 602 cycles); top 184 of 184 on tree 10's `8_eco` with the slices' `9_eco` (54,358 flops, 602 cycles) | `make check-scan-shift` |
| Scan inputs in functional mode | false setup paths proved | 184 scan_in bits at the top and 18 in the slice reach only SI pins | `make check-scan-inputs` on tree 10's `8_eco` and `9_eco` |
| Top channels | at most 12 um | widest 10.03 um | `make check-floorplan` on tree 10's `8_eco` |
| PLL keep-out | nothing within 8 um | no standard cell within 8 um, hard blockage | `make check-floorplan` on tree 10's `8_eco` |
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
  its global route did not clear its overflow; tree 10 leaves those cones
  out, and its two-iteration route left 4,080 markers, 3,324 of them in the
  lower bay (266 shorts). The same route with the committed cap of five
  iterations ended clean (2,288 markers after the third, 28 after the
  fourth, none after the fifth), and sign-off's routing, drc and lvs groups
  pass on it: two iterations had been too few to judge the bay by. The bay
  stays the top's slowest part to route (108 minutes on twelve threads).
- Chain restitch fault (tree 8). The tree stage regroups each chain by
  clock leaf; it moved a chain's last link from the first pin on its way to
  the scan output, and where that pin was a repair buffer that also drove
  functional loads, those loads moved with it to the chain's new last flop.
  Sign-off's equiv and rtl groups find 23 registers and 8 slice inputs that
  differ on tree 8's `7_eco`, and every gate-level run on its final
  netlist fails. The restitch now moves only pins that carry the chain
  alone and stops the stage (FLW-0174) on any other change of source
  (`make case-scan_reorder_first_tail` shows the check failing on the old
  choice); trees 9 and 10 are clocked with it. Tree 8's layout keeps the
  fault; on tree 10's `7_eco` the equiv and rtl groups and all 22
  gate-level runs pass.
- Top timing (tree 10, extracted). Functional setup is met at every
  corner (+2.2 ps at SS on `8_eco`). The second ECO round mended removal at
  the core reset synchronizer, the PCS and scan input links and, with the
  AXI ports counted from the axi clock's own mean in the test modes, their
  output hold. Open: functional hold at FF -8.4 ps at 4 shift links into
  the PCS response registers, whose clock the round delays, and hold in
  shift and capture mode -39.3 ps at SS at 6 FIFO entries behind
  `scan_in`. That round's own shift-mode timing did not see the FIFO
  entries, since the kit's clock-gate views pass no edge in OpenSTA through
  a gate whose enable a mode holds at 1. The round now reads the views
  without that condition, as sign-off and the flat script do, and puts
  delay cells in front of functional hold misses too, and in front of a
  scan output's buffer where the port misses hold in shift mode; on the
  rebuilt top its test session put 406 delay cells at 330 pins (six at
  `scan_out[148]`, whose chain ends on an AXI register, 388.8 ps short
  at SS), and no finished top has been signed off with it yet. Flat, with the slices' wires,
  functional hold misses by 33.2 ps at FF on paths out of the slices, which
  sign-off on the slices' views does not see.
- Top electrical (tree 10). 34 pins slew over 320 ps at SS on `8_eco` (227
  on `7_eco`), 24 at TT and 18 at FF, the worst the buffer ahead of the AXI
  divider gate on the root clock net (460.2 ps); the round repeats only
  clock wires from a port, and its slew repair leaves clock nets alone.
  Every port meets a buffer or an inverter (tree 8: 11 ports met logic).
- Top tree. Flat on tree 10's `8_eco` the sinks arrive at 771.3 ps on
  average at SS (skew 411.3 ps), and the project's flat measure puts the
  top's 612 port registers, the scan ports' included, up to 102.8 ps from
  the top's mean (a chain's end in the request buffer), where sign-off
  finds its 496 PCS port registers within 48.5 ps. The registers arrive at 801.3 ps on average at SS on the top's
  own extracted wires of tree 6 (882.9 ps on tree 7 after the tree, on
  placement estimates), against 595 +/- 50 ps, and the slices are padded to
  that mean so that the interface between them holds. The FIFOs' gated
  branches reach across the bay and set the depth. With the chains in
  stripes, neighbours in a chain sat on different gated branches, and hold
  repair took 9,426 buffers on tree 7, 7,770 of them on shift links between
  FIFO and request-buffer entries; tree 8's tiles grouped by leaf took
  4,664. Flat on tree 10's `7_eco` the sinks arrive at 770.1 ps on average
  at SS, the skew is 411.0 ps, `clk_out` leaves at 163.7 ps, and the top's
  port registers spread 102.4 ps from its mean (59.3 ps after the tree, on
  placement estimates; the routed clock nets carry no non-default rule on
  this run); `axi_clk_out` arrives within its window (399.1 ps). The
  reference clock's tree starts at a root buffer at the west end, fed from
  its pin beside the PLL by an unrepeated wire.
- Top cells. 55,865 before fill on tree 6, 51,972 on tree 8's `7_eco`
  and 55,836 on tree 10's, against the specification's ceiling of
  36,000 for the top: the FIFO storage, the repeaters on the bay's long
  wires and the hold buffers (5,193 cells from the tree stage's repair on
  tree 10).
- Top sign-off run. The whole run on tree 10's `8_eco`, drc included and
  recorded (58 minutes on ten cores), ends SIGNOFF FAIL: 24 groups pass,
  slack and electrical are open on their pending rows, ir and clocks fail
  only on their pending rows, which nothing under them fails any more (now
  removed), and macros failed on the slice's LEF from its last round (now
  the LEF that the top was built with, on which the group alone passes);
  see the first section. The run on
  `7_eco` ended SIGNOFF OPEN with ir, slack, clocks and electrical open. The run on the two-iteration route ended
  SIGNOFF FAIL with routing, drc and lvs open, and tree 8's with the
  restitch fault above.
- Top global route. The stage's full global route, with the tree's
  non-default rules on the clock nets, did not end on tree 10 within 18
  extra iterations and was stopped; the detailed route took up the
  stage's trial, which takes those rules off 296 clock nets and ended
  without overflow, and the trial is now the top's default. The PCS request pins fill the M5 tracks over 15 um at
  the top edge west of the PLL, and the strip below them stands at 85 to
  115% of its tracks on the congestion map.
- The top's stages up to its first ECO round were built on the slice's
  views from the finished slice ahead of its three ECO rounds; the second
  round and sign-off read the Liberty of the slice's `9_eco`
  (`build/counter_slice/final`), and the top's GDS holds that layout. The
  LEF stays the one that the top was built with, which differs from the
  last round's in the implant layers' obstructions only. The tree-6 GDS
  holds the `9_eco` before the scan-enable split.
- Rebuild. `make signoff` from an empty build has not reached the top's
  sign-off within one session. In run "second rebuild with the AXI reset
  mend" the slice took 45 minutes to its views and 2 hours for its ECO
  rounds at six threads (each routes every signal net anew), and the top 2
  hours 10 minutes to its first ECO round at eight; the top's second round
  took about 2.5 hours on tree 10 and a whole sign-off run of the top about
  an hour. The slice's third round stopped once on a grid via whose every
  V1 cut came too close to the new route; the repair now takes such a via
  out whole. On the rebuilt top the second round's detailed route, now in
  a session of its own (38.4 GB at most on eight threads), stops in the
  router's pass in tiles drawn from the guides with a length error
  (`vector<bool>::_M_fill_insert`) after its third iteration, in three
  runs with caps of 4, 20 and 3 iterations (run "top's second ECO round
  on the rebuilt top"); the previous run's kill for memory came in the
  same pass. The route's markers of every iteration are now written, and
  no way round that pass has been found.

## Building

The project needs the installed Yosys, OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off tool `signoff`. The protocol
models need Rumur (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: continuous integration (`make ci`) |
| `make signoff` | both levels to GDS, then `signoff` at each level and the project's checks on the final layouts |
| `make slice-eco3`, `make BLOCK=counter_engine groute` | a level through a stage, databases in `build/BLOCK/` (`groute` stops after global route with `5_1_grt.odb`, `route` goes on to the detailed route; `ROUTE_TRIAL_counter_engine=1` routes the top as a trial (its global route alone runs in trial form by default, `ROUTE_GLOBAL_TRIAL_counter_engine=1`, and fails on overflow), `ROUTE_GLOBAL_REPAIR_counter_engine=1` and `ROUTE_GLOBAL_HOLD_counter_engine=1` repair setup and hold on its global routes, `ROUTE_DETAIL_ITERATIONS_counter_engine=N` caps the detailed route, `make BLOCK=counter_engine ROUTE_MORE_ITERATIONS_counter_engine=N route-more` runs N more iterations on the routed database (no gain on tree 8, so off), `ECO3_SPLIT=1` splits the slice's nets over the slew limit in its third ECO round, and `ECO3_RESUME=1` with the round run by `openroad -no_init -exit flow/lib/eco3.tcl` goes on from its saved route) |
| `BLOCK=counter_engine TRIAL=name TRIAL_DENSITY=0.45 TRIAL_PAD=1 TRIAL_REGIONS=1 openroad -no_init -exit flow/lib/placement_trial.tcl` | a placement trial on the power-grid database, judged at global route (congestion map in `build/BLOCK/trial_name/`) |
| `BLOCK=counter_engine THREADS=8 openroad -no_init -exit flow/lib/routed_repair_trial.tcl` | a trial of slew repair with new buffers on the routed top's `7_eco`, routed again into `7_trial.odb` (not a flow stage) |
| `make final-views`, `make BLOCK=counter_engine eco2` | the slice's timing views from its last round (`build/counter_slice/final`), and the top's second ECO round on its routed `7_eco` into `8_eco` (sessions clock, test, edit, route, markers, extract and swap of `flow/lib/routed_eco.tcl`, each in a process of its own) |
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
