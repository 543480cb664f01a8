Top ECO round 2 on tree 10
==========================

Tree 10's sign-off on ``7_eco`` left four groups open: slack in the test
modes, electrical (slew), clocks (port-register skew and clock-pin slew)
and ir (VSS). Every one of them needs new cells or new metal, which the
first ECO round's flavour swaps cannot give. The second round
(``flow/lib/routed_eco.tcl`` with the hook ``flow/counter_engine/eco2.tcl``)
works on the routed ``7_eco`` and its extracted wires, routes only the
changed nets again, and ends in flavour swaps on the new wires. It reads
the slice's views from the slice's last round (``make final-views``).
``make BLOCK=counter_engine THREADS=8 -o build/counter_engine/eco.log eco2``
at commit 1ae49d4, in tree 10's build folder, for its first three
sessions; ``-o`` keeps the first round's database (see Reproduction). The
route left one marker, and the rest ran by hand with the script of the
commit that adds this record (section Markers).

Slice views from the last round
-------------------------------

The top's stages were built on the slice's views from its ``6_final``, and
its sign-off read them too, while the GDS that it takes in is the slice's
``9_eco``. The views of ``9_eco`` (``build/counter_slice/final``) differ
little: the responses' clock-to-output at FF is up to 13.2 ps shorter
(``rsp_data[16]``), the scan outputs' up to 74.4 ps longer (the slice's
hold buffers), and the mean insertion at SS is 274.9 ps against 275.7 ps.
On the top's own timer, on ``7_eco``, functional hold at FF stays at
-5.2 ps worst and goes from -9.8 to -12.5 ps total. The round and the
sign-off below read the new views; the views of ``6_final``, which the
top's earlier stages stamp, stay as they are, since a change to them
would build the top again from its floorplan.

Test-mode constraints of the AXI ports
--------------------------------------

test_mode holds the AXI divider gate open, so the AXI registers take every
test clock pulse on their short branch, about 330 ps before the mean of the
test clock's registers. Counted from that mean their outputs missed hold by
217.8 ps. The test SDC now defines the axi clock behind the gate in test
mode as well, and the AXI ports count from its own mean, as in functional
mode; the resets stay on the test clock. The test clock's mean then leaves
the AXI registers out.

The round
---------

The round's sessions run one after the other:

.. list-table::
   :header-rows: 1

   * - Session
     - Work
     - Result
   * - clock
     - a clock buffer in front of the PCS registers that arrive more than
       25 ps before the mean at SS, a round at a time; a copy of each leaf
       buffer whose clock pins slew over 62 ps at SS, taking the far half
       of its loads; a repeater halfway along a clock input's wire where
       its pin is over the slew limit
     - 51 port clock buffers (41, 9 and 1 leaf nets in three rounds), 7
       leaf copies, one repeater (``clkbuf_0_pll_ref_clk/A``); the 496
       PCS registers within 24.7 ps of the mean at SS (75.3 ps before)
       and 17.0 ps at FF
   * - test
     - in shift mode, a delay cell (HB1 to HB4, the smallest that covers
       the miss at FF) in front of every pin whose hold or removal is
       under 3 ps, a round at a time, the axi clock's paths left out
     - 280 delay cells at 274 pins in three rounds
   * - edit
     - in functional mode, delay cells taken out again where setup at the
       pin falls under 5 ps (none), slew repair, the upper grid
       (``flow/counter_engine/upper_grid.tcl``), legalization of the new
       cells, a global route and a detailed route of the changed nets
     - slew repair: 122 violations, 147 buffers in 118 nets, 4 cells
       resized; 490 new or changed cells, 449 nets routed again; detailed
       route 6,514, 273, 156, 4 and 1 markers in five iterations
       (43 minutes, peak 40.4 GB)
   * - markers
     - the nets of the markers left by the route lose their wires and are
       routed again
     - one net (M2 spacing to ``u_slice5``'s edge); 9, 1 and 0 markers
       (42 minutes); no antenna violation; 286 grid V1 cuts taken out
   * - extract
     - the wires of the routed database
     - ``8_eco.spef``
   * - swap
     - setup, slew and hold flavour swaps on the extracted wires
     - 87 setup swaps (setup at SS from -29.8 to +0.3 ps), 14 slew swaps
       (34 pins over the limit left), 25 hold swaps (hold at FF from -16.5
       to -8.4 ps, 6 endpoints under 3 ps left)

The axi clock's paths are left out of the test session's hold repair.
test_mode holds the divider gate's enable at 1, and the kit's Liberty puts
a condition on the enable on the gate's clock arcs, so OpenSTA passes no
edge through the gate and the axi clock reaches the session with no
latency up to it. Its paths then show misses of up to 590.6 ps at SS that
are not there (510 endpoints). Sign-off reads the gate without the
condition and times them.

Upper grid
----------

Sign-off's IR model feeds each slice at the middle of its 35 M6 pins. At
``u_slice0`` that middle lies 4.0 and 6.8 um from the nearest VSS straps of
the top, and the pins alone take 4.75 mV of the 15.6 mV; VDD's nearest
strap there is 1.4 um away (2.0 mV), which is why VSS is the worse rail at
six slices. The spread through M8 and M9 to bumps 54 um apart took about
10 mV. The kit's deck limits M8 and M9 to 2 um (M8.W.5, M9.W.5), so the
straps cannot be widened; the round puts one more 1.6 um strap into each
3.8 um gap between the rails on both layers (87 on M8, 96 on M9), with the
grid's own via arrays at every crossing of one net (3,608 V7 and 10,932 V8
arrays). An own estimate with sign-off's layer resistances, feed points and
instance powers, which matched sign-off's 1.96% and 2.22% on ``7_eco``,
gave 1.40% (VDD) and 1.56% (VSS) after the change; sign-off's figures are
below. The estimate script is not part of the project.

