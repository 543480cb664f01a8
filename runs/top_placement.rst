Top placement on the slice abstract
===================================

The top was synthesized (30,652 cells, 11,418 flops, 82 clock gates),
floorplanned at 491.5 x 431.5 um with 94.8 x 187.7 um slices, 78 um bays
and a 48.1 um spine, given its power grid with VDD_PLL fed at four points of
its own, and placed on the abstract and Liberty of the placed slice.

The first global placement stopped in its constraint check.

::

   [ERROR FLW-0102] check_setup: Warning: There is 1 input port missing
   set_input_delay.; Warning: There are 11434 unconstrained endpoints.

The SDC read before placement does constrain scan_enable (a session that
read it and stitched the chains reported no warning). The input delay was
lost during the virtual repair of timing-driven global placement, after
which every SE pin was unconstrained. The top now places without timing
(``global_timing_driven 0``), and repair after placement restores the
timing work. The slice still places timing-driven.

The placed top misses setup at SS.

::

   placed: SS setup worst -311.4 ps, total -76254.6 ps; hold worst 25.6 ps
   placed: FF setup worst -116.6 ps, total -3572.0 ps; hold worst 10.0 ps

The worst paths run from the order-queue head (``head_slice0``) and the
response FIFO read pointers through the eight-way FIFO select to the PCS
egress register (``pcs_rsp_data``). The FIFOs sit at the spine center and
the egress in the bay below the PLL, so the select and about 200 um of wire
share one cycle. A second group runs from the core reset chain at the clock
root to ``s_axi_rdata`` at the west end of the spine (-89.9 ps), where the
SLVERR decision reads the core reset state across the die within one core
period.

Both are for the RTL. A register stage between the merge and the egress
costs one cycle of the three that the 16-cycle latency leaves (13 cycles
measured), and a copy of the core reset state registered beside the AXI
registers takes the second group off the long wire. Neither change was made
in this run. The picture shows the lower bay empty, so the response FIFOs
can also be placed nearer the egress.
