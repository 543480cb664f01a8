Top clock tree 4 and route
==========================

The top was placed again with the response region at a target density of
0.45, and its tree built with the chains kept in location order
(``make BLOCK=counter_engine cts``, then ``route``, 8 threads, flow of the
commit that adds this record's first version).

Placement and tree
------------------

::

   placement region response_bay: 7954 registers named, 18717 cells, 4261 um2 of cells in 14227 um2 (30%)
   placed: cells 39637, sequential 11749, SLVT 1630 (4.1%)
   placed: SS setup worst -719.5 ps, total -47804.1 ps; hold worst 26.9 ps, total 0.0 ps
   tree: SS setup worst -589.8 ps, total -73841.6 ps; hold worst -290.7 ps, total -94609.3 ps
   Found 9694 endpoints with hold violations.
   Unable to repair all hold checks within margin.
   cts: cells 55234, sequential 11749, SLVT 2642 (4.8%)
   cts: SS setup worst -497.5 ps, total -29023.4 ps; hold worst -32.3 ps, total -169.6 ps
   cts: FF setup worst -268.6 ps, total -11470.0 ps; hold worst -17.2 ps, total -2000.4 ps
   cts: SS core_clk insertion mean 774.5 ps, 734.8 to 812.4 ps; port registers (660) within 36.2 ps of the mean
   cts: FF core_clk insertion mean 504.4 ps, 478.0 to 536.2 ps; port registers (660) within 30.9 ps of the mean

A global route of the placed database alone (scratch session, three
rounds) had no overflow and 238 tiles at their tracks and 3 over, against
314 and 15 at a density of 0.60.

Without leaf grouping the shift links stay short, and hold repair takes
many more buffers instead: the stage grew by 10,982 cells, against 5,364
hold buffers on tree 3, and it stopped at its buffer limit with hold
misses of 32.3 ps at SS and 17.2 ps at FF. The half-perimeter wire fell
from 1,262 mm on tree 3 to 1,090 mm:

.. list-table::
   :header-rows: 1

   * - Nets
     - Tree 3
     - Tree 4
   * - shift links (nets to a scan input)
     - 211 mm
     - 76 mm
   * - clock
     - 58 mm
     - 64 mm
   * - other signals
     - 992 mm
     - 950 mm

The registers arrive at 774.5 ps on average at SS, 45 ps later than on
tree 3, and all of them lie outside the 595 +/- 50 ps window at the tree
stage.

Global route
------------

Global route ended without overflow after 10 of its 50 rounds against it,
with the tree's non-default rules on the clock nets:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1978962        519634           26.26%             0 /  0 /  0
    M3             2477366        735139           29.67%             0 /  0 /  0
    M4             1894267        456691           24.11%             0 /  0 /  0
    M5             1830578        418409           22.86%             0 /  0 /  0
    M6             1235765        168255           13.62%             0 /  0 /  0
    M7             1144031        119631           10.46%             0 /  0 /  0
    Total         10560969       2417759           22.89%             0 /  0 /  0

The congestion map (``doc/images/engine_congestion.png``) has the lower bay
at or over its nominal tracks in 421 of 10,260 tiles; the map does not take
the macro and strap blockages off, the router does.

::

   global_route: SS setup worst -865.6 ps, total -57045.3 ps; hold worst -218.7 ps, total -2887.1 ps
   global_route: FF setup worst -607.6 ps, total -17769.7 ps; hold worst -190.5 ps, total -129868.4 ps

Detailed route
--------------

The first route stage on tree 4 went on to setup repair on the global
routes, which stood at its first iteration (466 endpoints, the worst at
``u_slice3/scan_in[1]``) for 15 minutes and was stopped. The top now routes
without that repair (``ROUTE_GLOBAL_REPAIR_counter_engine``), since its
setup misses are the scan port paths.

The second run's detailed route reached 40% of its first iteration with
8,655 violations in 16 minutes (29.5 GB), against 91,392 at the same point
of the trial route, and then stopped:

::

   [ERROR DRT-0255] Maze Route cannot find path of net clk_out_port in worker of routeBox ( 279300 426930 ) ( 283290 431460 ).

The ``clk_out`` pin stood on M7 at x = 282.688 um, 2.9 um above the end of
a VDD strap on M7 (282.608 to 283.152 um, up to y = 428.05 um), between
PCS pins on M5 and M7, so no wire could leave it. The route stage now moves
each of the top's clock pins to the nearest M7 track that no strap and no
other pin uses (``flow/counter_engine/route.tcl``): ``clk_out`` to
x = 285.136 um and ``pll_ref_clk`` to x = 212.304 um, both still over the
keep-out. The third run started from the tree database with that change.

The third run routed the clock pins and passed the point of the second.
Its first detailed-route iteration ended with 26,209 violations after about
40 minutes on 8 threads, most of them in the lower bay (the 50% to 70%
part of the die held 14,929 by the end of that part), and the second
iteration stood at 24,587 violations after 30% of the die. The router then
held 36.6 GB, and with a slice ECO run beside it the machine had 1 GB of
its 47 GB left, so the route was stopped there by hand. The top has no
routed database.

::

    Completing 40% with 8655 violations.      (iteration 0)
    Completing 60% with 14929 violations.     (iteration 0)
    Completing 100% with 26209 violations.    (iteration 0)
    Completing 30% with 24587 violations.     (iteration 1)
