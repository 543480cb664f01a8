Top placement 4: response region
================================

The top trial route overflowed global route by 67,705 gcell tracks where
the spine meets the two bays (Top trial route). The placement picture of
that run shows why. Global placement put nearly all of the top's cells in
one block at the spine center, with the south bay empty and the spine arms
almost empty. The response FIFOs hold 7,488 of the top's 11,749 registers,
and the merge selects two lanes from all 64 FIFO entries, so wirelength
pulls the FIFOs toward the merge and the merge toward the dispatcher and
egress in the bay below the PLL. The top floorplan places the FIFOs and the
merge in the lower bay instead.

Lower target densities were tried first and spread the block into the
spine arms, whose horizontal tracks the through wires already use. The
lower bay as a placement region for the FIFOs, the merge and their input
cones (``flow/counter_engine/regions.tcl``) removed the overflow.

Trials
------

Each trial placed the power-grid database of this commit's floorplan again,
legalized it and ran global route with three rounds against overflow
(``flow/lib/placement_trial.tcl``, 4 threads). None has timing repair, a
clock tree or hold buffers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Density
     - Padding (sites)
     - Region
     - Overflow
     - Wirelength (um)
   * - base
     - 0.60
     - 1
     - none
     - 16,680
     - 1,226,574
   * - spread 1
     - 0.45
     - 1
     - none
     - 38,824
     - 1,324,225
   * - spread 2
     - 0.35
     - 1
     - none
     - 73,373
     - 1,412,353
   * - spread 3
     - 0.30
     - 2
     - none
     - not routed, 5 cells failed legalization
     -
   * - response region
     - 0.60
     - 1
     - lower bay
     - 0
     - 1,226,588
   * - response region, spread
     - 0.45
     - 1
     - lower bay
     - 0
     - 1,292,420

In the spread trials most overflow is on the horizontal layers (M2, M4 and
M6 together 58,449 of 73,373 at 0.35). The trial with the region ends with
no overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1978673        296198           14.97%             0 /  0 /  0
    M3             2477366        515733           20.82%             0 /  0 /  0
    M4             1894267        458968           24.23%             0 /  0 /  0
    M5             1830578        385745           21.07%             0 /  0 /  0
    M6             1235765        230385           18.64%             0 /  0 /  0
    M7             1144031         86600            7.57%             0 /  0 /  0

Its congestion map has 158 tiles of 8 x 8 gcells at their tracks and 10
over them, out of 10,260, most of them in the lower bay. The bay is the
tightest part of the top and has little margin for the tree and the hold
buffers. At a target density of 0.45 the region fills the bay to its south
end, and 98 tiles are at their tracks and 1 over, for 5% more wire. The
placement and tree 3 below kept the flow's 0.60; the region script sets
0.45 for the top since tree 4 (Top clock tree 4 and route).

The spread trials and the first trial with the region were run from a
scratch copy of the script whose steps are those of
``flow/lib/placement_trial.tcl``; the base trial and the spread trial with
the region were run with the committed script.

Placement
---------

The flow's global placement stage then placed the top with the region, and
the placement stage repaired it (``make BLOCK=counter_engine cts``, 8
threads):

::

   placement region response_bay: 7954 registers named, 18717 cells, 4261 um2 of cells in 14227 um2 (30%)
   1 placement regions removed after global placement
   placed: cells 38502, sequential 11749, SLVT 1450 (3.8%)
   placed: SS setup worst -719.5 ps, total -46817.3 ps; hold worst 26.5 ps, total 0.0 ps
   placed: FF setup worst -250.1 ps, total -14572.5 ps; hold worst 10.8 ps, total 0.0 ps

The worst paths are those of top placement 3, from and to the scan ports on
the west edge, and timing is as it was there (-719.5 ps and -46,117 ps).

The placement stage itself is unchanged, and its figures match top
placement 3 because the same paths set them.

Clock tree 3
------------

