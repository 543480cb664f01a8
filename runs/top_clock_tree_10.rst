Top clock tree 10 and route
===========================

Tree 10 is tree 9's RTL (Top clock tree 9, the registered entry selects)
with the merge's select flops placed bare in the lower bay's region. Its
synthesis, floorplan, grid and placement are those of Top clock tree 9,
section Tree 10 placement (placed setup at SS +2.1 ps, 0.8% SLVT). This run
carries it through the tree, the global and detailed route, the finish, the
ECO round and the whole sign-off, in a checkout of its own whose build
folder holds tree 10's stages and the slice's signed-off views and GDS.

Tree
----

``make BLOCK=counter_engine THREADS=8 cts`` at commit 07d85f5 (46 minutes),
whose tree stage also gives each signal port that meets a cell other than a
buffer or an inverter a buffer beside its pin (``buffer_signal_ports``,
``flow/counter_engine/clock.tcl``). Tree 8's sign-off found 11 such ports in
its electrical group.

::

   40 chains grouped by clock leaf: links between leaves 10240 before, 4087 after; 43 idle buffers removed
   free leaves: 950 pads on 131 of 147 leaf nets (core gated mean 803.9 ps)
   core registers: mean 800.9 ps after 0 pad buffers
   axi registers: mean 601.4 ps after 0 pad buffers
   clk_out: 128.5 ps after 1 pad buffers
   axi_clk_out: 437.5 ps after 0 pad buffers
   u_slice0/clk .. u_slice7/clk: 510.5 to 528.0 ps after 7 pad buffers, target 525.2 ps
   3 output ports and 186 input ports buffered
   tree_repaired: SS setup worst -198.0 ps, total -10988.8 ps; hold worst -464.3 ps
   cts: cells 55854, sequential 11877, SLVT 600 (1.1%)
   cts: SS setup worst -4.9 ps, total -31.0 ps; hold worst 9.4 ps, total 0.0 ps
   cts: FF setup worst 159.8 ps, total 0.0 ps; hold worst 5.2 ps, total 0.0 ps
   cts: SS core_clk insertion mean 895.0 ps, 45.0 to 928.1 ps; port registers (620) within 59.3 ps of the mean
   cts: FF core_clk insertion mean 597.0 ps, 45.0 to 620.5 ps; port registers (620) within 38.3 ps of the mean

After the tree and its repairs setup at SS is -4.9 ps (tree 9: -7.2 ps)
and hold is met at both corners. The port registers lie within 59.3 ps of
the mean at SS (tree 9: 104.0 ps; the bar is 40 ps) and 38.3 ps at FF. The
core registers' mean, 800.9 ps from the PLL output in the stage's own
measure, is that of trees 8 and 9 and misses the 595 +/- 50 ps target;
axi_clk_out, at 437.5 ps, misses its window of 375 to 425 ps.

