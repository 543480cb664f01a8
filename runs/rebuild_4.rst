Fourth rebuild
==============

The build folder was empty once more, so both levels were started again
from synthesis with the RTL of commit c10401e and the flow of commit
fdfd15e (commit 2be272e changes a document only), at the thread counts of
run "third rebuild":

- ``make BLOCK=counter_slice THREADS=6 abstract``, then
  ``make BLOCK=counter_slice THREADS=6 eco3``;
- ``make BLOCK=counter_engine THREADS=8 route`` once the slice's views
  were written, to be followed by ``make BLOCK=counter_engine THREADS=8
  eco`` after the slice's third round, ``make final-views``, and the top's
  ``eco2`` and ``eco3``.

The run did not reach a finished layout in its session. When it was
recorded, the slice was in its third ECO round and the top in its
detailed route (25,937 markers after the first iteration). No figure of this run has been judged by sign-off, and
every sign-off figure of the README is still of runs "third rebuild" and
"top third ECO round, first run".

Stage times
-----------

This machine's cores (Intel Xeon at 2.00 GHz) took about twice as long as
those of run "third rebuild" on the routing stages. The top took 81
minutes from synthesis to its global route, 2,560 s of them in the clock
tree stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Third rebuild
     - Fourth rebuild
   * - slice detailed route, six threads
     - 2,890 s
     - 6,027 s
   * - slice first ECO round
     - 100 s
     - 115 s
   * - slice second ECO round
     - 3,505 s
     - 8,977 s

At these rates the whole build and both sign-offs take about 13 hours,
so a rebuild from an empty folder needs the build folder to survive
between sessions.

Figures so far
--------------

The slice's ``eco_start`` lines are its ``6_final`` on extracted wires,
the rest are the top's. The top's figures come within a few tenths of a picosecond of run "third
rebuild". The slice's detailed route took another course, with fewer
iterations, to the same 0 markers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third rebuild
     - Fourth rebuild
   * - slice cells after synthesis
     - 19,759
     - 19,759
   * - slice detailed route markers
     - 8,446, 837, 545, 14, 2, 2, 0
     - 8,277, 914, 514, 5, 0
   * - top placed setup at SS
     - +1.5 ps
     - +1.5 ps
   * - top global route, setup at SS
     - -76.9 ps
     - -77.0 ps
   * - top global route, hold at FF
     - -79.2 ps
     - -79.4 ps
   * - congestion map, tiles at and over their tracks
     - 200 and 4
     - 201 and 5

::

   eco_start: SS setup worst 1.0 ps, total 0.0 ps; hold worst 7.5 ps, total 0.0 ps
   eco_start: FF setup worst 196.9 ps, total 0.0 ps; hold worst -0.5 ps, total -0.5 ps
   placed: SS setup worst 1.5 ps, total 0.0 ps; hold worst 25.7 ps, total 0.0 ps
   cts: SS core_clk insertion mean 903.9 ps, 45.0 to 937.8 ps; port registers (618) within 73.6 ps of the mean
   global_route: SS setup worst -77.0 ps, total -1380.0 ps; hold worst -36.0 ps, total -71.8 ps
   global_route: FF setup worst 210.1 ps, total 0.0 ps; hold worst -79.4 ps, total -208.9 ps
   congestion map: 541283 guides, 201 + 5 of 11020 tiles at or over their tracks

Not run
-------

The slice's third ECO round, the top's detailed route, finish, three ECO
rounds and both sign-offs, and ``make final-checks``, ``make
clock-arrival`` and ``make flat-timing`` have not run on this build.
