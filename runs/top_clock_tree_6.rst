Top clock tree 6 and route
==========================

Tree 5 (Top clock tree 5 and route) left the lock gate's enable 435.7 ps
short at SS on its extracted wires: ``lock_held`` sat on the padded trunk of
the registers on the PLL output and launched at 896 ps, and its path ran
330 ps across the die from the west edge to the lock gate at the root,
which is clocked at 46 ps. This run changes three things and keeps the rest
of tree 5:

- ``lock_held`` and the AXI divider flop sit beside the lock gate on the PLL
  pin's own net, unpadded; the hold stage ahead of ``lock_held`` hangs on
  the trunk ahead of the pads (``flow/counter_engine/clock.tcl``, doc/plan.rst,
  section Clocking).
- In functional mode ``scan_out`` had the whole period from the mean
  arrival, since the tester samples it only in shift mode; half a period
  left it 204 ps short from the eastern slices on tree 5. Sign-off's sdc
  check requires at least half a period (0.485 ns) as the output delay of
  every port in that mode (CI on commit 6cb04ac failed it), so the SDC was
  restored after this build: the layout of this run was placed and routed
  with the whole period, and sign-off times it with half.
- The top's GDS takes in the slice's own GDS in place of its abstract
  (``flow/lib/macro_gds.tcl``, ``flow/counter_engine/gds.tcl``): with the
  slice as a black box, sign-off's lvs stopped on a cell that differs from
  its library. On the tree-5 layout streamed this way, lvs traced the
  connections and passed 6 of its 7 items; only the 502 shorts of the
  unfinished detailed route stayed.

The SDC change reruns the top from global placement. Flow of the commit
that adds this record: ``make BLOCK=counter_engine THREADS=8 cts``, then
``groute`` at eight threads and ``route`` at ten.

Placement and tree
------------------

::

   placement region response_bay: 7954 registers named, 18717 cells, 4261 um2 of cells in 14227 um2 (30%)
   placed: cells 39652, sequential 11749, SLVT 1628 (4.1%)
   placed: SS setup worst -234.5 ps, total -5898.5 ps; hold worst 26.9 ps, total 0.0 ps
   11 registers on the pll output: 2 beside the lock gate, 9 on a trunk of 4 buffers and 8 of them behind 24 pads
   cts: cells 55719, sequential 11749, SLVT 2473 (4.4%)
   cts: SS setup worst -84.2 ps, total -167.2 ps; hold worst -89.8 ps, total -1011.6 ps
   cts: FF setup worst 193.2 ps, total 0.0 ps; hold worst -39.2 ps, total -6958.2 ps
   cts: SS core_clk insertion mean 853.6 ps, 45.0 to 906.3 ps; port registers (660) within 51.2 ps of the mean
   cts: FF core_clk insertion mean 576.6 ps, 45.0 to 622.0 ps; port registers (660) within 44.6 ps of the mean

The placed setup figure is again that of paths from slices 3 and 7 to the
``scan_out`` ports before their port buffers (-719.5 ps on tree 5 with half
a period), which the tree stage mends. The tree's worst setup path is now
``core_reset_n`` (-84.2 ps), and the lock gate's enable no longer appears
among the misses. The insertion figures take in ``lock_held`` and the
divider at 45 ps, the PLL's own latency; the registers' spread without them
is that of tree 5.

Global route
------------

No overflow (10 minutes 55 s); the congestion map has 372 tiles at their
tracks and 34 over, against 359 and 51 on tree 5.

::

   global_route: cells 55865, sequential 11749, SLVT 2473 (4.4%)
   global_route: SS setup worst -142.0 ps, total -4035.9 ps; hold worst -94.5 ps, total -2123.7 ps
   global_route: FF setup worst 205.1 ps, total 0.0 ps; hold worst -66.5 ps, total -14142.8 ps

Setup at SS on the global routes rose from -464.0 ps (total -11,975 ps) on
tree 5 to -142.0 ps (total -4,036 ps).

A trial of hold and slew repair on the saved global routes of tree 5,
without the incremental router, mended 236 slew misses with 258 buffers in
67 s, but its hold repair had not ended its first pass after 27 minutes
and was stopped; hold is left to the top's ECO round.

Detailed route
--------------

Two iterations on ten threads, as on tree 5 (``ROUTE_DETAIL_ITERATIONS=1``,
123 minutes, beside the slice's third ECO round on four threads; the top's
router peaked at 36.7 GB):

::

   iteration 0: 32,294 violations
   iteration 1: 6,777 violations
   detailed route: 6777 markers

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - end-of-line keep-out
     - 3,388
   * - metal spacing
     - 1,039
   * - end-of-line spacing
     - 818
   * - recheck
     - 607
   * - short
     - 576
   * - cut spacing
     - 326
   * - cut short
     - 22
   * - corner spacing
     - 1

6,075 of the 6,777 markers lie in the lower bay (x from 200 to 300 um,
below y = 200 um), as on tree 5: the relief that the bay needs is not in
this run.

Finish
------

``make BLOCK=counter_engine THREADS=8 finish`` (17 minutes) took 12,387
grid V1 cuts out for V1.S.3, extracted the wires and wrote the GDS, now with
the slice's own GDS in each slice (the SRAMs and the PLL stay black boxes).
On the extracted wires:

