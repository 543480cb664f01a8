PLL views
=========

The core PLL ``core_pll`` (instance ``u_pll`` of ``counter_engine``)
multiplies the 156.25 MHz reference on ``ref_clk`` by ``fb_div`` / ``ref_div``
to give the 1.03125 GHz core clock on ``clk_out``. It is an analog hard macro
and a black box in this repository. Its views in ``views/core_pll`` are
written from the figures in the PLL section of the Beccles-AMO requirements,
not from a layout or a characterization, and describe its interface only.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Used by
   * - ``core_pll.lef``
     - outline, pins and obstructions
     - floorplan, power grid, placement, routing, sign-off
   * - ``core_pll_ss.lib``, ``core_pll_tt.lib``, ``core_pll_ff.lib``
     - timing at the kit's SS, TT and FF corners
     - synthesis, timing, sign-off
   * - ``core_pll_model.v``
     - behavioral model
     - testbench on RTL and netlists
   * - ``core_pll_stub.v``
     - ports only, marked as a black box
     - synthesis and lint of the RTL

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Held in
   * - outline
     - 60 x 45 um
     - LEF
   * - routing over the macro
     - none, M1 to M7 obstructed over the whole outline
     - LEF
   * - internal latency of ``clk_out``
     - 45 ps
     - constraints, as the source latency of core_clk
   * - divider setup and hold to ``ref_clk``
     - 60 ps and 20 ps at every corner
     - Liberty
   * - input capacitance
     - 1.0 fF on every input
     - Liberty
   * - output drive
     - ``BUFx4_ASAP7_75t_R`` of the corner, at most 184.32 fF
     - Liberty
   * - power for IR
     - 5 mW on VDD_PLL
     - IR analysis, as instance power
   * - lock time
     - 32 cycles of ``ref_clk``
     - model
   * - output period
     - ``ref_clk`` period x ``ref_div`` / ``fb_div``
     - model

Pins
----

Signal pins are on the south edge and the supply pins on the north part of
the macro. Positions are the pin centers from the macro origin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - LEF
     - Liberty
   * - ``reset_n``
     - in
     - M5, x 19.260 um
     - asynchronous, no check
   * - ``ref_div[5:0]``
     - in
     - M5, x 19.740 um (bit 5) to 22.140 um (bit 0)
     - setup 60 ps, hold 20 ps to ``ref_clk``
   * - ``fb_div[7:0]``
     - in
     - M5, x 22.620 um (bit 7) to 25.980 um (bit 0)
     - setup 60 ps, hold 20 ps to ``ref_clk``
   * - ``ref_clk``
     - in
     - M5, x 28.008 um
     - clock
   * - ``clk_out``
     - out
     - M5, x 30.012 um
     - drive only, no arc from ``ref_clk``
   * - ``lock``
     - out
     - M5, x 32.028 um
     - launched by ``ref_clk``
   * - ``VDD_PLL``
     - power
     - four M7 stripes and one M6 bar
     - primary power
   * - ``VSS``
     - ground
     - four M7 stripes and one M6 bar
     - primary ground

The supplies are not ports of the Verilog views.

Layout view
-----------

The macro is ``CLASS BLOCK`` with ``SYMMETRY X Y``. Every signal pin is an M5
rectangle 0.024 um wide and 0.240 um deep at the south edge, so the router
reaches it from below along the preferred direction of M5. ``clk_out`` sits
at the middle of the edge, facing the clock root in the bay below, with about
2 um to its neighbors. The dividers and ``reset_n`` are 0.48 um apart west
of ``ref_clk``.

The signal pins are centered on the platform's M5 tracks (offset 0.012 um,
pitch 0.048 um) when the macro's x origin is a multiple of 0.048 um.
OpenROAD's ``place_macro`` snaps the origin to such a multiple (30.75 um
became 30.768 um in a trial). The supply stripes are centered on M7 tracks
(offset 0.016 um, pitch 0.064 um) only when the origin is also a multiple of
0.064 um, which the power grid does not need.

VDD_PLL and VSS have four M7 stripes each, 0.544 um wide (the widest entry of
the M7 width table), from y = 24 um to y = 44 um. The stripes alternate at a
6.4 um pitch from x = 7.696 um, VDD_PLL first. One M6 bar per net runs across
them, VDD_PLL at y = 43.6 um and VSS at y = 24.4 um. The top's grid lands on
the M7 stripes from M8 straps over the macro through V7 vias. M8 and M9 are
free above the macro, and the core grid's M7 stripes must stop at its edge.

M1 to M7 are obstructed over the whole outline, so no signal can cross the
macro. The pins lie inside the obstruction, as in the kit's fakeram LEFs.

Timing view
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - VDD_PLL
     - Temperature
     - Drive tables from
   * - ``core_pll_ss.lib``
     - SS
     - 0.63 V
     - 100 C
     - ``asap7sc7p5t_INVBUF_RVT_SS``
   * - ``core_pll_tt.lib``
     - TT
     - 0.70 V
     - 25 C
     - ``asap7sc7p5t_INVBUF_RVT_TT``
   * - ``core_pll_ff.lib``
     - FF
     - 0.77 V
     - 0 C
     - ``asap7sc7p5t_INVBUF_RVT_FF``

Units are ps, fF and V, as in the kit's cell libraries, and the slew
thresholds (10% and 90%) are those of the library whose tables are copied.

``ref_div`` and ``fb_div`` have scalar setup and hold checks against the
rising edge of ``ref_clk``. ``reset_n`` has no check.