The tree stage of the same command built the tree on this placement. The
first attempt stopped in legalization after the electrical repair, which
had put one buffer over a slice beyond the default reach of the detailed
placer (DPL-0036 on ``wire9496``). The tree stage and the route stage now
legalize with a reach of 2,000 sites and 800 rows, enough to reach a row
from any point over a slice, and the second attempt ran through:

::

   tree: SS setup worst -637.8 ps, total -109630.5 ps; hold worst -306.9 ps, total -63649.9 ps
   Inserted 3452 buffers in 1040 nets.
   40 chains grouped by clock leaf: links between leaves 10242 before, 6174 after
   Inserted 5364 hold buffers.
   cts: cells 51108, sequential 11749, SLVT 2561 (5.0%)
   cts: SS setup worst -450.1 ps, total -23820.3 ps; hold worst 10.0 ps, total 0.0 ps
   cts: FF setup worst -234.4 ps, total -9011.8 ps; hold worst 6.1 ps, total 0.0 ps
   cts: SS core_clk insertion mean 729.8 ps, 672.1 to 769.7 ps; port registers (660) within 39.7 ps of the mean
   cts: FF core_clk insertion mean 471.9 ps, 435.1 to 498.1 ps; port registers (660) within 26.1 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 2
     - Tree 3
   * - register arrival at SS, mean
     - 643 ps
     - 729.8 ps
   * - register arrival at SS, range
     - 500 to 675 ps
     - 672.1 to 769.7 ps
   * - port registers from the mean, SS / FF
     - 39.3 / 26.2 ps
     - 39.7 / 26.1 ps
   * - hold buffers
     - 6,986
     - 5,364
   * - cells after the tree
     - 48,030
     - 51,108
   * - SS setup, worst
     - -388.2 ps
     - -450.1 ps

The registers now arrive 87 ps later on average, because the FIFOs' gated
branches reach to the south end of the lower bay, and the free leaves are
padded up to them. Every register is now outside the 595 +/- 50 ps window
at the tree stage. The worst setup paths are still those from the scan
inputs on the west edge into the eastern slices (``scan_in[129]``,
-450.1 ps).

Global route after tree 3
-------------------------

The route stage on tree 3 (``make BLOCK=counter_engine route``, 8 threads)
was still working against overflow after 14 of its 50 rounds, at 2 minutes
a round, and was stopped. A scratch global route of the same tree database
with the clock nets' non-default rules taken off, 10 rounds, shows where it
stood:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1979514        506210           25.57%             3 /  1 / 10799
    M3             2477366        827701           33.41%             1 /  7 / 32294
    M4             1894267        463257           24.46%             5 /  2 / 3550
    M5             1830578        560256           30.61%             1 /  6 / 10102
    M6             1235765        204210           16.52%             2 /  1 / 492
    M7             1144031        194369           16.99%             0 /  4 / 3348
    Total wirelength: 1761340 um

The whole lower bay is over its tracks, and the wire grew from 1.23 m
after placement to 1.76 m after the tree. The half-perimeter wire of the
placed and the tree databases, by net kind, shows where it came from:

.. list-table::
   :header-rows: 1

   * - Nets
     - Placed
     - Tree 3
   * - shift links (nets to a scan input)
     - 92 mm, 11,600 nets
     - 211 mm, 11,600 nets
   * - clock
     - 15 mm, 84 nets
     - 58 mm, 2,556 nets
   * - other signals
     - 795 mm, 27,475 nets
     - 992 mm, 36,471 nets

The tree stage groups each chain's flops by clock leaf to spare hold
buffers. In the lower bay the FIFO entries lie interleaved bit by bit, so
a leaf's flops are spread along the chain, and the grouped chain jumps
across the bay from one entry to the next. The top now keeps its chains in
location order (``scan_leaf_grouping`` in ``flow/counter_engine/clock.tcl``)
and places the region at a target density of 0.45, as the spread trial
with the region did.
