Top clock tree 10, longer route and flavour swaps
=================================================

This run goes on from Top clock tree 10 and route on the same tree and the
same trial global route, in the same checkout and build folder: the slice
is signed off again on the RTL as it stands, the top's detailed route runs
five iterations in place of two, and the top's ECO round adds threshold
flavour swaps for setup and slew ahead of its hold swaps.

Slice sign-off on the current RTL
---------------------------------

Tree 9 changed three files of the top's RTL (``rtl/counter_engine.v``,
``rtl/engine_order_queue.v``, ``rtl/engine_response_merge.v``), so the
top's levels group failed on the slice's whole run, which was older.
``signoff run signoff/counter_slice.toml -j 3 --record`` on the slice's
``9_eco``, with the configuration and RTL of commit a312621 (52 minutes,
beside the top's detailed route):

::

   SIGNOFF PASS counter_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=0.010183 hold_slack_ns=0.003401 timed_endpoints=34053 synth_cells=19755

The figures are those of Slice ECO round 3 (setup +10.2 ps at SS, hold
+3.4 ps at FF). ``signoff run signoff/counter_engine.toml --only levels``
on tree 10 then passes (1 of 1 items).

Detailed route of five iterations
---------------------------------

``make BLOCK=counter_engine THREADS=12 ROUTE_DETAIL_ITERATIONS_counter_engine=4
ROUTE_TRIAL_counter_engine=0 route`` at commit 2aff61e, on the trial's
global routes of Top clock tree 10 and route (the stamps of the route
stage matched), with the committed cap of five iterations (108 minutes,
peak 36.5 GB, beside the slice's sign-off for its first hour):

::

   iteration 0: 24,978 violations, 47 minutes
   iteration 1: 4,080 violations, 39 minutes
   iteration 2: 2,288 violations, 15 minutes
   iteration 3: 28 violations, 6 minutes
   iteration 4: 0 violations, under a minute
   detailed route: 0 markers
   check_antennas: 0 net violations, 0 pin violations

The first two iterations repeat the run of Top clock tree 10 and route
exactly; that run stopped there, at its cap of two. The third iteration
took the markers from 4,080 to 2,288, most of those left on M2 (eolKeepOut
693, Recheck 157, Short 92 there), the fourth to 28, and the fifth ended
the route clean. The total wire length is 1,652,051 um after the fourth
iteration. The tree 7 route, which stood at 2,947 markers after three
iterations and 1,404 in its fourth, was stopped for tree 8 and never
reached this point: two iterations (trees 8 and 10) were too few to judge
the bay by.

Finish and ECO round
--------------------

``make BLOCK=counter_engine THREADS=8 eco`` at commit 35e186a, whose ECO
round makes cells one threshold flavour faster on every path that misses
setup at SS (functional mode) and on the driver of every net over the
slew limit, ahead of its hold swaps (``flow/counter_engine/eco.tcl``). A
swap changes the implant alone, so no wire moves; the round extracts the
wires again only because it renames the port nets, as before. Each batch of swaps is made at once and then taken
back, cell by cell, where hold through the cell falls under 3 ps at any
corner with the scan enable free. Finish 15 minutes, ECO round 10 minutes:

::

   final: SS setup worst -108.9 ps, total -6687.2 ps; hold worst -29.9 ps, total -62.5 ps
   final: FF setup worst 208.5 ps, total 0.0 ps; hold worst -22.9 ps, total -121.2 ps
   final: SS core_clk insertion mean 846.7 ps, 47.3 to 942.6 ps; port registers (620) within 102.3 ps of the mean
   eco: setup round 1, 198 endpoints under 3.0 ps at SS (worst -34.0 ps), 1377 of 1489 cells made faster
   eco: setup round 2, 31 endpoints under 3.0 ps at SS (worst -42.4 ps), 223 of 312 cells made faster
   eco: setup round 3, 1 endpoints under 3.0 ps at SS (worst -2.4 ps), 5 of 12 cells made faster
   eco: 1605 setup swaps (1583 cells)
   eco: slew round 1, 765 pins over their limit, 159 drivers, 146 made faster
   eco: slew round 2, 222 pins over their limit, 65 drivers, 17 made faster
   eco: slew round 3, 216 pins over their limit, 60 drivers, 0 made faster
   eco: 163 slew swaps, 216 pins over their limit after them
   eco: 37 hold swaps
   eco: SS setup worst 0.2 ps, total 0.0 ps; hold worst 0.4 ps, total 0.0 ps
   eco: FF setup worst 211.4 ps, total 0.0 ps; hold worst -5.2 ps, total -9.8 ps

The "worst" of each setup round in this run's log is the slack of the
first path found, not the least of them; the round now prints the least, and
that change alters nothing else (section Reproduction below). The SLVT
share of the round's count (fill and decaps included) goes from 0.9% to
1.3%.

The round was first tried on the finished layout of the two-iteration
route (in a folder of its own, with links to that layout). A draft that
looked for the missing paths with the scan enable free swapped 395 cells
on shift paths, which miss by up to 1.4 ns at the core period and which
sign-off times against the test clock, and left setup at -109.2 ps; it
was stopped. A second draft, one swap at a time with a search of the paths
through each pin, took over 20 minutes for its first round and was
stopped. The committed round (batches, and the timer's own slack at each
pin) ended there at SS setup +0.4 ps after its last swaps. Sign-off's
slack and electrical groups on that trial layout (``--only
slack,electrical``) passed every item in functional mode at all three
corners and left the test modes' hold, removal and output hold and 201
pins over the slew limit at SS.

Sign-off
--------

``signoff run signoff/counter_engine.toml -j 10 --record`` on that
``7_eco``, with the configuration and pending list of commit 8d51077
(59 minutes, beside the project's final checks and CI):

::

   SIGNOFF OPEN counter_engine (not signed off): 25 passed; open: ir, slack, clocks, electrical
   setup_slack_ns=0.001954 hold_slack_ns=-0.21776 wire_length_um=1.6521e+06 power_mw=333.03

Every group that fails is on the pending list. Against the sign-off of the
two-iteration route (Top clock tree 10 and route):

- routing passes (0 of 56,790 signal nets open, no short; there 3,407
  markers and 256 shorts), lvs passes (7 of 7; there 227 shorts), and drc
  passes (3 of 3) on the 467 of the die's 2,332 windows that the deck ran
  on (there 205 markers in 8 rules); 242,526 markers in 19 rules that stock
  blocks break too are not judged.
- levels passes on the slice's repeated run.
- slack: functional mode is met at all three corners (setup at SS +2.0 ps,
  ``u_response_merge.select1[12]`` to ``merge_lane1[70]``; hold at FF
  +0.1 ps, SS +4.1 ps, TT +8.5 ps). The divider toggle, which missed setup
  by 61.3 ps, now passes (shift and capture setup +76.6 ps at SS). Open in
  shift and capture mode: core_reset_n removal at the core reset
  synchronizer -97.1 ps (2 endpoints), hold -42.4 ps at SS
  (``scan_in[159]`` to a FIFO entry's SI; 9 endpoints, 19 at FF), and
  output hold -217.8 ps at 39 AXI ports, whose registers the axi branch
  clocks about 330 ps ahead of the test clock's mean, against which the
  test mode's port budgets count.
- electrical: 227 pins over the 320 ps slew limit at SS (836 before the
  slew swaps), 65 at TT, 43 at FF; the worst is still the reference clock's
  root buffer (566.4 ps).
- clocks: 126 of 496 port registers up to 75.3 ps from the mean at SS
  (limit 48.5 ps) and 11 at TT; clock-pin slew 67.1 ps at TT on 8 FIFO
  flops (limit 60).
- ir: VSS 2.22% at ``u_slice0`` (limit 2.0%); VDD 1.96%, VDD_PLL 0.45%.

The project's checks
--------------------

``make final-checks`` in the same checkout (commit 8d51077): floorplan,
scan chains, SLVT, reset, bumps, scan shift and scan inputs pass at both
levels; the top's SLVT share is 2.8% (1,562 of 55,836 cells; 1.1% before
the ECO round's swaps), all levels 1.9%. Flat timing fails in all six
sessions: functional setup is met at SS (+2.0 ps; into the slices
+37.1 ps, out of them +44.2 ps) and FF, functional hold misses by 31.6 ps
at SS (5 endpoints) and 41.3 ps at FF (294 endpoints, -36.7 ps on paths out
of the slices), and the test modes' hold by up to 130.8 ps. ``make
clock-arrival`` gives the tree 10 figures again, as the tree is unchanged:
sinks 446.9 to 857.9 ps at SS (mean 770.1 ps), skew 411.0 ps, clk_out
163.7 ps, axi_clk_out 399.1 ps (met), the top's port registers within
102.4 ps (SS) and 64.1 ps (FF) of its mean, the slices' within 20.8 ps.

Reproduction
------------

The ECO round's setup message now gives the least slack of the round's
paths (round 1: -108.9 ps, round 2: -42.4 ps, round 3: -2.4 ps). The
round with that script, run again on the same ``6_final`` in a folder of
its own (``BLOCK=counter_engine THREADS=4 openroad -no_init -exit
flow/lib/eco.tcl``, 14 minutes), wrote a ``7_eco.def`` and ``7_eco.v``
equal byte for byte to the signed-off ones, and a ``7_eco.spef`` that
differs only in its date line. In tree 10's build folder the round's stamp
is that of commit 35e186a, so ``make`` runs the round again there.

The top's global route now runs in the stage's trial form by default
(``ROUTE_GLOBAL_TRIAL_counter_engine ?= 1`` in the Makefile), as this
layout's was, and the stage fails if the trial reports overflow
(FLW-0135); a run of the stage's recipe on a log with that warning (a
stand-in for openroad that prints it) failed as it should. Neither the
whole flow from an empty build nor ``make signoff`` has run on these
commits.

Trial: slew repair with new buffers on the routed top
-----------------------------------------------------

The flavour swaps leave 227 pins over the slew limit, most on long nets
whose drivers are SLVT already or held by the hold guard. A trial in a
folder of its own, on this run's ``7_eco`` and its wires:
``BLOCK=counter_engine THREADS=8 openroad -no_init -exit
flow/lib/routed_repair_trial.tcl`` (the script as committed, with its
header added; 55 minutes, peak 38.9 GB). A first try stopped in its
legalization check (DPL-0033, four resized cells held in place over their
neighbours); the trial now holds only cells whose master is
unchanged.

::

   slew violators before: 227
   repair_design: 138 slew violations, 4 instances resized, 149 buffers in 134 nets
   nets to route again: 270 (121 with wires)
   global route 15 s
   detailed route: iteration 0 5,860 violations (22 minutes), 1: 167 (20), 2: 103, 3: 3, 4: 0
   trial_end: SS setup worst -2.0 ps, total -2.7 ps; hold worst 12.3 ps, total 0.0 ps
   trial_end: FF setup worst 241.8 ps, total 0.0 ps; hold worst -5.3 ps, total -9.8 ps
   slew violators after: 47

The router's first iteration works over the whole die again, but the route
ends clean in five iterations and 44 minutes, a third of the first route's
time. New buffers on the routed top are therefore within reach of a
scripted ECO stage, for slew and for the test modes' hold. The trial's
layout was not finished, streamed or signed off, and its setup at SS
(-2.0 ps on its own timer) would need the setup swaps again.
