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

The picture is the placed top of run "third rebuild" (`3_place`): the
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

The third picture is the finished top of run "top third ECO round, first
run" (`9_eco`),
drawn from its GDS by `flow/lib/layout_picture.py`: the top's own wires
and power grid on M2 (blue), M3 (green), M4 (yellow), M5 (orange), M6
(red) and M7 (purple) over the slices' outlines in grey; the slices'
insides and the standard cells are not drawn.

**The slice is signed off; the top is not.** Both levels were built from
an empty build folder with the RTL of commit c10401e, whose AXI reset
chain follows `axi_reset_n` alone, so that a relock after a divider apply
or a `pll_reset_n` pulse no longer drops an AXI response that the port
holds (run "third rebuild", flow of commits 84881e9 to a741023).

- Slice: `signoff run signoff/counter_slice.toml` on its `9_eco` ends
  SIGNOFF PASS (28 groups): setup at SS +1.7 ps, hold at FF +2.8 ps,
  worst slew 315.9 ps against 320 ps, static IR at SS 0.83% of 0.63 V
  (limit 1.0%), drc, lvs and routing clean, mutants 27 of 30 and 17 of 20.
- Top, before its third ECO round: `signoff run
  signoff/counter_engine.toml` (configuration of commit 14608b6) on its
  `8_eco` ends
  SIGNOFF OPEN (27 groups pass). Routing, lvs and drc pass; static IR at SS
  passes (VSS 1.83%, VDD 1.71%, VDD_PLL 0.55% of 0.63 V, limit 2.0%; with
  the slice's own 0.83%, 2.66% of the 3% in all); the clocks group
  passes (the 496 PCS port registers within 20.3 ps of their mean at SS).
  Open on their pending rows: slack (functional setup at SS -2.5 ps at
  one endpoint, functional hold at FF -1.2 ps at 5, shift and capture
  hold -15.1 ps at SS at 4 and -7.9 ps at FF at 12) and electrical (36
  pins over the 320 ps slew limit at SS, the worst 537.9 ps at a
  repeater's input). The project's flat timing, clock arrival and cell
  count stay open too (`signoff/pending`).

The whole build takes longer than one working session of this machine;
the run's stages and times are in its record (runs/rebuild_3.rst). Run
"fourth rebuild" (runs/rebuild_4.rst), started again from an empty build
folder on the same commits, did not reach a finished layout: on its
machine's slower cores the build and both sign-offs take about 13 hours.

The top's third ECO round (`make BLOCK=counter_engine eco3`, commits
f976294 and 235a78f) follows the second round's route with the cells that
the routed figures call for, routes only the nets that they change, and
writes `9_eco`, which `signoff/counter_engine.toml` and `make
final-checks` read. Its first run, on the third rebuild's `8_eco`
(runs/top_eco3.rst), gave:

- `signoff run signoff/counter_engine.toml --only slack,electrical` on
  `9_eco` (commit d0a9a56's configuration): setup met in every mode and
  corner (+2.6 ps at SS); hold -0.4 ps at FF at 2 endpoints; 6 pins over
  the slew limit at SS, 1 at TT and FF, the worst 418.5 ps. Both groups
  stay open on their pending rows. With `--only
  equiv,rtl,gatesim,structure,size` and `--only placement,lvs`, those
  seven groups pass on `9_eco` (gatesim 24 of 24). **The other groups of
  the top's sign-off, routing, drc, ir and clocks among them, have not run
  on `9_eco`**; their figures below are of `8_eco`.
- `make clock-arrival` and `make flat-timing` on `9_eco`: skew 404.9 ps,
  mean 768.9 ps, port registers of the top within 91.0 ps (SS) and 55.1
  ps (FF), `clk_out` 159.7 ps, `axi_clk_out` 385.9 ps; flat setup met in
  every session, functional hold +13.8 ps at SS and -24.5 ps at FF (out
  of the slices), shift hold -9.6 ps at SS and -36.9 ps at FF.
- `make check-slvt`: 55,927 placed cells at the top (3.3% SLVT), 244,415
  at all levels.

The RTL was frozen at commit 7cc377e; its changes since are listed in
doc/plan.rst, section RTL freeze.

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. Layout and sign-off figures are of
run "third rebuild" (RTL of commit c10401e, flow of commits 84881e9 to
a741023): the slice's `9_eco` and the top's `8_eco`, each judged by a
whole `signoff run`, and `make final-checks` on them; rows that name the
top third ECO round are of its `9_eco` (flow of commits f976294 and
235a78f), judged by the slack and electrical groups of `signoff run`
alone, `make clock-arrival`, `make flat-timing` and `make check-slvt`.
The bench, coverage and mutant figures are of the RTL as it stands
(twelve runs, the `relock` run among them). CI (`bash .ci/run`) passed on
commit af3edb0 in a clean clone with an empty build and an empty HOME in
27.4 minutes, beside the slice's ECO rounds and the top's detailed route
of run "fourth rebuild"; the later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 updates per cycle | 2.0 (`bench_updates_per_cycle`) | top sign-off, bench group |
| Testbench | every run passes | 16 of 16 bench items at the top, the `relock` run among them, and 14 of 14 in the slice; gate level 24 of 24 on the top's synthesized and `8_eco` netlists, 22 of 22 on the slice's | third rebuild, both sign-offs |
| Coverage | 90% lines and branches | slice 100% / 100% (160 lines, 56 branches); top 100% / 100% (522 lines, 255 branches) | third rebuild, both sign-offs |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30, 17 of 20; top 27 of 30, 18 of 20; survivors in `doc/verification.rst` | third rebuild, both sign-offs |
| Uncontended latency | 16 cycles | 14 cycles | operations run |
| Slice setup at SS | 0 ps | +1.7 ps, extracted, `9_eco` | third rebuild, slice sign-off |
| Slice hold at FF | 0 ps | +2.8 ps (+13.8 ps at SS), every mode | third rebuild, slice sign-off |
| Slice DRC, LVS, routing | clean | drc, lvs and routing groups pass (0 router markers) | third rebuild, slice sign-off |
| Slice electrical | Liberty and SDC limits | worst slew 315.9 ps at SS (limit 320 ps), capacitance within limits | third rebuild, slice sign-off |
| Slice static IR | 1.0% at SS | VDD 0.83% (5.25 mV), VSS 0.82% (5.17 mV) of 0.63 V | third rebuild, slice sign-off |
| Slice cells | about 22,000 | 23,561 placed at sign-off | third rebuild, slice sign-off |
| Slice insertion | its own, measured routed | core_clk 311.1 ps at SS; port registers within 17.8 ps of the mean | third rebuild, slice sign-off |
| Slice starting utilization | 52% | 51.9% | `make check-floorplan` on `9_eco` |
| Top placed setup at SS | within about 5% of the period (-48 ps) | +1.5 ps | third rebuild |
| Top global route | no overflow | no overflow in the route stage's trial; 200 tiles of the congestion map at their tracks and 4 over | third rebuild |
| Top detailed route | clean | route stage: 3 markers after its cap of five iterations (27,172, 4,406, 2,832, 53, 3); second ECO round's route of every signal net: 4 markers after five, 0 after its markers session; third ECO round's route of its 1,069 changed nets: 3,821, 20 and 0 markers in three steps | third rebuild, top third ECO round |
| Top timing on global routes | 0 ps | setup at SS -76.9 ps, hold at FF -79.2 ps | third rebuild |
| Top setup at SS | 0 ps | +2.6 ps, every mode, extracted `9_eco` (on `8_eco` -2.5 ps) | top third ECO round, sign-off slack group |
| Top hold at FF | 0 ps | -0.4 ps at FF at 2 endpoints (`u_dispatcher.dispatch_lane0[46]` to `slice_req_lane0[46]`) in every mode, met at SS, `9_eco` (miss; on `8_eco` -1.2 ps functional, -15.1 ps at SS and -7.9 ps at FF in shift and capture mode) | top third ECO round, sign-off slack group |
| Top electrical | Liberty and SDC limits | 6 pins over 320 ps at SS, 1 at TT and FF, worst 418.5 ps (`clkbuf_top_1012/A`), `9_eco` (miss; on `8_eco` 36, worst 537.9 ps) | top third ECO round, sign-off electrical group |
| Top DRC, LVS, routing | clean | lvs group passes on `9_eco`; drc and routing groups not run on it (its route left 0 markers on the router's own check); on `8_eco` drc (on the deck's 467 of 2,332 windows), lvs and routing pass | top third ECO round and third rebuild, top sign-off |
| Top static IR | 2.0% at SS | on `8_eco`: VSS 1.83% (11.5 mV at `u_slice0`), VDD 1.71% (10.7 mV at `u_slice2`), VDD_PLL 0.55% of 0.63 V; with the slice's own 0.83%, 2.66% of 3%; not run on `9_eco` | third rebuild, top sign-off |
| Top equivalence | final netlist equal to the RTL | equiv and rtl groups pass on `9_eco` (and on `8_eco`) | top third ECO round, sign-off equiv and rtl groups |
| Clock tree, flat | 595 ps +/- 50 ps at sinks, skew at most 100 ps | 433.1 to 838.0 ps at SS, mean 768.9 ps, skew 404.9 ps (miss) | `make clock-arrival` on `9_eco`, top third ECO round |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | 159.7 ps (miss), 385.9 ps (met), flat | `make clock-arrival` on `9_eco`, top third ECO round |
| Port registers | within 40 ps of the mean | sign-off's 496 PCS port registers within 20.3 ps of their mean at SS on `8_eco` (clocks group not run on `9_eco`); flat on `9_eco`, the top's 610 port registers, the scan ports' included, 91.0 ps (SS) and 55.1 ps (FF) from the top's mean (miss); the slices' 17.6 ps (SS), 13.6 ps (FF) | top sign-off of the third rebuild, `make clock-arrival` on `9_eco` |
| Flat timing | every mode and corner met | setup met in all 6 sessions (functional at SS +1.7 ps); functional hold +13.8 ps at SS, -24.5 ps at FF (181 endpoints, on paths out of the slices); shift and capture hold -9.6 ps at SS (3 endpoints) and -36.9 ps at FF (213) (miss) | `make flat-timing` on `9_eco`, top third ECO round |
| Top cells | about 18,000, ceiling 36,000 | 55,927 placed on `9_eco`, without fill, decaps and taps (miss); 244,415 at all levels | `make check-slvt` on `9_eco`, top third ECO round |
| SLVT share | at most 25% | slice 1.6%, top 3.3% (1,838 of 55,927), all levels 2.0% | `make check-slvt` on `9_eco`, top third ECO round |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 184 chains with the slices', longest 297 | `make check-scan`, third rebuild |
| Scan shift | every chain shifts | slice 18 of 18 (5,331 flops, 602 cycles); top 184 of 184 with the slices' `9_eco` (54,362 flops, 602 cycles) | `make check-scan-shift`, third rebuild |
| Scan inputs in functional mode | false setup paths proved | 184 scan_in bits at the top and 18 in the slice reach only SI pins | `make check-scan-inputs`, third rebuild |
| Top channels | at most 12 um | widest 10.03 um | `make check-floorplan` on `8_eco`, third rebuild |
| PLL keep-out | nothing within 8 um | no standard cell within 8 um, hard blockage | `make check-floorplan` on `8_eco`, third rebuild |
| Reset | no control output unknown after reset | none over 340 core cycles | `make check-reset` |

## Open items

Figures are of run "top third ECO round, first run" on `9_eco` where they
name it, otherwise of run "third rebuild". The first five items, and the
rebuild's length, are rows of `signoff/pending`.

- Top sign-off on `9_eco`. Only its slack, electrical, equiv, rtl,
  gatesim, structure, size, placement and lvs groups have run; routing,
  drc, ir, clocks, crossings and the other groups have not judged
  `9_eco`, and make final-checks' floorplan, scan, reset,
  bumps, scan shift and scan input checks have not run on it. The
  round's route left 0 markers and no antenna violation on the router's
  own checks.
- Top timing. Hold misses by 0.4 ps at FF at 2 endpoints in every mode
  (`u_dispatcher.dispatch_lane0[46]` to `slice_req_lane0[46]`), which the
  round's last hold swaps left; setup is met.
- Top electrical. 6 pins slew over 320 ps at SS (1 at TT and FF): the
  root's branch to the AXI divider gate (`clkbuf_top_1012/A`, 418.5 ps),
  which the round leaves, since a repeater there takes the branch off the
  core tree's root net; `wire18106/Y` (381.6 ps), a delay cell's input and
  output and two FIFO clock-gate enables (322.7 ps).
- Top tree. Flat, the sinks arrive at SS between 433.1 and 838.0 ps
  (mean 768.9 ps, skew 404.9 ps) against 595 +/- 50 ps and a skew of 100
  ps; `clk_out` leaves at 159.7 ps against 120 +/- 10 ps. The FIFOs'
  gated branches reach across the lower bay and set the depth, and the
  slices are padded to the top's mean so that the interface between them
  holds. The project's flat measure of the top's port registers, which
  counts the scan ports' registers too (610), puts them up to 91.0 ps from
  the top's mean, the worst a chain's end in the request buffer.
- Flat timing. With the slices' wires, functional hold misses by 24.5 ps
  at FF at 181 endpoints on paths out of the slices, which sign-off on the
  slices' timing views does not see, and shift hold by 9.6 ps at SS and
  36.9 ps at FF (213 endpoints).
- Top cells. 55,927 cells on `9_eco` against the specification's ceiling
  of 36,000 for the top: the FIFO storage, the repeaters on the lower
  bay's long wires and the hold buffers and delay cells of the tree stage
  and the ECO rounds.
- Lower bay. The response FIFOs (7,488 of the top's 11,877 sequential cells)
  and the merge's two 64-way selects fill the lower bay between slices 5
  and 6, which stays the top's slowest part to route (the route stage's
  detailed route takes about an hour on eight threads and ends with a few
  markers after its cap of five iterations; the second ECO round routes
  every signal net again). The PCS request pins fill the M5 tracks over
  15 um at the top edge west of the PLL, and the strip below them stands
  at 85 to 115% of its tracks on the congestion map.
- Top global route. The stage's full global route, with the tree's
  non-default rules on the clock nets, does not end its extra iterations
  on this top; the stage's trial, which takes those rules off the clock
  nets and ends without overflow, is the top's default.
- Slice views at the top. The top's stages up to its first ECO round
  read the slice's views of its `6_final`; the second round and sign-off
  read the Liberty of the slice's `9_eco` (`build/counter_slice/final`),
  and the top's GDS holds that layout. The LEF stays the one that the top
  was built with, which differs from the last round's in the implant
  layers' obstructions only.
- Rebuild. `make signoff` from an empty build takes longer than one
  working session of this machine. Stage times of run "third rebuild":
  the slice to its views in about an hour and its three ECO rounds in 2
  hours at six threads; the top to its first ECO round in about 2 hours
  10 minutes at eight, its second round in about 1 hour 45 minutes (the
  route of every signal net 56 minutes, 38.2 GB at most), and its third
  round (run "top third ECO round, first run") in about 1 hour 15
  minutes (surveys 2 minutes, clock and hold sessions 12, edit 4, the
  route of the changed nets 52 at 38.7 GB, swaps and GDS 5); sign-off 15
  minutes for the slice at four jobs and 68 minutes for the top at ten;
  `make final-checks` about 25 minutes. Run "fourth rebuild" took about
  twice as long on the routing stages (the slice's detailed route 6,027 s
  against 2,890 s).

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
| `make final-views`, `make BLOCK=counter_engine eco2` | the slice's timing views from its last round (`build/counter_slice/final`), and the top's second ECO round on its routed `7_eco` into `8_eco` (sessions clock, test, edit, route, markers, extract and swap of `flow/lib/routed_eco.tcl`, each in a process of its own; `ECO2_MARKERS_KEEP=1` leaves the route session's markers for sign-off to judge in place of the markers session's route of their nets) |
| `make BLOCK=counter_engine eco3` | the top's third ECO round on its routed `8_eco` into `9_eco`, which sign-off and `make final-checks` read (`flow/lib/routed_repair.tcl` with `flow/counter_engine/eco3.tcl`: surveys of each mode at each corner, one corner a session; clock, hold, edit, route, extract and swap sessions, each in a process of its own) |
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
