Top clock tree
==============

The top was synthesized, floorplanned and placed again on the views of the
finished slice (before its ECO round), from the top RTL of commit
5226b92, and its tree was built by ``flow/counter_engine/clock.tcl`` in
parts. The slice views give a mean register insertion of 275.7 ps at SS,
so each slice clock pin was given 319.3 ps.

Placement with ideal clocks read -719.5 ps at SS. The slice views now carry
the routed slice's own insertion in every clock-to-output arc while the
top's registers were still ideal, so that figure is not comparable with
the -311.4 ps of the first top placement.

Tree builder
------------

The stock tree stage failed at the top in four ways before it ran:

- A generated clock on an output port stopped the tree builder (CTS-0114).
  The forwarded clocks are now defined only once the tree stands.
- The PLL's reference pin formed a macro cluster of one in the reference
  clock's tree, and a cluster of one crashed the tree builder in
  ``writeClockNetsToDb``. The pin leaves its net while the tree is built,
  and the top's clock gates are clustered four at a time.
- The tree builder's wire repair (``-repair_clock_nets``) left the timing
  graph without the lock gate's pins, and its insertion delay step then
  found no clock path (CTS-0179) and crashed. Both are off at the top.
- Left to their logic, the lock gate and the test clock multiplexer were
  placed at the west edge beside the test clock port, 460 um of wire from
  the PLL's clock pin, and the multiplexer was moved 90 um during the tree.
  They are now placed together below the PLL's pin and held fixed, and the
  lock gate is an ICGx4.

The 18 flops that test_clk never clocks (the reference domain's and the
divider flop on the PLL output) were found by the scan shift simulation in
chain 144. They leave their chains with their scan enable tied low.

Arrivals
--------

The tree builder takes the top's registers and clock gates. A BUFx16f beside
the multiplexer drives the built tree, the divider gate and the slice
trunk, and clk_out leaves ahead of it. Each branch is then padded with
buffers to its target. Figures are at SS from u_pll/clk_out, on placement
parasitics, in the tree stage.

.. list-table::
   :header-rows: 1

   * - Sink
     - Target (ps)
     - Stage figure (ps)
     - Pad buffers
   * - core registers, mean
     - 595 +/- 50
     - 611.2
     - 1
   * - AXI registers, mean
     - 595 +/- 50
     - 597.9
     - 4
   * - clk_out
     - 120 +/- 10
     - 128.4
     - 1
   * - axi_clk_out
     - 400 +/- 25
     - 422.9
     - 4
   * - slice clock pins 2, 3, 6, 7
     - 319.3
     - 315.6 to 316.0
     - 0
   * - slice clock pins 0, 1, 4, 5
     - 319.3
     - 340.8 to 348.7
     - 1

The pads overshoot by up to 29 ps, because a pad is one BUFx4 and the first
one goes in before its step is known. The slice pins of the west half then
sit 29 ps late. The flat clock-arrival script, not this stage, judges the
targets.

The first tree before repair read -722.5 ps setup and -479.8 ps hold at SS.
The hold misses run from the flops on the PLL output, whose clock has no
tree, into core registers at about 600 ps. Those flops need the same
insertion as the rest, which is not done yet.

Not done
--------

The stage's report of the registers on port paths, a path search from
every input and to every output, ran for more than ten minutes at the top
before timing repair, first with 100,000 paths and then with 5,000 paths a
side (``flow/lib/port_registers.tcl``), and the run was stopped there. No
timing repair, routing, extraction or sign-off of the top was reached. The
next run starts from a new placement (placement setup repair in functional
mode, and the response merge register stage), so this tree was not taken
further.
