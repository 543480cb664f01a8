Top clock tree 9
================

Tree 8 (Top clock tree 8 and route) was placed with setup at SS of
-99.7 ps, against the bar of about -48 ps for placed timing. All 14 of its
failing endpoints were ``merge_lane1`` bits, from ``head_select0[3]``,
``[6]`` and ``[7]``. The head registers stand at the top of the lower bay
(y = 192 um), the FIFO entries over its whole height (y = 5 to 190 um) and
the lane registers at its top again (y = 190 um), so a select bit crossed
the bay through eight repeaters to reach its slice's entries, and the AND-OR
result crossed it back: about 500 ps of the path lay in the select's
repeater tree before the first gate of the AND-OR.

This run changes the RTL (design review, row merge-select) and rebuilds the
top from synthesis with the flow, floorplan, grid and slice views of tree 8:

- ``engine_response_merge`` registers its entry selects, one flop for each
  FIFO entry and lane (128), at the edge at which the FIFOs' read pointers
  and the order queue's head registers move, from the values that those
  take. Each select flop then drives its own entry's 117 gates.
- ``engine_order_queue`` gives the next values of its head registers as
  ``head_select0_next`` and ``head_select1_next``.

The cycle behaviour is unchanged: from the first edge on, each select flop
holds what the old decode gave from the registers that it stands for. The
top's bench passes all 15 runs on the changed RTL, coverage is 100% of lines
and branches, and the mutants group passes with the same five survivors as
before (``signoff run --only lock,design,bench`` and
``--only coverage,mutants``).

Flow: ``make BLOCK=counter_engine THREADS=3 place`` in a checkout of its own,
beside the continued detailed route of tree 8.

Synthesis and placement
-----------------------

::

   counter_engine: 33677 cells, 11795 flops, 82 clock gates, 0 SRAMs
   placement region response_bay: 8082 registers named, 22211 cells, 4639 um2 of cells in 21361 um2 (22%)
   11728 scan flops stitched into 40 chains of at most 294
   placed: cells 46164, sequential 11877, SLVT 242 (0.5%)
   placed: utilization 69.6% (154554.0 of 221984.6 um2, macros and taps included)
   placed: SS setup worst 1.0 ps, total 0.0 ps; hold worst 25.6 ps, total 0.0 ps
   placed: FF setup worst 136.6 ps, total 0.0 ps; hold worst 10.0 ps, total 0.0 ps

Placed setup at SS is +1.0 ps, against -99.7 ps on tree 8, with 0.5% SLVT
(6.6% on tree 8). The worst paths now run from the order queue's head
pointer through its 64-entry read to ``head_select0`` and to the merge's
``select1`` flops, at +1.0 to +4.4 ps; the lane paths are no longer among
the twenty worst. Synthesis gave 2,242 more cells than tree 8 (31,435), 128
of them the select flops, and the bay region holds 3,494 more cells: the
region takes each named register's input cone, and the select flops' cones
reach back through the order queue's read to its storage. Placement has
3,304 more cells than tree 8 (42,860).

Tree
----

``make BLOCK=counter_engine THREADS=2 cts`` (74 minutes), with the chain
restitch of the flow before commit b2cbf4b:

::

   40 chains grouped by clock leaf: links between leaves 10168 before, 4160 after; 50 idle buffers removed
   core registers: mean 808.3 ps after 0 pad buffers
   clk_out: 128.5 ps after 1 pad buffers
   axi_clk_out: 437.2 ps after 0 pad buffers
   u_slice0/clk .. u_slice7/clk: 518.1 to 535.0 ps after 7 or 8 pad buffers, target 532.6 ps
   tree_repaired: SS setup worst -241.0 ps, total -19384.8 ps; hold worst -490.4 ps
   cts: cells 56250, sequential 11877, SLVT 598 (1.1%)
   cts: SS setup worst -7.2 ps, total -9.7 ps; hold worst 7.1 ps, total 0.0 ps
   cts: FF setup worst 124.6 ps, total 0.0 ps; hold worst 0.5 ps, total 0.0 ps
   cts: SS core_clk insertion mean 903.0 ps, 45.0 to 928.6 ps; port registers (619) within 104.0 ps of the mean