Tried and stopped
-----------------

- A first test session, before the axi clock's paths were left out,
  inserted 1,810 delay cells at 529 pins in six rounds, 255 of which never
  improved, and the edit session took 1,125 of them out again for setup.
  It was stopped.
- A route of the changed nets together with the nets of every cell within
  2 um of a changed one (12,611 nets for 490 cells) ended its first
  detailed-route iteration at 58,497 markers after 28 minutes and 41.5 GB,
  and was stopped. The sessions had then started one another, and the two
  that waited held 7 GB beside the route; they were ended to keep the
  route from running out of memory, and the Makefile now runs the sessions
  one after the other.

Markers
-------

The edit session's route left one M2 spacing marker, between a net and
the edge of ``u_slice5``, after its fifth iteration, and the session
stopped there with its database saved (FLW-0313). The round now routes the
nets of such markers again in a session of its own (markers), and that
session ran on the saved database, followed by the extraction and the
swaps: ``ECO2_PHASE=markers``, then ``extract`` and ``swap``, each
``BLOCK=counter_engine THREADS=8 openroad -no_init -exit
flow/lib/routed_eco.tcl``, with the logs of all six sessions joined into
``eco2.log`` as the Makefile joins them. The router's first iteration
worked over the whole die again, for one net.

Sign-off
--------

