Slice ECO round 3
=================

The sign-off run on ``8_eco`` left one hold endpoint at FF (-1.7 ps, the
write data ``wd_in[36]`` of the SRAM of bank 2) and 22 scan-enable pins over
the 320 ps slew limit at SS. The third round (``flow/lib/eco3.tcl``,
``make slice-eco3``) works on ``8_eco`` and its extracted wires and writes
``9_eco``.

Hold
----

The path runs from ``u_encoder.data[36]`` through a NOR2 and the buffer
``place3266`` to two SRAM pins. The round makes the cells of each path that
misses hold by less than 3 ps at FF slower, one flavour at a time from the
endpoint back, and keeps a swap only while the setup through the cell at SS
keeps 3 ps. A flavour changes only the implant, so no cell moves and no wire
changes. ``place3266`` went from LVT to RVT, and hold at FF read +3.2 ps
with setup at SS unchanged at +10.1 ps.

Slew
----

All 37 pins that the flow reads over the limit (with the scan enable free)
hang on one net, ``net3915``: a BUFx24 drives 105 SE pins in a patch of
about 10 x 12 um. The driver's own output slews at 31 ps; the routed wire
then adds 108 ps of delay, and the farthest pins see 327 ps at SS. A first
trial made the driver and its two repeaters SLVT and left 36 of the 37 pins
over the limit, so the round splits such a net instead: the loads are cut
into bands of at most 16 along the longer side of their box, each band gets
a BUFx4 at its centre, only the new buffers move in legalization, and the
split nets and the nets of cells within 2 um of a new buffer are routed
again (seven buffers, 374 nets).

That run routed clean in 65 minutes on four threads (iteration 0 over the
whole die, then 1,093, 853, 248 and 114 markers, and 0), and then stopped
with signal 11 in the grid cut repair after the route (``dbBox::create``),
so its database was lost. The round now writes the routed database before
that repair. A second run without the split wrote its database after
extracting the wires in the same session; extraction rewrites the stored
wires and drops the router's patches, and sign-off on that ``9_eco`` failed
routing (7,382 M2 minimum-area misses among others), drc and lvs. The round
now extracts in a session of its own, as the second round does, or takes
over the second round's extraction when no wire changed.

The split was then left out (``ECO3_SPLIT=0``), since its route would have
run beside the top's detailed route, which takes 36 GB of the machine's
47. The slew misses stay open.

Run
---

``BLOCK=counter_slice THREADS=4 ECO3_SPLIT=0 openroad -no_init -exit flow/lib/eco3.tcl``
on the flow of the commit that adds this record:

::

   eco3_start: SS setup worst 10.1 ps, total 0.0 ps; hold worst 14.5 ps, total 0.0 ps
   eco3_start: FF setup worst 205.8 ps, total 0.0 ps; hold worst -1.7 ps, total -1.7 ps
   eco3: 37 pins over the slew limit on 1 nets
   eco3: ECO3_SPLIT=0, the 1 nets over the slew limit are not split
   eco3: hold round 1, 1 endpoints under 3.0 ps at FF, 1 cells made slower
   eco3: 0 split buffers, 1 hold swaps (place3266)
   eco3: SS setup worst 10.1 ps, total 0.0 ps; hold worst 14.5 ps, total 0.0 ps
   eco3: FF setup worst 205.8 ps, total 0.0 ps; hold worst 3.2 ps, total 0.0 ps

Sign-off
--------

``signoff run signoff/counter_slice.toml -j 4 --record`` on ``9_eco``: 26
groups pass, slack among them (setup +10.1 ps at SS, hold +3.2 ps at FF),
with routing, drc and lvs; electrical stays open with the same 22 pins at SS
(338.7 ps), 24 at TT and 37 at FF (362.0 ps), all on ``net3915``.

Split run
---------

