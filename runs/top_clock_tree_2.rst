Top clock tree 2
================

The tree of the present top RTL, on top placement 3, with the flow of
commit 8e0033a (``make BLOCK=counter_engine THREADS=8 cts``, 1,961 s). The
first build on this placement (the flow of the same commit without the
leaf balancing and the reference buffer) was read and built again.

What the first build showed
---------------------------

A script read every register clock pin of its ``4_cts.odb`` at SS on
placement parasitics, from u_pll/clk_out:

- The arrivals fell in two groups, about 2,100 registers at 425 to 525 ps
  and about 9,500 at 575 to 675 ps. The late ones sit behind the logic's
  clock gates (response FIFO and request buffer entries), three buffer
  levels below an ICG; the early ones hang on the leaves of the main tree.
  Hold repair added 8,097 buffers, and the worst setup path lost about
  165 ps to the skew.
- The PLL's reference pin, joined to its port's net after the tree, was
  driven across the die from the west edge at 430 ps of slew.
- The 11 registers on the PLL output ahead of the lock gate could not be
  padded by measurement: the timer shows no arrival past a load that odb
  adds to the macro's net until the database is read again.

Changes
-------

- ``balance_free_leaves``: each leaf net's free registers get pads up to
  the mean of their domain's gated registers, counted at 25 ps a pad from
  one measurement (675 pads on 110 of 126 leaf nets; core gated mean
  643.4 ps).
- A BUFx16f beside the reference port drives the PLL's reference pin.
- The PLL-output registers hang on a trunk of four BUFx16f from below the
  PLL and 16 BUFx4 pads beside them, a count taken from a reloaded
  database (24 ps a pad, about 200 ps for the trunk and the last pad).
- After the tree, output ports that a register or macro pin drives straight
  get a buffer beside their pin (145), each constant load a tie cell of
  its own (130 ties), then ``repair_design`` (1,302 buffers on 448 nets).

Figures
-------

At SS on placement parasitics, from u_pll/clk_out unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Tree 1
     - Tree 2
   * - register arrivals (script on ``4_cts.odb``)
     - 595 +/- 50 ps
     - 425 to 675 ps, two groups
     - 500 to 675 ps; 1,989 registers at 650 to 675 ps
   * - spread in the stage report
     - at most 100 ps
     - 492.0 to 717.7 ps
     - 617.4 to 713.0 ps
   * - port registers from the mean (stage report, SS / FF)
     - within 40 ps
     - 144.5 / 82.4 ps
     - 39.3 / 26.2 ps
   * - clock-pin slew, worst
     - 60 ps at TT
     - 431 ps (PLL reference pin)
     - 64.5 ps at SS (slice clock pins)
   * - clk_out
     - 120 +/- 10 ps
     - 128.3 ps
     - 128.3 ps
   * - axi_clk_out
     - 400 +/- 25 ps
     - 423.8 ps
     - 423.8 ps
   * - slice clock pins
     - 319.3 ps
     - 312.7 to 337.6 ps
     - 312.7 to 337.6 ps
   * - hold buffers
     -
     - 8,097
     - 6,986
   * - cells after the stage
     -
     - 48,451
     - 48,030
   * - setup SS, worst / total
     - 0
     - -363.0 ps / -20.1 ns
     - -388.2 ps / -20.3 ns
   * - hold SS / FF, worst
     - 0
     - +9.4 / -121.3 ps
     - +12.1 / -108.0 ps

The spread and port-register rows of the stage report count arrivals with
the clock's 45 ps source latency. The worst setup paths of tree 2 run from
the scan inputs of slice 7 across the die, where the input port drove the
slice pin straight (1,480 ps of slew); the route stage now buffers such
ports first. The hold buffers are mostly on shift links between leaves: the
chains are grouped by leaf, and 5,875 links still join two leaves.
