Verification
============

The top-level testbench ``counter_engine_tb`` drives ``counter_engine`` at
its ports only, the way the adjacent PCS and an AXI4-Lite master do, and
checks every response against a reference model written from the Interface
specification. It never refers to a signal inside the design. The same
bench runs on the RTL and on the synthesized and final netlists.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/counter_engine_tb.sv``
     - the bench: clocks, PCS agent, AXI4-Lite master, monitors and runs
   * - ``tb/reference_model.sv``
     - package ``reference_model_pkg``: 8,192 pairs, the five operations,
       saturation, the error rules, expected responses in request order and
       the six event counts
   * - ``tb/stimulus_pkg.sv``
     - package ``stimulus_pkg``: random numbers, indices and requests
   * - ``tb/protocol_cases_pkg.sv``
     - package ``protocol_cases_pkg``: the cases from the protocol models,
       as a table of steps
   * - ``tb/bench_hooks_pkg.sv``
     - package ``bench_hooks_pkg``: variables shared with the macro models
       (``pll_force_unlock``, SRAM read and write counts, error injection)
   * - ``tb/fakeram_256x128_model.v``
     - model of the kit's ``fakeram_256x128`` with plain writes, read and
       write counts per instance and error injection

The bench drives ``pll_ref_clk`` with the period given by ``+period_ns``
(6.4 ns) and ``test_clk`` at 10 ns with ``test_mode`` and ``scan_enable``
low. The PCS agent is clocked by ``clk_out`` and the AXI master by
``axi_clk_out``. Both sample the engine's outputs and drive its inputs at
the falling edge of their clock, so that nothing races the rising edge in a
netlist without delays.

The PCS agent behaves as a registered PCS. A request credit returned at an
edge is used from the next edge on, and response credits are granted from
the count of responses taken before the current edge, so the engine never
holds more than 32. While ``pcs_ready`` is low the agent drops every
outstanding request, clears both credit counts and, in the reset runs,
drives random requests and credits that the engine must ignore. At the
first edge at which ``pcs_ready`` is high it holds 16 request credits and
sends a request at that edge if it has one. A fall of ``pcs_ready`` with no
reset asserted by the bench is a failure.

Each request that the agent sends is applied to the reference model at
once, which gives its expected response. Every response is compared in all
128 bits with the next expected one, so opcode, status, pair, zero fields,
order and count are checked together. A response with nothing outstanding,
a response without a response credit, lane 1 used without lane 0, more than
16 request credits and an unknown value on ``pcs_ready``,
``pcs_req_credit`` or ``pcs_rsp_valid`` are failures. Outputs are judged
only after ``pll_reset_n`` has acted, so gate-level runs can start from any
state.

The latency rule is an immediate assertion. A request sent alone while the
engine holds a response credit and has nothing outstanding is a probe. If no
other request follows it before its response, the response must be sampled
no more than 16 edges after the request.

The AXI master runs each channel in a server process and the tests post
transfers to it. It keeps address and data channels independent, with
separate delays, and delays ``bready`` and ``rready`` on request, either
from the address handshake or for a given number of cycles after
``bvalid`` or ``rvalid`` is seen. It shares only ``axi_reset_n`` with the
engine, so only a fall of ``axi_reset_n`` ends a transfer early. Every
other transfer that the engine has accepted must complete. A clock stop
pauses the master, because its waits count ``axi_clk_out`` edges, and a
transfer with no handshake within 400 running edges is a failure, as is
one that never resumes and meets the watchdog. An address or data beat
counts as taken only if its ready is still high at the rising edge after
the master sampled it. A monitor checks that ``bvalid``, ``bresp``,
``rvalid``, ``rdata`` and ``rresp`` hold until taken, across clock stops
as well, that no response comes without a transfer outstanding, and that
the five ready and valid outputs are low from the fourth ``axi_clk_out``
edge after ``axi_reset_n`` falls until it rises.

Error injection
~~~~~~~~~~~~~~~

Every SRAM model registers its own instance path at time zero. The bench
finds which instance holds which slice and bank by reading one fresh pair
of each bank, at rows 200 to 231, and noting the row that each instance
read. An error is placed by flipping one or two bits of the stored word
between clock edges. Flips stay in bits 117:0, the pair and its check bits
in the word layout of the plan (section Counter slice), because the
Interface specification does not give the layout. As the specification
allows, errors are placed only in pairs that no request has touched since
the last core reset, and the bench fails if a run breaks that rule.

Runs
----

