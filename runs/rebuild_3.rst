Third rebuild
=============

The build folder was empty once more, so both levels were built from
synthesis with the RTL of commit c10401e (the AXI reset mend of commit
372a6f7; later RTL commits change comments only) and the flow as it stood
at each stage's start, commits 84881e9 to c6b39f2 and the markers session
of this record's last section:

- ``make BLOCK=counter_slice THREADS=6 abstract``, then
  ``make BLOCK=counter_slice THREADS=6 eco3``;
- ``make BLOCK=counter_engine THREADS=8 eco`` (its first run stopped in
  the finish stage with FLW-0244, since the top's finish takes in the
  slice's ``9_eco.gds``, which only the slice's third round writes; run
  again once that round had ended), then ``make final-views``;
- ``make BLOCK=counter_engine THREADS=8 eco2``, whose markers session
  stopped with FLW-0313 (below); its markers, extract and swap sessions
  were then run one at a time on eight threads as the Makefile runs them
  (``ECO2_PHASE=... openroad -no_init -exit flow/lib/routed_eco.tcl``), and
  their logs joined into ``eco2.log``.

Slice
-----

Synthesis to the tree took about 6 minutes and the detailed route 2,890 s
(8,446, 837, 545, 14, 2, 2 and 0 markers; the last three iterations were
the router's passes in tiles from the guides and around stubborn
markers). Placement, tree and route figures equal those of run "second
rebuild with the AXI reset mend". The first round took 100 s, the second
3,505 s (15,371 signal nets routed anew: 8,310, 639, 326, 10 and 0
markers).

The third round (3,731 s) is the first with the added cells of commit
84881e9:

::

   eco3_start: SS setup worst -3.4 ps, total -8.9 ps; hold worst 16.6 ps, total 0.0 ps
   eco3_start: FF setup worst 201.8 ps, total 0.0 ps; hold worst -10.8 ps, total -10.8 ps
   eco3: 86 pins over the slew limit on 2 nets
   eco3: 13 buffers split the nets
   eco3: 31 pins over 272.0 ps, 15 buffers beside the drivers of 15 nets too small to split
   eco3: 1 pins under 8.0 ps of hold, 1 delay cells, 0 left for setup
   eco3: 2566 nets to route again
   eco3: detailed route left 0 markers
   grid V1: 56 cuts taken out, 55 vias rebuilt without some of theirs and 1 taken out whole, against 80160 cell cuts and 68529 router cuts
   eco3: 0 setup swaps
   eco3: SS setup worst 1.7 ps, total 0.0 ps; hold worst 13.8 ps, total 0.0 ps
   eco3: FF setup worst 203.3 ps, total 0.0 ps; hold worst 2.8 ps, total 0.0 ps

Its route of all 20,603 signal nets ended with 8,434, 907, 628, 13, 2, 2
and 0 markers.

Slice sign-off
--------------

``signoff run signoff/counter_slice.toml -j 4 --out
build/signoff/counter_slice`` on this ``9_eco``: the first run (1,024 s)
failed slack and electrical only on their pending rows, under which
nothing failed any more. With the two rows removed (commit c6b39f2), the
same run gave (906 s)

::

   SIGNOFF PASS counter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - pass: setup at SS +1.7 ps (``add_old_pair[47]`` to a hazard-table
       sum), hold at FF +2.8 ps, at SS +13.8 ps, in every mode
   * - electrical
     - pass: worst slew at SS 315.9 ps (a hazard-table SI pin), at most
       320 ps
   * - ir, at SS
     - pass: 0.83% (5.25 mV) of 0.63 V, limit 1.0%
   * - every other group
     - pass, drc, lvs, routing (0 markers), equiv, rtl, gatesim, bench,
       coverage (100% of lines and branches) and mutants (27 of 30, 17 of
       20) among them; 23,561 placed cells, utilization 54.8%

Top to its first ECO round
--------------------------

Figures equal those of run "second rebuild with the AXI reset mend": the
detailed route took 3,700 s (27,172 to 53, then 3 markers after its cap
of five iterations); ``final`` SS setup -82.3 ps, FF hold -31.0 ps; the
first round (443 s) left SS setup -5.6 ps and FF hold -23.0 ps.

