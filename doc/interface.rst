Interface
=========

The counter-update engine ``counter_engine`` applies Interlaken Look-Aside
requests from the adjacent PCS to 8,192 counter pairs. A pair is a 46-bit
packet count and a 64-bit byte count. This manual gives what is seen at the
ports and registers of the engine and of its hardened partition
``counter_slice``, and is the reference for the testbench and the reference
model.

Times are given in cycles of the clock named. An edge is a rising edge. A
transfer on a valid/credit bus happens at an edge where the valid bit is
sampled high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ref_clk
     - port ``pll_ref_clk``
     - 6.4 ns (156.25 MHz)
     - PLL reference, PLL divider registers, lock monitor
   * - core_clk
     - ``u_pll/clk_out`` through the lock gate
     - 969.697 ps (1.03125 GHz, reference x 33 / 5)
     - PCS ports, slices, event counters
   * - axi_clk
     - core_clk divided by two at a clock gate, in phase with core_clk
     - 1939.394 ps
     - AXI4-Lite port and registers
   * - test_clk
     - port ``test_clk``, selected while ``test_mode`` is high
     - 10 ns
     - scan shift and capture

The engine forwards core_clk on ``clk_out`` (north edge) and axi_clk on
``axi_clk_out`` (west edge). A master on the AXI4-Lite port is clocked from
``axi_clk_out``. core_clk and axi_clk stop, low, while the PLL is not
locked.

Ports of counter_engine
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - pll_ref_clk
     - in
     - 1
     - ref_clk
     - PLL reference clock
   * - pll_reset_n
     - in
     - 1
     - async
     - power-on reset of the PLL and its divider registers, active low
   * - core_reset_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - axi_reset_n
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - clk_out
     - out
     - 1
     - core_clk
     - forwarded core clock
   * - axi_clk_out
     - out
     - 1
     - axi_clk
     - forwarded AXI clock
   * - pcs_ready
     - out
     - 1
     - core_clk
     - engine ready for PCS traffic
   * - pcs_req_valid
     - in
     - 2
     - core_clk
     - request valid, bit i for lane i
   * - pcs_req_data
     - in
     - 256
     - core_clk
     - lane 0 in bits 127:0, lane 1 in bits 255:128
   * - pcs_req_credit
     - out
     - 2
     - core_clk
     - each bit high for one cycle returns one request credit
   * - pcs_rsp_valid
     - out
     - 2
     - core_clk
     - response valid, bit i for lane i
   * - pcs_rsp_data
     - out
     - 256
     - core_clk
     - lane 0 in bits 127:0, lane 1 in bits 255:128
   * - pcs_rsp_credit
     - in
     - 2
     - core_clk
     - each bit high for one cycle grants one response credit
   * - s_axi_awvalid, s_axi_awready, s_axi_awaddr[11:0]
     - in, out, in
     -
     - axi_clk
     - write address channel
   * - s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0]
     - in, out, in, in
     -
     - axi_clk
     - write data channel
   * - s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0]
     - out, in, out
     -
     - axi_clk
     - write response channel
   * - s_axi_arvalid, s_axi_arready, s_axi_araddr[11:0]
     - in, out, in
     -
     - axi_clk
     - read address channel
   * - s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out, in, out, out
     -
     - axi_clk
     - read data channel
   * - test_clk
     - in
     - 1
     - test_clk
     - scan clock
   * - test_mode
     - in
     - 1
     - static
     - selects test_clk at the clock root and bypasses the reset synchronizers
   * - scan_enable
     - in
     - 1
     - test_clk
     - scan shift enable
   * - scan_in
     - in
     - 184
     - test_clk
     - chain inputs: bit 18 x s + k is chain k of slice s, bits 183:144 the top's own chains
   * - scan_out
     - out
     - 184
     - test_clk
     - chain outputs, numbered as scan_in; low while scan_enable is low

In functional mode ``test_mode`` and ``scan_enable`` are low. The supplies
are VDD and VSS for the core and the SRAMs, and VDD_PLL, the PLL's quiet
supply, which never joins VDD.

Requests
--------