Each run is selected by ``+test=NAME``. Every run starts from
``pll_reset_n`` and ``axi_reset_n`` low (with ``core_reset_n`` low as well,
except in ``pll``), checks every response as above, reads the event
counters at the end against the model, and ends with a summary line and
``BENCH PASS``. A watchdog ends a run after 200 us of simulated time.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Rules (Interface specification, section)
   * - ``workload``
     - Two requests per cycle with uniformly random indices, 80% adds, the
       rest fetch-and-add, read, read-and-clear, write and 1% illegal, with
       realistic operands. Response credits are granted as fast as allowed.
       After 1,000 cycles a window of 4,500 cycles gives ``FIGURE
       updates_per_cycle`` (responses per core cycle) and ``FIGURE
       window_start_ns`` and ``window_end_ns``. The PCS must never run out
       of request credits in the window. This run gives the activity for
       power.
     - Request and response flow, Operations
   * - ``hazards``
     - One counter at distances 1 to 8 with every pair of the five
       opcodes, chains on one counter, both lanes to one slice and to one
       counter, writebacks against reads on one bank, 48 distinct counters
       of one slice with response credits withheld, 40 counters round
       robin, and revisits of a retained counter. Then, in every slice,
       back-to-back streams that revisit their own counters at distances 1
       to 8 (so a hazard entry is hit at lookup in the cycle when its
       previous operation completes), followed by 40 new counters of that
       slice and a read of each, with response credits granted 40% of the
       time.
     - Operations
   * - ``errors``
     - Single-bit errors with dependents at distances 1, 2 and 3, in check
       bits, and under a write and a read-and-clear. Double-bit errors with
       dependents, on a retained entry, after 64 other counters of the
       slice, with a write as the first operation and with a write that
       clears the pair. One single and one double error in each of the 32
       banks. A single-bit error at each of the 118 stored bit positions in
       every slice, on distinct untouched pairs, each read back with the
       corrected status and value.
     - Operations, Errors
   * - ``hot_set``
     - 800 requests to one slice over 4 counters, then over 64, counting
       SRAM reads. The small set must read at least 4 times, fewer than a
       tenth of the large set's reads, and no set more than once a request.
     - Operations, and the plan (section Counter slice) for retained entries
   * - ``backpressure``
     - Full load with response credits withheld for 600 cycles, released,
       then granted 15% of the time, then one slice loaded with credits
       withheld.
     - Request and response flow
   * - ``operations``
     - Each count saturating on its own and both together, an exact
       maximum that is not saturated, saturation through forwarding at
       distances 1 to 4, carry chains in every slice (both counts written
       to 2^k - 1 for every k and incremented, and random values near the
       maximum with random addends), illegal opcodes 5 to 7 among legal ones on one
       counter, and 128 probes of the latency rule over every opcode and
       slice. The reference model is checked against fixed cases first.
     - Operations, Request and response flow (latency)
   * - ``registers``
     - Reset values, address bits 1:0, writes to read-only registers, byte
       strobes, SLVERR and no effect at ten unmapped addresses,
       ``clear_events``, ``overflow`` from a request without a credit, a
       read and a write outstanding together with either channel first,
       late ``bready`` and ``rready``, ``PLL_APPLY`` of the active pair
       with a second apply and a ``PLL_DIVIDER`` write during it, an apply
       without byte 0, and applies of 10/66 and 5/33 with the clock period
       measured.
     - AXI4-Lite registers, Resets
   * - ``core_reset``
     - A core reset of 80 cycles in mid-traffic, with SLVERR on event
       counters and ``CONTROL`` during it, then one of 16 cycles, core and
       AXI resets together at their minimum lengths, and a core reset
       landing in each cycle of an event counter read. After each, a
       request in the first cycle of ``pcs_ready``, counters that read
       back as zero, ``overflow`` cleared and the AXI state kept.
     - Resets, Request and response flow, AXI4-Lite registers
   * - ``axi_reset``
     - An AXI reset of 20 cycles and of 8 cycles in mid-traffic with a
       transfer outstanding, an access in the first cycle after each, an
       AXI reset landing in each cycle of an event counter read and of the
       divider apply, and an AXI reset after an apply. PCS traffic must go
       on with no fall of ``pcs_ready``, and ``PLL_ACTIVE`` must hold the
       old or the new pair, never a mix.
     - Resets, AXI4-Lite registers (divider apply)
   * - ``pll``
     - Power-up with ``core_reset_n`` high and random AXI and PCS inputs,
       in which ``axi_reset_n`` rises with ``pll_reset_n``, before the
       clocks start, earlier than Interface, Resets allows (the AXI outputs
       are judged from the eighth ``clk_out`` edge). Lock at 5 and 33 with
       the period measured, an apply of 10/66, loss of lock in mid-traffic
       through ``pll_force_unlock`` (clocks stopped low, the core domain
       restarted, ``lock_lost`` set, dividers and AXI registers kept), ``pll_reset_n`` of 20 and of 10
       cycles in mid-traffic with ``PLL_DIVIDER`` kept, all three resets
       together at their minimum lengths, and ``pll_reset_n`` landing in
       each of nine reference cycles of an apply. The ``PLL_APPLY`` write
       must complete across the reset, and the PLL must then run at 5 and
       33, or at 10/66 after a second relock with ``lock_lost`` set.
       Whenever ``pll_reset_n`` is low, ``clk_out`` must not toggle, and it
       must stay low for at least 30 reference cycles after ``pll_reset_n``
       rises, because the PLL lock time is 32 reference cycles (PLL views,
       section Simulation model).
       The run ends in test mode: with both domains in reset,
       ``test_mode`` high and ``scan_enable`` low, ``clk_out`` and
       ``axi_clk_out`` must be high 1 ns after each of eight rising
       ``test_clk`` edges and low 1 ns after each falling edge. The
       engine then powers up again from all three resets.
     - Clocks, Resets (loss of lock), Test mode
   * - ``relock``
     - With the PCS idle, 10/66 is applied from 5 and 33 (``PLL_DIVIDER``
       0x0000_420A, then ``PLL_APPLY``, write response taken at once). A
       read of ``ID`` that follows holds ``rready`` low for 200 cycles
       after ``rvalid``, across the relock, and must complete with
       0x4C41_0001 and OKAY. The same is done with a write to the unmapped
       address 0x018, which must complete with SLVERR. Then, over eight
       applies, ``STATUS`` is read back to back, from 0 to 3 cycles after
       the write response and with ``rready`` 0 to 2 cycles late at random,
       until ``apply_busy`` falls. It must be read high first and fall
       within 64 reference cycles, every read must complete, and some read
       must be in flight at a clock stop. Last, a read of ``ID`` and a
       write to 0x018 are held in the same way across a ``pll_reset_n``
       pulse of 10 cycles, after which ``PLL_ACTIVE`` reads 5 and 33 and
       ``PLL_DIVIDER`` keeps 10/66.
     - AXI4-Lite registers (divider apply), Resets (loss of lock)
   * - ``protocol``
     - The cases of the protocol models (Protocol models, section Cases
       for the testbench) and a few more of the same kind, each a short
       sequence of bus cycles, credit grants, core resets and errors.
     - Operations, Request and response flow

