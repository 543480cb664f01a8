Top clock tree 8 and route
==========================

Tree 7 (Top clock tree 7 and route) took 9,426 hold buffers after its tree,
7,770 of them on shift links between entries of the response FIFOs and the
request buffer: its chains ran in stripes the height of the die, so nearly
every link joined two gated branches. Its ``scan_out`` ports missed the
half-period output budget of functional mode by up to 830 ps when placed,
and the bound of one period on ``core_reset_n`` came out at -113.9 ps after
the tree, since the input delay counted from the registers' mean arrival
(947.6 ps) and so took that arrival out of the bound. This run changes three
things and rebuilds the top from synthesis, on the same floorplan, grid and
slice views as tree 7:

- The top's 40 chains are cut into tiles of four columns by ten rows, and
  the tree stage groups each chain's flops by clock leaf
  (``scan_tiles`` in ``flow/counter_engine/setup.tcl``,
  ``scan_leaf_grouping`` in ``flow/counter_engine/clock.tcl``). A script on
  tree 7's tree had given 3,232 links between leaves for 99.7 mm of shift
  wire, against 9,937 links and 35.7 mm in stripes (Top clock tree 7 and
  route).
- Each of the 184 scan outputs is driven by an AND of its chain's end and
  ``scan_enable`` and a port buffer, beside its pin
  (``flow/lib/scan_stitch.tcl``). In functional and capture mode, where the
  SDC holds the enable low, no timing path reaches the ports; the flow's
  own timing keeps the gates closed (``free_scan_enable`` in
  ``flow/lib/common.tcl``). The chain tracers of the flow and of
  ``make check-scan`` and ``make check-scan-shift`` pass such a gate only
  where its other input comes from ``scan_enable`` (cases
  ``slice_chain_gate_bad`` and ``scan_shift_gate_bad`` fail, their good
  twins pass).
- ``core_reset_n`` and ``axi_reset_n`` have their input delay at the clock's
  ideal edge in the functional SDC, so that the bound of one core period
  covers the wire and cells from the port.

Flow: ``make BLOCK=counter_engine THREADS=4 groute`` in a checkout of its
own, beside the detailed route of tree 7. The first tree stage stopped with
FLW-0130 (a chain without a scan output): the tree stage's chain tracer
passed eight repeaters at most and did not know the gate, and a tile's last
link to the west edge has more. It now passes the gate and up to 32
repeaters.

Placement
---------

::

   11600 scan flops stitched into 40 chains of at most 290
   184 scan outputs gated by scan_enable
   placed: cells 42860, sequential 11749, SLVT 2809 (6.6%)
   placed: SS setup worst -99.7 ps, total -564.9 ps; hold worst 25.8 ps, total 0.0 ps
   placed: FF setup worst 144.6 ps, total 0.0 ps; hold worst 10.1 ps, total 0.0 ps

Placed setup at SS is -99.7 ps (total -564.9 ps), against -830.1 ps (total
-83,699.5 ps) on tree 7, whose worst paths ran to ``scan_out``. The worst
paths are now the merge's lane 1, from ``head_select0[6]`` to
``merge_lane1``: lane 1 takes a FIFO's second entry when both lanes read one
slice, so its entry select passes ``head_select0`` first, and the select
then crosses the lower bay to the storage and the AND-OR result crosses it
back, through eight repeaters of 35 to 75 ps each.

Tree
----

::

   40 chains grouped by clock leaf: links between leaves 10032 before, 3233 after; 42 idle buffers removed
   tree_repaired: SS setup worst -196.8 ps, total -16053.9 ps; hold worst -436.1 ps, total -99191.4 ps
   tree_repaired: FF setup worst 144.4 ps, total 0.0 ps; hold worst -214.3 ps, total -68699.3 ps
   Found 3640 endpoints with hold violations.
   Inserted 4664 hold buffers.
   cts: cells 51827, sequential 11749, SLVT 4735 (9.1%)
   cts: SS setup worst -123.0 ps, total -3457.3 ps; hold worst 13.6 ps, total 0.0 ps
   cts: FF setup worst 170.5 ps, total 0.0 ps; hold worst 4.9 ps, total 0.0 ps
   cts: SS core_clk insertion mean 882.9 ps, 45.0 to 912.4 ps; port registers (619) within 31.8 ps of the mean
   cts: FF core_clk insertion mean 590.5 ps, 45.0 to 611.7 ps; port registers (619) within 18.9 ps of the mean

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - Tree 7
     - Tree 8
   * - endpoints with hold misses before repair
     - 10,125
     - 3,640
   * - hold buffers
     - 9,426
     - 4,664
   * - cells
     - 56,521
     - 51,827
   * - setup at SS, worst and total (ps)
     - -144.1, -14,567.1
     - -123.0, -3,457.3
   * - hold at SS and FF (ps)
     - -391.6, -193.8
     - +13.6, +4.9