The stage's electrical report after the tree names the nets that
functional mode holds constant as its worst: the test_mode port's buffer on
the west edge drove the test clock multiplexer's select beside the PLL,
some 300 um away, unrepeated (1,342.7 ps at SS), and a scan enable leaf
beside the PLL-control registers reached the lock gate, which the tree had
moved to the root (1,023.7 ps). The stage's repair runs with both ports at
their functional values and leaves such nets alone. Further down the list:
the reference clock's wire from its pin beside the PLL to the root buffer
of its tree at the west end (768.2 ps at that buffer's input) and the
core tree's root net to the divider gate's buffer (679.2 ps); these are
clock nets, which the repair leaves alone too, and stay as they are.

Global route
------------

The route stage as committed at 07d85f5, with a repair of the constant nets
added (``repair_constant_nets``, ``flow/counter_engine/route.tcl``: 38 slew
violations, 8 cells resized, 12 buffers in 30 nets), ran
``make BLOCK=counter_engine THREADS=8 groute``. Its global router was in
its 34th extra iteration after 33 minutes, each iteration slower than the
last, and was stopped. A trial of the same stage beside it
(``env BLOCK=counter_engine THREADS=4 ROUTE_TRIAL=1 ROUTE_GLOBAL_REPAIR=0
ROUTE_GLOBAL_HOLD=0 openroad -no_init -exit flow/lib/route.tcl`` in a folder
of its own with the same flow files and tree database) showed the cause:
all 212 congested gcells belong to two nets, ``_08311_`` and ``_08384_``,
routed across the PLL at y = 404 and 409 um through gcells of no capacity.

Each of them is the output of a PCS response register west of the PLL
(x = 228 to 229 um, y = 400 um) that drives its scan successor beside it
and its port's inverter east of the PLL (x = 305.8 um), beside the port. A
detour round the PLL starts in the strip between the upper left slice and
the PLL, whose top the PCS request pins fill (the 256 pins of pcs_req_data,
two credits, two valids and pll_ref_clk, 261 pins on M5 over x = 225 to
240 um), and which stood at 85 to 115% of its tracks on the congestion map
from the top edge down to about the PLL's lower edge. Five such register nets cross over the PLL, and 14 port nets
whose inverters stand west of the PLL beside their registers; the port
nets found their way round.

Two changes to the route stage, both before the global route:

- A port buffer of the tree stage that a hold buffer now separates from
  its port is taken out again, since the port then meets that hold buffer
  (``remove_shadowed_port_buffers``, 30 buffers, 28 of them in the strip's
  top rows under the request pins). A trial with this alone left the same
  two nets over the PLL.
- A port's inverter on the far side of the PLL from its register moves
  beside the register (``move_port_drivers_to_registers``, 5 inverters:
  ``_31849_``, ``_31843_``, ``_32055_``, ``_31922_``, ``_31536_``), so that
  the register's net stays local and the port's net takes the detour, as
  the 14 other port nets did.

With both (commit 2aff61e), the trial ended with no overflow:

::

   30 input port buffers behind a hold buffer taken out
   5 port drivers moved beside their registers across the PLL
   trial route: non-default rules taken off 296 clock nets
   congestion map: 533824 guides, 199 + 4 of 11020 tiles at or over their tracks
   Total  13018525  2859288  21.96%  0 / 0 / 0
   global_route: cells 55836, sequential 11877, SLVT 600 (1.1%)
   global_route: SS setup worst -103.0 ps, total -2170.6 ps; hold worst -9.2 ps, total -12.9 ps
   global_route: FF setup worst 184.9 ps, total 0.0 ps; hold worst -40.4 ps, total -215.0 ps

The full stage at the same commit, with the tree's non-default rules on its
clock nets, was in its 18th extra iteration after 16 minutes and was
stopped; its log is kept outside the repository. The detailed route
therefore starts from the trial's global routes, which were copied into
tree 10's build folder with the trial's log and congestion map: the
global routes have no overflow, and the 296 clock nets are routed with the
default width and spacing. The congestion map (``doc/images/
engine_congestion.png`` from this run) keeps the lower bay at 85 to 115% of
its tracks on its fullest layer, as on tree 8; the map does not take the
macro and strap blockages off.

Detailed route
--------------

``make BLOCK=counter_engine THREADS=12 ROUTE_DETAIL_ITERATIONS_counter_engine=1
ROUTE_TRIAL_counter_engine=0 route``, two iterations, on the trial's global
routes (77 minutes, peak 36.3 GB):

::

   iteration 0: 20,485 violations, 32 minutes (tree 8: 25,855 in 45)
   iteration 1: 3,406 violations, 39 minutes (tree 8: 5,139 in 65)
   detailed route: 4080 markers (tree 8: 5,714)
   total wire length 1,651,714 um (tree 8: 1,612,873 um)

.. list-table:: Markers after the second iteration
   :header-rows: 1

   * - Rule
     - Markers
   * - Lef58EolKeepOut
     - 1,923
   * - Recheck
     - 674
   * - Metal Spacing
     - 496
   * - Lef58SpacingEndOfLine
     - 495
   * - Short
     - 266 (tree 8: 423)
   * - Lef58CutSpacingTable
     - 219
   * - Cut Short
     - 7

Most markers lie in the lower bay (x = 200 to 350 um, y = 0 to 200 um;
3,324 of 4,080); 127 lie in the strip west of the
PLL under the PCS request pins. The route stops after two iterations, as
on tree 8, since a full route of five iterations takes longer than a
session beside the finish and sign-off.

Finish and ECO round
--------------------

``make BLOCK=counter_engine THREADS=12 ROUTE_DETAIL_ITERATIONS_counter_engine=1
ROUTE_TRIAL_counter_engine=0 eco`` (finish 24 minutes, ECO round
10 minutes):

::

   final: SS setup worst -109.2 ps, total -6526.0 ps; hold worst -29.6 ps, total -63.4 ps
   final: FF setup worst 211.6 ps, total 0.0 ps; hold worst -22.9 ps, total -133.0 ps
   final: SS core_clk insertion mean 846.4 ps, 47.3 to 941.6 ps; port registers (620) within 102.3 ps of the mean
   final: FF core_clk insertion mean 557.1 ps, 47.5 to 616.9 ps; port registers (620) within 63.9 ps of the mean
   final: clock pin slew at most 72.3 ps at the slowest corner
   eco: 43 hold swaps
   eco: SS setup worst -109.2 ps, total -6526.6 ps; hold worst 2.9 ps, total 0.0 ps
   eco: FF setup worst 211.6 ps, total 0.0 ps; hold worst -5.2 ps, total -13.5 ps

On the extracted wires setup at SS is -109.2 ps (tree 8: -114.8 ps). The
twenty worst paths all run from the merge's select flops to the lane
registers, ``select1[36]`` to ``merge_lane1[0]`` the worst: each select
flop now stands beside its entries, and the AND-OR of the 64 entries
crosses the bay to the lane registers at its top on congested, detoured
wires (placed, the same paths had +2.1 ps). One other path misses:
``pcs_ready`` to ``s_axi_rdata[1]``, -33.9 ps. Hold at SS is met after the
ECO round; at FF -5.2 ps is left (13.5 ps in all, at most four endpoints under the 3 ps margin) that no swap mended. The
port registers' spread grows from 59.3 ps after the tree to 102.3 ps at SS
on the routed clock nets, which carry no non-default rule on this run.

Sign-off
--------

``signoff run signoff/counter_engine.toml -j 10 --record --out
build/signoff/counter_engine``, the whole run with the drc group, on
``7_eco`` and the slice's ``9_eco`` GDS, views and sign-off, with the
configuration and pending list of commit 2aff61e (101
minutes):

::

   SIGNOFF FAIL counter_engine (not signed off): 18 passed; failed: gatesim, equiv, rtl, levels, record;
     open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   FAIL  equiv    6 of 7: nothing fails under the pending row counter_engine:equiv: remove the row
   FAIL  rtl      6 of 7: nothing fails under the pending row counter_engine:rtl: remove the row
   FAIL  gatesim  22 of 23: nothing fails under the pending row counter_engine:gatesim: remove the row
   FAIL  record   nothing fails under the pending row counter_engine:record: remove the row (17 figures written)
   FAIL  levels   counter_slice: report.json says PASS, but changed since: rtl/counter_engine.v,
                  rtl/engine_order_queue.v, rtl/engine_response_merge.v
   OPEN  routing  3,407 markers in 27 rules, 256 shorts, 0 of 56790 signal nets open
   OPEN  drc      205 markers in 8 rules (M4.S.2 72, V4.S.1-2-3 58, V5.S.1-2-3 34, M4.S.1 16, M5.S.2 12 and 3 more)
   OPEN  lvs      227 shorts: net16942 to pcs_rsp_data[58], VDD to _14654_ to net2292 to net3101 and 225 more
   OPEN  ir       drop/VSS: 2.2233 % (at most 2), 15.6 mV at u_slice0
   OPEN  slack    setup/func/SS: -0.10918 ns, select1[36]$_DFF_P_/QN to merge_lane1[0]$_DFF_P_/D; 199 of 25562 endpoints
                  hold/func/FF: -0.00285 ns, u_order_queue.count[4] to merge_lane0[6]$_DFF_P_/SI; 1 endpoint
                  output_hold/shift/SS: -0.21816 ns, s_axi_bvalid; 39 of 462
   OPEN  clocks   port_skew/func/SS/core_clk: 0.075453 ns (at most 0.048485); 129 of 496 port registers over;
                  slew/func/TT: 67.657 ps (at most 60) on 8 FIFO flops
   OPEN  electrical slew/func/SS: 836 pins over, worst clkbuf_0_pll_ref_clk/A 0.5579 ns; port_buffers: 0 ports meet logic
   PASS  lock, size, design, structure, bench, coverage, placement, crossings, mutants, power, grid, macros,
         parasitics, corners, exceptions, constrained, sdc, goals

``signoff run signoff/counter_engine.toml --only equiv,rtl,gatesim -j 4
--out build/signoff/t10_rtl_groups`` with the pending list of this record's
commit (the three rows removed), beside the end of the whole run:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed

The equivalence groups and the final netlist's gate-level runs pass on
tree 10 in substance: equiv, rtl and gatesim fail only on their pending
rows from tree 8's restitch fault ("nothing fails under the pending row:
remove the row"), and the rows are removed; record fails on its own stale
row in the same way, and the run wrote runs/signoff.csv. The levels group
fails because the slice's whole run (SIGNOFF PASS on its ``9_eco``)
predates the change of three top-level RTL files; the slice's own RTL is
unchanged, and it has not been run again. The chain restitch fix holds.

Project checks
--------------

``make -k THREADS=4 final-checks`` on ``7_eco`` with the slices'
``9_eco``, beside the sign-off run, then ``make clock-arrival`` on its own
(the recipe stops at its failing flat timing):

::

   CHECK PASS counter_engine channels: widest 10.03 um (at most 12, planned 10 and 4 within 0.5)
   CHECK PASS counter_engine PLL keep-out: no standard cell within 8 um of u_pll, hard placement blockage over the keep-out
   CHECK PASS counter_engine scan chains: 184 of 184 chains stitched, longest 297 flops (at most 300), all 11710 scan flops of the level chained, 18 with the scan enable tied low
   CHECK PASS counter_engine SLVT: 600 of 55836 cells (1.1%, at most 25%)
   CHECK PASS all levels (8 x counter_slice and counter_engine) SLVT: 3768 of 244028 cells (1.5%, at most 25%)
   CHECK PASS reset xcheck: no control output unknown over 340 core cycles after the resets
   CHECK PASS bumps: signoff/counter_engine.bumps.toml matches the power grid stage
   CHECK PASS counter_engine scan shift: 184 chains, 54358 flops, longest 297, 602 cycles (build 267 s, simulation 0 s, 286 s in all)
   CHECK PASS scan inputs counter_engine: 184 scan_in bits reach only SI pins (40 flops, SI ignored with SE low, SE from scan_enable or a tie) and scan_in pins of 8 partitions
   CHECK FAIL flat SS func setup: WNS -109.2 ps, TNS -6410.6 ps, 190 endpoints violating; into the slices 37.5 ps, out of them 16.5 ps
   CHECK FAIL flat SS func hold: WNS -30.4 ps, TNS -84.7 ps, 7 endpoints violating; into the slices 72.8 ps, out of them 14.4 ps
   CHECK FAIL flat FF func hold: WNS -41.1 ps, TNS -1531.6 ps, 250 endpoints violating; into the slices 26.0 ps, out of them -33.9 ps
   CHECK FAIL flat SS shift setup: WNS -61.3 ps, TNS -61.3 ps, 1 endpoints violating
   CHECK FAIL flat SS capture hold: WNS -131.9 ps, TNS -837.4 ps, 18 endpoints violating
   CHECK FAIL flat FF capture hold: WNS -129.3 ps, TNS -8561.8 ps, 475 endpoints violating; into the slices -5.8 ps, out of them -33.9 ps
   CHECK FAIL flat timing: 6 of 6 sessions failed
   CHECK FAIL clock arrival SS func insertion at every sink: 446.6 to 856.3 ps, mean 770.1 ps (54437 sinks, 54437 outside), target 545 to 645 ps
   CHECK FAIL clock arrival SS func skew between sinks: 409.7 ps, target at most 100 ps
   CHECK FAIL clock arrival SS func clk_out port: 163.7 ps, target 110 to 130 ps
   CHECK PASS clock arrival SS func axi_clk_out port: 398.7 ps, target 375 to 425 ps
   CHECK FAIL clock arrival SS func port registers of the top: 102.4 ps from the top's mean (612 registers), target within 40 ps of the mean
   CHECK PASS clock arrival SS func port registers of the slices: 20.8 ps from its copy's mean (3176 registers), target within 40 ps of the mean
   CHECK FAIL clock arrival FF func port registers of the top: 63.9 ps from the top's mean (612 registers), target within 40 ps of the mean

The floorplan, scan, SLVT, reset and scan-input checks pass, and every
chain shifts on the final netlist. Flat hold in functional mode misses by
30.4 ps at SS and 41.1 ps at FF (250 endpoints), where sign-off on the
slice's views finds -2.9 ps at FF at one endpoint; the flat session sees
the slices' own wires and the top's clock arrival at each slice copy.
``axi_clk_out`` now lies within its window; the top's port registers
spread further than on tree 8 (102.4 ps against 77.5 ps at SS).