Protocol cases
~~~~~~~~~~~~~~

``tb/protocol_cases_pkg.sv`` holds each case as a named list of steps,
built by ``load``. A step is a bus cycle (lane 0, lane 1 or both, each with
an opcode and an index), idle cycles, a change of the response credit
policy (withhold, grant N, prompt), a wait, a drain, a core reset or an
error placed in a pair. Bus cycles and credit changes go out in order, at
one bus cycle per cycle while request credits last, so consecutive requests
to one slice reach its lookup in consecutive cycles. Operands follow from
the step's position. A new counterexample from the models is added as one
more ``begin_case`` with its steps, and needs no change to the bench. The
replaced-entry case is swept from 7 to 23 other counters because
``HAZARD_ENTRIES`` cannot be seen at the ports.

Running
-------

The sign-off configuration builds the bench with Verilator (``--binary
--timing``) and runs it once per run, with ``+period_ns=6.4`` added last.
The bench files are read in this order, after the design and the macro
models: ``tb/bench_hooks_pkg.sv``, ``tb/reference_model.sv``,
``tb/stimulus_pkg.sv``, ``tb/protocol_cases_pkg.sv``,
``tb/counter_engine_tb.sv``. The SRAM and PLL models
(``tb/fakeram_256x128_model.v``, ``views/core_pll/core_pll_model.v``) need
``bench_hooks_pkg`` before them. ``+seed=N`` changes the random sequence.

The bench also builds with Icarus Verilog 13 (``iverilog -g2012``) for a
four-state check of the RTL, with the kit's cell models.

Results
-------

