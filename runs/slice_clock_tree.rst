Slice clock tree and global route
=================================

The tree was built from the slice's clock pin with clock wires estimated on
M5, the SDC read again with the tree in place, and setup and hold repaired
at SS and FF with a 15 ps hold margin.

::

   SS core_clk insertion mean 326.9 ps, 307.6 to 344.4 ps; port registers (254) within 17.4 ps of the mean
   FF core_clk insertion mean 188.2 ps, 174.2 to 201.6 ps; port registers (254) within 13.4 ps of the mean
   clock pin slew at most 49.3 ps at the slowest corner

The tree first put two SRAM clock pins about 100 um apart on one leaf, with
140 ps of slew at SS. A BUFx12 in front of each SRAM clock pin brought it to
about 46 ps.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - tree, before repair
     - -68.1
     - -89,946
     - -35.4 / -32.3
     - 20,997
   * - after repair
     - +4.6
     - 0
     - +31.1 / +11.6
     - 29,006
   * - global route
     - -28.6
     - -16,082
     - +28.2 / +4.8
     - 29,006
   * - setup repair at global route
     - -11.8
     - -634
     - +26.6 / +5.4
     - 29,046

Global route had no overflow (M2 24%, M3 36%, M4 14.7%, M5 10.9%, M6 0.3%
of capacity). The first hold repair stopped at its buffer limit (RSZ-0060),
and with the limit raised it inserted 7,996 hold buffers, almost all on
scan inputs, against a register spread of about 37 ps and the 15 ps margin.
That is the fault of this run: it grows the slice by 40% and the engine far
above its size. Ordering the chains so that each flop's scan input comes
from a flop of nearly the same clock arrival, and a smaller margin on
shift paths, are the next steps.

Setup repair was first run with scan_enable free and chased paths into the
clock gates' SE pins (-178 ps) that do not exist in func mode, so setup is
now repaired with scan_enable held at 0 and only hold repair leaves it free.

Detailed routing was at 204 markers in its fourth iteration when the run
was stopped. No routed database, GDS or extracted timing came from it.
