Second rebuild with the AXI reset mend
======================================

The build folder was empty again, so both levels were built once more
from synthesis with the RTL of commit 372a6f7 and the flow as it stood at
each stage's start (commits 68828de to 9a91b87):
``make BLOCK=counter_slice THREADS=8 abstract``, then
``make BLOCK=counter_slice THREADS=6 eco3`` beside
``make BLOCK=counter_engine THREADS=8 route``, then the top's first ECO
round, ``make final-views`` and the top's second round at ten threads.

Slice to its views
------------------

Synthesis to global route ran in about 5 minutes and the detailed route
in 38 (2,295 s). Placement and tree figures equal those of run "rebuild
with the AXI reset mend"; from the global route on they differ by a few
picoseconds:

::

   placed: SS setup worst 0.9 ps, total 0.0 ps; hold worst 31.3 ps, total 0.0 ps
   cts: SS setup worst 1.1 ps, total 0.0 ps; hold worst 20.7 ps, total 0.0 ps
   global_repaired: SS setup worst -14.5 ps, total -537.8 ps; hold worst 18.3 ps, total 0.0 ps
   global_repaired: FF setup worst 172.5 ps, total 0.0 ps; hold worst -1.9 ps, total -2.1 ps
   final: SS setup worst -0.8 ps, total -1.3 ps; hold worst 8.7 ps, total 0.0 ps
   final: FF setup worst 200.3 ps, total 0.0 ps; hold worst -0.9 ps, total -1.1 ps

Slice ECO rounds
----------------

The first round changed nothing (81 s). The second round took the wires
off all 15,371 signal nets but the clocks (commit 476f2cc) and routed them
on their guides without a pin access stop (DRT-1231), in 60 minutes on six
threads: 8,310, 639, 326, 10 and 0 markers.

The third round read the second's extracted wires:

::

   eco3_start: SS setup worst -3.4 ps, total -8.9 ps; hold worst 16.6 ps, total 0.0 ps
   eco3_start: FF setup worst 201.8 ps, total 0.0 ps; hold worst -10.8 ps, total -10.8 ps
   eco3: 86 pins over the slew limit on 2 nets
   eco3: 13 buffers split the nets

It routed all 22,329 signal nets again (8,433, 886, 630, 6 and 0 markers)
and then stopped in the grid V1 repair:

::

   [ERROR FLW-0151] grid via via1_2_120_18_1_3_36_36_without_0_1 at 50172 49410: every V1 cut is too close to another

