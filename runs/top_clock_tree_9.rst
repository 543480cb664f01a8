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
