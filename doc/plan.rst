Plan
====

The counter-update engine ``counter_engine`` is one top level that holds
eight copies of the hardened partition ``counter_slice`` and the PLL black
box ``core_pll`` (instance ``u_pll``). It is built in ASAP7 at 1.03125 GHz
(969.697 ps). The top parses the PCS requests, steers each one to the slice
that holds its counter and returns the responses in request order. Each
slice holds 1,024 counter pairs in four ``fakeram_256x128`` SRAMs and applies
one operation per cycle through a read-modify-write pipeline. What is seen at
the ports and registers is specified in Interface. This plan describes the
implementation and derives its sizes and margins.

Data flow
---------

A request lane is registered at the PCS ingress and parsed on the way in
into the slice lane format (opcode, local index and operands, with the slice
number above them). It waits in the 16-entry request buffer unless the
dispatcher takes it in the same cycle. The dispatcher issues up to two
requests per cycle in request order to slices that hold an intake credit,
and writes the slice number of each into the order queue. Both lanes are
registered once more on the spine and reach all eight slices, each of which
has its own pair of valid bits. A slice returns its responses on its own bus
into a response FIFO of the top. The response merge pops up to two responses
per cycle in the order of the order queue while it holds PCS response
credits, and the PCS egress registers them onto ``pcs_rsp``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - PCS ingress
     - ``engine_pcs_ingress``
     - input register of both lanes, parser, request credit check and
       return, ``pcs_ready``, ``STATUS.overflow``
   * - request buffer
     - ``engine_request_buffer``
     - 16 entries in two interleaved banks, bypassed while it holds fewer
       than two
   * - dispatcher
     - ``engine_dispatcher``
     - eight intake credits per slice, in-order issue of two requests per
       cycle, dispatch register and spine register
   * - order queue
     - ``engine_order_queue``
     - slice number of each of up to 64 requests in flight
   * - response FIFOs
     - ``engine_response_fifo``
     - one per slice, eight entries, one response credit to the slice per
       entry freed
   * - response merge
     - ``engine_response_merge``
     - in-order pop of two responses per cycle, PCS response credit count
   * - PCS egress
     - ``engine_pcs_egress``
     - output register of both response lanes
   * - event counters
     - ``engine_event_counters``
     - the six counters of the register map, in the core domain
   * - AXI registers
     - ``engine_axi_registers``
     - AXI4-Lite slave and register map
   * - PLL control
     - ``engine_pll_control``
     - holding registers, apply handshake, divider registers on ref_clk,
       lock monitor
   * - clock and reset
     - ``engine_clock_reset``
     - lock gate, test clock multiplexer, AXI divider, reset chains

Counter slice
-------------

A slice takes up to two requests per cycle into its intake and processes
one per cycle in request order, so its responses leave in the order of its
requests. Every port is registered. The pipeline has eight register stages
from the port registers to the output registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - 1 port
     - ``request_lane0``, ``request_lane1``, ``request_valid``,
       ``response_credit``, ``local_reset_n``
     - inputs registered
   * - 2 intake
     - ``u_intake`` entries (8 x 123 bits)
     - two writes per cycle. Lookup reads the head, compares its index with
       every valid hazard entry, reserves a response slot and returns an
       intake credit
   * - 3 bank issue
     - ``issue_*``
     - read request to the bank arbiter. A read that loses its bank to a
       writeback waits here, and lookup stalls behind it
   * - 4 read
     - SRAM, ``read_*``
     - SRAM access
   * - 5 correct
     - ``correct_word``, ``correct_*``
     - the bank multiplexer output is registered before correction. Syndrome,
       correction, hazard entry read and the check for a dependent one
       cycle ahead
   * - 6 add
     - ``add_*``
     - operand select and saturating add. The result is written to the
       hazard entry
   * - 7 writeback
     - ``write_*``, response queue entry
     - encoder and SRAM write, response held until the top grants a credit
   * - 8 output
     - ``rsp_valid``, ``rsp_data``
     - response leaves the slice

