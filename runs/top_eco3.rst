Top third ECO round, first run
==============================

The top's second ECO round ends with a route of every signal net and then
only flavour swaps, so nothing that adds or moves a cell follows its last
route: on the third rebuild's ``8_eco`` functional setup at SS missed by
2.5 ps (``u_response_merge.select1[8]`` to ``merge_lane1[85]``), 36 pins
slewed over 320 ps at SS, the flat skew was 417.4 ps, the earliest port
register of the top sat 108.6 ps before the mean, and the top had 56,588
placed cells, each behind tree 10's figures before the AXI reset mend
(+2.2 ps, 34 pins, 411.3 ps, 102.8 ps, 56,322).

A third round for the top (commits f976294 and 235a78f,
``flow/lib/routed_repair.tcl`` with the hook
``flow/counter_engine/eco3.tcl``, ``make BLOCK=counter_engine eco3``)
works on the routed and extracted ``8_eco`` of run "third rebuild" and
writes stage ``9_eco``. Its sessions were run one at a time, by hand, as
the Makefile runs them (``ECO3_PHASE=... openroad -no_init -exit
flow/lib/routed_repair.tcl``), since ``8_eco``'s stamp in the build
folder predates commits 08c28bf and a741023 and ``make`` would run the
second round again.

Surveys
-------

Six sessions, one mode and one corner each (func, shift, capture at SS and
FF; two threads each, side by side, about 2 minutes), write for every hold
buffer of the flow's own repair (5,549 BUFx2) its delay, the endpoints
behind it with their hold slack, and whether a slice pin starts or ends a
path through it; and the hold and setup slack at every register's data
pins, the clock arrival at every register and the port registers. Their
figures equal sign-off's on ``8_eco``: functional setup -2.48 ps at
``merge_lane1[85]``, shift hold -15.11 ps at SS at ``fifo_entries[463]``'s
SI, 4 hold misses at SS and 12 at FF in shift and capture mode, 5 in
functional mode at FF, 36 slew pins. A first form of the survey took the
timer's pin properties, which are in ps, for seconds; it was mended before
any decision was taken from it.

Clock session (SS alone)
------------------------

::

   eco3: 1 clock repeaters (eco3_clock_repeater_0 for 1 of eco2_clock_repeater_0_net)
   eco3: 2 port registers delayed (u_request_buffer.bank0_entries[25]$_DFF_P_ 108.4 ps early, u_request_buffer.bank0_entries[914]$_DFF_P_ 103.7 ps early)
   eco3: skew round 1, latest core sink 895.4 ps, limit 883.0 ps (earliest AXI register 478.0 ps), 277 clock buffers to swap
   eco3: skew round 2, latest core sink 888.2 ps, limit 883.0 ps (earliest AXI register 478.0 ps), 27 clock buffers to swap
   eco3: skew round 3, latest core sink 882.9 ps, limit 883.0 ps (earliest AXI register 478.0 ps), 0 clock buffers to swap
   eco3: 304 clock buffers swapped faster, 2135 registers' clock moved; core sinks 519.4 to 882.9 ps, mean 845.0 ps; AXI registers 478.0 to 488.3 ps; port registers within 90.0 ps of the mean; clk_out 204.8 ps, axi_clk_out 430.8 ps

The session's times count from the clock's source, 45 ps before
``u_pll/clk_out``, where the flat check counts from: 882.9 - 478.0 =
404.9 ps of skew between sinks (417.4 ps on ``8_eco``), the core
registers' mean 800.0 ps from ``u_pll/clk_out`` (801.6), ``clk_out`` and
``axi_clk_out`` unchanged (159.8 and 385.8 ps). These are the session's
figures on the second round's extracted wires, before the route.

A first clock session also put a repeater on the root's branch to the AXI
divider gate (418.5 ps of slew at SS). That took the branch off the core
tree's root net, whose wires the session times from ``8_eco``'s
extraction until the route; the core tree read 6 ps faster at SS, and the
functional session at FF then read hold from the AXI registers into the
event counters at -62.6 ps (258 pins). Clock nets now get a repeater only
where every load is over the limit, which leaves that branch; another
first form counted the AXI registers, which are core_clk's through the
generated axi_clk, among the core registers and delayed 78 of them. Both
were mended before the run below.

Hold sessions (one mode and one corner each)
--------------------------------------------

A first form ran shift and capture mode with both corners loaded, as the
second round's test session does: it read shift hold at SS as -161.1 ps
(-28.8 ns in all), where one corner alone, as sign-off, reads -15.1 ps,
put 653 delay cells in, one of them at a clock-gating check inside the
test clock's path, and read -3,961 ps of shift setup at FF after them. The
sessions now load one corner, take only data pins of registers, slices,
clock gates and the scan outputs' buffers, and choose the cell by its
delay at that corner:

