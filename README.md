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
through its first ECO round; its second ECO round comes from commit
ee3a895, and its third round and its sign-off from commit c5a5cc7. The top
was synthesized with the RTL of commit 7cc377e, placed and its tree built
with the flow of commit 163ec9f, and routed, finished and put through its
ECO round with the settings of commit da16502, whose tree stage names the
port nets itself where this build did so in the ECO round (run "top clock
tree 5 and route", `7_eco`); its sign-off run and flat timing ran on that
layout with the configuration of commit da16502, and its structure group
again with the port bits that commit 16bf9f6 allows. CI
(`bash .ci/run`) passed on commit a9524b1 (later commits change only this README and
the run record) in a clean clone with an empty
build and an empty HOME (there the lock comparison had no locked files to
read).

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
| Top global route | no overflow | no overflow after the tree, 11 rounds | top clock tree 5 and route |
| Top detailed route | clean | stopped after two iterations with 6,581 markers, 5,928 of them in the lower bay | top clock tree 5 and route |
| Top setup at SS | 0 ps | -435.7 ps extracted (lock gate enable); 352 endpoints, merge lanes to -187.3 ps and `scan_out` ports to -204.0 ps | top clock tree 5 and route, flat timing |
| Top hold at FF | 0 ps | -59.1 ps extracted, total -7,019 ps (no hold repair on routed wires) | top clock tree 5 and route |
| Clock tree, flat | 595 ps +/- 50 ps at sinks, skew at most 100 ps | 435.4 to 833.9 ps at SS, mean 738.1 ps, skew 398.5 ps (top and slices on `7_eco` and `9_eco`) | `make clock-arrival` |
| clk_out, axi_clk_out | 120 +/- 10 ps, 400 +/- 25 ps | 167.7 ps (miss), 387.5 ps (met), flat on `7_eco` | `make clock-arrival` |
| Port registers | within 40 ps of the mean | top 80.7 ps (SS), 75.1 ps (FF); slices 20.9 ps (SS), 15.4 ps (FF), flat | `make clock-arrival` |
| Top cells | about 18,000, ceiling 36,000 | 55,678 before fill (about 11,200 hold buffers) | top clock tree 5 and route |
| SLVT share | at most 25% | slice 1.6%, top 5.3%, all 2.4% | `make check-slvt` on `9_eco` and `7_eco` |
| Scan chains | at most 300 flops | slice: 18 chains, longest 297; top: 184 chains with the slices', longest 297 | `make check-scan` on `9_eco` and `7_eco` |
| Scan shift | every chain shifts | slice 18 of 18 on `9_eco` (5,331 flops, 602 cycles); top 184 of 184 on `7_eco` with the slices' `9_eco` (54,230 flops, 602 cycles) | `make check-scan-shift` |
| Scan inputs in functional mode | false setup paths proved | 184 scan_in bits at the top and 18 in the slice reach only SI pins | `make check-scan-inputs` on `7_eco` and `9_eco` |
| Top channels | at most 12 um | widest 10.03 um | `make check-floorplan` on `7_eco` |
| PLL keep-out | nothing within 8 um | no standard cell within 8 um, hard blockage | `make check-floorplan` on `7_eco` |
| Reset | no control output unknown after reset | none over 340 core cycles | `make check-reset` |

## Open items

- Lower bay. The response FIFOs (7,488 of the top's 11,749 registers) and
  the merge's two 64-way selects fill the lower bay between slices 5 and 6.
  Global route ends without overflow, but most of the 359 tiles of the
  congestion map at their tracks and the 51 over them lie there, and the detailed route, stopped after two
  iterations of about 50 minutes each, left 6,581 markers, 90% of them in
  the bay (697 shorts). The top's routing, drc and lvs groups stay open
  until the bay is relieved: a wider bay or fewer FIFO entries, or the FIFO
  storage moved into the slices' response queues.
- Top timing. On the extracted top, setup at SS misses at 352 endpoints:
  the lock gate's enable from `lock_held` (-435.7 ps), whose registers on
  the PLL output are now padded to the registers' mean; the merge lanes
  (to -187.3 ps), stretched across the bay; and the `scan_out` ports (to
  -204.0 ps) in functional mode. Hold at FF misses by up to 59.1 ps: hold
  was repaired after the tree on placement estimates, and its repair on the
  global routes updated the routes after every buffer and was stopped
  after 30 minutes.
- Top tree. The registers arrive at 793.2 ps on average at SS (711.4 to
  878.9 ps) on the top's own extracted wires, against 595 +/- 50 ps, and the slices are padded to that mean
  so that the interface between them holds. Flat, the sinks span 435.4 to
  833.9 ps (skew 398.5 ps), clk_out leaves at 167.7 ps against 120 +/- 10
  ps, and axi_clk_out at 387.5 ps meets its 400 +/- 25 ps. The FIFOs' gated branches reach across the bay
  and set the depth. With the chains in location order, neighbours in a
  chain sit on different gated branches, and hold repair took about 11,200
  buffers, 5,487 of them on the FIFOs' shift links.
- Top cells. 55,678 before fill, against the specification's ceiling of
  36,000 for the top: the FIFO storage and the hold buffers.
- Top sign-off run. Of the run on `7_eco`, the drc group (184 of 440
  windows after about 40 minutes), levels and the record had not ended
  when these figures were written, so the run has no verdict line yet; its
  groups' results are in the run record "top clock tree 5 and route". The
  mutants group passed and the routing group is open (3 of 35 items).
- Slice electrical. 22 scan-enable pins on one net of 105 loads slew up to
  338.7 ps at SS (limit 320 ps). The slice's third ECO round can split the
  net (`ECO3_SPLIT=1`); its route takes about 65 minutes and was left out.
  This is the slice's only open sign-off group.
- The slice's views for the top (LEF, Liberty, insertion) come from the
  finished slice ahead of its three ECO rounds.
- The flow's stamps: the slice's tree, placement and finish stages were
  changed after its layout was built, so `make` rebuilds the slice from
  placement; the top's tree stage was changed after tree 5 (the port-net
  names), so `make` rebuilds the top from its tree. The committed figures
  come from the builds that `runs/` describes; `make signoff` from an empty
  build has not been run on this flow.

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
