Top clock tree 5 and route
==========================

Tree 4 (Top clock tree 4 and route) left two causes open, both read on its
global routes in a session of their own on the saved routes:

- 4,513 of the 4,979 hold misses at FF in functional mode were FIFO inputs
  behind the slices' response outputs, up to -190 ps. The slices' clock
  pins were padded to 595 ps less the slice's own insertion, while the
  top's registers came at 738 ps, so the slices launched some 150 ps
  early. On one such path the FIFO flop's clock came at 706 ps on the
  global routes against 555 ps on placement estimates: the tree's long
  nets (the net from the root buffer to the tree builder's root, and a
  branch of 7 leaves across the bay) came out slower on the global routes
  than on the M6 estimate of the tree stage.
- The worst setup paths ran from ``scan_in`` into slices 3 and 7 across
  the die; they are false in functional mode now (``make
  check-scan-inputs``), and the global-route setup of tree 4 read -260.7 ps
  with that SDC, against -864.1 ps.

This run pads the slices and the registers on the PLL output to the
registers' mean as built, estimates the tree on M5 and keeps the rest of
tree 4 (``make BLOCK=counter_engine THREADS=8 route`` from global
placement, flow of the commit that adds this record).

Placement and tree
------------------

::

   placement region response_bay: 7954 registers named, 18717 cells, 4261 um2 of cells in 14227 um2 (30%)
   placed: cells 39661, sequential 11749, SLVT 1731 (4.4%)
   placed: SS setup worst -719.5 ps, total -37499.8 ps; hold worst 26.9 ps, total 0.0 ps
   free leaves: 750 pads on 117 of 133 leaf nets (core gated mean 775.0 ps)
   core registers: mean 769.1 ps after 0 pad buffers
   u_slice0/clk: 486.5 ps after 6 pad buffers, target 493.4 ps     (all eight 478.5 to 495.5 ps)
   11 registers on the pll output: a trunk of 4 buffers and 24 pads
   tree: SS setup worst -681.6 ps, total -47935.3 ps; hold worst -347.5 ps, total -116846.3 ps
   Found 9425 endpoints with hold violations.
   cts: cells 55533, sequential 11749, SLVT 2943 (5.3%)
   cts: SS setup worst -87.2 ps, total -623.9 ps; hold worst -89.0 ps, total -730.8 ps
   cts: FF setup worst 104.4 ps, total 0.0 ps; hold worst -39.0 ps, total -6346.7 ps
   cts: SS core_clk insertion mean 852.8 ps, 809.6 to 905.5 ps; port registers (660) within 51.0 ps of the mean
   cts: FF core_clk insertion mean 576.3 ps, 546.1 to 621.6 ps; port registers (660) within 44.5 ps of the mean

The placed setup figure is that of paths from slices 3 and 7 to the
``scan_out`` ports, which the tree stage's repair mends. The hold buffers
did not fall: of the 11,407 hold buffers in ``4_cts``, 5,487 drive SI pins
of FIFO storage and 1,458 SI pins of the request buffer's entries. With the
chains in location order, neighbours in a chain belong to different
entries, whose gated branches differ by up to 100 ps; the interface between
the slices and the FIFOs took 249. The M5 estimate puts the registers at
852.8 ps on average, against 774.5 ps on the M6 estimate of tree 4.

Global route
------------

No overflow after 11 rounds (11 minutes 45 s); the congestion map has 359
tiles at their tracks and 51 over, against 373 and 51 on tree 4.

::

   global_route: cells 55678, sequential 11749, SLVT 2943 (5.3%)
   global_route: SS setup worst -464.0 ps, total -11975.1 ps; hold worst -91.8 ps, total -2764.7 ps
   global_route: FF setup worst -76.5 ps, total -228.1 ps; hold worst -74.5 ps, total -17564.4 ps

Hold at FF on the global routes fell from -190.4 ps (total -162,936 ps) on
tree 4 to -74.5 ps (total -17,564 ps). In functional mode 878 endpoints
miss: 438 FIFO inputs, 219 request registers behind ``pcs_req_data`` and
179 SI pins of FIFO storage. At SS 328 endpoints miss setup, 158 of them
the merge lanes and 87 the ``scan_out`` ports.

A first run of this tree repaired hold on the global routes
(``ROUTE_GLOBAL_HOLD=1``). The repair updates the global routes after each
buffer, and after 30 minutes it was still in its first pass over 1,813
endpoints, so it was stopped and the top routes without it.

Detailed route
--------------

A first detailed route without an iteration cap was stopped in its first
iteration, since its end could not be foreseen within the session. The
route then ran with ``ROUTE_DETAIL_ITERATIONS=1`` (two iterations, ten
threads, 106 minutes, ``make BLOCK=counter_engine THREADS=10 route``):

::

   iteration 0: 32,258 violations
   iteration 1: 6,581 violations
   detailed route: 6581 markers

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - end-of-line keep-out
     - 3,131
   * - metal spacing
     - 1,031
   * - end-of-line spacing
     - 769
   * - short
     - 697
   * - recheck
     - 554
   * - cut spacing
     - 367
   * - cut short
     - 32

