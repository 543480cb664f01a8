Top's second ECO round on the rebuilt top
=========================================

The top's second ECO round on the ``7_eco`` of run "second rebuild with
the AXI reset mend" (RTL of commit 372a6f7), with the slice's final views
of that run, at eight threads: ``make -o build/counter_engine/eco.log -o
build/counter_slice/final/counter_slice.lef BLOCK=counter_engine THREADS=8
eco2``. The two ``-o`` keep make from rebuilding the first round and the
slice's views, whose stamps predate the grid V1 repair of commit 9a91b87
(that run's record says why). The round did not end: its detailed route
stops in the router, so the top has no ``8_eco`` and no sign-off on the
mended RTL.

Route in a session of its own
-----------------------------

In the previous session's run the edit session's detailed route was
killed at 49.0 GB on ten threads, with the session's timing and extracted
wires loaded beside it. The route now has a session of its own, without
timing (commit 8975c06). On eight threads its first iteration peaked at
38.1 to 38.4 GB in three runs, and the machine's 47 GB held it.

Sessions
--------

Figures of the round's own timer, from the last of three runs of the
first three sessions (commit 89d0ecd); the runs differ only in the route
session.

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - clock
     - 46 port clock buffers (44, 2 and 0 leaf nets in three rounds), 4
       leaf copies, one repeater on the reference clock's input wire; the
       496 PCS registers within 23.7 ps of the mean at SS (845.4 ps) and
       12.6 ps at FF (551.7 ps); 169 s
   * - test
     - 406 delay cells at 330 pins in six rounds (329, 69, 5, 1, 1 and 1
       pins); shift-mode hold from -388.8 ps to +4.1 ps at SS and from
       -138.7 ps to 0.0 ps at FF; 147 s
   * - edit
     - functional start: setup at SS -24.3 ps, hold at FF 0.0 ps; 8 delay
       cells taken out for setup, no functional hold pin under 3 ps; slew
       repair 96 violations, 112 buffers in 87 nets, 9 cells resized; the
       upper grid (87 M8 and 96 M9 straps); 570 new or changed cells, 448
       nets to route again; 171 s
   * - route
     - global route, then the detailed route: 6,708, 171 and 81 markers
       after three iterations (16 and 15 minutes for the first two, under
       a minute for the third); then stopped, see below

Scan output 148
---------------

The first run's test session left one pin: shift-mode output hold at
``scan_out[148]`` missed by 388.8 ps at SS and 138.7 ps at FF. Chain 148
ends on ``s_axi_rdata[20]``, a register of the axi clock's short branch,
which test mode clocks about 525 ps ahead of the test clock's mean at SS,
and the port counts from that mean (``pcs_rsp_data[120]``, 1,055 ps). The
session now puts delay cells in front of a scan output port's buffer as
well, in up to twelve rounds (commit d712711): six cells there.

The router's stop
-----------------

Each of the route runs stopped in the same place. After the third
optimization iteration the router starts a pass that works in tiles drawn
from the guides ("Start 3rd guides tiles iteration"), and there the
session ended with

::

   Error: routed_eco.tcl, 287 vector<bool>::_M_fill_insert

at 81 markers. The cap on iterations does not decide it: the run capped
at 4 iterations, the one capped at 20 (commit 89d0ecd) and one capped at
3 all entered that pass after the third iteration, and the last reached
60% of it at 44 markers before the error. The top's own detailed route in
that build went through the same kind of pass (its fifth iteration, 53 to
3 markers) without an error, and so did the slice's second round. The
previous session's kill at 49.0 GB came in the same pass, where the
resident size jumped from 38 to 43 GB within seconds in these runs. The
router writes the routed wires back to the database only at its end, so
nothing of the three iterations is kept.

The route session now writes the markers of every iteration
(``-drc_report_iter_step 1``), so that the markers ahead of the pass stand
when the router stops. A fourth run with that setting (2,119 s) stopped
in the same place; its markers after the third iteration
(``eco2_drc.rpt-2.rpt``): 35 shorts, 31 cut spacing, 9 end-of-line
keep-out, 5 metal spacing and 1 end-of-line spacing, 12 of them on
``core_scan_in[130]``, the net behind the buffer of port
``scan_in[130]``, and no more than 5 on any other net. Whether that net
sets off the error was not found.

Tried and stopped
-----------------

- The router's single-step mode (``detailed_route -single_step_dr``, then
  ``drt::detailed_route_step_drt`` for each iteration and
  ``drt::step_end``), which would leave out that pass, was tried on the
  slice's ``9_eco`` with 46 nets' wires taken out. Its first iteration
  ran far slower than an incremental one and was stopped after four
  minutes; which rip-up mode the command's number gives was not found, so
  the mode is not used in the flow.

Checks run beside the round
---------------------------

- ``make test-checks-flat`` with the top's ``7_eco`` netlist and wires in
  place of ``8_eco``'s (``FLAT_ENGINE_NETLIST``, ``FLAT_ENGINE_SPEF``), the
  first run of the flat scripts since they source
  ``flow/lib/gate_views.tcl``: four of the five bad inputs caught with
  their messages; ``flat_placed_top`` failed, but at the parasitics item
  (577 loaded nets unannotated in the placement's estimate) instead of the
  insertion item that it is for. With the case lifting that item's limit
  (commit a6b1d40) it is caught at insertion (1,856.3 to 21,904.4 ps at
  SS).
- One flat session on ``7_eco`` with the slices' ``9_eco`` (SS, func):
  link, parasitics (0 loaded nets unannotated) and constraints pass;
  setup -5.6 ps (33 endpoints), hold -27.5 ps (6 endpoints).
- On the slice's ``9_eco`` of run "second rebuild with the AXI reset
  mend": ``check-floorplan`` (6 of 6), ``check-scan`` (18 chains, longest
  297), ``check-scan-shift`` (18 of 18 chains, 602 cycles) and
  ``check-scan-inputs`` (18 scan_in bits reach only SI pins) pass, and
  ``check-reset`` passes (no control output unknown over 340 core cycles).

Continuous integration
----------------------

``bash .ci/run`` on commit 89d0ecd in a clean clone with an empty build
folder and an empty HOME passed in 1,157 s (19.3 minutes), beside the
round's route session.