At the add stage the operand is the previous operation's result from
``write_pair`` if that operation had the same hazard entry, else the entry's
sum if it is valid, else the corrected read data. The entry's sum is read
in the correction stage and chosen there against the read data, so the add
stage only chooses between that registered operand and its own previous
result. A hit skips the bank read. Each bank has one access per cycle and the
arbiter gives it to the initializer first, then to the writeback, then to
the read, and never preempts a granted access.

A hazard entry holds an index, a 110-bit sum, a sum-valid bit, an
uncorrectable bit, a three-bit count of operations in flight and its use age
against every other entry. The count rises at lookup and falls at the add
stage, so at most four operations (bank issue to add) are counted at once.
With 8 to 24 entries a miss therefore always finds an entry whose count is
zero, and the full-table stall of lookup cannot occur. Protocol models
reaches the same conclusion for a pipeline that holds the count up to
writeback, where the bound is five. The coverage of the stall is an
exclusion, not a test.

Latency
-------

A request sampled by the PCS ingress at edge n is registered at the edges
below when no other traffic is present. The PCS samples the response at edge
n + 14, inside the 16 cycles of Interface, Request and response flow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Level
   * - n
     - ``request_valid``, ``request0``, ``request1`` (PCS ingress)
     - top
   * - n + 1
     - ``dispatch_valid``, ``dispatch_lane0``, ``dispatch_lane1``
     - top
   * - n + 2
     - ``slice_req_valid``, ``slice_req_lane0``, ``slice_req_lane1`` (spine)
     - top
   * - n + 3
     - slice port registers
     - slice
   * - n + 4
     - intake entry
     - slice
   * - n + 5
     - bank issue
     - slice
   * - n + 6
     - SRAM and read stage
     - slice
   * - n + 7
     - correction stage
     - slice
   * - n + 8
     - add stage
     - slice
   * - n + 9
     - writeback and response queue entry
     - slice
   * - n + 10
     - ``rsp_valid``, ``rsp_data``
     - slice
   * - n + 11
     - response FIFO entry
     - top
   * - n + 12
     - ``lane_valid``, ``lane0_data``, ``lane1_data`` (response merge)
     - top
   * - n + 13
     - ``pcs_rsp_valid`` and the egress lanes
     - top

The top uses all 6 of its stages and the slice 8 of its 10, which leaves
2 cycles of the budget unused. The merge registers its lanes beside the
response FIFOs, so that the select and the wire to the egress in the bay
below the PLL fall in different cycles. The merge's entry selects are
registers too, one for each FIFO entry and lane, loaded at the edge at
which the FIFOs' read pointers and the order queue's head registers move,
from the values that those take: the select that reaches an entry's gates
is then a register beside the entry, and no cycle is added.

Credit loops and queues
-----------------------

Every figure below is for two requests per cycle with uniformly random
indices, so each slice receives 0.25 requests per cycle on average. A loop
is counted from the edge at which a credit is spent to the first edge at
which it can be spent again.

.. list-table::
   :header-rows: 1

   * - Loop or queue
     - Size
     - Loop
     - Needed for two per cycle
   * - PCS request credits and request buffer
     - 16
     - 3 cycles
     - 6
   * - intake credits of one slice
     - 8
     - 6 cycles
     - 1.5 on average, see below
   * - response slots of one slice
     - 8
     - 5 cycles
     - 5 at one response per cycle
   * - response FIFO credits of one slice
     - 8
     - 5 cycles
     - 5 at one response per cycle
   * - order queue
     - 64
     - 11 cycles
     - 22
   * - PCS response credits
     - up to 32
     - 5 cycles and the PCS turnaround
     - 10 and two for each cycle of turnaround

PCS request credits. A request sampled at edge n bypasses the empty buffer
and is dispatched in the next cycle, ``pcs_req_credit`` is registered at n + 1, the PCS samples it
at n + 2 and its next request is sampled at n + 3. Two requests per cycle
need 2 x 3 = 6 credits, so the 16 credits leave 10 for the buffer to absorb
dispatch stalls. The buffer holds as many entries as there are credits and
can never overflow.

