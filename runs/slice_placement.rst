Slice placement timing
======================

The first placements of the full-size slice met timing on an early RTL and
then missed it once the RTL grew its final error handling.

::

   SS setup worst -68.1 ps, total -27211.7 ps; hold worst 34.1 ps, total 0.0 ps

The two failing path groups were the correction stage
(``correct_word`` to syndrome to ``add_base_uncorrectable``) and the add
loop (``add_forward`` through the saturating adder into the hazard-table
sums). ABC had mapped most gates to RVT.

Two changes followed. In the RTL, the entry sum and the corrected read data
are merged into one registered operand in the correction stage, and the
distance-1 result is loaded into that register on the same edge as the
writeback, so the add stage no longer selects between sources. In the flow,
synthesis maps to LVT alone, leaving repair to swap cells where slack
allows. A delay target of 800 ps in place of the period was tried at global
placement and made it worse (-171 ps), so it was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - SLVT
   * - placement 2
     - -68.1
     - -27,212
     - +34.1 / +9.7
     - 1.8%
   * - placement 3
     - +0.9
     - 0
     - +31.3 / +9.8
     - 0.1%

The worst paths of placement 3 run from ``add_operand`` into the hazard
table sums. One slew violation remains (352 ps against 320 ps on a hazard
sum register output). FF hold has 9.8 ps, close to the 10 ps repair margin.
The clock tree, routing and extracted timing were not run in this record.