Top second ECO round
--------------------

The clock, test and edit sessions gave the figures of run "top's second
ECO round on the rebuilt top" (46 port clock buffers, 406 delay cells at
330 pins, the upper grid, 569 new or changed cells). The route session
(commit 8385d3b) took the wires off every signal net but the clocks,
53,151 nets, and routed them on a whole global route: 31,110, 2,690,
1,222, 27 and 4 markers in five iterations, 56 minutes on eight threads,
38.2 GB at most. The router's pass in tiles from the guides, which had
stopped this route four times with a length error while the untouched
nets kept their wires, went through. The four markers:

::

   Lef58CutSpacingTable  net16676, net16990                    V4
   Short                 net16653, net16891                    M2
   Metal Spacing         VDD, a FIFO gate's leaf clock net     M3 (twice)

Markers session, first form (commit ad7dfef). It took the wires off all
seven nets of the markers, clock and supply nets included, and routed one
search-and-repair iteration at a time: the nets without wires (rip-up
mode 3), then three steps that rip up every net of each tile (mode 1)
with a marker cost of 32 and off the guides. Each such step goes over the
whole top: 40, 595, 111 and 139 markers (13, 19, 2 and 1 minutes); the
session stopped with FLW-0313.

Keeping the route session's four markers (``ECO2_MARKERS_KEEP=1``, commit 08c28bf), the
extract and swap sessions ended, and a whole sign-off run
(``signoff run signoff/counter_engine.toml -j 10 --record``, 4,059 s)
gave SIGNOFF FAIL: 25 groups pass, routing and lvs fail on those markers
(the M2 short is a short between net16653 and net16891 in lvs), slack and
electrical open. Static IR at SS passed: VDD 1.71% (10.7 mV at
``u_slice2``), VSS 1.83% (11.5 mV at ``u_slice0``), VDD_PLL 0.55%, limit
2.0%.

Markers session, second form (commit a741023). Only the signal
nets of the markers lose their wires (net16653, net16676, net16891,
net16990); clock and supply nets keep theirs. After the step that routes
the nets without wires, the repair steps work in the tiles of the markers
only (rip-up mode 0), off the guides, with the marker cost rising from 32:

::

   eco2: route step 1 (7 0 3 8 0 8 0.95 3 1), 16 markers, 1354 s
   eco2: route step 2 (7 -2 8 8 32 8 0.95 0 0), 2 markers, 12 s
   eco2: route step 3 (7 -5 8 8 32 8 0.95 0 0), 2 markers, 0 s
   eco2: route step 4 (7 -1 8 8 32 8 0.95 0 0), 0 markers, 32 s
   eco2: detailed route of the markers' nets left 0 markers
   grid V1: 5767 cuts taken out, 389 vias rebuilt without some of theirs and 0 taken out whole, against 177713 cell cuts and 159074 router cuts

The whole session took 1,757 s; the repair steps moved the clock nets'
wires off VDD as well. The extract (52 s) and swap (276 s) sessions then
gave:

::

   eco2_routed: SS setup worst -19.8 ps, total -82.6 ps; hold worst -5.4 ps, total -5.4 ps
   eco2_routed: FF setup worst 194.0 ps, total 0.0 ps; hold worst -7.4 ps, total -43.1 ps
   eco2: 77 setup swaps
   eco2: 58 slew swaps, 36 pins over their limit after them
   eco2: 38 hold swaps
   eco2: cells 242728, sequential 11877, SLVT 4386 (1.8%)
   eco2: SS setup worst -2.5 ps, total -2.5 ps; hold worst 15.4 ps, total 0.0 ps
   eco2: FF setup worst 194.0 ps, total 0.0 ps; hold worst -1.2 ps, total -3.3 ps

Top sign-off
------------

``signoff run signoff/counter_engine.toml -j 10 --record --out
build/signoff/counter_engine`` on this ``8_eco`` (3,235 s):

