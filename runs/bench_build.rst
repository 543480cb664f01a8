Testbench build under the sign-off tool
=======================================

The testbench passed its eleven runs in its own Verilator build, but the
first ``signoff run --only lock,design,bench`` of counter_engine failed at
compile time.

::

   ERROR bench        0 of 1 items passed, 59 s
   error run: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error:
   declaration of '... pair_index_TOP(...)' outside of class is not definition

The sign-off build splits C functions (``--output-split-cfuncs 1000``), and
a ``no_inline_task`` directive on a module function called from a class
made Verilator emit a declaration outside its class. The directive was
removed from that function. The next run passed.

::

   PASS  bench        15 of 15 items passed, 68 s
   figures: bench_updates_per_cycle=2 bench_cycles=5868

The throughput figure depends on the seed. Over seeds 2 to 8 the workload
gave 2.0000 five times, 1.9998 once and 1.9996 once, because a response
slot lost to an intake credit stall is not made up while the input stays at
two requests per cycle. The credit occupancy model of the specification
gives 1.1e-5 of requests blocked with eight intake credits.