::

   final: SS setup worst -157.6 ps, total -15072.8 ps; hold worst -69.3 ps, total -646.4 ps
   final: FF setup worst 181.3 ps, total 0.0 ps; hold worst -59.4 ps, total -7402.5 ps
   final: SS core_clk insertion mean 801.3 ps, 46.9 to 887.7 ps; port registers (660) within 81.0 ps of the mean
   final: FF core_clk insertion mean 534.0 ps, 47.1 to 611.2 ps; port registers (660) within 74.3 ps of the mean
   final: clock pin slew at most 75.5 ps at the slowest corner

The lock gate's enable no longer misses: setup at SS fell from -435.7 ps on
tree 5 to -157.6 ps, and every one of the worst paths now runs from the
FIFO read selects or the order queue's head selects into the merge lanes
across the lower bay. The insertion range starts at 46.9 ps with
``lock_held`` and the divider beside the lock gate.

ECO round
---------

``make BLOCK=counter_engine THREADS=8 eco`` (flow of commit 6cb04ac; its
finish stage ran again first, since the slice's GDS had changed) mended hold
at FF by threshold-flavour swaps on the extracted wires, as the slice's
third round does (``flow/counter_engine/eco.tcl``). A new buffer would need
the detailed route again, which takes as long as the first. The port nets
already carry their ports' names, so nothing was renamed; the wires are
those of ``6_final``.

::

   eco: hold round 1, 321 endpoints under 3.0 ps at FF, 311 cells made slower
   eco: hold round 2, 195 endpoints under 3.0 ps at FF, 1 cells made slower
   eco: hold round 3, 194 endpoints under 3.0 ps at FF, 0 cells made slower
   eco: 312 hold swaps
   eco: SS setup worst -157.6 ps, total -15180.6 ps; hold worst -48.4 ps, total -251.8 ps
   eco: FF setup worst 181.3 ps, total 0.0 ps; hold worst -50.6 ps, total -5163.6 ps

The misses left are shift links between FIFO entries whose path is the
launching flop and RVT hold buffers, which a swap cannot slow further.

Sign-off
--------

``signoff run signoff/counter_engine.toml -j 8 --record --only`` every group
but drc, on ``7_eco`` with the configuration of commit a9a8bc4 (half a
period on ``scan_out``):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, power, parasitics,
       corners, sdc, constrained, exceptions
     - pass
   * - lvs
     - open: the slices are now traced with their own GDS (the cell check
       passes); 421 shorts of the unfinished route remain
   * - slack
     - open: setup at SS -157.6 ps at 257 merge-lane endpoints;
       ``scan_out`` output setup -246.1 ps at SS (116 ports); hold at FF
       -50.6 ps at 198 endpoints; in shift mode the divider's toggle path
       -27.0 ps at SS and ``core_reset_n`` removal -49.1 ps
   * - clocks
     - open: port registers up to 70.8 ps from the mean at SS (9 of 536),
       clock-pin slew 68.3 ps at TT on 4 FIFO flops
   * - electrical
     - open: 1,001 pins over the slew limit at SS, worst 1.131 ns at a
       repeater on a ``scan_in`` wire into the lower bay; one tie output at
       59.9 fF
   * - ir
     - open: VSS 3.81% at ``u_pll`` against 2.0%
   * - levels
     - open: the slice's own run is OPEN (its electrical group)
   * - routing
     - open: 3 of 31 items; the router's markers of the unfinished route

Verdict: SIGNOFF PARTIAL (drc left out), 21 groups pass; open: routing,
ir, lvs, slack, clocks, electrical, levels.

The slice's sign-off on its ``9_eco`` (rebuilt without the split) with the
configuration of commit 6cb04ac: SIGNOFF OPEN, 26 groups pass, electrical
open as before.

Project checks
--------------

``make THREADS=2 final-checks`` on the top's ``7_eco`` and the slices'
``9_eco``: floorplan, scan chains (184, longest 297), SLVT (slice 1.7%, top
4.4%, all 2.3%, after the fix that reads the slice's final database), reset,
bumps, scan shift (184 of 184 chains, 54,230 flops) and scan inputs pass.
Flat timing fails in all six sessions (func SS setup -267.4 ps out of the
slices to ``scan_out``, func FF setup -117.2 ps from ``lock_synced`` to the
AXI reset synchronizer, func FF hold -50.6 ps at 698 endpoints, shift and
capture setup -27.0 ps at SS on the divider). ``make THREADS=4
clock-arrival``: sinks 444.1 to 842.7 ps at SS (mean 741.6 ps, skew
398.6 ps), ``clk_out`` 169.7 ps, ``axi_clk_out`` 396.2 ps, the top's port
registers within 80.9 ps of its mean.

Levels, after the slice's passing run
-------------------------------------

Once the slice's whole run on its split ``9_eco`` passed (Slice ECO round
3, Split after a whole global route), ``signoff run
signoff/counter_engine.toml --only levels`` on this ``7_eco`` failed only on
its pending row, which nothing failed under any more; with the row removed
(configuration of the commit that adds this section) the group passes:

::

   PASS  levels       1 of 1 items passed, 12 s

The top's GDS of this run still holds the slice's ``9_eco`` from before the
split.