Intake credits. The dispatcher spends a credit in cycle t. The request is in
the dispatch register in t + 1, the spine register in t + 2 and the slice
port register in t + 3, and can be popped from the intake in t + 4. The
credit pulse is registered in the slice at the end of t + 4, counted by the
dispatcher at the end of t + 5 and spent again in t + 6. The credits held
for a slice are its requests in the three forward registers, in the intake
and in the credit return. A request is blocked when they reach the credit
count, counting a request on lane 0 of its own cycle. The intake pops one
entry per cycle, and a pop is lost when the read ahead of it loses its bank
to a writeback, which happens with probability 1/4 whenever the operation
four pops earlier writes back. The distribution of credits held is computed
by ``scripts/credit_occupancy.py`` as the stationary state of that Markov
chain (``--forward 3 --back 1 --writeback 4``). The chain counts every
request as a miss, lets arrivals continue while a request is blocked, and
ignores lookups that wait for a response slot, which happen only while the
merge holds a slice's responses behind an older one.

.. list-table::
   :header-rows: 1

   * - Credits per slice
     - Requests blocked
   * - 4
     - 3.8e-2
   * - 8
     - 1.1e-5
   * - 9
     - 9.1e-7
   * - 10
     - 7.0e-8

Eight credits block 1.1e-5 of requests, so the loop does not meet the aim
of a loss below 1e-6 per request. Without the bank conflicts the figure is
6.2e-6, so the six-cycle loop sets it, not the conflict model. A blocked
request costs one or two dispatch slots that are never regained, so the
expected loss is 1.1e-5 x 8,000 = 0.09 slots in a workload run of 4,000
cycles. Ten intake entries and credits would bring the loss to 7.0e-8, at
a cost of 246 flops per slice, which would also take a slice at 16 entries
past its 18 scan chains.

Response slots. Lookup reserves a slot, and the slot is freed when the
response leaves the slice five cycles later (lookup, bank issue, read,
correct, add, then the send). At one operation per cycle five slots are in
use, and the other three absorb waits for top response credits.

Response FIFOs. A slice sends in cycle u against a credit, the FIFO is
written at the end of u + 1 and can be popped in u + 2, ``rsp_credit`` is
registered at the end of u + 2, the slice registers it at the end of u + 3
and counts it at the end of u + 4, and the credit is spent again in u + 5.
Eight entries cover that loop at one response per cycle, so a slice never
waits for the top while the merge keeps up. The spare entries hold a
slice's responses while an older response from another slice is late.

Order queue. A request is written into the queue from the dispatch
register one edge after its issue (edge n + 2) and freed when the merge
takes its response (edge n + 12). With the two requests in the dispatch
register, 22 requests are covered at two per cycle. The dispatcher issues
two requests only while the queue holds at most 60 entries and one only
while it holds at most 61. The queue then never exceeds 64 entries, because
at 61 entries the dispatch register holds at most two requests and one more
is issued. The message model found that a hold at 62 entries on the queue
count alone overflows (61 queued, two in the dispatch register and two
issued). The 42 spare places absorb 21 cycles of delay at
the head of the queue before dispatch holds.

PCS response credits. The egress registers a response at edge m, the PCS
samples it at m + 1 and returns the credit at the earliest at m + 2, where
the engine registers it. The count is updated at m + 3, and the credit is
spent by the pop at m + 3 whose response the merge registers at m + 4 and
the egress at m + 5. The PCS must keep at least 2 x 5 = 10 credits granted,
and two more for each cycle that it takes to return one. The limit of 32
covers a turnaround of 11 cycles, and the engine's six-bit count holds it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period
     - Modes
   * - core_clk
     - ``u_pll/clk_out``, 45 ps source latency
     - 969.697 ps
     - func
   * - axi_clk
     - generated at ``u_clock_reset/u_axi_divider_gate``, core_clk divided
       by two (edges 1, 2, 5)
     - 1939.394 ps
     - func
   * - ref_clk
     - port ``pll_ref_clk``
     - 6.4 ns
     - all
   * - test_clk
     - port ``test_clk``
     - 10 ns
     - shift, capture
   * - clk_out
     - generated on port ``clk_out`` from core_clk
     - 969.697 ps
     - func
   * - axi_clk_out
     - generated on port ``axi_clk_out`` from axi_clk
     - 1939.394 ps
     - func