``signoff run signoff/counter_engine.toml -j 10 --record`` on ``8_eco``,
with the configuration and pending list of commit 1ae49d4 (58 minutes,
beside the project's final checks):

::

   SIGNOFF FAIL counter_engine (not signed off): 24 passed; failed: macros, ir, clocks; open: slack, electrical
   setup_slack_ns=0.00222 hold_slack_ns=-0.039334 wire_length_um=1.6525e+06 power_mw=333.21

- clocks passes every item: the 496 PCS registers lie within the 48.5 ps
  of the mean at every corner, and no clock pin slews over 60 ps at TT.
  The group fails only on its pending row, which nothing under it fails
  any more; the row is removed.
- ir passes every item: VDD 1.40% (9.77 mV at ``u_slice2``), VSS 1.56%
  (10.9 mV at spine cells near (238, 238)), VDD_PLL 0.45%, against the
  top's 2.0%; the group fails only on its pending row, now removed. With
  the slice's 0.82% the drops add to 2.38% of the 3%.
- macros fails ``lef/counter_slice``: the configuration named the slice's
  LEF from its last round, which differs from the LEF that the top was
  built with in the implant layers' obstructions (12 lines). It now names
  the LEF that the layout was made with, and the round reads the last
  round's Liberty alone. ``signoff run signoff/counter_engine.toml --only
  macros`` on the same ``8_eco`` with the corrected configuration passes
  (11 of 11 items, 6 minutes).
- slack: functional setup is met at every corner (+2.2 ps at SS). Open:
  functional hold at FF -8.4 ps at 4 endpoints, shift links from the
  request buffer into the PCS response registers, whose clock the round
  delays (the swaps left 6 such endpoints under 3 ps on the round's own
  timer); hold in shift and capture mode -39.3 ps at SS (6 endpoints, from
  ``scan_in[159]`` to a FIFO entry's SI), -9.3 ps at FF. Removal at the
  core reset synchronizer (-97.1 ps before) and the AXI ports' output hold
  (-217.8 ps before) are met.
- electrical: 34 pins over the 320 ps slew limit at SS (227 before), 24 at
  TT, 18 at FF; the worst is ``clkbuf_top_951/A`` (460.2 ps), the buffer
  ahead of the AXI divider gate on the root net after the test clock
  multiplexer, a clock net that the round's slew repair leaves alone and
  whose driver is no port, then ``wire11136/A`` (450.9 ps).
- routing, drc (on 467 of 2,332 windows), lvs, equiv, rtl, gatesim (22 of
  22), levels and the rest pass.

The test modes' remaining misses come from the round's own timing in shift
mode. The kit's clock-gate views put a condition on the enables on the
gates' clock arcs, and OpenSTA then passes no edge through a gate whose
enable the mode holds at 1: besides the AXI divider gate, every FIFO gate
in shift mode, whose 7,488 registers the round therefore did not time
(sign-off reads the views without the condition). The FIFO entries behind
``scan_in`` were thus left out of the test session's repair.

The project's checks
--------------------

``make -k final-checks`` on ``8_eco`` with the checks of commit 1ae49d4:
floorplan, scan chains, SLVT and the scan shift and scan input checks pass
at both levels. The top has 56,322 cells (55,836 on ``7_eco``), 1,613 SLVT
(2.9%); all levels 2.0%. The chains shift through (184 at the top, 54,358
flops). Flat timing in the test modes showed the same gate fault: the axi
clock's paths at -510.7 ps and 79,848 unconstrained endpoints in shift
mode. ``scripts/flat_timing.tcl`` now reads each clock-gate view from a
copy without the condition, as sign-off does, and the run again
(``make flat-timing``) gives, with every endpoint constrained:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +2.2
     - -36.4 (5 endpoints)
   * - func FF
     - +156.1
     - -33.2 (493 endpoints, out of the slices)
   * - shift and capture SS
     - +69.3
     - -74.0 (12 endpoints)
   * - shift and capture FF
     - +341.3
     - -57.2 (694 endpoints; -33.2 out of the slices)

On ``7_eco`` functional hold was -31.6 ps at SS and -41.3 ps at FF (294
endpoints). ``make clock-arrival`` gives the sinks at 452.8 to 864.0 ps at
SS (mean 771.3 ps, skew 411.3 ps), ``clk_out`` 163.7 ps, ``axi_clk_out``
404.9 ps, and the top's 612 port registers 102.8 ps (SS) and 64.3 ps (FF)
from the top's mean, as on ``7_eco`` (102.4 and 64.1 ps), while sign-off
finds the 496 PCS port registers within 48.5 ps of their clock's mean.
The flat figure counts the scan ports' registers too, and its worst is a
chain's end in the request buffer (``u_request_buffer.bank0_entries[583]``,
102.8 ps before the mean), which the round left alone. The FIFO entries are now timed in shift mode, and their shift
links from the slices' scan outputs miss as the functional paths out of
the slices do.

Reproduction
------------

Tree 10's build folder holds the first round's ``7_eco`` from commit
35e186a, whose ECO script differs from the committed one in a message
only; a run of the committed script gave the same DEF and netlist
(Top clock tree 10, longer route and flavour swaps). The earlier stages'
stamps there also name the test modes' SDCs, which those stages do not
read, and which this run changed; the Makefile's stamps now name only the
main mode's SDC and the common one. ``-o build/counter_engine/eco.log``
therefore takes the first round as it stands instead of building the top
again from its global placement.

The round's stamp in that folder is that of commit 1ae49d4. The markers
session, and the change that keeps the LEF that the top was built with
(``flow/lib/final_views.tcl``), came after it: the markers, extract and
swap sessions ran with ``flow/lib/routed_eco.tcl`` as committed with this
record, and the swap session still took the slice's last LEF for the GDS
stream, whose pins and metal are the same. ``make`` therefore runs the
round again there; that run has not been made.
