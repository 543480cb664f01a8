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

Route
-----

The route session keeps every wire but those of the 1,069 changed nets
and routes one search-and-repair iteration at a time, as the second
round's markers session does. Its first step, which routes the nets
without wires, took 872 s and left 3,821 markers (the second round's
markers session, with 4 nets, left 16); the second step, repair in the
markers' tiles only, stood at 2,052 markers at 40% after 13 minutes, at
38.7 GB on eight threads.

The session had not ended when this working session had to stop, so the
run has no ``9_eco``: no extraction, flavour swaps, sign-off or flat
checks of it exist, and the figures of the top in the README and in
``signoff/pending`` stay those of ``8_eco``. The edited database
(``9_eco_edited.odb``) is in the build folder; the route, extract and swap
sessions are the ones to run next.
