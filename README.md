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

The picture is the placed top of run "top clock tree 6 and route": the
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
iterations, which left 6,777 routing markers, 90% of them in the lower bay
where the response FIFOs and the merge sit; it has a GDS with the slices'
own layouts in it and a sign-off run on that layout, with the misses
listed below. The top's RTL groups of sign-off (bench, coverage, mutants)
pass. The RTL is frozen at commit 7cc377e (doc/plan.rst, section RTL
freeze).

## Targets and results

Figures come from the runs of `runs/index.rst`; SRAM timing rests on a
typical-only Liberty with a 10% derate. The slice layout was built from the
slice RTL as it stands since commit 5226b92 and the flow of commit f97a5ad
through its first ECO round; its second ECO round comes from commit
ee3a895, and its third round from commit c5a5cc7, rebuilt byte for byte
with the flow of commit 6cb04ac; its sign-off ran on that `9_eco` with the
configuration of commit 6cb04ac. The top was synthesized with the RTL of
commit 7cc377e and placed, clocked, routed, finished and put through its
ECO round with the flow of commit d5efe76 (finish and ECO round with that
of commit 6cb04ac), whose functional SDC gave `scan_out` the whole period;
commit a9a8bc4 restored half a period, which sign-off requires, so the
top's stamps from global placement on are stale against the committed SDC
(run "top clock tree 6 and route", `7_eco`). Its sign-off run, without the
drc group, and the project's checks on the final layouts ran with the
configuration of commit a9a8bc4 (`make final-checks` with the checks of the
commit that adds these figures). CI (`bash .ci/run`) passed on commit
a9a8bc4 (later commits change only records, docs and the project's final
checks) in a clean clone with an empty build and an empty HOME (there the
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
| Top global route | no overflow | no overflow after the tree; 372 tiles of the congestion map at their tracks and 34 over | top clock tree 6 and route |
| Top detailed route | clean | stopped after two iterations with 6,777 markers, 6,075 of them in the lower bay | top clock tree 6 and route |
| Top setup at SS | 0 ps | -157.6 ps extracted, merge lanes, 257 endpoints; `scan_out` output setup -246.1 ps at 116 ports | top sign-off on `7_eco` |
| Top hold at FF | 0 ps | -50.6 ps extracted at 198 endpoints after 312 flavour swaps (-59.4 ps before), shift links in the FIFOs | top sign-off on `7_eco` |
| Clock tree, flat | 595 ps +/- 50 ps at sinks, skew at most 100 ps | 444.1 to 842.7 ps at SS, mean 741.6 ps, skew 398.6 ps (top and slices on `7_eco` and `9_eco`) | `make clock-arrival` |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | 169.7 ps (miss), 396.2 ps (met), flat on `7_eco` | `make clock-arrival` |
| Port registers | within 40 ps of the mean | top 80.9 ps (SS), 74.2 ps (FF); slices 20.9 ps (SS), 15.4 ps (FF), flat | `make clock-arrival` |
| Flat timing | every mode and corner met | all 6 sessions fail: func SS setup -267.4 ps (slices to `scan_out`), func FF hold -50.6 ps; the rest in `signoff/pending` | `make flat-timing` on `7_eco` and `9_eco` |
| Top cells | about 18,000, ceiling 36,000 | 55,865 before fill (about 11,200 hold buffers) | top clock tree 6 and route |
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
  Global route ends without overflow, but most of the 372 tiles of the
  congestion map at their tracks and the 34 over them lie there, and the
  detailed route, stopped after two iterations (123 minutes on ten
  threads), left 6,777 markers, 6,075 of them in the bay (576 shorts). The
  top's routing, drc and lvs groups stay open until the bay is relieved: a
  wider bay or fewer FIFO entries, or the FIFO storage moved into the
  slices' response queues. A trial that let the region reach 100 um into
  the spine on both sides diverged in global placement and left 24 cells
  that legalization could not place.
- Top timing. On the extracted top, setup at SS misses at 257 endpoints,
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
- Top electrical. 1,001 pins slew over 320 ps at SS, the worst at
  repeaters on the `scan_in` wires that cross the die into the lower bay
  (1.131 ns), and one tie output drives 59.9 fF against 46.1 fF.
- Top IR. VSS drops 3.81% at `u_pll` against the top's 2.0% share.
- Top tree. The registers arrive at 801.3 ps on average at SS on the top's
  own extracted wires, against 595 +/- 50 ps, and the slices are padded to
  that mean so that the interface between them holds. The FIFOs' gated
  branches reach across the bay and set the depth. With the chains in
  location order, neighbours in a chain sit on different gated branches,
  and hold repair took about 11,200 buffers, most of them on the FIFOs'
  shift links.
- Top cells. 55,865 before fill, against the specification's ceiling of
  36,000 for the top: the FIFO storage and the hold buffers.
- Top sign-off run. The run on `7_eco` left out the drc group, which takes
  over an hour at the top and cannot pass with the routing markers above.
- Slice electrical. 22 scan-enable pins on one net of 105 loads slew up to
  338.7 ps at SS (limit 320 ps). The slice's third ECO round can split the
  net (`ECO3_SPLIT=1`); its split layout passed the electrical group, but
  the incremental global route gave three of the seven split nets no
  guides, and they were left without wires (runs/slice_eco3.rst), so the
  split is off. This is the slice's only open sign-off group.
- The slice's views for the top (LEF, Liberty, insertion) come from the
  finished slice ahead of its three ECO rounds; the top's GDS holds the
  slice's `9_eco` layout.
- The flow's stamps: the slice's placement and later stages were changed
  after its layout was built, so `make` rebuilds the slice from placement;
  the top's stages from global placement on are stale against the restored
  functional SDC. The committed figures come from the builds that `runs/`
  describes; `make signoff` from an empty build has not been run on this
  flow.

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
