Rebuild with the AXI reset mend
===============================

The AXI reset chain now follows axi_reset_n alone (commit 372a6f7), so the
top's netlist changes and its layout has to be built again. The build
folder was empty, so both levels were built from synthesis in one folder:
``make BLOCK=counter_slice THREADS=8 abstract``, then
``make BLOCK=counter_slice THREADS=4 eco3`` beside
``make BLOCK=counter_engine THREADS=8 eco``. The slice's RTL did not change.

Slice to its views
------------------

The slice's stages from synthesis to its views ran in 53 minutes with the
flow of commit c10401e, 39 of them in the detailed route (five iterations:
8,277, 914, 514, 5 and 0 markers). Every figure up to global route equals
the earlier build's (run "slice rebuild"):

::

   placed: SS setup worst 0.9 ps, total 0.0 ps; hold worst 31.3 ps, total 0.0 ps
   cts: SS setup worst 1.1 ps, total 0.0 ps; hold worst 20.7 ps, total 0.0 ps
   global_repaired: SS setup worst -14.8 ps, total -559.5 ps; hold worst 15.6 ps, total 0.0 ps
   global_repaired: FF setup worst 197.3 ps, total 0.0 ps; hold worst -0.5 ps, total -0.5 ps
   final: SS setup worst 1.0 ps, total 0.0 ps; hold worst 7.5 ps, total 0.0 ps
   final: FF setup worst 196.9 ps, total 0.0 ps; hold worst -0.5 ps, total -0.5 ps
   final: SS core_clk insertion mean 307.1 ps, 285.7 to 324.3 ps; port registers (397) within 16.5 ps of the mean

Slice ECO rounds
----------------

The slice's signed-off layout had gone through its first ECO round before
the finish stage took grid V1 cuts out, and its rounds had never run from
an empty build. Here the first round found nothing to change (no scan
output without a buffer, no repair), and its router still stopped on a pin
of an untouched flop:

::

   [INFO FLW-0141] eco: 0 scan output buffers
   [INFO FLW-0142] eco: 0 nets to route again
   [ERROR DRT-1231] Pin request_lane1\[42\]$_DFF_P_/SE does not have access point

The second round stopped on the same pin after its repair. A detailed
route of one iteration on the routed ``5_route``, before the finish stage
touched the grid, stopped there too, so the grid's cuts are not the cause.
Pin access alone, on ``5_1_grt`` and on ``7_eco``, gives that pin one
access point. With the wire of its net (``net3792``, a scan enable leaf of
38 pins) taken off, the same route passed the point where it had stopped
and went on past 20% of its first iteration without the error; it was
then stopped to spare memory for the top's detailed route. SDFHx1 draws its
scan enable pin on M2 across the cell.

A first round that changes no net now keeps the finished wires and runs
no router. With the wires of every scan enable net taken off as well
(commit c6d9d3d), the second round passed that pin and stopped in its
second iteration on another untouched flop, after 45 minutes:

::

   [INFO DRT-0199]   Number of violations = 11278.
   [INFO DRT-0199]   Number of violations = 781.
   [ERROR DRT-1231] Pin u_response_queue.entries\[626\]$_DFF_P_/SI does not have access point

The route stage, which routes from guides alone, never lost a pin. The
second and third rounds now take the wires off every signal net but the
clock nets and route them anew on their guides
(``flow/lib/signal_wires.tcl``, commit 476f2cc): 16,224 nets in the second
round. Clock nets keep their wires, since routing them again moved a leaf's
arrival by 14 ps in an earlier third round (run "slice ECO round 3").

Top to its first ECO round
--------------------------

The top's stages ran with the flow and RTL of commit c10401e on the
slice's views of ``6_final`` above:

::

   counter_engine: 33659 cells, 11795 flops, 82 clock gates, 0 SRAMs
   placed: SS setup worst 1.5 ps, total 0.0 ps; hold worst 25.7 ps, total 0.0 ps
   cts: SS setup worst 0.9 ps, total 0.0 ps; hold worst 12.5 ps, total 0.0 ps
   cts: FF setup worst 188.0 ps, total 0.0 ps; hold worst 4.0 ps, total 0.0 ps
   cts: SS core_clk insertion mean 903.9 ps, 45.0 to 937.8 ps; port registers (618) within 73.6 ps of the mean
   congestion map: 541283 guides, 201 + 5 of 11020 tiles at or over their tracks
   global_route: SS setup worst -77.0 ps, total -1380.0 ps; hold worst -36.0 ps, total -71.8 ps
   global_route: FF setup worst 210.1 ps, total 0.0 ps; hold worst -79.4 ps, total -208.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 10 (commit 482a4f9)
     - This build
   * - setup at SS after the tree
     - -4.9 ps
     - +0.9 ps
   * - hold at FF after the tree
     - +5.2 ps
     - +4.0 ps
   * - port registers from the mean at SS, after the tree
     - 59.3 ps
     - 73.6 ps
   * - congestion map, tiles at and over their tracks
     - 199 and 4
     - 201 and 5
   * - setup at SS and hold at FF on global routes
     - -103.0 ps, -40.4 ps
     - -77.0 ps, -79.4 ps
   * - detailed route, markers after the first iteration
     - 24,978 (47 minutes, 12 threads)
     - 25,937 (28 minutes, 8 threads)

Stage times at eight threads: synthesis 42 s, floorplan 23 s, grid 266 s,
global placement 299 s, placement 442 s, tree 1,948 s, global route 381 s.

The route left 5 markers after its cap of five iterations (25,937, 4,269,
2,567, 42, 5; 78 minutes at eight threads, peak 34.9 GB). The finish stage
then stopped, since the top's GDS takes in the slice's ``9_eco``, which
did not exist yet:

::

   [ERROR FLW-0244] no GDS build/counter_slice/9_eco.gds for counter_slice

``make signoff`` builds the slice to ``9_eco`` before the top, so it does
not meet this; here the top was started early to overlap the two levels.

Checks on the routed top
------------------------

Sign-off groups run on the top's ``5_route`` with the mended RTL, through
a configuration in the build folder that differs from
``signoff/counter_engine.toml`` only in its database (``5_route.odb``, no
GDS) and in the slice's views (those of ``6_final``, since the slice's last
round had not run):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - gatesim
     - pass, 24 of 24 items, the ``relock`` run among them, on the routed
       netlist
   * - crossings
     - pass, 11 of 11 (also on the floorplan's netlist before the route)
   * - equiv, rtl
     - fail on one item each, loops: 540 loops through the scan outputs are
       found only in the final netlist; outputs, 11,797 registers' next
       states, clocks, resets and 2,192 macro inputs are proved equal to
       the synthesized netlist. Tree 10's ``8_eco`` passed both groups with
       the slice's views of its last round, so the item is judged again on
       the final layout
   * - ir, at SS
     - pass: VDD 1.22% (7.67 mV), VSS 1.54% (9.73 mV), VDD_PLL 0.55%, of
       0.63 V, on the grid before the second ECO round's added straps
       (15 minutes)

Not run: the top's finish, both its ECO rounds, its sign-off and
``make final-checks``; the slice's third ECO round and its sign-off, as
far as this record goes.