::

   eco3: func FF hold round 1, 5 pins under 4.0 ps, 5 delay cells, 0 pins left for setup
   eco3: shift SS hold round 1, 4 pins under 4.0 ps, 4 delay cells, 0 pins left for setup
   eco3: shift SS hold round 2, 4 pins under 4.0 ps, 4 delay cells, 0 pins left for setup
   eco3: shift FF hold round 1, 14 pins under 4.0 ps, 14 delay cells, 0 pins left for setup
   eco3: capture SS hold round 1, 0 pins under 4.0 ps, 0 delay cells, 0 pins left for setup
   eco3: capture FF hold round 1, 0 pins under 4.0 ps, 0 delay cells, 0 pins left for setup

Edit session (SS alone, the surveys of both corners)
----------------------------------------------------

::

   eco3: 27 delay cells of the test sessions, 0 taken out for functional setup
   eco3: 5549 hold buffers, 187 with slack to spare in every mode, 86 taken out
   eco3: 1248 pairs of hold buffers in chains, 636 with the slack for a delay cell, 636 replaced
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   eco3: 31 repeaters on signal nets over the slew limit
   eco3: 1069 nets to route again, 55927 placed cells without fill, decaps, taps and macros

A first edit session read only the SS surveys, since the session had one
corner loaded, and took out 900 hold buffers on SS figures alone; the
surveys are now read for both corners whatever the session loads.

Route, extraction and swaps
---------------------------

The route session keeps every wire but those of the 1,069 changed nets
and routes one search-and-repair iteration at a time, as the second
round's markers session does:

::

   route step 1 (7 0 3 8 0 8 0.95 3 1), 3821 markers, 872 s
   route step 2 (7 -2 8 8 32 8 0.95 0 0), 20 markers, 1928 s
   route step 3 (7 -5 8 8 32 8 0.95 0 0), 0 markers, 16 s
   eco3: detailed route of the changed nets left 0 markers
   eco3: [INFO ANT-0002] Found 0 net violations.
   grid V1: 359 cuts taken out, 176 vias rebuilt without some of theirs and 0 taken out whole, against 177713 cell cuts and 157746 router cuts

The session took about 52 minutes on eight threads, 38.7 GB at most; the
extraction took under a minute. The swap session (about 4 minutes, then
the GDS):

::

   eco3_routed: SS setup worst -166.7 ps, total -7810.5 ps; hold worst 14.5 ps, total 0.0 ps
   eco3_routed: FF setup worst 194.1 ps, total 0.0 ps; hold worst -0.5 ps, total -2.0 ps
   eco3: setup round 1, 111 endpoints under 3.0 ps at SS (worst -166.7 ps), 552 of 553 cells made faster
   eco3: setup round 2, 4 endpoints under 3.0 ps at SS (worst -14.2 ps), 20 of 20 cells made faster
   eco3: 572 setup swaps
   eco3: 1 slew swaps, 6 pins over their limit after them
   eco3: 7 hold swaps
   eco3: cells 242315, sequential 11877, SLVT 5285 (2.2%)
   eco3: SS setup worst 2.3 ps, total 0.0 ps; hold worst 14.5 ps, total 0.0 ps
   eco3: FF setup worst 194.1 ps, total 0.0 ps; hold worst -0.4 ps, total -0.4 ps
   eco3: 55927 placed cells without fill, decaps, taps and macros