After the tree and its repairs, setup at SS is -7.2 ps (tree 8: -123.0 ps)
and hold is met at both corners. Hold repair added 5,875 cells (tree 8:
4,752). The insertion and the port registers' spread are those of tree 8
(903.0 ps against 595 +/- 50 ps; 104.0 ps against 40 ps): the tree is the
same.

That tree was built with the chain restitch that broke tree 8's function
(Top clock tree 8 and route, section Sign-off), and its global route was
stopped in its 40th extra iteration. The tree stage ran again with the
fixed restitch (``make BLOCK=counter_engine THREADS=4 cts``, 55 minutes):

::

   40 chains grouped by clock leaf: links between leaves 10168 before, 4160 after; 50 idle buffers removed
   cts: cells 56254, sequential 11877, SLVT 598 (1.1%)
   cts: SS setup worst -7.2 ps, total -9.7 ps; hold worst 7.1 ps, total 0.0 ps
   cts: FF setup worst 124.4 ps, total 0.0 ps; hold worst 0.5 ps, total 0.0 ps

The restitch's own check found no input pin whose source had changed
besides the chains, and the figures are those of the first tree but for
four cells.

Global route
------------

``make BLOCK=counter_engine THREADS=4 groute`` on the second tree. The
global router did not clear its overflow: after its 50 extra iterations it
took the non-default rule off 21 of the FIFO entries' gated clock nets
(GRT-0273) and started 50 more, and it was stopped in the 17th of those,
after 34 minutes, with no database written. Tree 8's global route, on the
same floorplan, needed 5 extra iterations and ended without overflow.

The difference lies in the lower bay. The bay's placement region takes
each named register's input cone, and the 128 select flops bring in the
next-value logic of the FIFOs' read pointers and of the order queue's head
registers, which reaches back through the queue's 64-entry read: the
region holds 22,211 cells against 18,717 on tree 8, and placement has
3,304 more cells in all, on top of the 7,488 FIFO storage flops that
already set the bay's routing. The next tree keeps the registered selects
and leaves their input cones out of the region (the order queue and the
take logic at the top of the bay, as on tree 8), so that only the select
flops themselves stand beside the entries.

Tree 9 therefore has placement and tree figures only; it has not been
routed.

Placement trials: the select flops with and without their cones
---------------------------------------------------------------

Two placement trials on tree 9's power-grid database, each judged at global
route with three congestion iterations (``BLOCK=counter_engine THREADS=7
TRIAL_DENSITY=0.30 TRIAL_PAD=1 TRIAL_REGIONS=1 openroad -no_init -exit
flow/lib/placement_trial.tcl``, side by side), the first with the bay's
region as tree 9 built it, the second with the select flops in the region
without their input cones (``flow/lib/regions.tcl``, bare patterns) and the
merge's credit registers left out:

.. list-table::
   :header-rows: 1

   * - Trial
     - Region
     - Congestion map, tiles at or over their tracks
     - Router's overflow
   * - cones (tree 9)
     - 8,082 registers, 22,211 cells
     - 111 + 13
     - 10,158 (M2 106), ended with congestion (GRT-0115)
   * - bare
     - 8,074 registers, 20,646 cells
     - 10 + 0
     - 0

The select flops' cones are what crowded tree 9's bay. The flow now places
them bare (``flow/counter_engine/regions.tcl``), which changes the stages
from global placement on; the next tree starts there.

Tree 10 placement
-----------------

``make BLOCK=counter_engine THREADS=8 place`` with the committed flow of
commit 3932f5f (select flops bare in the bay's region), from tree 9's
synthesis, floorplan and grid, whose stamps matched:

::

   placement region response_bay: 8074 registers named, 20646 cells, 4494 um2 of cells in 21361 um2 (21%)
   placed: cells 46261, sequential 11877, SLVT 368 (0.8%)
   placed: SS setup worst 2.1 ps, total 0.0 ps; hold worst 25.7 ps, total 0.0 ps
   placed: FF setup worst 159.8 ps, total 0.0 ps; hold worst 9.7 ps, total 0.0 ps

Placed setup at SS is +2.1 ps with the select flops' cones outside the
region (tree 9: +1.0 ps). The tree, global and detailed route of tree 10
have not run.