The finish stage had already left that rail stack one V1 cut of three,
and the new route put a cut of its own beside it. The repair now takes
such a via out whole (commits 048ca9f and 9a91b87; the first kept it
without a cut, on which sign-off's routing check stopped with DRT-0100).
The round resumed from its saved detailed route (``ECO3_RESUME=1``):

::

   grid V1: 48 cuts taken out, 46 vias rebuilt without some of theirs and 1 taken out whole
   eco3_split: SS setup worst -0.0 ps, total -0.0 ps; hold worst 17.9 ps, total 0.0 ps
   eco3_split: FF setup worst 192.4 ps, total 0.0 ps; hold worst -12.4 ps, total -12.8 ps
   eco3: 13 split buffers, 2 hold swaps (place3440, _27666_)
   eco3: SS setup worst -0.0 ps, total -0.0 ps; hold worst 17.9 ps, total 0.0 ps
   eco3: FF setup worst 192.4 ps, total 0.0 ps; hold worst -6.5 ps, total -6.8 ps

The two hold endpoints left are the SRAM write data of bank 2, behind
cells that are already of the slowest flavour, so swaps cannot mend them.

Slice sign-off
--------------

``signoff run signoff/counter_slice.toml -j 4`` on this ``9_eco``, beside
the top's second round, was killed for memory in its mutants group after
every other group had printed its result. The same run again, once that
round had ended, gave SIGNOFF OPEN: 26 groups pass, slack and electrical
are open on their pending rows (15 minutes):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - fail: setup at SS -0.026 ps at one endpoint
       (``add_operand[46]`` to a hazard-table sum); hold at FF -6.5 ps at
       two endpoints (``u_encoder.data[88]`` to the write data of bank 2's
       SRAM), in every mode
   * - electrical
     - fail: 4 scan input pins over the 320 ps slew limit at SS, the worst
       ``u_intake.entries[455]`` SI at 349.1 ps
   * - ir, at SS
     - pass: VDD 0.83% (5.25 mV), VSS 0.82% (5.16 mV) of 0.63 V, limit 1.0%
   * - routing
     - pass, 5 of 5; in the first run a check process was killed for
       memory (exit -9), and on the first ``9_eco``, with the cutless via,
       the check stopped on that via (DRT-0100)
   * - every other group
     - pass, drc (38 windows), lvs, equiv, gatesim (22 of 22), bench
       (14 of 14), coverage (100% of lines and branches) and mutants (27
       of 30, 17 of 20) among them; 23,545 placed cells, core_clk
       insertion 309.9 ps at SS

Top to its first ECO round
--------------------------

::

   placed: SS setup worst 1.5 ps, total 0.0 ps; hold worst 25.7 ps, total 0.0 ps
   cts: SS setup worst 1.7 ps, total 0.0 ps; hold worst 12.5 ps, total 0.0 ps
   cts: FF setup worst 187.8 ps, total 0.0 ps; hold worst 4.0 ps, total 0.0 ps
   cts: SS core_clk insertion mean 903.9 ps, 45.0 to 936.6 ps; port registers (618) within 73.6 ps of the mean
   congestion map: 540683 guides, 200 + 4 of 11020 tiles at or over their tracks
   global_route: SS setup worst -76.9 ps, total -1458.2 ps; hold worst -35.8 ps, total -71.4 ps
   global_route: FF setup worst 211.2 ps, total 0.0 ps; hold worst -79.2 ps, total -199.8 ps

Stage times at eight threads: tree 1,535 s, global route 231 s, detailed
route 3,682 s (27,172, 4,406, 2,832, 53 and 3 markers after its cap of five
iterations), finish 679 s, first ECO round 364 s.

::

   final: SS setup worst -82.3 ps, total -5632.3 ps; hold worst -30.2 ps, total -79.9 ps
   final: FF setup worst 214.0 ps, total 0.0 ps; hold worst -31.0 ps, total -482.5 ps
   eco: 1409 setup swaps (1408 cells)
   eco: 104 slew swaps, 72 pins over their limit after them
   eco: 115 hold swaps
   eco: SS setup worst -5.6 ps, total -5.6 ps; hold worst 2.9 ps, total 0.0 ps
   eco: FF setup worst 213.4 ps, total 0.0 ps; hold worst -23.0 ps, total -117.3 ps

Top second ECO round
--------------------

The round read the clock-gate views without their enable condition
(commit ddf8525) and repaired functional hold with delay cells as well
(commit 9f0feb8):

::

   eco2: port round 1, 496 PCS registers, the earliest 60.5 ps before the mean at SS, 44 leaf nets to delay
   eco2: 46 port clock buffers, 4 leaf buffers copied for clock-pin slew
   eco2: SS mean arrival 845.4 ps, PCS registers within 23.7 ps of it
   eco2: FF mean arrival 551.7 ps, PCS registers within 12.6 ps of it
   eco2: test hold round 1, 328 pins under 3.0 ps, 328 delay cells, 0 pins left for setup
   eco2: test hold round 2, 68 pins under 3.0 ps, 68 delay cells, 0 pins left for setup
   eco2: test hold round 3, 4 pins under 3.0 ps, 4 delay cells, 0 pins left for setup
   eco2_start: SS setup worst -24.3 ps, total -89.8 ps; hold worst 7.4 ps, total 0.0 ps
   eco2_start: FF setup worst 212.2 ps, total 0.0 ps; hold worst 0.0 ps, total 0.0 ps
   eco2: 400 delay cells before 329 pins, 8 taken out for setup
   eco2: function hold round 1, 0 pins under 3.0 ps, 0 delay cells, 0 pins left for setup
   eco2: 564 new or changed cells, 447 nets to route again, 0 of them beside such a cell

With the views that pass the gates' edges, the test session found the
registers behind the FIFO gates and the axi clock's paths, and put 400
delay cells at 329 pins (280 at 274 pins on tree 10, with those left out).

The edit session's detailed route ended its first three iterations at
6,629, 167 and 83 markers and was then killed for memory in the fourth
(49.0 GB resident, ten threads; tree 10's round peaked at 40.4 GB). The
round did not end, so the top has no ``8_eco`` and no sign-off on the
mended RTL in this run.

Continuous integration
----------------------

``bash .ci/run`` on commit 9a91b87 in a clean clone with an empty build
folder and an empty HOME passed in 1,195 s (19.9 minutes), beside the
slice's sign-off run.