Hold repair ends short of its 8 ps margin (RSZ-0064) but above zero at both
corners, and the 17 shift links
from AXI registers into the event counters that missed by up to 193.8 ps at
FF on tree 7 are gone: in tiles the chains no longer step from the AXI
registers into the event counters. Setup repair after the tree started from
354 endpoints (597 on tree 7); the worst paths left are all in the merge's
lane 1 (-123.0 ps). The tree itself is as on tree 7 (insertion mean 882.9
ps at SS).

Global route
------------

``make BLOCK=counter_engine THREADS=4 groute``:

::

   congestion map: 515558 guides, 72 + 3 of 11020 tiles at or over their tracks
   global_route: cells 51972, sequential 11749, SLVT 4735 (9.1%)
   global_route: SS setup worst -85.0 ps, total -4617.8 ps; hold worst -3.3 ps, total -6.5 ps
   global_route: FF setup worst 176.2 ps, total 0.0 ps; hold worst -61.4 ps, total -339.8 ps

No overflow (M2 26.8%, M3 29.2% of their resources). Setup at SS is -85.0
ps against -168.2 ps on tree 7's global routes, and hold at FF -61.4 ps
(total -339.8 ps) against -206.2 ps (total -13,382.2 ps). The congestion map
has 72 tiles at their tracks and 3 over, against 34 and 1 on tree 7: the
lower bay is mostly at 85 to 115% of the tracks of its fullest layer, with
more tiles over 100% than on tree 7, where the tiled chains add their shift
wire; the hold buffers there are half as many.

Test modes on the global routes. A session of its own read ``5_1_grt.odb``
with the global routes' parasitics and the shift SDC (the capture SDC gave
the same worst paths):

::

   shift SS hold: 2 endpoints under 0, 0 of them SI
     -73.3 u_clock_reset.u_core_reset.u_release.stage[0]$_DFF_PN0_/RESETN
   shift SS setup: 1 endpoints under 0
     -76.4 u_clock_reset.divider$_SDFF_PN0_/D
   shift FF hold: 257 endpoints under 0, 2 of them SI, worst SI -7.9 ps
     -67.1 u_clock_reset.u_core_reset.u_release.stage[0]$_DFF_PN0_/RESETN
     -16.8 request_lane0[38]$_DFF_P_/D
   shift FF setup: 0 endpoints under 0

The shift links meet hold but for two at -7.9 ps at FF; the misses are the
core reset synchronizer's removal from ``core_reset_n`` (-49.1 ps on tree
6), the AXI divider's own toggle on ``core_clk`` (-27.0 ps on tree 6), and
the PCS request inputs' hold against the test clock. None of them is
repaired by the flow, which repairs hold in functional mode only.

Detailed route
--------------

``make BLOCK=counter_engine THREADS=12 ROUTE_DETAIL_ITERATIONS_counter_engine=1
route``, two iterations, started when tree 7's route was stopped in its
fourth iteration:

::

   iteration 0: 31,085 violations
   iteration 1: 5,714 violations
   detailed route: 5714 markers
   counter_engine: detailed_route took 6863 s

The markers by place, layer and kind, counted by a script from the
router's report with the lower bay taken as x from 205 to 325 um below
y = 195 um, and tree 7's report after the same two iterations counted the
same way:

.. list-table::
   :header-rows: 1

   * - After two iterations
     - Tree 7
     - Tree 8
   * - markers
     - 4,459
     - 5,714
   * - in the lower bay
     - 3,840
     - 4,942
   * - on M2, M3
     - 2,427, 1,334
     - 3,091, 1,763
   * - end-of-line keep-out, metal spacing, shorts
     - 2,004, 733, 316
     - 2,673, 1,004, 480

Tree 8 routes worse than tree 7 by about a quarter, and the difference is
in the lower bay, on M2 and M3, where the pins are reached. Its tiled
chains add shift wire in the bay (99.7 mm against 35.7 mm on tree 7's
tree, most of it in the storage), and that outweighs the 4,762 hold buffers
and their pins that the tiles take away. The gated scan outputs and the
reset inputs' bound add no wire there. So the next tree keeps the gates and
the bound, and the chains have to spare both the hold buffers and the
bay's wire: chains in location order within the bay's storage, where a
leaf's flops lie apart, or pin access in the bay eased another way (cell
padding for the storage flops, fewer FIFO entries). The route stopped here
with 5,714 markers.

Route continued in a session of its own
---------------------------------------

