Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Every row below is a case that failed, with
the fix that the design now takes, or the reason for none, and the test or
run that covers it. A serious case breaks the function or a target. A minor
case is a margin or a definition. The rows whose ids begin with ``model``
are counterexamples that the model checker found for a choice the plan left
open, and are described in Protocol models. The runs are described in
Verification.

.. list-table::
   :header-rows: 1
   :widths: 12 38 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ecc-forward
     - Pair X holds a double-bit error. An add to X misses and is flagged
       uncorrectable. A second add one cycle later takes the forwarded sum,
       writes a clean codeword and reports no error, so later reads return a
       wrong pair with clean status.
     - serious
     - The add-stage register and every hazard entry carry an uncorrectable
       bit. A hit inherits and reports it, and only a write clears it.
     - Pipeline model. ``errors`` run, with dependents at distances 1, 2
       and 3 and on a retained entry.
   * - divider-clock
     - The PLL captured its dividers on a clock from the tree that the PLL
       itself drives. At power-up that clock has no edge, so the dividers
       are never captured and no clock starts.
     - serious
     - The PLL captures its dividers on ref_clk, from divider registers on
       ref_clk that pll_reset_n sets to 5 and 33.
     - ``pll`` run, a power-up with unknown dividers in the PLL model.
       Four-state reset simulation. Sign-off timing of the divider pins.
   * - link-reset
     - A core reset in mid-traffic clears the engine's credit counts while
       the PCS still holds request credits and has granted response credits.
       The engine then returns more request credits than its buffer holds,
       or waits for response credits that the PCS counts as given.
     - serious
     - pcs_ready is low during a core reset and the SRAM initialization.
       While it is low both sides drop outstanding requests and clear their
       credits, and both restart when it rises.
     - Message model with a core reset. ``core_reset`` run in mid-traffic,
       with a request in the first cycle that pcs_ready is high.
   * - intake-credits
     - With four credits per slice and uniformly random indices, the next
       request finds its slice without a credit in about 2% of cycles.
       In-order dispatch never regains the slot, so the workload stays below
       two updates per cycle.
     - serious
     - Each slice has an eight-entry intake and the top holds eight credits
       for it, as derived in Plan, Credit loops and queues.
     - ``workload`` run, at least 2.0 updates per cycle over at least 4,000
       cycles.
   * - response-slot
     - The PCS withholds response credits while requests for one slice keep
       arriving. Intake credits still return, so the slice completes an
       operation with no room for its response, and the response is lost.
     - serious
     - Lookup issues an operation only when a response slot is reserved for
       it.
     - ``backpressure`` run, which withholds response credits under full
       load for several hundred cycles, then releases them and checks one
       response per request in order.
   * - retained-entries
     - Hazard entries lived only from lookup to writeback, so no more than
       six were ever in use. At 8 to 24 entries the table never filled, the
       extra entries served no function and the full-table stall could not
       be covered.
     - serious
     - Entries stay valid after writeback and are reused least recently used
       first. A hit skips the SRAM read.
     - ``hot_set`` run with fewer and more counters than entries, counting
       SRAM reads. Pipeline model. The full-table stall is excluded from
       coverage, since at most four operations are counted at once.
   * - axi-clock
     - axi_clk existed only inside the engine. An outside half-rate master
       starts on the wrong core edge in half of all power-ups, and an input
       with 970 ps of delay then arrives after the capture edge.
     - serious
     - axi_clk is forwarded on axi_clk_out, a generated clock on the port,
       and the AXI master is clocked from it.
     - Func-mode timing of the AXI ports. ``registers`` run, with the AXI
       master clocked from axi_clk_out.
   * - divider-mix
     - Software applies dividers 10 and 66, and axi_reset_n alone clears
       them asynchronously. The PLL can capture a mix of old and new bits
       (5 and 66 gives 2.06 GHz), and the relock resets the core, although
       an AXI reset must leave the core running.
     - serious
     - The divider registers are on ref_clk and only pll_reset_n resets
       them. They are loaded by an apply request through a synchronizer,
       and only while traffic is stopped.
     - ``axi_reset`` run in mid-traffic after an apply, checking PLL_ACTIVE
       and the traffic. Crossing check of the apply path.
   * - spine-tracks
     - About 1,140 wires crossed a 36 um spine at the west side of the bay,
       against about 980 usable M4 and M6 tracks.
     - serious
     - PCS ingress and egress are placed in the bay below the PLL, so the
       PCS buses never enter the spine, and the spine is about 48 um high.
     - Top global route with no overflow. The trial route of the first
       full pass overflowed where the spine meets the bays, where placement
       had put the response FIFOs and merge beside the dispatcher. With
       the lower bay as their placement region and the chains kept in
       location order, global route after the tree has no overflow
       (runs/top_route_2.rst).
   * - scan-chains
     - A slice holds about 3,900 flops at 16 entries, so a single chain is
       13 times the 300-flop limit. Its LEF would also fix the scan ports
       before HAZARD_ENTRIES is chosen.
     - serious
     - The slice declares 18 chains, enough for 24 entries.
     - Chain-length script at both levels. Scan shift simulation through
       every chain.
   * - cell-ceiling
     - The cell ceiling is twice each level's estimate and the size check
       allows 1.5 times the ceiling, so a netlist three times the estimate
       passes.
     - serious
     - No change. The ceiling only stops a runaway netlist, since synthesis
       settings alone move the count by half. The size target of about
       194,000 placed cells is met through HAZARD_ENTRIES and measured by
       the project's own cell count.
     - Cell count at first synthesis and at placement, recorded in the runs
       table.
   * - port-skew
     - Sign-off holds port registers within 48.5 ps of their level's mean
       arrival, but the plan allowed 50 ps at any sink.
     - minor
     - Port registers stay within 40 ps of their level's mean arrival at
       every corner.
     - Sign-off clock check at both levels. Insertion script.
   * - pll-bay
     - A PLL on the die's center line put its keep-out 3 um into slice 1,
       and its 76 um bay had no slack.
     - minor
     - The PLL is centered in its own bay, 116 um wide since the lower
       bay's routing needed more area (Top floorplan, Bays).
     - Floorplan check on the top's floorplan in CI (slice rows and the
       keep-out's blockage) and on the placed top in ``make checks`` (no
       cell within 8 um).
   * - lower-bay
     - The lower row had the same 76 um gap as the upper one, which breaks
       the 12 um channel limit if it is read as a channel.
     - minor
     - Both bays are top logic regions, in the plan and in the channel
       script.
     - Channel-width script.
   * - lower-bay-routing
     - In the 78 um lower bay the FIFOs and the merge, at 30% of its area,
       left the detailed route of tree 6 with 6,075 markers, nine in ten on
       M2 and M3, though global route had no overflow.
     - serious
     - Both bays are 116 um wide and the top places at a density of 0.30,
       so that the bay's cells spread over its width.
     - Top route of tree 7 (congestion map and detailed route).
   * - apply-power-up
     - The AXI apply request can power up high. The reference domain then
       loads random holding registers into the PLL, and the clocks never
       start.
     - serious
     - pll_reset_n presets the reference-side request synchronizer and its
       edge detector to 1, so the request is ignored until it has been seen
       low.
     - ``pll`` run, a power-up with the AXI side in an arbitrary state.
   * - reset-edge
     - A reset synchronizer's output falls asynchronously. Wired straight to
       synchronous reset logic, the edge lands anywhere in the cycle, so
       registers of the running domain take it at different edges or go
       metastable.
     - serious
     - Two more flops of the domain follow each reset synchronizer, and
       only their output drives synchronous resets.
     - ``core_reset`` and ``axi_reset`` runs, with resets in each cycle of
       a transfer. Crossing check.
   * - apply-axi-reset
     - An AXI reset in the middle of a divider update clears PLL_DIVIDER
       while the reference domain is still loading it, so the PLL receives
       the reset values.
     - serious
     - The pair is copied into holding registers that no reset clears, and
       no new copy is taken until the reference domain acknowledges the
       load.
     - ``axi_reset`` run, with an AXI reset in each cycle of the apply
       handshake.
   * - lock-loss
     - While the PLL drifts out of lock its output runs fast, so core and
       AXI registers can miss setup before the gate stops the clock. Going
       on after relock would use that state.
     - serious
     - A loss of lock holds the core domain in reset, so it restarts from
       reset on relock, and sets lock_lost, which only pll_reset_n clears.
       The AXI domain is not reset, because its master shares only
       axi_reset_n and a reset would drop accepted transfers. Its own paths
       are timed at twice the core period, so a drift below twice the
       core frequency in the ten PLL edges before the gate closes leaves
       them in time. An event counter read in those edges can return
       wrong data.
     - ``pll`` run, a loss of lock in mid-traffic. ``relock`` run, a read
       and a write response held across a relock and a PLL reset, and
       STATUS polled through a relock.
   * - axi-arrival
     - axi_clk_out had no arrival target, so the owner of the AXI master
       cannot size a tree that meets the engine's AXI registers at 595 ps.
     - serious
     - axi_clk_out branches right after the divider gate and has an arrival
       target, which sign-off checks and which is handed to the owner of
       the AXI master.
     - Clock-arrival script on the routed top with the slices (run "top
       clock tree 5 and route"): 387.5 ps at SS against 400 +/- 25 ps,
       quoted in Integration. On tree 8's ``7_eco`` it is 369.4 ps, 5.6 ps
       early, which is open (``signoff/pending``, row insertion).
   * - model-distance-one
     - An operation one cycle behind a result on the same counter reads the
       hazard entry in the correction stage, before that result is written,
       and finds no valid sum.
     - serious
     - The add stage takes the operand and its uncorrectable bit from its
       own register when the operation ahead had the same entry.
     - Pipeline model. ``protocol`` run, case at distance 1.
   * - model-write-read
     - A write that skips its bank read reports a double-bit error in the
       word it replaces as clean.
     - serious
     - A write that misses reads its bank like any other miss.
     - Pipeline model. ``protocol`` run, write to a bad word.
   * - model-replaced-entry
     - A miss that takes a retained entry whose sum-valid bit is still set
       returns the pair of the counter that held the entry before.
     - serious
     - Taking an entry clears its sum-valid and uncorrectable bits.
     - Pipeline model. ``protocol`` run, replaced entry.
   * - model-slot-credits
     - The slice leaves reset one edge after the top, so response slot
       credits granted at once after a core reset are lost.
     - serious
     - The top grants slot credits only once ``pcs_ready`` is high, that
       is once every slice is ready.
     - Message model. ``protocol`` run, slot credits after a core reset.
   * - model-two-pops
     - The merge pops two responses of one slice in a cycle while
       ``rsp_credit`` returns one credit per cycle, so a credit is dropped.
     - serious
     - The top counts the credits it still owes each slice, up to the FIFO
       depth, and returns one per cycle.
     - Message model. ``protocol`` run, two responses of one slice in a
       cycle.
   * - model-credit-pulses
     - If the engine pulsed its 16 request credits when ``pcs_ready`` rises,
       the PCS would hold 32 credits for a 16-entry buffer.
     - serious
     - The PCS holds 16 credits at the rise and the engine sends no pulse
       for them.
     - Message model. ``protocol`` run, credits at the rise of
       ``pcs_ready``.
   * - model-order-queue
     - An order queue with fewer entries than the requests that can be in
       flight overflows while response credits are withheld.
     - serious
     - The dispatcher holds while the order queue is full (64 entries),
       which caps the requests in flight. The message model instead sizes
       the queue for every request in flight, so its case expects no hold.
     - Message model. ``protocol`` run, order queue full.
   * - scan-off-test-clock
     - Chain 144 at the top held the 17 reference-domain flops and the
       divider flop on the PLL output, which test_clk never clocks, so the
       chain did not shift. The structural chain check passed it.
     - serious
     - The top's tree stage takes flops that the test clock root does not
       reach out of their chains and ties their scan enable low, so they
       are not scanned.
     - Scan shift simulation on the final top netlist.
   * - merge-egress-cycle
     - The eight-way response select and the wire from the FIFOs at the
       spine to the egress in the bay below the PLL shared one cycle, and
       the top missed setup by 311 ps at placement.
     - serious
     - The merge registers its lanes beside the FIFOs, with one-hot heads
       and read pointers; latency 14 cycles.
     - Top placement; ``operations`` run, uncontended latency.
   * - scan-input-budget
     - In functional mode the scan inputs had 485 ps from the top's mean
       arrival, and the wires from their west-edge ports to the eastern
       slices missed setup by up to 497.5 ps after the tree (tree 4).
     - minor
     - The tester holds the scan inputs while ``scan_enable`` is low, so
       their setup paths are false in functional mode; hold stays checked,
       and shift mode times them against test_clk.
     - ``make check-scan-inputs`` on the final netlists proves that a scan
       input reaches only SI pins that ignore it with SE low.
   * - slice-interface-skew
     - The slices were clocked to the 595 ps target while the top's
       registers came at 738 ps, so the responses missed hold at the
       FIFOs by up to 190 ps at FF on the global routes (4,513 inputs)
       after some 11,000 hold buffers at the tree.
     - serious
     - The slice clock pins are padded to the registers' mean as built,
       and the tree is estimated on M5, nearer the global routes.
     - Top clock tree 5 and its global route.
   * - scan-output-function
     - In functional mode each scan output carried its chain's last flop,
       and the chains of the eastern slices reached the west edge with
       up to 830 ps of the half-period output budget missing when placed
       (246 ps after routing, tree 6).
     - serious
     - Every scan output of the top is its chain's end ANDed with
       ``scan_enable``, through a port buffer beside its pin: the ports hold
       low while scan is off, and functional and capture mode time no path
       to them.
     - Top clock tree 8 (placed setup -99.7 ps, none to ``scan_out``);
       ``make check-scan`` and ``make check-scan-shift`` trace and shift
       through the gates, with the cases ``slice_chain_gate_bad`` and
       ``scan_shift_gate_bad``.
   * - shift-link-hold
     - Chains in stripes the height of the die stepped between the gated
       branches of FIFO and request-buffer entries at nearly every link,
       and 7,770 of the top's 9,426 hold buffers sat on those links (tree
       7).
     - serious
     - The top's chains are cut into 40 tiles and grouped by clock leaf
       once the tree stands.
     - Top clock tree 8: 4,664 hold buffers, links between leaves 10,032
       before grouping and 3,233 after.
   * - reset-input-bound
     - The one-period bound on ``core_reset_n`` and ``axi_reset_n`` counted
       from the registers' mean arrival, so a deeper tree took the bound
       away (-113.9 ps after tree 7's tree).
     - minor
     - Their input delay is at the clock's ideal edge, so the bound covers
       only the wire and cells from the port.
     - Top clock tree 8, no reset path among the misses after the tree.
   * - merge-select
     - The merge's entry selects were decoded from ``head_select0`` and
       ``head_select1`` at the top of the lower bay, and each select bit
       reached every entry of its slice's FIFO, spread over the bay's
       185 um, before the AND-OR result crossed the bay back to the lane
       registers: placed setup at SS -99.7 ps, from ``head_select0[6]`` to
       ``merge_lane1`` (Top clock tree 8, placement report). RTL change
       after freeze, for this report.
     - serious
     - The selects are registers, one for each entry and lane
       (``engine_response_merge``), loaded from the next values of the
       FIFOs' read pointers and of the head registers, which the order
       queue now gives as ``head_select0_next`` and ``head_select1_next``.
       The cycle behaviour is unchanged.
     - Top clock tree 9: placed setup at SS +1.0 ps; the top's bench,
       coverage and mutants groups on the changed RTL.
   * - chain-restitch-tail
     - The tree stage's chain restitch (grouping by clock leaf) moved each
       chain's last link from the first pin on the way to the scan output.
       Where that pin was a repair buffer that also drove the last flop's
       functional loads, the buffer and its loads moved to the chain's new
       last flop: on tree 8's final netlist 23 registers' next states and 8
       slice inputs differ from the synthesized netlist, and 11 of the 22
       gate-level runs fail, all on the final netlist (top sign-off on tree
       8's ``7_eco``, equiv and gatesim groups).
     - critical
     - The last link moves from the first pin after which the way to the
       scan output carries the chain alone, and the restitch stops
       (FLW-0174) if the source of any other pin, traced back through
       buffers, has changed. Tree 8's layout keeps the fault; tree 9 is
       clocked again with the fix.
     - ``make case-scan_reorder_first_tail`` (the old choice on tree 8's
       placed top: FLW-0174, seven pins) and
       ``make case-scan_reorder_dedicated_tail`` (passes); top clock tree 9.