A request lane has these fields. A cycle with one request uses lane 0.
Within a cycle lane 0 precedes lane 1. Lane 1 alone (``pcs_req_valid`` =
2'b10) is allowed and is treated as one request.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - opcode
     - 2:0
     - 0 add, 1 fetch-and-add, 2 read, 3 read-and-clear, 4 write, 5 to 7 illegal
   * - index
     - 15:3
     - counter pair, 0 to 8,191
   * - packets
     - 61:16
     - packet operand, used by add, fetch-and-add and write
   * - bytes
     - 125:62
     - byte operand, used by add, fetch-and-add and write
   * - reserved
     - 127:126
     - ignored

The index maps to slice = index[2:0], bank = index[4:3] and
row = index[12:5].

Responses
---------

Every request, illegal ones too, produces exactly one response, and
responses leave in request order. Within a cycle lane 0 carries the older
response. The engine uses lane 1 only when lane 0 is used in the same
cycle.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - opcode
     - 2:0
     - opcode of the request
   * - corrected
     - 3
     - a single-bit error was corrected in the word read from the SRAM
   * - uncorrectable
     - 4
     - the operand pair was uncorrectable
   * - saturated
     - 5
     - the packet sum or the byte sum was clamped at its maximum
   * - illegal
     - 6
     - opcode 5 to 7; the counter was not touched
   * - zero
     - 15:7
     - always 0
   * - packets
     - 61:16
     - packet count before the operation
   * - bytes
     - 125:62
     - byte count before the operation
   * - zero
     - 127:126
     - always 0

Operations
----------

Operations on one counter take effect in request order. The result of
every operation is the result of applying the operations one at a time in
request order to a store of 8,192 pairs that reset clears to zero.

.. list-table::
   :header-rows: 1

   * - Opcode
     - New pair
     - Response pair
   * - add
     - old + operand, each count saturating
     - 0
   * - fetch-and-add
     - old + operand, each count saturating
     - old
   * - read
     - old
     - old
   * - read-and-clear
     - 0
     - old
   * - write
     - operand
     - 0
   * - illegal
     - unchanged
     - 0

Saturation. The packet count saturates at 2^46 - 1 and the byte count at
2^64 - 1, each on its own. ``saturated`` is set when the true sum of either
count exceeds its maximum. A sum that reaches the maximum exactly is not
saturated.

Errors. Each pair is held in one SRAM word with eight SEC-DED check bits.

- A single-bit error in the word read from the SRAM is corrected and sets
  ``corrected`` in that operation's response. The corrected pair is written
  back by every operation except an illegal one, so the error is reported
  once.
- A double-bit error makes the pair uncorrectable. The operation reports
  ``uncorrectable``, returns 0 in the pair field, does not set
  ``saturated`` and does not write the word back, unless it is a write.
  Every later operation on that pair reports ``uncorrectable`` in the same
  way, whether it takes the pair from the hazard table or from the SRAM,
  until a write replaces the word. The write itself reports
  ``uncorrectable``, and operations after it see the written pair.
- An operation that takes its operand from the hazard table reports
  ``corrected`` = 0.
- An error placed in an SRAM word while the pair is held in the hazard
  table can be overwritten by a writeback without being reported. An error
  placed in the word of a pair that has not been accessed since the last
  core reset is reported by the first operation on it.

Illegal opcodes are steered to the slice of their index like any request,
keep their place in the response order, touch no counter and report
``illegal`` with every other status bit 0.

Request and response flow
-------------------------

The request bus is credit based. While ``pcs_ready`` is high the PCS holds
at most 16 request credits. It sends one request for each credit, and the
engine returns one credit on ``pcs_req_credit`` for each request that leaves
its request buffer. Both bits can be high in one cycle.

The response bus is credit based in the other direction. The PCS grants
response credits on ``pcs_rsp_credit``, at most 32 outstanding. The engine
sends one response for each credit held and sustains two responses per
cycle when it holds at least two credits.

``pcs_ready`` is low while the core domain is in reset and for the 256
cycles in which the slices write the zero codeword to every SRAM row. While
it is low the engine ignores ``pcs_req_valid`` and ``pcs_rsp_credit`` and
drives ``pcs_req_credit`` and ``pcs_rsp_valid`` low, and the PCS drops its
outstanding requests and clears both credit counts. At the first edge at
which ``pcs_ready`` is high the PCS holds 16 request credits and no response
credits, and it can send a request at that edge. A core reset alone is
therefore a link reset that both sides recover from. The PCS samples
``pcs_ready`` high at the 267th core_clk edge after ``core_reset_n`` rises
(the 268th when the rise meets an edge), and at the 267th edge after the
clocks start again.

A request sent without a credit is a protocol error. The engine drops it
and sets ``STATUS.overflow``.

Latency. With response credits held and no other traffic, the response to
a request sampled at edge n is sampled by the PCS at edge n + 16 or
earlier.

Throughput. With response credits returned promptly and indices spread
evenly over the eight slices, the engine sustains two requests and two
responses per cycle.

AXI4-Lite registers
-------------------

The port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data.
The write address and write data channels are accepted independently, and
the write response follows once both have been taken. One read and one
write can be outstanding. Address bits 1:0 are ignored. A byte lane whose
``s_axi_wstrb`` bit is low is not written. A response is OKAY (2'b00)
unless stated otherwise; an unmapped address gives SLVERR (2'b10) with read
data 0, and a write to it has no effect. Bits outside the fields read 0,
and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C41_0001
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 clear_events: write 1 clears every event counter, reads 0
   * - 0x008
     - STATUS
     - RO
     - see fields
     - bit 0 pll_locked, bit 1 core_ready (``pcs_ready``), bit 2 lock_lost,
       bit 3 apply_busy, bit 4 overflow
   * - 0x00C
     - PLL_DIVIDER
     - RW
     - 0x0000_2105
     - bits 5:0 ref_div, bits 15:8 fb_div; the pair to be applied.
       ref_div and fb_div are non-zero, and fb_div / ref_div is at most
       6.6 (1.03125 GHz). Other pairs are forbidden
   * - 0x010
     - PLL_APPLY
     - RW
     - 0
     - bit 0: write 1 to load PLL_DIVIDER into the PLL, reads apply_busy
   * - 0x014
     - PLL_ACTIVE
     - RO
     - 0x0000_2105
     - bits 5:0 ref_div, bits 15:8 fb_div; the pair that the PLL uses
   * - 0x020
     - REQUESTS
     - RO
     - 0
     - requests accepted, illegal ones included
   * - 0x024
     - RESPONSES
     - RO
     - 0
     - responses sent
   * - 0x028
     - CORRECTED
     - RO
     - 0
     - responses with ``corrected``
   * - 0x02C
     - UNCORRECTABLE
     - RO
     - 0
     - responses with ``uncorrectable``
   * - 0x030
     - SATURATED
     - RO
     - 0
     - responses with ``saturated``
   * - 0x034
     - ILLEGAL
     - RO
     - 0
     - responses with ``illegal``

Event counters are 32 bits wide, wrap at 2^32 and are cleared by a core
reset and by CONTROL.clear_events. They and CONTROL belong to the core
domain. While the core domain is in reset, a read of an event counter and a
write to CONTROL complete with SLVERR (read data 0) and have no effect. The
read data is registered at the AXI edge after the read address is
accepted, and holds the count as of the core_clk edge before. It includes
every request that the engine sampled at least four core_clk edges, and
every response that the PCS sampled at least two edges, before the edge at
which the read data is registered.

STATUS fields. ``pll_locked`` is the PLL's lock output after
synchronization. ``lock_lost`` is set when lock falls after it has been
high, and is cleared only by ``pll_reset_n``. ``apply_busy`` is high from a
write of 1 to PLL_APPLY until the load has been acknowledged from the
reference clock domain. The request and the acknowledge each cross two
synchronizers there and back, so with the pair already in use ``apply_busy``
falls at most 8 ref_clk cycles and 7 axi_clk edges after the B response of
the write (65 ns with dividers 5 and 33). With a pair that makes the PLL
relock, axi_clk stops on the way, and ``apply_busy`` falls at most 8
ref_clk cycles and 7 axi_clk edges after the clocks start again.
``overflow`` is set by a request without a credit and is cleared by a core
reset.

Divider apply. A write of 1 to PLL_APPLY while ``apply_busy`` is low copies
PLL_DIVIDER into holding registers that no reset clears, and starts a
request to the reference clock domain. There the pair is loaded into the
divider registers that drive the PLL, and the load is acknowledged. A write
of 1 while ``apply_busy`` is high is ignored. A write to PLL_DIVIDER during
the apply does not change the pair being applied. New dividers make the PLL
relock, and software applies them only while PCS traffic is stopped. An
apply whose PLL_APPLY write was executed (``s_axi_bvalid`` raised) before
``pll_reset_n`` fell is dropped: the PLL locks with 5 and 33 and stays
there, and ``apply_busy`` falls at most 8 ref_clk cycles and 7 axi_clk
edges after the clocks start again. A write of 1 executed after the start
is a new apply.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves running
   * - pll_reset_n
     - 10 cycles of pll_ref_clk (64 ns)
     - PLL, divider registers (ref_div 5, fb_div 33), lock monitor,
       ``lock_lost``, apply handshake in the reference domain; and, through
       the loss of lock, the core domain
     - AXI domain, which stops with axi_clk and keeps its state.
       ``pcs_ready`` is sampled high at the first edge after the clocks
       start, and a request sampled there is dropped
   * - core_reset_n
     - 16 cycles of core_clk
     - slices, hazard tables, queues, credits, event counters, CONTROL,
       ``overflow``; every counter pair returns to zero
     - PLL, dividers, AXI domain
   * - axi_reset_n
     - 16 cycles of axi_clk
     - AXI channels, PLL_DIVIDER, PLL_APPLY, AXI side of the apply handshake,
       synchronizers of the STATUS fields and of PLL_ACTIVE
     - PLL, dividers, holding registers, core domain and PCS traffic

Each reset is asserted asynchronously and released through a synchronizer
in its own domain, so a reset that is asserted while its clock is stopped
takes effect when the clock starts. core_reset_n and axi_reset_n release
their domains at least four edges of their own clock after they rise.
core_reset_n and axi_reset_n clear their domain at the second edge of the
domain's clock after the port falls (the third when the fall meets an
edge). From the third edge ``pcs_ready``, and the AXI readies and valids,
are low (the readies from the second), and a transfer taken at the first
two edges is cleared with the domain.

No port accepts a transfer while the logic behind it is in reset. While the
AXI domain is in reset ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. While the
core domain is in reset ``pcs_ready`` is low.

Only ``axi_reset_n`` resets the AXI domain, as it resets the AXI master, so
it must be asserted at power-on. It must stay low for at least 16 axi_clk
cycles after axi_clk starts: the AXI registers reset synchronously, so
until the domain reset acts at the second edge the AXI outputs hold the
state that they powered up in.

Loss of lock. When the PLL drops lock, the lock gate stops core_clk and
axi_clk, the core domain is held in reset, and ``lock_lost`` is set. When
lock returns, the core domain restarts from reset, so state that a drifting
clock may have corrupted is not used. A loss of lock clears nothing in the
AXI domain. It stops with axi_clk and goes on where it stopped, so a
transfer that the port has accepted completes after the clocks start again,
and PLL_DIVIDER, PLL_APPLY, the holding registers and the synchronizers of
the STATUS fields and of PLL_ACTIVE keep their values. The divider registers
are kept. After ``pll_reset_n`` rises, the PLL locks with dividers 5 and 33,
whatever state the AXI registers powered up in.

``pll_reset_n`` stops the clocks at once, before the core domain has seen
its reset. ``pcs_ready`` stays high while the clocks are stopped, the PCS
samples it high at the first edge after they start and low from the second,
and a request sampled at that first edge is dropped with the link reset.
The AXI port goes on at that edge as it stopped. After a loss of lock
without ``pll_reset_n``, ``pcs_ready`` is low before the clocks stop.

Test mode
---------

With ``test_mode`` high the clock root selects ``test_clk``, the AXI
divider passes every edge, and the internal resets follow the reset ports
directly. With ``scan_enable`` high every chain shifts by one flop per
test_clk edge from ``scan_in`` to ``scan_out``. A chain holds at most 300
flops. Each ``scan_out`` bit is its chain's last flop ANDed with
``scan_enable``, so it holds low while ``scan_enable`` is low, in functional
and capture mode; the tester unloads a chain with ``scan_enable`` high.

Ports of counter_slice
----------------------

The slice is the hardened partition, placed eight times. It registers every
port. Its clock is core_clk in func mode and test_clk in shift and capture.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk
     - in
     - 1
     - slice clock
   * - reset_n
     - in
     - 1
     - synchronous reset, active low, from the top's core reset; low for
       at least five clk edges
   * - scan_enable
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 18
     - chain inputs
   * - scan_out
     - out
     - 18
     - chain outputs
   * - ready
     - out
     - 1
     - high once initialization of the four SRAMs has finished, sampled
       high at the 259th clk edge after ``reset_n`` rises
   * - req_valid
     - in
     - 2
     - bit i: lane i of the broadcast is for this slice
   * - req_lane0, req_lane1
     - in
     - 123 each
     - opcode 2:0, local index 12:3 (bank 4:3, row 12:5 of the global
       index), packets 58:13, bytes 122:59
   * - req_credit
     - out
     - 1
     - high for one cycle for each intake entry freed; eight credits after reset
   * - rsp_valid
     - out
     - 1
     - one response
   * - rsp_data
     - out
     - 117
     - opcode 2:0, status 6:3 (as the response lane), packets 52:7, bytes 116:53
   * - rsp_credit
     - in
     - 1
     - high for one cycle for each response slot freed at the top; the
       slice counts from zero after reset, and the top sends the initial
       credits, one per response FIFO entry, only after every slice's
       ``ready`` is high. At most eight credits are outstanding, one per
       response FIFO entry of the top