``env BLOCK=counter_engine THREADS=12 ROUTE_MORE_ITERATIONS=3 openroad
-no_init -exit flow/lib/detailed_route_more.tcl`` read ``5_route.odb`` and ran
the detailed route again, for three more iterations, on its wires. The
router took the wires as they stood (37 violations at the first tenth,
against 239 in the first session), but its first iteration ripped up and
routed every net again, as a first iteration does, and its second changed
nothing:

::

   iteration 0: 5,990 violations, 57 minutes
   iteration 1: 5,990 violations at every tenth up to 60%, 34 minutes

The session was stopped there, and nothing was written. A session that
goes on from a routed database repeats the first iteration's full pass and
gains nothing after it here, so the flow keeps the stage
(``make route-more``) with no iterations at either level, and tree 8 is
finished from its two-iteration route. The stage's log carries the message
numbers FLW-0139 to FLW-0141 of its first draft, since renumbered to
FLW-0171 to FLW-0173 (FLW-0140 and FLW-0141 belong to the placement
regions).

Finish and ECO round
--------------------

``make BLOCK=counter_engine THREADS=12 ROUTE_DETAIL_ITERATIONS_counter_engine=1
eco``, from the two-iteration ``5_route.odb``, with the stamps of every
earlier stage matching the committed files (finish 23 minutes, ECO round
10 minutes):

::

   final: cells 238944, sequential 11749, SLVT 14212 (5.9%)
   final: SS setup worst -114.8 ps, total -9345.2 ps; hold worst -6.1 ps, total -12.4 ps
   final: FF setup worst 208.7 ps, total 0.0 ps; hold worst -9.5 ps, total -97.0 ps
   final: SS core_clk insertion mean 799.2 ps, 47.2 to 879.5 ps; port registers (619) within 77.4 ps of the mean
   final: FF core_clk insertion mean 524.8 ps, 47.5 to 561.7 ps; port registers (619) within 47.5 ps of the mean
   final: clock pin slew at most 86.8 ps at the slowest corner
   eco: 38 hold swaps
   eco: SS setup worst -114.8 ps, total -9430.0 ps; hold worst -3.5 ps, total -6.3 ps
   eco: FF setup worst 208.7 ps, total 0.0 ps; hold worst 0.0 ps, total 0.0 ps

The cell counts of the stage reports take in fill and decaps; ``7_eco.v``
holds 51,972 cells besides them and the taps, as at global route. On the
extracted wires setup at SS is -114.8 ps (tree 6: -157.6 ps), and hold at
FF, -9.5 ps (total -97.0 ps) before the ECO round (tree 6: -59.4 ps), is met
after 38 threshold-flavour swaps.

Sign-off
--------

``signoff run signoff/counter_engine.toml -j 10 --out
build/signoff/counter_engine``, the whole run with the drc group, on
``7_eco`` and the slice's ``9_eco`` GDS and views, with the configuration,
pending list and RTL of commit 67d4e52 (81 minutes; the drc group took 81
of them, beside the rest):

::

   SIGNOFF FAIL counter_engine (not signed off): 19 passed; failed: gatesim, equiv, rtl, record;
     open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   FAIL  equiv   fail registers: 23 of 11669 registers' next states differ from the synthesised netlist:
                 merge_lane0[101], merge_lane0[20], merge_lane0[84], merge_lane0[89], merge_lane1[20] and 18 more
                 fail macros: 8 of 2192 macro inputs differ from the synthesised netlist: u_slice7/req_lane0[70], ...
   FAIL  gatesim 11 of 22 items passed (every run on the final netlist fails, every run on the synthesized one passes)
   OPEN  routing 4,803 markers in 27 rules, 423 shorts
   OPEN  drc     352 markers in 9 rules (243,103 more in 19 rules that stock blocks break too, not judged)
   OPEN  lvs     361 shorts, 0 of 52923 nets open
   OPEN  ir      drop/VSS: 2.2229 % (at most 2), 15.6 mV at u_slice0
   OPEN  slack   setup/func/SS: -0.11476 ns, head_select0[6]$_DFF_P_/QN to merge_lane1[70]$_DFF_P_/D; 255 of 25306 endpoints
                 hold/func/SS: -0.003702 ns, scan_in[160] to fifo_entries[1391]$_DFF_P_/SI; 2 endpoints
                 output_hold/shift/SS: -0.19279 ns, s_axi_rdata[7]$_SDFFE_PN0P_/QN to s_axi_rdata[7]; 39 of 462
   OPEN  clocks  port_skew/func/SS/core_clk: 0.05356 ns (at most 0.048485); slew/func/TT: 81.64 ps (at most 60)
   OPEN  electrical slew/func/SS: 409 pins over, worst u_clock_reset.u_lock_gate.u_icg/SE 1.054 ns;
                 port_buffers: 11 ports meet logic with no buffer or pad between
   PASS  lock, size, design, structure, bench, coverage, placement, mutants, crossings, parasitics,
         corners, power, grid, macros, exceptions, constrained, sdc, levels, goals

