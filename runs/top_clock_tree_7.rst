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