The root is the lock gate ``u_lock_gate`` (an ICGx1 on the ungated PLL
output, enabled by the lock after a two-stage synchronizer and eight more
flops) followed by the test clock multiplexer ``u_test_clock_mux`` (an
AO22x2 with an inverted select). ``test_mode`` is static, so the multiplexer
needs no glitch-free switching. The root output drives the ``clk_out``
branch first and then the balanced tree of the top's registers, the eight
slice clock pins and the AXI divider gate. The divider flop runs on the
ungated PLL output and is held at zero while the root is stopped, so the
AXI phase is the same after every start. The divider gate is placed next to
the root, and ``axi_clk_out`` is branched from its output before the AXI
tree.

The registers on the ungated PLL output are clocked in three groups. The
last hold stage ``lock_held`` and the divider flop feed the enables of the
lock gate and the divider gate, which are clocked near the root, so both
sit beside the lock gate on the PLL pin's own net and launch early. The
synchronizer's output feeds the reset chains, whose registers are clocked
with the rest of the tree, so its two stages and the first six hold stages
sit by the reset logic on a trunk padded to the registers' mean. The seventh
hold stage hangs on that trunk ahead of the pads: it launches early enough
to cross the die to ``lock_held``, and the padded stage ahead of it still
reaches it from the later edge.

.. list-table::
   :header-rows: 1

   * - Point
     - Target at SS from ``u_pll/clk_out``
   * - every core_clk and axi_clk sink, slice registers included
     - 595 ps +/- 50 ps
   * - skew between any two sinks
     - at most 100 ps
   * - registers on port paths
     - within 40 ps of their level's mean arrival, at every corner
   * - port ``clk_out``
     - 120 ps +/- 10 ps
   * - port ``axi_clk_out``
     - 400 ps +/- 25 ps