This is the top's first whole sign-off run on a routed database, drc
included. The structure group passes with the gated scan outputs (24
constant outputs and 28 unread inputs listed, as configured).

The equivalence groups and the final netlist's gate-level runs fail, and
the cause is the flow's: after the tree, the chain restitch that groups
each chain by clock leaf moved a chain's last link from the first pin on
its way to the scan output. Where that pin was a repair buffer that also
drove the old last flop's functional loads, the buffer and those loads
moved to the chain's new last flop. On tree 8's placed database,
``wire9138`` is driven by ``request_lane1[78]``; on its tree database by
``request_lane0[77]``, and it drives ``_42568_`` and ``_44601_``, whose
cone writes bit 78 of every request-buffer entry. The fix
(``flow/lib/scan_reorder.tcl``) moves the last link from the first pin
after which the way to the scan output carries the chain alone, and stops
the stage (FLW-0174) if any other input pin's source, traced back through
buffers, has changed: ``make case-scan_reorder_first_tail``, the old choice
on tree 8's placed top, stops with FLW-0174 on seven pins, and
``make case-scan_reorder_dedicated_tail`` passes. Tree 8's layout keeps the
fault; tree 9 is clocked again with the fix (Top clock tree 9).

The record group fails because ``runs/signoff.csv`` holds the figures of an
earlier run and this one was made without ``--record``.

Project checks
--------------

``make -k THREADS=6 final-checks`` on ``7_eco`` with the slices' ``9_eco``
(the recipe stops at its failing flat timing, so ``make clock-arrival`` ran
after it on its own):

::

   CHECK PASS counter_engine channels: widest 10.03 um (at most 12, planned 10 and 4 within 0.5)
   CHECK PASS counter_engine PLL keep-out: no standard cell within 8 um of u_pll, hard placement blockage over the keep-out
   CHECK PASS counter_engine scan chains: 184 of 184 chains stitched, longest 297 flops (at most 300), all 11582 scan flops of the level chained, 18 with the scan enable tied low
   CHECK PASS counter_engine SLVT: 4735 of 51972 cells (9.1%, at most 25%)
   CHECK PASS all levels (8 x counter_slice and counter_engine) SLVT: 7903 of 240164 cells (3.3%, at most 25%)
   CHECK PASS reset xcheck: no control output unknown over 340 core cycles after the resets
   CHECK PASS counter_engine scan shift: 184 chains, 54230 flops, longest 297, 602 cycles (build 246 s, simulation 0 s, 260 s in all)
   CHECK PASS scan inputs counter_engine: 184 scan_in bits reach only SI pins (40 flops, SI ignored with SE low, SE from scan_enable or a tie) and scan_in pins of 8 partitions
   CHECK FAIL flat SS func setup: WNS -114.8 ps, TNS -8775.1 ps, 241 endpoints violating; into the slices 77.4 ps, out of them -57.6 ps
   CHECK FAIL flat SS func hold: WNS -17.0 ps, TNS -33.3 ps, 2 endpoints violating; into the slices 52.1 ps, out of them 83.1 ps
   CHECK FAIL flat FF func hold: WNS -14.6 ps, TNS -31.6 ps, 3 endpoints violating; into the slices 13.7 ps, out of them -4.1 ps
   CHECK FAIL flat FF capture hold: WNS -84.5 ps, TNS -1441.5 ps, 236 endpoints violating; into the slices -9.8 ps, out of them -3.9 ps
   CHECK FAIL flat timing: 6 of 6 sessions failed
   CHECK FAIL clock arrival SS func insertion at every sink: 417.3 to 798.5 ps, mean 742.1 ps (54309 sinks, 54309 outside), target 545 to 645 ps
   CHECK FAIL clock arrival SS func clk_out port: 157.8 ps, target 110 to 130 ps
   CHECK FAIL clock arrival SS func axi_clk_out port: 369.4 ps, target 375 to 425 ps
   CHECK FAIL clock arrival SS func port registers of the top: 77.5 ps from the top's mean (611 registers), target within 40 ps of the mean
   CHECK PASS clock arrival SS func port registers of the slices: 20.8 ps from its copy's mean (3176 registers), target within 40 ps of the mean

The chains shift on the final netlist: the restitch fault moved functional
loads, not links. The floorplan, SLVT, reset and scan-input checks pass as
on tree 6. Flat hold in functional mode misses by 17.0 ps at SS and 14.6 ps
at FF where sign-off, on the slice's views, found 3.7 ps at SS and none at
FF. ``axi_clk_out`` came out 26.8 ps earlier than on tree 6 and misses its
window by 5.6 ps.
