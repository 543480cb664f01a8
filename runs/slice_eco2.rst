Slice ECO round 2: grid V1 cuts
===============================

Sign-off of the slice after its first ECO round (``7_eco``) left 63
V1.S.3 markers in the 38 windows that the deck checked: V1 cuts whose
corners come within 30 nm, neither with a 5 nm M2 end-cap. Reading the
layout at three of them showed the pairs: the left or right cut of the
grid's three-cut V1 row, where a via stack joins an M1 rail to an M5 strap,
and either a V1 inside a scan flop's layout (SDFHx1, 27 nm off in y, 3 nm
in x) or a V1 that the router placed on a pin beside the rail. The cells'
LEF obstructions lack some of the cuts in their layouts, so the check reads
the cuts from the kit's cell layouts (``flow/lib/cell_cuts.py``).

The second round (``flow/lib/eco2.tcl``, stage ``8_eco``) takes each grid
cut that comes too close to a cell's or the router's cut out of its row
(``flow/lib/via_fix.tcl``): 328 cuts out of 321 of the grid's vias, against
80,160 cell cuts and 67,950 router cuts. The other cuts of each row still
join the rail to its strap. A second pass over the result found none. No
wire was routed again.

The round's repair on extracted wires (``flow/counter_slice/eco2.tcl``) is
off: its run repaired 4 slew nets (8 buffers), resized 9 cells for setup
and added 81 hold buffers, and the detailed router then stopped in its first
iteration with ``checkConnectivity break, net req_lane0[100]``.

Sign-off
--------

``signoff run signoff/counter_slice.toml -j 6 --record`` on ``8_eco``
(flow of this commit): 25 groups pass; drc passes in its 38 windows with no
V1.S.3 marker; open are slack (setup -0.9 ps at 2 endpoints, SS; hold
-1.9 ps at 2 endpoints, FF) and electrical (17 scan inputs slewing at up
to 385 ps against 320 ps), as on ``7_eco``. Static IR drop stays at 0.83%
of VDD against the slice's 1.0% share.

::

    PASS  drc          3 of 3 items passed, 876 s
    OPEN  electrical   16 of 19 items passed, 442 s
    OPEN  slack        50 of 54 items passed, 442 s
    SIGNOFF OPEN counter_slice (not signed off): 25 passed; open: slack, electrical