Insertion is counted from the pin ``u_pll/clk_out``, so the PLL's own 45 ps
comes on top of every figure. A slice's own insertion is measured on its
routed layout, and the top tree delivers the rest to the slice clock pin.
The PCS needs 475 ps of insertion behind ``clk_out`` to meet the engine's
registers at 595 ps. The ``clk_out`` branch holds the lock gate, the
multiplexer and the port driver, about 110 ps at SS with RVT cells
(estimate from the kit's Liberty), and is padded to 120 ps.

The ``axi_clk_out`` target follows from the early branch. The divider gate
sits by the root in the bay below the PLL, and the branch runs about 330 um
to the west edge. At about 0.9 ps/um of repeated M5 and M6 wire at SS, plus
about 100 ps for the root and the divider gate, it arrives near 400 ps
(estimate). The AXI master therefore needs 195 ps +/- 25 ps of insertion
from its clock pin, which puts its registers at 595 ps like the engine's
AXI registers. This figure is handed to the owner of the AXI master.

Resets
------

Each of the three resets enters a reset chain (``engine_reset_chain``) in its
own domain. The chain is a two-stage synchronizer with an asynchronous reset,
followed by three plain flops and a register that holds their AND with the
synchronizer output, which drives every synchronous reset of the domain. A
second register of the same value is the copy that the core domain gives
the AXI registers and event counters, beside them, for the SLVERR
decision. No asynchronous edge therefore reaches a synchronous reset path.
The synchronizer output itself resets only the other synchronizers of the
domain. Loss of lock asserts the core chain through the lock synchronizer.
The AXI chain follows ``axi_reset_n`` alone, since the AXI master shares no
other reset, and its stages have no power-on clear. In test mode the domain resets follow the reset ports
directly. The slices take ``slice_reset_n``, which the top registers once
from the core domain reset, and each slice registers it again at its port.

The minimum low times of Interface, Resets are checked below against the
edges that a reset needs after it is asserted. Edges are counted in the
domain's own clock from the port falling.

.. list-table::
   :header-rows: 1

   * - Reset
     - Interface
     - Needed
     - What must be cleared
   * - pll_reset_n
     - 10 ref_clk cycles (64 ns)
     - 3 ref_clk edges (19.2 ns)
     - divider registers at 5 and 33 by edge 2, captured by the PLL at edge
       3. The request synchronizer and edge detector are preset at once
   * - core_reset_n
     - 16 core_clk cycles (15.5 ns)
     - 4 core_clk edges (3.9 ns)
     - top registers and ``pcs_ready`` at edge 2, ``slice_reset_n`` at edge
       2, slice port register at edge 3, slice registers at edge 4
   * - axi_reset_n
     - 16 axi_clk cycles (31.0 ns)
     - 9 axi_clk cycles (17.3 ns)
     - AXI registers and ``apply_request`` at edge 2, then the apply
       handshake back to idle

The AXI figure is set by the apply handshake. ``apply_request`` is cleared
at the second AXI edge (3.9 ns). The reference side sees it low through its
two-stage synchronizer and drops ``request_seen`` within three reference
cycles (19.2 ns), 23.1 ns after the port fell. After the port rises the
acknowledge synchronizer is released at the second AXI edge, and the domain
reset rises at the sixth. For ``apply_busy`` to be low when the domain
starts, ``request_seen`` must be low before the fourth AXI edge after the
rise (5.8 ns), which allows one edge for a metastable sample. That needs
23.1 - 5.8 = 17.3 ns of low time, more than the 15.5 ns of 8 AXI cycles.
After a shorter reset ``apply_busy`` stays high for a few cycles, and a
write to PLL_APPLY in that time is ignored. The minimum for axi_reset_n is
therefore 16 axi_clk cycles (31.0 ns), which leaves about two reference
cycles of margin. After a core reset the 256-cycle SRAM initialization keeps
``pcs_ready`` low long enough for the PCS to see the link reset, whatever
the reset length.

When ``pll_reset_n`` falls, the PLL stops at once and the lock gate closes
with it, so the core chain is asserted while its clock is stopped. Its
synchronous resets act when the clocks start after relock. The AXI domain
stops with its clock and goes on where it stopped.
The registered AND of four stages exists for this case. The synchronizer
leaves only a two-edge release pulse when the port rose before the clock started, and the
AND stretches it to five edges, so the slices are reset before the top
samples their ready outputs. The stages keep the value that they held
when the clock stopped, so the domain runs for one edge after the start
before its synchronous reset acts.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_enable
     - Clock at the root
   * - func
     - 0
     - 0
     - core_clk
   * - shift
     - 1
     - 1
     - test_clk
   * - capture
     - 1
     - 0
     - test_clk

In test mode the AXI divider gate passes every edge, so one clock shifts
every chain. Every clock gate is an ICGx1 behind the wrapper ``clock_gate``
with ``scan_enable`` on its test input. The synchronizer flops have an
asynchronous reset, have no scan twin in the kit and stay out of the chains.
Chains hold at most 300 flops.

The chains are stitched by location after global placement. In the slice
each chain takes a vertical stripe of the scan flops, up its west half and
down its east half. At the top the scan flops are cut into 40 tiles, four
columns of equal count and ten rows in each, one chain a tile, and once the
clock tree stands each chain's flops are grouped by clock leaf. A shift link
between two gated branches (two FIFO or request-buffer entries) needs hold
buffers at FF, and in stripes the height of the die nearly every link was
one. The regrouping moves only scan inputs and, on each chain's last link,
the pins that carry the chain alone; a repeater that also drives
functional loads stays on its flop, and the stage stops if any other pin's
source changes. Each scan output of the top passes an AND with ``scan_enable`` and a
port buffer beside its pin: while scan is off the ports hold low, so they
carry no functional data, and in functional and capture mode no timing path
reaches them.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains declared
     - Flops per chain
   * - slice, 8 entries
     - 4,227
     - 18
     - 235
   * - slice, 16 entries
     - 5,331
     - 18
     - 296
   * - slice, 24 entries
     - 6,499
     - 18
     - 361 (needs 22 chains)
   * - top, its own logic
     - 11,362 (and 54 synchronizer flops)
     - 40
     - 285

The flop counts come from a synthesis of the current RTL. Each hazard entry
adds 126 flops and one use-age flop per other entry, so 18 chains hold the
slice up to 16 entries but not 24. The top fills 38 of its 40 chains.

Floorplan
---------

The slice outline is 1:2 (width to height) at a starting utilization of
52%. Utilization is the standard cell area with every flop counted as its
scan flop, plus the area of the four SRAMs, over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Current RTL
   * - standard cells (scan flops included)
     - 2,666 um2
     - 3,184 um2
   * - SRAMs (4 x 16.72 x 84 um)
     - 5,618 um2
     - 5,618 um2
   * - core area at 52%
     - 15,931 um2
     - 16,927 um2
   * - outline
     - 89 x 179 um
     - 92 x 184 um

The current figure comes from a synthesis of the slice at 16 entries with
the kit's RVT cells at SS before placement (18,147 cells, 2,795 um2, plus
5,331 x 0.0729 um2 for the scan flops). It is an estimate until the flow
computes the outline from its own netlist.