``clk_out`` has no arc from ``ref_clk``. The constraints create core_clk on
``u_pll/clk_out`` with 45 ps of source latency, and the Liberty adds no delay
to it. The pin still needs a driver model, because OpenSTA drives a pin
without arcs as an ideal source (0 ps slew). In a trial at SS this made a
BUFx4 root buffer on a 4 fF, 400 ohm net about 9 ps fast. The pin
therefore has one combinational arc from ``reset_n`` with the BUFx4 tables. OpenSTA stops data
paths and other clocks at a pin that carries a clock definition, so this arc
adds no path and no latency, and only sets the slew at the tree root.
core_clk must be created on the pin in every mode that times the PLL output,
because the arc would otherwise carry ``pll_reset_n`` into the clock network
as data.

``lock`` is launched by ``ref_clk`` through a rising-edge arc with the BUFx4
tables, since the lock detector counts reference cycles. The engine still
treats ``lock`` as asynchronous and synchronizes it. Without an arc, OpenSTA
rejects ``u_pll/lock`` as a ``-from`` point (STA-1554) and reports the
synchronizer input as unconstrained.

The views imply these constraints (times in ps, the unit of the kit's
Liberty). ``sync_d`` stands for the data pin of the first synchronizer stage
and ``lock_bound`` for the top's bound on that crossing.

.. code-block:: tcl

   create_clock -name core_clk -period 969.697 [get_pins u_pll/clk_out]
   set_clock_latency -source 45 [get_clocks core_clk]
   set_max_delay $lock_bound -ignore_clock_latency -through [get_pins u_pll/lock] -to $sync_d
   set_false_path -hold -through [get_pins u_pll/lock] -to $sync_d

A generated clock on ``u_pll/clk_out`` with ``pll_ref_clk`` as its source
times the same, since the macro has no path from ``ref_clk`` to ``clk_out``,
but OpenSTA warns that the path from the master clock is missing (STA-1062).

The Liberty carries no power. The 5 mW on VDD_PLL is added to the instance by
the IR analysis (``macro_mw`` in the sign-off configuration,
``set_pdnsim_inst_power -inst u_pll -power 0.005`` in an OpenROAD run), so
that it is counted once.

Simulation model
----------------

The model is Verilog with one SystemVerilog package import and
```timescale 1ns/1ps``. It reads ``bench_hooks_pkg::pll_force_unlock`` from
``tb/bench_hooks_pkg.sv``, which must be compiled first. Icarus needs
``-g2012``. Verilator runs it with ``--binary --timing``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Behavior
   * - every rising edge of ``ref_clk``
     - ``ref_div`` and ``fb_div`` are captured, in reset too, and the
       reference period is measured from the previous edge
   * - captured pair known and non-zero, period measured, ``reset_n`` high
     - ``clk_out`` runs at the measured period x ``ref_div`` / ``fb_div``,
       recomputed at each half cycle
   * - ``reset_n`` rises with known, non-zero dividers
     - ``lock`` rises at the 32nd rising edge of ``ref_clk``
   * - a new pair is captured
     - ``lock`` falls at that edge and rises 32 edges later
   * - ``ref_div`` or ``fb_div`` unknown or zero
     - ``lock`` stays low, and ``clk_out`` stops once the pair is captured
   * - ``reset_n`` low
     - ``lock`` and ``clk_out`` fall at once and stay low
   * - ``pll_force_unlock`` is 1
     - ``lock`` falls at once, ``clk_out`` runs with a 10% shorter period,
       and ``lock`` rises 32 edges after it returns to 0

The edges counted for lock are those at which the inputs are known, non-zero
and equal to the pair captured at the edge before.

``clk_out`` toggles from the second reference edge with a valid pair, before
``lock`` rises. ``lock`` qualifies it, and the engine's lock gate holds
core_clk and axi_clk low until the synchronized lock is high.

With a 6.4 ns reference and dividers 5 and 33 the period is 969.697 ps, which
the 1 ps precision rounds to 970 ps (half periods of 485 ps). The forced
period is 872 ps. A two-state simulator such as Verilator cannot hold an
unknown divider, so the rule on unknown dividers is seen only in a four-state
simulation (Icarus).

The stub carries ``(* blackbox *)``. With it, Yosys keeps ``u_pll`` as a
cell under both ``read_verilog`` and ``read_slang``, whereas ``read_slang``
removes the instance of an empty module without it.

Not modeled
-----------

- acquisition, in which frequency and phase settle after reset or a new pair
- jitter, duty-cycle error and the phase of ``clk_out`` against ``ref_clk``
- the 45 ps latency in simulation
- limits on ``ref_clk`` (duty cycle, jitter) and a minimum ``reset_n`` pulse
- the supply current waveform and the macro's internal supply network, of
  which the LEF holds only the pin shapes
- a GDS or netlist, so layout checks and LVS see the macro as a black box

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - OpenROAD reads the technology LEF, the macro LEF and the three Liberty
       files
     - No warning. The macro reads as a 60 x 45 um block with 18 signal pins
       on M5, supplies on M6 and M7 and obstructions on M1 to M7.
   * - OpenSTA, each corner, divider registers on an ideal ``ref_clk``
     - Divider hold slack is 54.83 ps (SS), 29.15 ps (TT) and 14.69 ps (FF).
       check_setup is clean with the constraints above.
   * - OpenROAD trial with the macro at (30.72, 48.0) um, pdngen macro grid
       of M8 straps, global and detailed route
     - pdngen placed 20 V7 vias on the VDD_PLL stripes. The router reported
       no violation, and no signal wire reached deeper than 0.016 um into
       the outline.
   * - model in Icarus 13 and Verilator 5.046, with ``tb/bench_hooks_pkg.sv``
       and a small bench
     - Lock came 32 reference cycles after reset, after a new pair and after
       a forced unlock. Periods were 970 ps (5 and 33), 1066 ps (5 and 30)
       and 872 ps (forced). Both outputs were low in reset.

The engine's testbench has not been run with the model, and ``signoff`` has
not judged the views.