RTL, Verilator 5.046, seed 1, from the sign-off bench check of this
revision, three runs at a time on the shared machine. Wall time is the
simulation time that Verilator reports for the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Wall time
     - Figures
   * - ``workload``
     - pass
     - 5,870
     - 0.25 s
     - 2.0000 updates per cycle, 35 requests in flight
   * - ``hazards``
     - pass
     - 7,696
     - 0.32 s
     -
   * - ``errors``
     - pass
     - 2,632
     - 0.16 s
     - 987 corrected and 94 uncorrectable responses
   * - ``hot_set``
     - pass
     - 2,122
     - 0.13 s
     - 4 SRAM reads for 4 counters, 609 for 64
   * - ``backpressure``
     - pass
     - 2,174
     - 0.08 s
     - 80 requests held while credits were withheld
   * - ``operations``
     - pass
     - 5,394
     - 0.15 s
     - worst uncontended latency 14 cycles
   * - ``registers``
     - pass
     - 3,374
     - 0.11 s
     -
   * - ``core_reset``
     - pass
     - 7,270
     - 0.39 s
     - an event counter read cut by a core reset gave the count 9 times
       and SLVERR twice
   * - ``axi_reset``
     - pass
     - 11,180
     - 0.68 s
     - apply busy for 28 AXI cycles, 27 applies took effect and 4 were
       cancelled
   * - ``pll``
     - pass
     - 8,480
     - 0.39 s
     - lock 34 reference cycles after ``pll_reset_n`` rises, 1 of the 9
       ``PLL_APPLY`` writes across a ``pll_reset_n`` pulse loaded after it
   * - ``relock``
     - pass
     - 5,139
     - 0.18 s
     - ``apply_busy`` low at most 252.2 ns after ``PLL_APPLY``, a STATUS
       read in flight at each of the 8 clock stops
   * - ``protocol``
     - pass
     - 3,700
     - 0.18 s
     - 14 cases, 3 core resets

The twelve runs take 3.0 s together. Every run also passes from random
initial values (``+verilator+rand+reset+2``, two seeds) and from all ones
(``+verilator+rand+reset+1``). Under Icarus Verilog every run passes in
four-state simulation, in 7 s to 39 s each.

Over seeds 2 to 8 the workload gave 2.0000 five times, 1.9998 (one
response slot lost) and 1.9996 (two lost). A lost slot leaves one more
request in flight for the rest of the run, because the input stays at two
per cycle, so it is never made up. The bench prints the figure and leaves
its bound to the sign-off goal.

No gate-level run has been made yet. The only top netlist present was
synthesized from an older revision of the RTL.

Not checked
-----------

- Event counters wrapping at 2^32, which needs far longer runs.
- Test mode and scan, which have their own shift simulation.
- An illegal opcode on a pair with an error not yet reported. The
  specification says both that an illegal opcode reports no status but
  ``illegal`` and that a corrected pair is reported once by an operation
  that writes it back, and does not say whether an illegal opcode may take
  the pair into the hazard table.
- The outcome of a core reset that lands during an event counter read is
  not given by the specification. The bench accepts the count, zero with
  OKAY, or zero with SLVERR, and requires that the read completes.
- How soon after ``axi_reset_n`` falls the AXI outputs must be low. The
  bench allows three edges.
- That an apply whose ``PLL_APPLY`` write was executed before
  ``pll_reset_n`` fell is dropped (Interface, Divider apply). For each of
  its nine cuts the ``pll`` run accepts a drop, or a load after the reset
  with a second relock and ``lock_lost`` set, and does not tell whether the
  write was executed before the cut or after the clocks started.
- Bits outside the named fields of ``CONTROL``, ``STATUS``,
  ``PLL_DIVIDER``, ``PLL_APPLY`` and ``PLL_ACTIVE`` are masked.
- The full-table stall of the hazard table, which cannot occur at 8 to 24
  entries (Protocol models, section Full-table stall).

Surviving mutants
-----------------

The mutant check passes at both levels (``signoff run --only mutants``).
At the top it was last run with the ``relock`` run in the bench, and
caught 27 of 30 mutants over all modules and 18 of 20 in control logic.
The slice's check was last run after the testbench changes for the PLL
reset, the test clock root, error positions and carry chains. These
mutants survive and are open for a better test:

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Change
   * - counter_slice
     - slice_hazard_table.v, lines 63 and 131
     - an entry's idle flag stuck, in the least recently used choice
   * - counter_slice
     - slice_hazard_table.v, lines 79 to 85
     - an entry's in-flight count decremented, held or cleared wrongly
   * - counter_engine
     - slice_hazard_table.v, line 82
     - the same count logic in slices 1, 3 and 4
   * - counter_engine
     - engine_clock_reset.v, line 97
     - the lock term of the reset held in test mode
   * - counter_engine
     - slice_response_queue.v, line 32
     - a bit of the reserved-slot count stuck in slice 7, since the top's
       response credits never let the queue reserve past it

A wrong in-flight count changes which entry a miss replaces. With 8 to 24
entries and at most four of them in flight, a free or idle entry is nearly
always older than a busy one, so the choice seldom reaches a busy entry and
the results stay right. A test must fill the table with recently used
entries so that the only idle candidate is the one whose count is wrong,
and count SRAM reads to see a replacement that should not happen. The reset
mutant only moves the release of a reset that test mode bypasses, which the
ports do not show.