::

   SIGNOFF OPEN counter_engine (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - open: functional setup at SS -2.5 ps at one endpoint
       (``u_response_merge.select1[8]`` to ``merge_lane1[85]``);
       functional hold at FF -1.2 ps at 5 endpoints (scan links into the
       dispatcher's scan inputs); shift and capture hold -15.1 ps at SS
       at 4 endpoints (``scan_in[158]`` to a FIFO entry's SI) and -7.9 ps
       at FF at 12
   * - electrical
     - open: 36 pins over the 320 ps slew limit at SS (27 at TT, 25 at
       FF), the worst ``wire17985/A`` at 537.9 ps, then
       ``scan_out_gate_24/A`` at 526.7 ps and the reference clock's root
       buffer at 468.9 ps
   * - ir, at SS
     - pass: VSS 1.83% (11.5 mV at ``u_slice0``), VDD 1.71% (10.7 mV at
       ``u_slice2``), VDD_PLL 0.55% of 0.63 V, limit 2.0%
   * - clocks
     - pass: the 496 PCS port registers within 20.3 ps of their mean at
       SS (846.4 ps), 13.4 ps at TT and 11.9 ps at FF; the 76 AXI port
       registers within 6.7 ps; clock slew at most 58.6 ps at TT
   * - routing, lvs, drc
     - pass; drc ran the deck on 467 of the die's 2,332 windows
   * - every other group
     - pass, equiv, rtl, gatesim (24 of 24), bench (16 of 16), coverage
       (100% of 522 lines and 255 branches), mutants (27 of 30, 18 of
       20), crossings and macros among them; 56,588 placed cells,
       utilization 70.3%

The pending rows of slack and electrical still gave the figures of tree
10 in this run; they now give those above.

Project checks
--------------

``make final-checks`` on the slice's ``9_eco`` and the top's ``8_eco``
(the checks up to ``check-scan-inputs`` ran on the ``8_eco`` of the kept
markers and again, for the top, on the final one, with equal results):
floorplan (6 of 6 items at each level), scan chains, SLVT (slice 1.6%,
top 2.7%, all levels 1.9%), reset, bumps, scan shift (18 and 184 chains)
and scan inputs pass. Flat timing and clock arrival, on the final
``8_eco``, fail:

::

   CHECK FAIL flat SS func setup: WNS -2.5 ps, TNS -2.5 ps, 1 endpoints violating; into the slices 64.4 ps, out of them 50.1 ps
   CHECK FAIL flat SS func hold: WNS -6.6 ps, TNS -11.1 ps, 2 endpoints violating; into the slices 53.2 ps, out of them 37.0 ps
   CHECK FAIL flat SS shift hold: WNS -50.4 ps, TNS -219.6 ps, 7 endpoints violating; into the slices 9.4 ps, out of them 37.1 ps
   CHECK FAIL flat FF func hold: WNS -26.0 ps, TNS -937.4 ps, 209 endpoints violating; into the slices 10.1 ps, out of them -26.0 ps
   CHECK FAIL flat FF shift hold: WNS -48.2 ps, TNS -8461.7 ps, 390 endpoints violating; into the slices -20.9 ps, out of them -26.0 ps
   CHECK FAIL clock arrival SS func insertion at every sink: 433.0 to 850.4 ps, mean 769.3 ps (54437 sinks, 54437 outside), target 545 to 645 ps
   CHECK FAIL clock arrival SS func skew between sinks: 417.4 ps, target at most 100 ps
   CHECK FAIL clock arrival SS func clk_out port: 159.8 ps, target 110 to 130 ps
   CHECK PASS clock arrival SS func axi_clk_out port: 385.8 ps, target 375 to 425 ps
   CHECK FAIL clock arrival SS func port registers of the top: 108.6 ps from the top's mean (610 registers), target within 40 ps of the mean
   CHECK PASS clock arrival SS func port registers of the slices: 17.6 ps from its copy's mean (3176 registers), target within 40 ps of the mean

Capture mode gives the shift-mode figures. Flat timing took 815 s and
clock arrival 321 s, four sessions side by side.
