Top placement 3: merge register stage
=====================================

The first top placement missed setup by 311 ps on the path from the
order-queue head and the FIFO read pointers through the eight-way response
select to the PCS egress, and by 90 ps from the core reset chain to
``s_axi_rdata``. The top RTL of commit 7cc377e changes both.

- The response merge registers its lanes beside the FIFOs, and the heads
  and read pointers are one-hot, so each entry select is one AND gate. The
  uncontended latency grows from 13 to 14 cycles, and the PCS response
  credit loop from 4 to 5 cycles.
- The core reset chain registers its AND and keeps a second copy, which the
  AXI registers and event counters read beside them.
- The event counters take their events from a register, and the ingress
  checks credits at the port.

The placement stage also changed. It repaired setup with scan_enable free,
so the SE pins of the top's 11,600 scan flops took the repair's effort
("Repairing 11664 out of 11664"), with an SE pin as the worst endpoint. It
now holds scan_enable at 0 for setup repair and frees it for hold repair.

Placements of the old and new RTL were first repaired again in a scratch
session with scan_enable held at 0 (SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Point
     - Old RTL WNS (ps)
     - New RTL WNS (ps)
   * - placement stage, enable free
     - -311.4
     - -360.5
   * - setup repair with the enable held at 0
     - -211.1
     - -211.1
   * - same, without the scan port paths
     - -164.4
     - -6.7

The paths left at -211 ps start at the west-edge scan ports and end in
slices 3 and 7, against the 485 ps that func mode gives a scan port.

The bench passes all 11 runs at both levels with the new RTL, at 2.0
updates per cycle and 14 cycles of worst uncontended latency, and coverage
and mutants pass at the top.

The top was then synthesized and placed again with the committed flow, on
the finished slice's views (31,435 cells and 11,667 flops at synthesis):

::

   placed: cells 36105, sequential 11749, SLVT 1368 (3.8%)
   placed: SS setup worst -719.5 ps, total -46116.6 ps; hold worst 25.7 ps
   placed: FF setup worst -250.1 ps, total -14572.5 ps; hold worst 10.0 ps

Every path that misses at SS starts or ends at a scan port. The worst run
from the scan outputs of slices 3 and 7, at the east end, to the scan_out
ports on the west edge (-719.5 ps), and from the scan_in ports to the same
slices (-246.3 ps). Both cross the die within the 485 ps that func mode
allows a scan port, and the slice arcs carry the slice's own insertion of
about 300 ps against the top's ideal clocks. In a session of its own on the placed
database, the worst path to a register from anything but a scan port has
+230.7 ps (``pcs_ready`` to ``s_axi_rdata``), and the worst to a PCS or AXI
output +118.2 ps (``pcs_ready``).
TNS fell from -159.3 ns to -46.1 ns against top placement 2, on the same
views. The scan port budget in func mode, or chains that leave the slices
near their own ports, is the next item for the top.
