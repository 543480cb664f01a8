Slice rebuild
=============

The slice's signed-off layout was built stage by stage while the flow
changed, so its stamps from placement on are stale. This run rebuilt the
slice alone in a clean clone of commit fdcd58e with an empty build, at four
threads and then two, beside the detailed route of top tree 7:
``make BLOCK=counter_slice THREADS=4 abstract``, then ``eco3``.

Synthesis, floorplan, grid and global placement. The same stages also ran
once more in a second checkout with the tree-8 flow changes to
``flow/lib/scan_stitch.tcl``, ``flow/lib/common.tcl`` and
``flow/lib/global_place.tcl``; both gave a ``3_1_global.odb`` equal byte
for byte to the one that the signed-off slice was placed from (``cmp``).

Global route. The first run stopped as the incremental global route after
setup repair ended:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (124, 167) usage=65535 limit=3300
   Error: route.tcl, 146 GRT-0228

A usage of 65535 is a counter that went below zero as the incremental
route took nets off. The repaired block is now routed globally in whole
(``flow/lib/route.tcl``); with that change the stage passed at two threads:

::

   global_repaired: SS setup worst -14.5 ps, total -537.8 ps; hold worst 18.3 ps, total 0.0 ps
   global_repaired: FF setup worst 172.5 ps, total 0.0 ps; hold worst -1.9 ps, total -2.1 ps
   counter_slice: route took 362 s

against -14.7 ps (total -566.4 ps) in the signed-off build, which ran
before the route stage was split.

Detailed route. At two threads its first iteration left 8,446 markers; 18
minutes into the second, the process was killed for memory (7.5 GB beside
the top's 37 GB). The rebuilt slice has not reached its finish, its ECO
rounds or sign-off, so the flow's reproduction of the signed-off slice past
global route is not shown.

``make signoff`` from an empty build
------------------------------------

``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit c288d7a with an
empty build folder (build linked to a folder of its own), started in the
last hours of a session. The slice's stages up to its global route ran in
about ten minutes, with the figures of the run above:

::

   placed: SS setup worst 0.9 ps, total 0.0 ps; hold worst 31.3 ps, total 0.0 ps
   cts: SS setup worst 1.1 ps, total 0.0 ps; hold worst 20.7 ps, total 0.0 ps
   global_repaired: SS setup worst -14.5 ps, total -537.8 ps; hold worst 18.3 ps, total 0.0 ps
   global_repaired: FF setup worst 172.5 ps, total 0.0 ps; hold worst -1.9 ps, total -2.1 ps
   counter_slice: route took 173 s

It was stopped 18 minutes into the slice's detailed route, when a trial on
the top's routed layout beside it took the machine's memory to 45 of
47 GB. The build folder keeps the stages that ended, so the run goes on
from the slice's detailed route.