Two SRAMs are stacked on the west edge (MY) and two on the east edge (R0),
with their pins facing the logic column. Two stacked SRAMs take 168 um of the
184 um height.

The top is rectangular. Slices 0 to 3 (R0) sit above the spine and slices 4
to 7 (MX) below it, so both rows face the spine with their pin edges.

.. list-table::
   :header-rows: 1

   * - Gap
     - Width
   * - west edge to slices 0 and 4
     - 10 um
   * - between the two slices of a pair (0 and 1, 2 and 3, 4 and 5, 6 and 7)
     - 10 um
   * - PLL bay between slices 1 and 2
     - 116 um (60 um PLL, 8 um keep-out and 20 um slack on each side)
   * - lower bay between slices 5 and 6
     - 116 um
   * - east, north and south edges
     - 4 um
   * - spine
     - 48 um

The width is 10 + 4 x 89 + 10 + 116 + 10 + 4 = 506 um, and the height is
4 + 2 x 179 + 48 + 4 = 414 um. With the current slice outline it becomes
529 x 431 um. The bays had 1 um of slack, 78 um in all, until the detailed
route of tree 6 left most of its markers on M2 and M3 in the lower bay
(Top floorplan, Bays). Both bays are top logic regions, not channels, so the
12 um channel limit does not apply to them. The bay below the PLL holds the
PCS ingress, dispatcher, egress and clock root. The order queue sits at the
spine center and the response FIFOs and merge in the lower bay. The AXI
registers, event counters, AXI side of the PLL control, reset chains and test
control sit at the west end of the spine. Keeping the event counters with
the AXI registers takes 12 event wires along the spine instead of the 192
bits of the counters.

The spine height comes from the wires that cross its busiest vertical cut,
just west of the bays. They run on M4 and M6, the horizontal layers that the
top owns there.

.. list-table::
   :header-rows: 1

   * - Wires across the cut
     - Count
   * - broadcast lanes (2 x 123)
     - 246
   * - lane valids of slices 0, 1, 4 and 5
     - 8
   * - response buses of slices 0, 1, 4 and 5 (4 x 118)
     - 472
   * - credits and ready of those slices
     - 12
   * - slice reset
     - 1
   * - scan chains of slices 2, 3, 6 and 7 (4 x 36) and scan_enable
     - 145
   * - top chains (40 in, 40 out)
     - 80
   * - events, PLL control and status
     - 52
   * - total
     - 1,016