The six slew pins on the session's timer at SS: ``clkbuf_top_1012/A``
(418.5 ps, the root's branch to the AXI divider gate, left as above),
``wire18106/Y`` (381.6 ps), ``eco2_hold_27/A`` (352.3 ps),
``eco3_pair_delay_556/Y`` (332.1 ps) and two FIFO clock-gate enables
(322.7 and 322.3 ps). The setup misses after the route (-166.7 ps at 111
endpoints) were not read path by path; the first setup round's 552 swaps
closed them on the session's timer. Which edit they come from is not
known.

Sign-off groups and flat checks on ``9_eco``
--------------------------------------------

``signoff run signoff/counter_engine.toml --only slack,electrical -j 8
--out build/signoff/eco3_timing`` (about 16 minutes; the pending rows
still gave ``8_eco``'s text in this run):

::

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 6 pins over; worst clkbuf_top_1012/A 0.4185 ns (at most 0.32), wire18106/Y 0.3816 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst clkbuf_top_1012/A 0.4152 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst clkbuf_top_1012/A 0.4165 ns (at most 0.32)
   OPEN  slack        60 of 63 items passed
         fail hold/func/FF: -0.000397 ns (at least 0), u_dispatcher.dispatch_lane0[46]$_DFF_P_/QN to slice_req_lane0[46]$_DFF_P_/D; 2 of 25726 endpoints miss
         fail hold/shift/FF and hold/capture/FF: the same two endpoints
   figures: period_ns=6.4 setup_slack_ns=0.002622 hold_slack_ns=-0.000397
   SIGNOFF PARTIAL counter_engine (not signed off): 0 passed; open: slack, electrical

``signoff run signoff/counter_engine.toml --only
equiv,rtl,gatesim,structure,size -j 8 --out build/signoff/eco3_netlist``
(about 4 minutes): all five pass (gatesim 24 of 24, equiv 6 of 6, rtl 6
of 6). ``--only placement,lvs --out build/signoff/eco3_layout`` (about
9 minutes): both pass. The other groups were not run: routing, drc, ir,
clocks, crossings and the rest have not judged ``9_eco``.

``make clock-arrival`` and ``make flat-timing`` on ``9_eco`` with the
slices' ``9_eco``, and ``make check-slvt``:

::

   CHECK FAIL clock arrival SS func insertion at every sink: 433.1 to 838.0 ps, mean 768.9 ps (54437 sinks, 54437 outside), target 545 to 645 ps
   CHECK FAIL clock arrival SS func skew between sinks: 404.9 ps, target at most 100 ps
   CHECK FAIL clock arrival SS func clk_out port: 159.7 ps, target 110 to 130 ps
   CHECK PASS clock arrival SS func axi_clk_out port: 385.9 ps, target 375 to 425 ps
   CHECK FAIL clock arrival SS func port registers of the top: 91.0 ps from the top's mean (610 registers), target within 40 ps of the mean
   CHECK FAIL clock arrival FF func port registers of the top: 55.1 ps from the top's mean (610 registers), target within 40 ps of the mean
   CHECK PASS flat SS func setup: WNS 1.7 ps, TNS 0.0 ps, 0 endpoints violating; into the slices 64.4 ps, out of them 50.1 ps
   CHECK PASS flat SS func hold: WNS 13.8 ps, TNS 0.0 ps, 0 endpoints violating; into the slices 60.5 ps, out of them 45.8 ps
   CHECK FAIL flat SS shift hold: WNS -9.6 ps, TNS -19.0 ps, 3 endpoints violating; into the slices 18.5 ps, out of them 45.8 ps
   CHECK PASS flat FF func setup: WNS 156.4 ps, TNS 0.0 ps, 0 endpoints violating; into the slices 303.1 ps, out of them 463.6 ps
   CHECK FAIL flat FF func hold: WNS -24.5 ps, TNS -752.4 ps, 181 endpoints violating; into the slices 17.4 ps, out of them -24.5 ps
   CHECK FAIL flat FF shift hold: WNS -36.9 ps, TNS -3306.7 ps, 213 endpoints violating; into the slices -5.0 ps, out of them -24.5 ps
   CHECK PASS counter_engine SLVT: 1838 of 55927 cells (3.3%, at most 25%)
   CHECK PASS all levels (8 x counter_slice and counter_engine) SLVT: 4886 of 244415 cells (2.0%, at most 25%)

Capture mode gives the shift-mode figures; setup passes in all six flat
sessions.

Against the figures of tree 10's ``8_eco`` before the AXI reset mend and
the third rebuild's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree 10
     - Third rebuild, ``8_eco``
     - This run, ``9_eco``
   * - functional setup at SS, sign-off
     - +2.2 ps
     - -2.5 ps
     - +2.6 ps
   * - functional setup at SS, flat
     - +2.2 ps
     - -2.5 ps
     - +1.7 ps
   * - pins over 320 ps, SS / TT / FF
     - 34 / 24 / 18, worst 460.2 ps
     - 36 / 27 / 25, worst 537.9 ps
     - 6 / 1 / 1, worst 418.5 ps
   * - skew between sinks, flat, SS
     - 411.3 ps
     - 417.4 ps
     - 404.9 ps
   * - the top's port registers from its mean, flat, SS / FF
     - 102.8 / 64.3 ps
     - 108.6 / 65.9 ps
     - 91.0 / 55.1 ps
   * - top placed cells
     - 56,322
     - 56,588
     - 55,927
   * - all placed cells
     - 244,514
     - 245,076
     - 244,415
   * - hold at FF, sign-off, functional / shift
     -
     - -1.2 / -7.9 ps
     - -0.4 / -0.4 ps
   * - shift hold at SS, sign-off
     -
     - -15.1 ps
     - met
   * - flat hold, func SS / func FF / shift SS / shift FF
     -
     - -6.6 / -26.0 / -50.4 / -48.2 ps
     - +13.8 / -24.5 / -9.6 / -36.9 ps
   * - insertion mean, clk_out, axi_clk_out, flat
     -
     - 769.3, 159.8, 385.8 ps
     - 768.9, 159.7, 385.9 ps

Static IR, routing and drc on ``9_eco`` are not known; the round's
new cells sit on the grid of ``8_eco``, which it does not change.
