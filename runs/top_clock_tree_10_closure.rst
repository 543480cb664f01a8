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