The tech LEF gives M4 a pitch of 0.048 um and M6 a pitch of 0.064 um, so a
spine of height H holds H / 0.048 + H / 0.064 = 36.5 H tracks. The platform's
global-route settings reduce every layer by 25%, which leaves 27.3 H. At
36 um that is 984 tracks, below the 1,016 wires. Keeping the cut at 80% of
the usable tracks needs H = 1,016 / (0.8 x 27.3) = 46.5 um, so the spine is
48 um (1,312 usable tracks, 77% used).

The slices obstruct M1 to M6 over their whole outline, and M7 runs
vertically, so the top cannot turn a bus above a slice. The PCS buses
(261 wires on the request side and 260 on the response side) therefore
enter on the north edge over the two 28 um strips beside the PLL. Each strip
is the 8 um keep-out and 20 um of slack, and routing is allowed there. Requests use the west
strip and responses the east strip. The pins use M5 and M7 (about 1,020 pin tracks
per strip), and the buses run down on M3, M5 and M7 (about 1,350 usable
tracks per strip, 19% used) into the bay below the keep-out. They never enter the
spine. ``pll_ref_clk`` and ``clk_out`` sit beside the keep-out. The AXI
ports, ``axi_clk_out``, the resets, the test ports and the scan ports are on
the west edge. The keep-out is a hard placement blockage, and the PLL's LEF
obstructs M1 to M7 over its whole area. The top floorplan is described in
detail in Top floorplan.

Power
-----

VDD and VSS supply the standard cells and the SRAMs. VDD_PLL is the PLL's
quiet supply at core voltage, with four bumps of its own and straps over the
PLL only, and it never joins VDD. VSS is shared and joined in metal. A slice
carries M1 rails, M5 and M6 straps and an M5 grid over each SRAM, and its M6
straps are the pins that the top connects to. The top adds M7, M8 and M9
straps and an array of VDD and VSS bumps on M9. The top's second ECO round
puts one more 1.6 um strap of each rail into every gap of M8 and M9
(``flow/counter_engine/upper_grid.tcl``): a slice draws its current at the
middle of its M6 pins, about 4 um from the nearest top strap of its net at
six slices on VSS, so those pins alone take about 5 mV, and the denser M8
and M9 mesh brings the rest of the path to the bumps down by about half.
The kit's deck limits both layers to 2 um, so the straps cannot be widened
instead, and no signal is routed above M7.

Static IR drop is limited to 3% of the supply at the corner where it is
analysed. The drops of the two levels add, because a slice cell sees the
drop of the top grid at the slice's straps plus the drop inside the slice.

.. list-table::
   :header-rows: 1

   * - Grid
     - Share
     - At 0.63 V (SS)
   * - slice (rails, M5 and M6 straps, SRAM grid)
     - 1.0%
     - 6.3 mV
   * - top (M7 to M9 straps and bumps)
     - 2.0%
     - 12.6 mV
   * - total
     - 3.0%
     - 18.9 mV

VDD_PLL gets the same 2.0% in its top straps. The loads for IR are 6 mW per
SRAM (192 mW for the 32 SRAMs), 5 mW for the PLL on VDD_PLL, and the
standard cells at the activity of the workload run.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers of the
level. Uncertainty is 30 ps for setup and 8 ps for hold, and derates are 5%
on cells and nets, early and late, and 10% on the SRAMs, whose Liberty is
typical only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Left inside
     - Driver
     - Load
   * - ``pcs_*``
     - core_clk
     - 390 ps
     - 550 ps
     - BUFx4_ASAP7_75t_R
     - 8 fF
   * - ``s_axi_*``
     - axi_clk
     - 970 ps
     - 939 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - every port of ``counter_slice``
     - core_clk
     - 600 ps
     - 340 ps
     - BUFx4_ASAP7_75t_R
     - 8 fF
   * - resets, test and scan ports of ``counter_engine``
     - test_clk for the scan ports, none for the rest
     - set per mode
     -
     - BUFx4_ASAP7_75t_R
     - 10 fF

