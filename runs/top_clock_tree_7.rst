Top clock tree 7 and route
==========================

Tree 6 (Top clock tree 6 and route) stopped its detailed route after two
iterations with 6,777 markers, 6,075 of them in the lower bay, though global
route had ended without overflow. Of the markers in the bay, 3,312 were on
M2, 1,683 on M3 and 631 on M4, and fewer than 300 above: they lie where the
cells' pins are reached, not on the long wires. The bay was 78 um wide and
held the response FIFOs and the merge, 18,717 cells and 4,261 um2, at 30% of
its area. Its VSS drop at ``u_pll`` was 3.81% against the top's 2.0%, and
its layout had been placed with the whole period on ``scan_out`` in
functional mode, which the committed SDC no longer gives. This run changes
three things and rebuilds the top from its floorplan with the committed SDC:

- Both bays are 116 um wide, with 20 um of slack beside the PLL's keep-out
  in place of 1 um (``bay_slack`` in ``flow/counter_engine/setup.tcl``). The
  die grows from 491.454 um to 529.470 um in width.
- Global placement runs at a density of 0.30 in place of 0.45
  (``flow/counter_engine/regions.tcl``), so that the bay's cells spread over
  its new width (see Placement).
- VSS gets four bumps over the PLL, on the PLL grid's outer VSS straps at a
  third and two thirds of their length, as VDD_PLL has
  (``flow/counter_engine/pdn.tcl``). The other bumps keep clear of the
  keep-out, so the PLL's VSS current had run through the ring into the
  core's straps.

Flow: ``make BLOCK=counter_engine THREADS=8 place``, then ``cts``.

Floorplan and grid
------------------

::

   die 529.470 x 431.460 um, slices 94.824 x 187.650 um, bays 116.0 um, spine 48.06 um
   pll at 237.648 382.41, keep-out 229.648 374.41 305.648 427.41
   VDD: 234 source points
   VSS: 214 source points
   VDD_PLL: 4 source points

VSS has 70 bumps at three points each and the four points over the PLL.

Placement
---------

A first placement at the old density of 0.45 kept the bay's cells in a
column 76 um wide, as wide as the old bay, and left 20 um empty on each
side: the density, not the region, sets their spread. Its placed setup at
SS was -830.1 ps (total -45,377.5 ps). At 0.30 they fill the bay:

::

   placement region response_bay: 7954 registers named, 18717 cells, 4261 um2 of cells in 21361 um2 (20%)
   placed: cells 41971, sequential 11749, SLVT 2942 (7.0%)
   placed: utilization 69.3% (153937.0 of 221984.6 um2, macros and taps included)
   placed: SS setup worst -830.1 ps, total -83699.5 ps; hold worst 25.8 ps, total 0.0 ps
   placed: FF setup worst -345.8 ps, total -13613.6 ps; hold worst 10.1 ps, total 0.0 ps

The worst placed paths are again those from slices 3 and 7 to the
``scan_out`` ports before their port buffers (-719.5 ps on tree 5, -830.1
ps here on the wider die), which the tree stage mends in part. The wider
spread nearly doubles the total.

Tree
----

``make BLOCK=counter_engine THREADS=8 cts``:

::

   free leaves: 866 pads on 127 of 143 leaf nets (core gated mean 793.5 ps)
   core registers: mean 788.7 ps after 0 pad buffers
   axi registers: mean 602.9 ps after 0 pad buffers
   clk_out: 128.5 ps after 1 pad buffers
   axi_clk_out: 437.5 ps after 0 pad buffers
   u_slice0/clk: 494.4 ps after 6 pad buffers, target 513.0 ps
   11 registers on the pll output: 2 beside the lock gate, 9 on a trunk of 4 buffers and 8 of them behind 25 pads
   tree_repaired: SS setup worst -384.4 ps, total -69698.7 ps; hold worst -427.0 ps, total -110594.4 ps
   Found 10125 endpoints with hold violations.
   Inserted 9426 hold buffers.
   cts: cells 56521, sequential 11749, SLVT 5699 (10.1%)
   cts: SS setup worst -144.1 ps, total -14567.1 ps; hold worst -391.6 ps, total -9110.6 ps
   cts: FF setup worst 87.1 ps, total 0.0 ps; hold worst -193.8 ps, total -13960.2 ps
   cts: SS core_clk insertion mean 882.9 ps, 45.0 to 912.2 ps; port registers (660) within 23.6 ps of the mean
   cts: FF core_clk insertion mean 590.5 ps, 45.0 to 611.8 ps; port registers (660) within 16.7 ps of the mean

Setup after the tree is 60 ps worse than on tree 6 (-84.2 ps) and hold much
worse (-89.8 ps at SS and -39.2 ps at FF on tree 6). The worst hold paths
are 17 shift links from AXI registers (``s_axi_rdata``, the AXI address
registers and the PLL's holding registers, clocked from the divided clock at
about 440 to 600 ps at SS) into the event counters on ``core_clk`` (about
930 ps), -103.9 to -193.8 ps at FF: the chains run in location order and
cross from one clock to the other without a lockup latch at the west end of
the spine, where the two sets of registers sit together. Next come the
PCS request inputs into ``request_lane0`` and ``request_lane1``, about -57
ps at FF. Hold repair stopped short of its margin (RSZ-0064) with 9,426
buffers.

