Integration
===========

The PCS is clocked from ``clk_out`` and the AXI4-Lite master from
``axi_clk_out``, and both must meet the engine's registers at the same
arrival as its own tree does. Their owners size their trees from the clock
arrival figures below. The figures are measured on the flat design, the top
and all eight slices timed together with extracted parasitics, by
``scripts/clock_arrival.tcl`` (``make clock-arrival``). The insertion that
each neighbour needs behind its clock port follows from these figures as
derived in Plan, section Clocks.

The 184 ``scan_out`` ports hold low while ``scan_enable`` is low: each is
its chain's last flop ANDed with ``scan_enable`` beside its pin. A chip
that shares them with functional pins therefore sees constant zeros there
in functional and capture mode, and the engine's SDC times them in shift
mode only, against the 10 ns test clock.

Clock arrival
-------------

Insertion is counted from the pin ``u_pll/clk_out``, so the PLL's internal
45 ps come on top of every figure. The arrival at a pin is taken midway
between its early and its late arrival, which removes the 5% derates.

The sinks are the clock pins of every register and SRAM on core_clk and
axi_clk behind the clock root (``u_clock_reset.u_test_clock_mux``), in the
top and in all eight slices. The lock synchronizer with its hold stages and
the AXI divider flop run on the ungated PLL output ahead of the root. They
are listed in the report but are not sinks of the tree and are not judged.

A port register is a register whose data input is reached from an input
port of its level, or whose output reaches an output port of its level,
through the arcs that func mode leaves enabled. Asynchronous set and reset
pins do not count, so the reset ports add no register, and registers on
ref_clk are left out. At the top the ports are those of ``counter_engine``
without the two forwarded clocks, and in a slice they are the ports of each
copy. ``scan_enable`` is left out at both levels. A level's mean is the mean
arrival at its own registers on the same clock, SRAM clock pins left out,
and each slice copy has a mean of its own.

The figures below come from ``make clock-arrival`` on the top's
``9_eco`` with the slices' ``9_eco`` (run "top third ECO round, first
run", on run "third rebuild").

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Target
     - Measured
     - Verdict
   * - insertion at every sink
     - SS
     - 595 ps +/- 50 ps
     - 433.1 to 838.0 ps, mean 768.9 ps (54,437 sinks, all outside)
     - miss
   * - skew between sinks (latest less earliest)
     - SS
     - at most 100 ps
     - 404.9 ps
     - miss
   * - ``clk_out`` port
     - SS
     - 120 ps +/- 10 ps
     - 159.7 ps
     - miss
   * - ``axi_clk_out`` port
     - SS
     - 400 ps +/- 25 ps
     - 385.9 ps
     - met
   * - port registers of the top
     - SS
     - within 40 ps of the top's mean
     - 91.0 ps (610 registers)
     - miss
   * - port registers of the slices
     - SS
     - within 40 ps of the copy's mean
     - 17.6 ps (3,176 registers)
     - met
   * - port registers of the top
     - FF
     - within 40 ps of the top's mean
     - 55.1 ps
     - miss
   * - port registers of the slices
     - FF
     - within 40 ps of the copy's mean
     - 13.6 ps
     - met