What is left inside is the period less the budget and the setup
uncertainty (969.697 - 390 - 30 = 550 ps for the PCS ports). Every slice port
meets a register, so one budget serves all eight placements. The 600 ps
outside the slice hold the top register's clock-to-output, the repeated
spine wire to the farthest slice (about 250 um) and up to 100 ps of skew
between the levels. The resets are asynchronous inputs and are bounded by
``set_max_delay`` with no hold check. In functional mode the scan ports
have 485 ps from the mean arrival, and the setup checks from ``scan_in``
are false: the tester holds the scan inputs while ``scan_enable`` is low,
and a scan input then reaches only SI pins, which the scan flops ignore
with SE low (``make check-scan-inputs`` proves this on the final
netlists). Their hold checks stay, and shift mode times them against
test_clk. The PLL divider pins need 60 ps setup and 20 ps hold
against ref_clk, so the divider registers are placed beside the PLL's pins.

In shift and capture mode every port has 0 to 3 ns against the mean
arrival of the test clock, with the resets taken straight to their
registers. The AXI ports count from the mean of the axi clock instead:
test_mode holds the divider gate open, so the axi registers take every test
clock pulse behind it, on the short branch that arrives about 330 ps before
the test clock's mean, and ``axi_clk_out`` carries the same edge to the
master.

The expected critical paths are the forwarded sum through the saturating
adders and the SRAM output through the bank multiplexer, which is
registered before correction for that reason.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Current RTL
   * - slice cells (16 entries)
     - 22,000
     - 18,147 before placement
   * - slice flops (16 entries)
     - 3,900
     - 5,331
   * - top cells of its own
     - 18,000
     - 28,116 before placement
   * - top flops of its own
     -
     - 11,416
   * - SRAMs
     - 32
     - 32
   * - placed cells in all
     - about 194,000
     - set by HAZARD_ENTRIES after the first placement

HAZARD_ENTRIES (16 planned, 8 to 24 accepted) is the size that moves most.
Before placement a slice has 14,910 cells at 8 entries, 18,147 at 16 and
21,667 at 24, about 400 cells per entry. The value is chosen after the first
placement so that the placed cells come nearest 194,000 in all. The slice's
scan ports allow at most 16 entries, as derived under Test. At 16 entries
the cells before placement are 8 x 18,147 + 28,116 = 173,292, so placement
buffering of about 12% brings the total to 194,000. The top's own logic is
already 1.6 times its planned 18,000 cells, mostly the 11,416 flops of its
queues, and stands at 78% of its ceiling of 36,000 before placement. The
cell ceilings in the limits of each level are twice the planned counts and
only guard against a runaway netlist.

The cell counts in this section come from a synthesis with yosys and the
kit's RVT cells at SS, before placement and timing repair, and are
estimates until the flow's own counts replace them.

RTL freeze
----------

The RTL was frozen at commit 7cc377e, and both levels were carried from it
through routing in the first full pass. The slice's files have not changed
since commit 5226b92, whose RTL the slice's layout was built from. A later
change to ``rtl/`` names its reason, a report, a review finding or a failing
test, in the commit that makes it and in doc/design_review.rst.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - a30eb0c
     - the response merge's entry selects are registers, loaded from the
       next values of the FIFOs' read pointers and of the order queue's head
       registers (``engine_response_merge``, ``engine_order_queue``,
       ``counter_engine``)
     - tree 8's placement report: setup at SS -99.7 ps on ``merge_lane1``
       against the bar of about -48 ps (design review, row merge-select)
   * - 372a6f7
     - the AXI reset chain follows ``axi_reset_n`` alone, with no power-on
       clear, so a loss of lock and ``pll_reset_n`` no longer reset the AXI
       domain (``engine_clock_reset``)
     - a relock after a divider apply, or a ``pll_reset_n`` pulse, dropped
       RVALID or BVALID without a handshake, against AMBA AXI4 sections
       A3.1.2 and A3.2.1 (``relock`` run; design review, row lock-loss)