Where the hold buffers went. A script read ``4_cts.odb`` and followed each
hold buffer to the pins that it drives (``hold*`` cells, loads behind
further hold buffers counted once):

::

   hold buffers 9426
   6065 SI  fifo_entries      (response FIFO storage)
   1705 SI  u_request_buffer  (request buffer storage)
    238 D   fifo_entries
    252 D   request_lane0, request_lane1 (PCS request inputs)
     80 SI  event_counts
    fewer than 65 each on the other registers

So four buffers in five are on shift links inside the two storage arrays,
not on functional paths. Of 400 FIFO shift links with a hold buffer, taken
in name order, all 400 join flops of two different entries (for example
``storage[5]`` to ``storage[0]`` of ``response_fifo[1]``): the entries of a
FIFO lie interleaved bit by bit, so a chain in location order steps from
entry to entry, and each entry has its own clock gate, so each link
crosses between two gated branches. With one buffer those links keep 12
to 21 ps of hold slack at FF. Grouping the chains by clock leaf would keep
the links within a branch, but on tree 3 it took the top's shift wires from
92 to 211 mm and overflowed the lower bay (Top placement 4), so the top
keeps location order. The hold buffers are about a sixth of the top's
cells (56,521 after the tree, against a ceiling of 36,000).

A second script took the 40 top chains of ``4_cts.odb`` as they stand and
regrouped each window of consecutive flops by clock leaf, or by clock gate,
keeping each group's order, to see whether a bounded regrouping keeps the
links inside a branch without the wire of a whole regrouping. The link
lengths are Manhattan distances between the flops:

::

   window      1 (as stitched): chain wire  35.7 mm, links across leaves 9937, across gates 9881
   window     16 by leaf:       chain wire  53.6 mm, links across leaves 8121, across gates 8072
   window     64 by leaf:       chain wire  83.1 mm, links across leaves 7032, across gates 6985
   window     64 by gate:       chain wire 211.1 mm, links across leaves 7120, across gates 4353
   whole chain by leaf:         chain wire 316.6 mm, links across leaves 5392, across gates 5297
   whole chain by gate:         chain wire 410.2 mm, links across leaves 6480, across gates 1880

A chain is a stripe about 13 um wide and the height of the die, and the
tree's leaves are clusters of about 20 flops within 40 um, so a chain meets
each leaf for one or two flops at a time: no grouping halves the links
across leaves without several times the wire. The top therefore keeps its
location order, and the hold buffers on the storage arrays stay.

Global route
------------

``make BLOCK=counter_engine THREADS=8 groute``. Its first run stopped before
routing: the route stage moves the clock pins to the nearest free M7 track
over the keep-out, and in the wider strips the PCS pins had taken every
track within 40 pitches (2.6 um) of that place (FLW-0242). The search now
reaches 30 um (``flow/counter_engine/route.tcl``). Then:

::

   clock pins moved over the PLL keep-out, clear of straps and other pins
   Global routing runtime = 00:03:00
   congestion map: 504311 guides, 34 + 1 of 11020 tiles at or over their tracks
   global_route: SS setup worst -168.2 ps, total -21402.2 ps; hold worst -408.3 ps, total -7151.2 ps
   global_route: FF setup worst 39.7 ps, total 0.0 ps; hold worst -206.2 ps, total -13382.2 ps

No overflow (M2 25%, M3 29% of their resources). The congestion map has 34
tiles at their tracks and 1 over, against 372 and 34 on tree 6. Most of
the lower bay's gcells now use 85 to 100% of the tracks of their fullest
layer, with a few from 100 to 115%; on tree 6 most used 100 to 115%.

Detailed route
--------------

``make BLOCK=counter_engine THREADS=11 route``, capped at five iterations
(``ROUTE_DETAIL_ITERATIONS_counter_engine ?= 4``), beside CI for its first
hour:

::

   iteration 0: 28,559 violations (about 60 minutes)
   iteration 1: 4,459 violations (about 68 minutes)
   iteration 2: 2,947 violations (about 56 minutes)

After iteration 1 there are 4,459 markers against 6,777 on tree 6 after the
same two iterations: 3,807 in the lower bay, 313 in the bay below the PLL,
300 in the spine. By layer: M2 2,427, M3 1,334, M4 299, above M4 fewer than
200. By kind: end-of-line keep-out 2,004, metal spacing 733, recheck 616,
end-of-line spacing 494, short 316, cut spacing 290. The wider bay took a
third of the markers away, but most of those left are still on M2 and M3 in
the lower bay, where the cells' pins are reached: the bay's cells, now at
20% of its area, still crowd the pin-access layers there, which points at
the cells and their pins (flops, clock gates and the merge's AND-OR
cells), not at the long wires. After iteration 2 there are 2,947 markers,
2,644 of them in the lower bay (M2 1,610, M3 839; end-of-line keep-out
1,299, shorts 238).

The route was run again from its global routes at the same eleven threads,
and it repeated the counts of iterations 0 to 2 exactly (28,559, 4,459,
2,947). It was stopped in iteration 3, 60% through with 1,404 violations
counted there, when tree 8 (Top clock tree 8 and route) reached its global
route, so tree 7 has no finished layout and no sign-off run.