Sign-off found the top's 496 PCS port registers within 20.3 ps of the
core clock's mean at SS on ``8_eco``; its clocks group has not run on
``9_eco``. The flat figure above counts the scan ports' registers too
(610 in all), and its worst is a chain's end in the request buffer,
``u_request_buffer.bank1_entries[432]``, 91.0 ps before the mean (800.1
ps at the top's core_clk registers); the third ECO round gave the two
earlier ones, 108.6 and 103.9 ps before the mean on ``8_eco``, a clock
buffer each.

The owners of the PCS and of the AXI master size their trees to these
arrivals only once the misses are closed: the engine's registers do not yet
sit at 595 ps, ``clk_out`` leaves later than its window and
``axi_clk_out`` lies within it (table above).

The report also gives the insertion, skew and port arrivals at FF, which
have no target there, the mean and spread of each level, and the earliest
and latest sinks. It is written to ``build/flat_timing/clock_arrival.txt``
with one row for each figure and corner.

Flat timing
-----------

``scripts/flat_timing.tcl`` (``make flat-timing``) times the design flat in
OpenSTA, one session for each corner and mode: SS and FF, in func, shift and
capture. A session reads the kit's Liberty of its corner, the typical-only
SRAM Liberty and the PLL view of the corner, the final netlists of the top
and of the slice, the top's SPEF and one SPEF for each slice copy
(``read_spef -path u_sliceN``), and the top's constraints of the mode. The
constraints add the 10% derate on the SRAMs once their Liberty is read, so
figures on SRAM paths are estimates. The kit's clock-gate views are read
from copies without the condition on the enables that their clock arcs
carry (``build/flat_timing/lib``): with it, OpenSTA passes no edge through
a gate whose enable a mode holds at 1, which left the FIFO registers
unclocked in shift mode and the axi clock without latency up to its gate
in both test modes. Sign-off reads the gates the same way.

Each session writes ``build/flat_timing/timing_CORNER_MODE.txt`` with its
figures, the unannotated nets and the output of ``check_setup``, and then
the worst setup and hold paths of each group and the worst paths into and
out of the slices. Its last line gives the verdict, for example
``CHECK PASS flat SS func: 0 of 5 items failed``.

A session fails when:

- an input file is missing, or a SPEF belongs to another design
- the netlists do not link, a module other than the kit's tap, filler and
  decap cells has no model, or ``u_slice0`` to ``u_slice7`` are not all
  present as copies of ``counter_slice``
- a SPEF or the SDC gives a warning when read
- more than 10 nets with a load have no parasitics (drivers without a
  load, such as the tree's dummy loads and unused SRAM bits, are not
  counted)
- ``check_setup`` reports an unconstrained endpoint, a missing clock, a loop
  or a generated clock problem
- any endpoint has negative setup or hold slack, in which case the report
  is still written

A session takes 5 to 20 minutes and about 6 GB, most of it spent in reading
the SDC, whose mean-arrival references walk every register of the flat
design.

The slice SPEFs are read after the top's every time, because a top SPEF
read alone drops the slice side of every net that crosses the boundary.
The wires are read again after the SDC, so that its port loads count.

Note that the top's constraints place each port budget at the register
nearest the mean arrival of all registers in the session. In a flat session
these include the slices' registers and the SRAM clock pins, while the
top's own run counts only the top's registers, so the reference register
can differ between the two runs by up to the skew between the levels.

Inputs
------

``scripts/flat_timing timing`` and ``scripts/flat_timing arrival`` run the
sessions, at most ``THREADS`` at a time, print every ``CHECK`` line and the
time of each session, and exit non-zero when any session fails. They take
their inputs from the environment.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLAT_ENGINE_NETLIST``
     - ``build/counter_engine/6_final.v``
     - netlist of the top
   * - ``FLAT_SLICE_NETLIST``
     - ``build/counter_slice/6_final.v``
     - netlist of the slice
   * - ``FLAT_ENGINE_SPEF``
     - ``build/counter_engine/6_final.spef``
     - parasitics of the top
   * - ``FLAT_SLICE_SPEF``
     - ``build/counter_slice/6_final.spef``
     - parasitics of the slice, one file for every copy or eight files in
       the order ``u_slice0`` to ``u_slice7``
   * - ``FLAT_CORNERS``
     - ``SS FF``
     - corners to run
   * - ``FLAT_MODES``
     - ``func shift capture``
     - modes to run, flat timing only
   * - ``FLAT_UNANNOTATED_LIMIT``
     - 10
     - loaded nets allowed without parasitics
   * - ``FLAT_OUT``
     - ``build/flat_timing``
     - reports and session logs

Bad inputs
----------

``make test-checks-flat`` runs each case at SS in func mode, in a folder of
its own under ``build/checks/cases``, and passes only when every run fails
with the line expected. The cases take ``FLAT_SLICE_SPEF`` as one file, and
``flat_placed_top`` writes its netlist and estimated SPEF from
``build/counter_engine/3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Case
     - Script
     - Bad input
     - Expected line
   * - ``flat_slice_spef_missing``
     - flat timing
     - no SPEF file for ``u_slice5``
     - ``CHECK FAIL flat SS func parasitics: no SPEF for u_slice5``
   * - ``flat_slice_missing``
     - flat timing
     - the top's netlist with ``u_slice3`` removed
     - ``CHECK FAIL flat SS func link: 7 copies of counter_slice, u_slice3
       missing``
   * - ``flat_spef_truncated``
     - flat timing
     - the SPEF of ``u_slice2`` with the second half of its nets dropped
     - ``CHECK FAIL flat SS func parasitics``, loaded nets unannotated
   * - ``flat_slice_clock_open``
     - flat timing
     - the clock pin of ``u_slice6`` left open in the top's netlist, which
       the top's SPEF still connects
     - ``CHECK FAIL flat SS func parasitics``, ``u_slice6 not connected to
       net``
   * - ``flat_placed_top``
     - clock arrival
     - the top as placed, before its clock tree, with estimated wires
     - ``CHECK FAIL clock arrival SS func insertion at every sink``