5,928 of the 6,581 markers lie in the lower bay (x from 200 to 300 um,
below y = 200 um), where the congestion map has its tiles over their
tracks.

Finish
------

``make BLOCK=counter_engine THREADS=8 finish`` (13 minutes) took 12,359
grid V1 cuts out for V1.S.3, extracted the wires and wrote the GDS with the
slices, SRAMs and PLL as black boxes. On the extracted wires:

::

   final: SS setup worst -435.7 ps, total -25592.6 ps; hold worst -58.2 ps, total -540.2 ps
   final: FF setup worst -48.6 ps, total -91.7 ps; hold worst -59.1 ps, total -7018.7 ps
   final: SS core_clk insertion mean 793.2 ps, 711.4 to 878.9 ps; port registers (660) within 80.6 ps of the mean
   final: FF core_clk insertion mean 528.3 ps, 473.3 to 606.4 ps; port registers (660) within 75.0 ps of the mean
   final: clock pin slew at most 74.2 ps at the slowest corner

(The cell count of this report, 189,960, takes in the decap fill.)

ECO round and port names
------------------------

The first sign-off run on ``6_final`` found 146 combinational loops and 146
nets with fighting drivers at the top's output ports, its equivalence
check found 11,630 registers whose clocks differed from the synthesized
netlist, and flat timing left 590 loaded nets unannotated. The tree stage
had given each output port that a register or a slice drives a buffer of
its own, and the forwarded clock ports a driver of their own, on new nets,
while the old nets kept the ports' names, so the netlist named two nets
alike. That run was stopped. The top's ECO round
(``flow/counter_engine/eco.tcl``, ``make BLOCK=counter_engine eco``)
renames the 147 port nets after their ports and the old nets ``core_PORT``,
writes ``7_eco`` and extracts its wires again in a session of its own; the
tree stage now names the nets so itself (``flow/lib/cts.tcl``,
``flow/counter_engine/clock.tcl``).

Sign-off and the project's checks
---------------------------------

``signoff run signoff/counter_engine.toml -j 8 --record`` on ``7_eco``
with the slices' ``9_eco`` GDS. A first run on ``6_final`` was stopped
when its structure and equivalence groups showed the port-net names
(above). The groups that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, placement, bench, equiv, grid, crossings, coverage, rtl, gatesim, parasitics, corners, power
     - pass
   * - structure
     - 4 of 6: 24 constant outputs and 28 unread inputs that the interface
       reserves; with them listed under ``[[allow]]``, a run of the group
       alone (``--only structure``) passed 7 of 7
   * - lvs
     - open: ``counter_slice`` not drawn as in its library, so the
       connections were not traced
   * - electrical
     - fail: 1,000 pins over the slew limit at SS, worst 1.569 ns at the
       input of a repair buffer; one tie output over its capacitance limit
   * - slack
     - open: setup at SS -435.7 ps (lock gate enable from ``lock_held``),
       264 endpoints; output setup -204.0 ps (``scan_out``); hold at FF
       -59.1 ps, 314 endpoints
   * - macros
     - fail only on its pending row, which the group no longer needed
   * - ir
     - fail: VSS drops 3.81% (26.6 mV) at ``u_pll``, against 2.0%
   * - exceptions, constrained, sdc, mutants
     - pass
   * - routing
     - open: 3 of 35 items
   * - clocks
     - open: port registers up to 67.4 ps from the mean (limit 48.5 ps),
       clock-pin slew 67.2 ps at TT on four FIFO flops (limit 60 ps)

Flat timing (``make THREADS=3 flat-timing``, both netlists and the nine
SPEF files, 782,879 leaf cells) failed all six sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func SS
     - -435.7 ps, 352 endpoints
     - -19.2 ps, 27 endpoints
   * - func FF
     - -76.3 ps, 8 endpoints
     - -59.1 ps, 693 endpoints
   * - shift SS / FF
     - -435.7 ps, 1 endpoint / +65.8 ps
     - -66.4 ps, 56 endpoints / -78.3 ps, 283 endpoints
   * - capture SS / FF
     - -435.7 ps, 1 endpoint / +65.8 ps
     - -66.1 ps, 71 endpoints / -81.8 ps, 731 endpoints

The shift and capture sessions also fail their constraints item, with
80,012 and 164 unconstrained endpoints.

The project's checks on ``7_eco`` and the slice's ``9_eco``: floorplan,
scan chains (184 chains, longest 297), SLVT share (slice 1.6%, top 5.3%,
all 2.4%), scan inputs (184 bits at the top, 18 in the slice), scan shift
(184 of 184 chains, 54,230 flops, 602 cycles), the four-state reset check
and the feed points pass.

Clock arrival, flat (``make THREADS=2 clock-arrival``): sinks 435.4 to
833.9 ps at SS, mean 738.1 ps, skew 398.5 ps; ``clk_out`` 167.7 ps;
``axi_clk_out`` 387.5 ps, inside its 400 +/- 25 ps; the top's port
registers within 80.7 ps (SS) and 75.1 ps (FF) of its mean, the slices'
within 20.9 and 15.4 ps. ``doc/integration.rst`` quotes them.