The split is now on by default (``ECO3_SPLIT ?= 1``, in the round's stamp).
``BLOCK=counter_slice THREADS=4 ECO3_SPLIT=1 openroad -no_init -exit
flow/lib/eco3.tcl`` on the flow of commit d5efe76 routed the seven split
nets and their neighbours clean (iteration 0 over the whole die with 1,093
markers, then 256, 233 and 0; about 70 minutes from the start of the
session) and stopped again with
signal 11 in the grid cut repair. Its cause: the second round had already
made reduced grid vias by the same names, and ``dbVia_create`` returns NULL
for a name in use; the repair now takes the existing via. The route was
saved before the repair, and ``ECO3_RESUME=1`` went on from it:

::

   eco3: resumed on 9_eco_detailed with 7 split buffers
   grid V1: 2 cuts taken out of 2 vias, against 80160 cell cuts and 68185 router cuts
   eco3: hold round 1, 1 endpoints under 3.0 ps at FF, 1 cells made slower
   eco3: 7 split buffers, 1 hold swaps (place3266)
   eco3: SS setup worst 10.2 ps, total 0.0 ps; hold worst 14.7 ps, total 0.0 ps
   eco3: FF setup worst 206.0 ps, total 0.0 ps; hold worst 2.7 ps, total 0.0 ps

``signoff run signoff/counter_slice.toml -j 4 --record`` on that ``9_eco``:
SIGNOFF FAIL, 23 groups pass. The electrical group has no miss left (it
fails only on its pending row, which nothing fails under), but three of the
split nets are open: a load's V1 that does not reach the new buffer
(``split_se_1_net`` at ``correct_operand[63]$_DFF_P_/SE``, ``split_se_4_net``
at ``add_operand[51]$_DFF_P_/SE``, ``split_se_5_net`` at
``add_operand[100]$_DFF_P_/SE``), though the router had reported no marker.
The routing and lvs groups fail on them, and parasitics on their partial
extraction. A second resumed run that took the wires off those nets and
routed again gave the same three opens: the nets have no wires at all in
the DEF. The split makes the new nets before the incremental global route
begins, and that route takes up only nets that change while it is open, so
the nets whose buffers legalization left in place got no guides, and the
detailed router, which reports no marker for a net it leaves alone, did not
route them. The round now touches every split net (their drivers are taken
off and put back) once the incremental route is open, and routes any split
net left without wires after its first route. A third resumed run did so:
the three nets still got no guides from the incremental route, and the
detailed route (204 markers for three iterations, then 0, about 75 minutes
beside the top's route) left them without wires again, so the incremental
route ignores a net that has never been routed, touched or not. A full
global route ahead of the detailed route should take them up; it was not
tried, since the split's route takes over an hour a run.

The split is therefore off again (``ECO3_SPLIT ?= 0``), and ``9_eco`` is the
round without it, as before: ``BLOCK=counter_slice THREADS=4 ECO3_SPLIT=0
openroad -no_init -exit flow/lib/eco3.tcl`` on the flow of the commit that
adds this section. The 22 scan-enable pins stay over the slew limit.

Split after a whole global route
--------------------------------

The round now runs a whole global route after the split in place of the
incremental one, and the detailed route keeps the wires of every net that
still has them (``flow/lib/eco3.tcl``). Three runs on four to six threads,
all with ``ECO3_SPLIT=1``:

- The first routed every split net (0 markers; the detailed route kept the
  untouched wires and took about 20 minutes on six threads), then stopped
  in an assertion of the timer (``TableBlock<Edge>``, signal 6) at the
  first timing query after the first hold swap. The hold repair read the
  cells of every endpoint's path from path objects found before a swap,
  and a swap rebuilds its cell's timing edges. A run resumed on
  ``9_eco_routed`` in a fresh session stopped in the same place. The repair
  now reads the cells of all endpoints of a round before the first swap,
  and a split run does its hold repair in a session of its own on
  ``9_eco_routed`` (``ECO3_RESUME=routed``).
- That hold repair then ended, but hold at FF was -8.2 ps at nine shift
  links between entries of the response queue, against +3.2 ps without the
  split. The round had routed again the nets of every cell within 2 um of a
  new buffer, clock nets too, and the rerouted leaf
  ``clknet_4_2_0_u_response_queue.g_entry[2].entry_clk`` now reached its
  flops 14 ps later (205.2 ps before, 219.2 ps after, at FF). Clock nets
  now keep their wires.
- The third run, from ``8_eco`` on the flow of the commit that adds this
  section (``BLOCK=counter_slice THREADS=6 ECO3_SPLIT=1 openroad -no_init
  -exit flow/lib/eco3.tcl``), routed 341 nets again, the whole die in
  iteration 0 (939 markers, then 321, 284 and on to 0; 55 minutes), and
  wrote ``9_eco``:

::

   eco3: 37 pins over the slew limit on 1 nets
   eco3: 7 buffers split the nets
   eco3: 341 nets to route again
   eco3: detailed route left 0 markers
   grid V1: 2 cuts taken out of 2 vias, against 80160 cell cuts and 68211 router cuts
   eco3_split: FF setup worst 206.3 ps, total 0.0 ps; hold worst -1.5 ps, total -1.5 ps
   eco3: hold round 1, 1 endpoints under 3.0 ps at FF, 1 cells made slower
   eco3: 7 split buffers, 1 hold swaps (place3266)
   eco3: SS setup worst 10.2 ps, total 0.0 ps; hold worst 14.3 ps, total 0.0 ps
   eco3: FF setup worst 206.3 ps, total 0.0 ps; hold worst 3.4 ps, total 0.0 ps

Each of the seven split nets has its wires and 16 pins. The split is on by
default again (``ECO3_SPLIT ?= 1``).

``signoff run signoff/counter_slice.toml -j 6 --record`` on that ``9_eco``,
with the configuration of the commit that adds these lines (the pending row
of the electrical group removed, since nothing failed under it any more):

::

   SIGNOFF PASS counter_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +10.2 ps at SS, hold +3.4 ps at FF, worst slew at SS 288.7 ps against
320 ps (``u_hazard_table.g_entry[11].sum[94]$_DFF_P_/SI``), static IR 0.82%,
the deck on 38 of 190 windows.
