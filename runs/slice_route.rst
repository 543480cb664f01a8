Slice clock tree 2, route and first sign-off
============================================

The slice was rebuilt from synthesis with the flow of commit 81959be. Up to
placement it came out as before (19,932 cells, +0.9 ps at SS). Two changes
went into the tree stage.

- Once the tree stands, each chain's flops are grouped by the leaf net that
  clocks them (``flow/lib/scan_reorder.tcl``), so that most shift links join
  two flops of one leaf. Links between leaves fell from 4,499 to 1,992.
- Hold repair after the tree keeps 8 ps in place of 15 ps. The design is
  timed flat later with a few ps of extra pessimism inside a partition, and
  8 ps covers that.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Hold buffers
   * - tree 1, after repair
     - +4.6
     - 0
     - +31.1 / +11.6
     - 29,006
     - 7,996
   * - tree 2, after repair
     - +1.1
     - 0
     - +20.7 / +6.2
     - 23,338
     - 2,307
   * - global route, after repair
     - -14.7
     - -566
     - +15.6 / -0.4
     - 23,381
     -
   * - final, extracted
     - -1.9
     - -3.8
     - +13.7 / -1.4
     - 23,381
     -

Global route had no overflow (M2 24.2%, M3 42.0%, M4 15.0%, M5 24.5%, M6
0.3%). Detailed routing ended with no marker after 75 minutes on 8 threads.
The final insertion at SS is 311.3 ps (289.0 to 331.4 ps), and the port
registers sit within 19.9 ps of the mean at SS and 15.6 ps at FF. The
final cell count of the stage report includes fill and decap cells and is
not comparable with the others.

Sign-off
--------

The first whole run of ``signoff run signoff/counter_slice.toml`` on the
finished slice left these misses. Every other group passed, or failed only
because its open row in ``signoff/pending`` had nothing left to cover.

::

   fail setup/func/SS: -0.001865 ns, add_operand[47] to u_hazard_table.g_entry[2].sum[79]; 3 of 11213 endpoints miss
   fail hold/func/FF: -0.001366 ns, u_hazard_table.g_entry[4].sum[43] to u_intake.entries[114]/SI; 1 endpoint
   fail slew/func/SS: 45 pins over; worst u_intake.entries[81]$_DFF_P_/SI 0.3998 ns (at most 0.32)
   fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_out[0] ...
   fail rule/V1.S.3: 63 markers ('Min. corner-to-corner spacing between two V1 instances')
   fail gatesim: BENCH FAIL clk_out started 1 reference cycles after pll_reset_n rose, before the PLL lock time

The gate simulation miss came from the testbench. With a random start, a
reset that begins low never falls, and the top's asynchronous lock
synchronizers kept random values, so the clock started at once. The resets
now fall just after time zero, and all 22 gate-level runs pass.

The scan outputs lost their port buffers when the chain stitch joined the
ports to the last flop of each chain. The long shift links between leaf
groups end on scan inputs with up to 400 ps of slew. Both, and the four
timing endpoints, are taken up by an ECO round on the routed database
(``flow/counter_slice/eco.tcl``). The V1 spacing markers are not analyzed.

ECO round
---------

The round (``make slice-eco``) put a BUFx2 at each of the 18 scan outputs,
ran electrical and timing repair, and routed the 21 changed nets again. The
detailed route of the whole die took 87 minutes on 4 threads, since the new
fill beside the old wires gave 600 markers in its first passes, and ended
with none. Sign-off on the ECO database:

.. list-table::
   :header-rows: 1

   * - Item
     - Finished slice
     - After the ECO round
   * - SS setup
     - -1.9 ps, 3 endpoints
     - -0.9 ps, 2 endpoints
   * - FF hold
     - -1.4 ps, 1 endpoint
     - -1.9 ps, 2 endpoints
   * - scan inputs over 320 ps of slew
     - 45, worst 400 ps
     - 17, worst 385 ps
   * - scan outputs without a port buffer
     - 18
     - 0

The repairs ran on placement estimates, since the round estimated the
wires again after reading the extracted SPEF, so they saw neither the slews
nor the endpoints as sign-off does. A second round that repairs on the
extracted wires, and fill placed only where the round moved cells, is the
next step.
