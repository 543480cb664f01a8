Project checks
==============

The targets of the specification that ``signoff`` does not measure are held
by scripts of the project. Each is run from make at the root of the
repository. Every item that a script judges is printed on one line that
begins with ``CHECK`` and its status, followed by the figure, and the last
line gives the verdict of the whole run.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - PASS
     - the item was measured and meets its target
   * - FAIL
     - the item misses its target, or could not be measured
   * - OPEN
     - the item does not exist yet (scan chains before stitching), which is
       not a pass
   * - SKIP
     - the item needs a later stage than the database given, in whole or in
       part, and the part that was judged meets its target

The floorplan check ends with PARTIAL when items were skipped and none
failed or is open. A script exits non-zero only when an item fails. A
missing database, settings that cannot be read and a value that cannot be
parsed are failures.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Targets
     - Reads
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` (OpenROAD)
     - floorplan, pins, macros, PLL keep-out, routing layers, scan chains
     - the level's database and its flow settings
   * - ``check-scan``
     - ``scripts/check_scan_chains.tcl`` (OpenROAD)
     - scan chain length and continuity
     - the level's database, and the slice database for the top
   * - ``check-slvt``
     - ``scripts/check_slvt.tcl`` (OpenROAD)
     - SLVT share at each level and in all
     - both databases
   * - ``check-reset``
     - ``scripts/reset_xcheck`` (Icarus Verilog)
     - no unknown control output after reset
     - the RTL, the PLL and SRAM simulation models and the kit's cell models
   * - ``check-scan-shift``
     - ``scripts/scan_shift.py`` (Verilator)
     - every chain shifts a pattern through in test mode
     - the level's final netlist, and the slice's for the top
   * - ``check-scan-inputs``
     - ``scripts/scan_input_cone.py``
     - the scan inputs reach nothing that captures them while scan_enable
       is low (the proof of the functional-mode false path)
     - the level's final netlist, and the slice's for the top
   * - ``check-bumps``
     - make rule in ``checks.mk``
     - the feed points in the sign-off configuration are the power grid's
     - ``signoff/counter_engine.bumps.toml`` and the power grid stage's copy

``check-floorplan`` and ``check-scan`` judge the level named by ``BLOCK``
(``make slice-check-floorplan`` and ``make engine-check-floorplan`` set
it). ``make checks`` runs all of them on both levels. The databases
are those of the stage ``CHECK_STAGE`` (``3_place`` by default), and the
scripts take these variables from the environment.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``CHECK_DB``
     - ``build/BLOCK/3_place.odb``
     - database of the level
   * - ``CHECK_STAGE``
     - none
     - the stage of ``CHECK_DB``, which ``check-floorplan`` passes on
   * - ``FLOORPLAN_DB``
     - ``build/BLOCK/1_floorplan.odb``
     - database for the starting utilization of the slice
   * - ``SLICE_DB``
     - ``build/counter_slice/3_place.odb``
     - slice chains for the top, slice cells for the SLVT share
   * - ``ENGINE_DB``
     - ``build/counter_engine/3_place.odb``
     - top cells for the SLVT share
   * - ``CHECK_SETUP``
     - ``flow/BLOCK/setup.tcl``
     - flow settings, read after ``flow/lib/kit.tcl`` as the flow reads them
   * - ``XCHECK_OUT``
     - ``build/checks/xcheck``
     - compiled bench and simulation log

Floorplan
---------

The floorplan check reads the settings in a Tcl interpreter of its own, so
the values are exactly those that the flow uses. The instance masters
(``macros``, ``slice_master``, ``pll_master``) come from the settings and
the targets from the specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Rule
   * - slice
     - routing layers
     - ``routing_layers`` ends no higher than M6
   * - slice
     - utilization
     - standard cells with their scan flops and the four SRAMs cover 52% of
       the core, within 1 point, on the floorplan database (taps left out)
   * - slice
     - outline
     - die height over width is 2 within 2%
   * - slice
     - SRAM placement
     - two SRAMs MY within 1 um of the west core edge, two R0 within 1 um of
       the east core edge, no other
   * - slice
     - signal pins
     - every signal pin on M5, inside the die and touching its south edge
   * - top
     - routing layers
     - ``routing_layers`` ends no higher than M7
   * - top
     - slice rows
     - u_slice0 to u_slice3 R0, u_slice4 to u_slice7 MX, each row in index
       order from west to east, the upper row wholly above the lower one
   * - top
     - channels
     - west edge and inside each pair 10 um, east, north and south edges
       4 um, each within 0.5 um and at most 12 um
   * - top
     - PLL keep-out
     - a hard placement blockage covers u_pll grown by 8 um (cut at the core
       edge), and no standard cell overlaps u_pll grown by 8 um
   * - top
     - pin edges
     - ``pcs_*``, ``pll_ref_clk`` and ``clk_out`` on the north edge;
       ``s_axi_*``, ``axi_clk_out``, the three resets, ``test_clk``,
       ``test_mode`` and ``scan_*`` on the west edge; each inside the die
   * - both
     - scan chains
     - as the scan chain check below

The bay of the PLL between u_slice1 and u_slice2, the bay between u_slice5
and u_slice6 and the spine are logic regions of the top, so they are not
measured as channels. Starting utilization is a floorplan figure, and the
buffers that repair adds later would move it, so it is taken from the
floorplan database even when the rest of the check reads a placed one.

Before global placement (``CHECK_STAGE`` ``1_floorplan`` or ``2_pdn``) the
standard cells have no place and the chains are not stitched. The scan
chains are then skipped, and the PLL keep-out judges the blockage and the
cells already placed (the taps) and prints how many it left out. At any
later stage an unplaced standard cell fails the keep-out.

CI builds the top's floorplan from the placed slice's views and runs the
top's items on it (``make ci-floorplan``), with the two bad floorplans of
the top below. The top's chains and the cells near the PLL are therefore
judged only by ``make checks`` and ``make final-checks``.

Scan chains
-----------

Chain k is traced from ``scan_in[k]`` through the SI pin and the output of
each scan flop (a master with an SI pin) to ``scan_out[k]``. Buffers and
inverters that repair puts on a chain are followed. The ASAP7 scan flop has
only a QN output, so a chain inverts once per flop, and the script reports
whether each chain inverts in all. At the top a chain enters a slice at its
``scan_in`` pin and leaves at the matching ``scan_out`` pin, and the slice's
own chain, traced in the slice database, adds its flops.

.. list-table::
   :header-rows: 1

   * - Chain state
     - Condition
   * - stitched
     - one successor at every step, ending on its own ``scan_out``
   * - open
     - ``scan_in`` feeds nothing and ``scan_out`` is tied or undriven, or the
       chain passes a slice chain that is open
   * - broken
     - a fork, a dead end, a loop or another chain's ``scan_out``

Chains fail when one is broken or longer than the specification's 300 flops,
and when a scan flop of the level is on no chain. A scan flop whose scan
enable a tie cell holds low is a plain flop. The top's clock tree stage
takes the 18 flops that test_clk does not clock in test mode (the reference
domain's and the divider flop on the PLL output) out of their chains that
way, so they are not scanned. The item is open while any
chain is open.

SLVT share
----------

A cell is SLVT when its master name ends in ``_SL``. Macros, taps and
fillers are not counted. The total counts every placement of the slice,
found as instances in the top database, plus the top's own cells. Each of
the three shares must be at most 25%.

Reset simulation
----------------

``scripts/reset_xcheck`` compiles ``tb/xcheck/reset_xcheck_tb.sv`` with the
RTL of ``counter_engine`` in Icarus Verilog (``-g2012``), four-state, with
every register unknown at time zero. An RTL directory other than ``rtl``
can be given as its argument. The bench holds all three resets low from
time zero.

1. ``pll_reset_n`` rises after 10 cycles of ``pll_ref_clk``, its minimum
   length.
2. Once the PLL has locked and the clocks run, ``core_reset_n`` rises after
   16 edges of ``clk_out``, its minimum length, and ``axi_reset_n`` after 8
   edges of ``axi_clk_out``, half of its minimum. Both were low from time
   zero while the PLL locked.
3. From then on, every value of ``pcs_ready``, ``pcs_req_credit``,
   ``pcs_rsp_valid``, ``s_axi_awready``, ``s_axi_wready``,
   ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``, ``clk_out``,
   ``axi_clk_out`` and ``scan_out`` must be 0 or 1, in func mode.
4. While the slices initialize, STATUS is read and CONTROL written. After
   ``pcs_ready`` rises, three requests are sent with response credits and
   REQUESTS is read. All three responses must arrive.

The run fails if ``pcs_ready`` does not rise within 2,000 cycles, or if the
bench has not finished after 100 us. Elaboration of the eight slices takes
about 40 s in Icarus, so the script compiles the bench again only when a
source has changed. The simulation itself takes about 5 s.
Icarus rejects a package name on the left of an assignment, so the SRAM
model is compiled from a copy in which it imports the bench hooks instead.

Bad inputs
----------

``make test-checks`` runs each script on bad inputs from ``tests/cases/``
and passes only when every run fails with the line expected, which it
prints. It builds the slice through global placement first. The two
floorplan cases of the top need its floorplan database and are run by
``make test-checks-engine``, and by CI on the floorplan that it builds. A
database edit is a short OpenROAD script that reads ``CASE_INPUT`` and
writes ``CASE_OUTPUT`` under ``build/checks/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Script
     - Bad input
     - Expected line
   * - ``slice_sram_flipped``
     - floorplan
     - the first R0 SRAM of the floorplan turned to MY in place
     - ``CHECK FAIL counter_slice SRAM placement``
   * - ``slice_routing_layers``
     - floorplan
     - settings with ``routing_layers`` M2-M7
     - ``CHECK FAIL counter_slice routing layers``
   * - ``slice_chain_broken``
     - scan chains
     - SI of the 100th flop of chain 5 left open
     - ``chain   5: broken``
   * - ``slice_chain_too_long``
     - scan chains
     - chain 1 appended to chain 0, about 590 flops
     - ``CHECK FAIL counter_slice scan chains``, one too long
   * - ``slice_slvt_share``
     - SLVT
     - every third slice cell swapped to its SLVT twin
     - ``CHECK FAIL counter_slice SLVT``
   * - ``xcheck_write_flags_unreset``
     - reset simulation
     - patch that removes the reset of the AXI write channel flags
     - ``CHECK FAIL reset xcheck``, first ``s_axi_awready``
   * - ``engine_slice_unflipped``
     - floorplan
     - u_slice5 turned to R0 in place
     - ``CHECK FAIL counter_engine slice rows``
   * - ``engine_cell_near_pll``
     - floorplan
     - a cell moved 4 um below u_pll
     - ``CHECK FAIL counter_engine PLL keep-out``
   * - ``scan_inputs_gate``
     - scan input cones
     - ``scan_in[5]`` on the A input of the slice's first NAND2
     - ``CHECK FAIL scan inputs counter_slice: 1 faults``
   * - ``scan_inputs_enable_inverted``
     - scan input cones
     - an inverter in front of the SE pin of the first flop behind ``scan_in[5]``
     - ``driven from the scan_enable port, inverted``

Scan shift simulation
---------------------

``scripts/scan_shift.py`` reads the structural netlists, models every kit
cell from its typical Liberty file, and builds a bench with Verilator. Each
chain is first traced from ``scan_in[k]`` through buffers, inverters and
scan flops, into the slice chains at the top, which gives its length and its
polarity. The bench then holds ``test_mode`` and ``scan_enable`` at 1,
releases the resets, and shifts a random pattern on ``test_clk`` for twice
the longest chain plus 8 cycles. Every ``scan_out[k]`` must show its
pattern, inverted as the trace says, exactly its chain's length later.
Flop models use nonblocking assignments, so no data races through the clock
tree. A chain that cannot be traced, a cell without a model and a
simulator error are failures. The bad inputs tie low the scan enable or
the scan input of one flop in slice chain 5 (``make test-checks-scan-shift``).
Only shift is simulated, without delays and in two states.

Scan input cones
----------------

The functional SDC of the top takes the setup checks off the paths from
``scan_in`` (section Scan ports of ``constraints/counter_engine_func.sdc``).
``scripts/scan_input_cone.py`` proves that this false path holds on the
structural netlists. From every ``scan_in`` bit it follows the fan-out
through buffers and inverters, with the kit's typical Liberty functions,
and fails on any load other than an SI pin of a scan flop, a ``scan_in``
pin of a slice or a ``scan_out`` port. For each flop reached it evaluates
the Liberty next-state function over every value of the other inputs and
fails if SI changes it while SE is low; the flop's SE must come, through
non-inverting repeaters, from ``scan_enable`` or a tie-low cell. Each
slice reached must have its ``scan_enable`` pin driven so too, and the
slice's own netlist is then checked with the same rules. A netlist that
cannot be read, a cell without a Liberty model and a slice without its
netlist are failures. The bad inputs (``make test-checks-scan-inputs``)
connect ``scan_in[5]`` to the A input of a NAND2 in the slice, and put an
inverter in front of the SE pin of the first flop behind ``scan_in[5]``.
