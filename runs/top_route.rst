Top trial route
===============

The top from top clock tree 2 was routed with the flow of the commit that
adds this record as a trial (``ROUTE_TRIAL=1``, the Makefile's setting for
the top): global route gives up after two rounds against overflow and detailed route stops after
its first iteration, so that the rest of the pass can be measured on a
dirty layout. The route stage first buffered the 144 input ports that
drove a slice pin straight (then ``repair_design``), moved two clock pins
that stood half outside the die's north edge inside it, and took the
tree's non-default rules off its 168 clock nets.

Global route
------------

The global route overflowed. From the router's final congestion report:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1978908        434239           21.94%             9 /  2 / 17784
    M3             2477366        542842           21.91%             1 / 12 / 21106
    M4             1894267        444495           23.47%             8 /  2 / 8584
    M5             1830578        444389           24.28%             1 /  8 / 9946
    M6             1235765        257519           20.84%             7 /  1 / 6763
    M7             1144031        173202           15.14%             1 /  6 / 3522
    Total         10560915       2296686           21.75%            27 / 31 / 67705

An earlier trial with five rounds against overflow (stopped in detailed
route, see below) ended at 58,196.

The congestion map (``doc/images/engine_congestion.png``, drawn by
``flow/lib/congestion_map.tcl`` from the routing guides, tiles of 8 x 8
gcells, fullest layer) puts nearly all of it where the spine meets the two
bays, and the north bay's upper half:

.. image:: ../doc/images/engine_congestion.png

::

    under 50%      9054 tiles   88.2%
    50 to 70%       384 tiles    3.7%
    70 to 85%       229 tiles    2.2%
    85 to 100%      102 tiles    1.0%
    100 to 115%     117 tiles    1.1%
    over 115%       374 tiles    3.6%

The placement picture of top placement 3 shows why: the top's logic, most
of it the 9,500 flops of the eight response FIFOs (8 x 8 entries of 117
bits) and the request buffer (16 entries of 126 bits),
sits in one block at the centre of the spine and in the north bay, while
the spine's arms and the south bay stay nearly empty. The slices leave the
top only M7 over them, so every bus to a slice runs in the spine.

Two placements were judged at global route on the legalized global
placement, without tree or repair (a scratch script, with the flow's layer
adjustment and three rounds against overflow):

.. list-table::
   :header-rows: 1

   * - Global placement
     - Total overflow
     - Tiles at or over their tracks
   * - density 0.60, as committed
     - 19,657
     - 411 of 10,260
   * - density 0.45, routability-driven
     - 44,455
     - 473 of 10,260

Spreading by the global placer alone made it worse. The tree stage's 675
leaf pads and 6,986 hold buffers, nearly all in the same block, bring the
overflow from 19,657 to 58,196 (five rounds).

Timing on the global routes (SS setup -905.3 ps, total -44.1 ns; FF hold
-117.5 ps) rests on detoured routes and is not a closure figure.

The first detailed route printed DRT-0255 a third of the way through its
first iteration (85,414 violations so far): no path down from M7 to the pin
``pll_ref_clk``, which stood in the 0.5 um slack between the PLL keep-out
and slice 1, half outside the die's edge. It was stopped by hand there. The route stage now
moves pins inside the edge, and the top's clock pins go over the middle of
the keep-out (``flow/counter_engine/route.tcl``; the floorplan script
places them there from now on). That floorplan change set ``make`` to
rebuild the top from its floorplan, so the route and finish stages of this
record were run directly (``ROUTE_TRIAL=1 openroad -exit
flow/lib/route.tcl``, 12 threads) on the database of top clock tree 2.

Detailed route
--------------

The second detailed route (12 threads) reached 40% of its first iteration
after 16 minutes with 91,392 violations (10% after 34 s with 210, 20%
after 8 minutes with 87,356). It reported DRT-0255 for ``clk_out_port`` at
the pin's new place over the keep-out and went on. It was stopped there by
hand, unfinished, to land the pass, so the top has no routed database.

A third run with 8 threads repeated the global route to the same figures
and stood at the same 40% and 91,392 violations after 17 minutes; no
further progress line came in the next 18 minutes, and it too was stopped
by hand to land the pass.
