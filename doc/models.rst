Protocol models
===============

The ordering rules of the counter-update engine are checked by two Murphi
models with the Rumur model checker, at the smallest sizes at which
requests collide. The message model covers requests, responses and credits
between the PCS, the top and two slices, including a core reset in
mid-traffic. The slice pipeline model follows one ``counter_slice`` cycle
by cycle through its hazard table, bank arbiter and operand selection.
Both were written from the Interface specification and the architecture
plan (section Counter slice) before the slice RTL.

``make model`` runs both. It is not part of CI. The verifiers are built by
``model/Makefile`` in ``build/model/`` with Rumur (Debian package
``rumur``) and ``cc -std=c11 -O2 -mcx16``, and run on two threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make -C model all``
     - both models at the sizes below, with liveness
   * - ``make -C model deep``
     - the message model with three intake entries and five order queue
       entries, and the pipeline model with five response slots and no
       liveness property
   * - ``make -C model witness``
     - the pipeline model with the full-table stall made an error, and
       prints the shortest path to it

Message model
-------------

``model/messages.m`` holds the PCS, the top and two slices. Every move of
a message is one atomic step, and any step can follow any other, so every
interleaving of the units is explored. The dispatcher is the exception. It
moves in whole cycles, because the order queue is written from the dispatch
register at the same edge at which the next requests enter it.

.. list-table::
   :header-rows: 1

   * - Unit
     - State in the model
   * - PCS
     - link state as seen on ``pcs_ready``, request credits, response
       credits granted, requests outstanding, one marked request and the
       number of responses due before it
   * - PCS ingress
     - request buffer, one entry per request credit
   * - dispatcher
     - intake credits per slice, dispatch register of two requests, order
       queue of slice numbers
   * - slice
     - ready, intake queue, response slots (reserved at lookup), response
       credits held
   * - response merge
     - response FIFO per slice, slot credits still to be returned per
       slice, PCS response credits held, egress
   * - core reset
     - one reset at any point, including during initialization

Each message carries only a mark bit. The PCS marks at most one request at
a time and counts the responses due before it, so any loss, duplication or
reordering of responses fails an assertion.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - ``SLICES``
     - 2
     - 8
   * - ``REQUEST_CREDITS`` (request buffer)
     - 2
     - 16
   * - ``INTAKE_DEPTH``
     - 2 (3 in ``deep``)
     - 8
   * - ``SLOT_DEPTH`` (slice response slots)
     - 1
     - 8
   * - ``FIFO_DEPTH`` (top response FIFO per slice)
     - 2
     - 8
   * - ``ORDER_DEPTH``
     - 4 (5 in ``deep``)
     - 64
   * - ``RESPONSE_CREDITS``
     - 2
     - 32

In both the model and the design the order queue is smaller than the
intakes, slots and response FIFOs together, so the dispatcher holds when
the queue is full.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - no overflow
     - an assertion on every push into the request buffer, order queue,
       intake, slots, top FIFO and egress, and on every credit count
   * - one response per request, in request order
     - assertions on each response taken by the PCS
   * - credits agree after a link reset
     - invariants, while ``pcs_ready`` is high and the PCS has seen it:
       PCS request credits plus buffered requests equal the buffer size,
       PCS response credits equal those held by the top plus responses in
       egress, and requests outstanding at the PCS equal those held by the
       engine
   * - internal credits conserved
     - invariants, outside reset: intake credits plus requests in the
       dispatch register and the intake equal the intake depth, and slot
       credits owed, held by the slice and used in the top FIFO add up to
       the FIFO depth
   * - every request answered
     - liveness: from every state a state can be reached, after the one
       reset, in which the link is up and nothing is outstanding; the
       verifier also reports any state without a successor

The liveness property requires the reset to have been used, because a
reset clears every outstanding request and would otherwise satisfy it
trivially. A reset returns the engine to the state it has at power-on, so
every state reached without a reset is also reached after it.

Slice pipeline model
--------------------

``model/slice_pipeline.m`` advances every stage of one slice in a single
step per clock cycle. The environment chooses, each cycle, whether a
request is presented to lookup and whether the top takes a response. One
double-bit error can be placed, between cycles, in the word of a counter
that the hazard table does not hold.

.. list-table::
   :header-rows: 1

   * - Stage or table
     - State in the model
   * - lookup
     - the request at the intake head, held while lookup stalls
   * - bank issue, read, correct
     - operation, entry, hit or miss, read data and its uncorrectable bit
   * - add
     - as above, plus the entry registered in the correct stage
   * - writeback (the add stage's own register)
     - counter, sum, uncorrectable bit, write enable
   * - hazard table
     - per entry: counter, sum, sum-valid, uncorrectable bit, count of
       operations in flight, use age
   * - SRAM
     - one word per counter with its uncorrectable bit
   * - response queue
     - responses waiting for the top; slots are reserved from lookup
   * - checking state
     - the sequential store, a sequence number per operation, and whether
       the error has been placed

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - ``COUNTERS``
     - 3, in one bank
     - 1,024 in four banks
   * - ``ENTRIES``
     - 2
     - ``HAZARD_ENTRIES``, 8 to 24
   * - ``COUNT_MAX``
     - one count saturating at 3
     - a pair, saturating at 2^46 - 1 and 2^64 - 1
   * - operations
     - fetch-and-add of 1, write of 2
     - five opcodes
   * - ``DEPTH`` (bank issue to writeback)
     - 5
     - 5
   * - ``COUNTED`` (bank issue to add)
     - 4
     - 4
   * - ``SLOTS`` (response slots)
     - 3 (5 in ``deep``)
     - 8

Operands are selected as the plan states: the add stage's own register if
the operation one cycle ahead had the same counter, otherwise the entry's
sum if valid, otherwise the corrected read data. A read that loses its
bank to a writeback waits in bank issue and stalls lookup.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - invariants: every entry's count equals the number of operations in
       bank issue to add that use it, those operations have the
       entry's counter, and no two entries in use hold one counter; an
       assertion that an entry taken by a miss has count zero
   * - data
     - at the add stage, the operand and its uncorrectable bit must equal
       the sequential store, which is updated in add order; invariants
       that every counter without operations in flight, writeback included,
       has that value in its SRAM word, and every retained entry has it in
       its sum
   * - uncorrectable inheritance
     - the sequential store keeps the uncorrectable bit until a write, as
       in the Interface specification (section Operations, Errors), so
       the operand check covers every dependent at every distance and on
       a retained entry
   * - order
     - an assertion at the add stage that sequence numbers arrive in
       request order; the response queue is in order behind it
   * - no overflow
     - an assertion when a response enters the response queue
   * - no deadlock
     - liveness: from every state, the pipeline and the response queue can
       drain while the top takes responses; the verifier also reports any
       state without a successor

A response carries the operand or status only, so a correct operand at
the add stage gives a correct response.

Full-table stall
----------------

A count rises at lookup and falls at the add stage, so it is held only by
operations in bank issue, read, correct and add. At most four operations
hold counts, and at most four entries have a count above zero. A miss
stalls lookup only when every entry has a count above zero, each for a
different counter. The full-table stall can therefore occur only when
``HAZARD_ENTRIES`` is 4 or fewer. It needs that many distinct counters of
one slice in consecutive lookups, each a miss and none losing its bank to
a writeback.

Lookup decides on the counts registered at the start of its cycle, so the
operation in the add stage still holds its entry. If the count fell at
writeback instead, the bound would be 5 entries. That alternative was run
once with the model changed accordingly and also showed no error
(2,025,302 states).

At 8 to 24 entries the stall cannot occur. Entries that stay valid after
their last operation have count zero and can always be replaced, so they
raise the hit rate but never cause a stall. The stall branch is therefore
covered by this exclusion, not by a test. A count needs three bits (0 to
4).

In the model, with two entries, ``make -C model witness`` reaches the
stall with three fetch-and-adds to three counters in consecutive cycles.
In the third cycle the first operation is in read and the second in bank
issue, both entries are busy and the third waits in lookup.

Results
-------

Runs on two threads of the shared machine. Times vary with its load.

.. list-table::
   :header-rows: 1

   * - Command
     - Size
     - States
     - Time
     - Result
   * - ``make -C model messages``
     - intake 2, order queue 4
     - 1,241,088
     - 53 s
     - no error
   * - ``make -C model slice_pipeline``
     - 3 slots
     - 2,025,270
     - 136 s
     - no error
   * - ``make -C model messages_deep``
     - intake 3, order queue 5
     - 4,293,552
     - 255 s
     - no error
   * - ``make -C model slice_pipeline_deep``
     - 5 slots, no liveness
     - 7,910,996
     - 358 s
     - no error
   * - ``make -C model witness``
     - 3 slots, stall an error
     - stops at the stall
     - under 1 s
     - stall after three requests

With five response slots the liveness proof did not finish within 15
minutes in a trial run, so the pipeline model checks liveness at three
slots. That limits it to three operations in flight.

Decisions
---------

The models implement the choices below. Where the plan states the rule,
this is noted. The others are left open by the plan and the Interface
specification. The RTL must follow them, or the model must be changed and
run again first.

Message model:

- The top returns a response slot credit on ``rsp_credit`` only to a slice
  whose ``ready`` is high, and this includes the initial credits after a
  core reset. A slice that leaves reset later than the top would drop an
  earlier pulse.
- The top keeps the slot credits it still owes each slice in a counter as
  deep as that slice's response FIFO. The merge can pop two responses of
  one slice in a cycle while ``rsp_credit`` returns one.
- The dispatcher issues n requests in a cycle only while the order queue
  entries plus the requests in the dispatch register plus n are at most
  the queue depth. The hold must count the dispatch register, because the
  two requests in it are written at the same edge at which the next two
  enter it. The plan's hold at 62 entries on the queue count alone
  overflows the 64-entry queue (61 + 2 + 2 = 65). A hold at 61 on the
  queue count, or at 63 on the queue count plus the dispatch register,
  keeps it within 64.
- When ``pcs_ready`` rises the PCS holds its 16 request credits, as the
  Interface specification states, and the engine sends no credit pulse
  for them.
- ``pcs_ready`` stays low for the reset and the 256 initialization
  cycles, so the model lets it rise only after the PCS has seen it low.
  Requests and response credits that the PCS sends before it sees the low
  are dropped by the engine.

Slice pipeline model:

- An entry is in use when its count is above zero or its sum is valid. A
  miss takes the lowest-numbered free entry, otherwise the least recently
  used entry with count zero, and sets the counter, clears sum-valid and
  the uncorrectable bit, and sets the count to 1.
- Lookup changes the table (count, allocation, use age) only in the cycle
  in which it passes the operation to bank issue. A stalled operation
  holds no entry.
- Lookup decides on the counts registered at the start of the cycle.
- The entry is read in the correct stage and registered into the add
  stage, as the plan states. This is why the distance 1 path is needed.
  An operation one cycle behind a result on the same counter reads the
  entry before that result is written.
- The add stage writes the entry with sum-valid set in every case. After
  an uncorrectable operand, the entry keeps the uncorrectable bit set and
  the sum is not used.
- A count is decremented at the add stage, as the plan states. The entry
  can then be replaced while that result is in writeback, and the model
  shows that a later miss on the same counter still reads the written
  word, because it needs a second lookup.
- A write that misses still reads its bank, because it must report an
  uncorrectable word.
- A response enters the response queue at writeback. Its slot is counted
  from lookup until the top takes it.

Cases for the testbench
-----------------------

Each case below is a counterexample that the models found for a choice
other than the one listed under Decisions, or a path to a condition that
the tests must reach. X, Y and Z are counters of one slice (equal
index[2:0]). Cycle n is the cycle in which a request reaches the slice's
lookup. Consecutive requests to one slice on lane 0 in consecutive cycles
give consecutive lookups. Double-bit errors are placed by the testbench
in the SRAM model behind ``counter_sram``.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Expected
   * - distance 1 forwarding
     - fetch-and-add X in cycles 0 and 1
     - the second returns the sum of the first; without the distance 1
       path the second finds no valid sum
   * - uncorrectable at distance 1
     - double-bit error in X's word, X not accessed since the last core
       reset, then fetch-and-add X in cycles 0 and 1
     - both report uncorrectable and return 0, the word is not written, a
       later read of X reports uncorrectable; without the bit on the
       distance 1 path the second reports a clean pair
   * - uncorrectable at distances 2 to 4 and on a retained entry
     - as above with 1, 2 and 3 idle cycles between the two, and again
       after X has left writeback with its entry retained
     - every operation reports uncorrectable until a write of X, which
       reports uncorrectable itself; a read after the write returns the
       written pair with clean status
   * - write to a bad word
     - double-bit error in X's word, X not accessed since the last core
       reset, then write X
     - the write reports uncorrectable; a later read returns the written
       pair; a write that skipped the bank read would report it clean
   * - replaced entry
     - after a core reset, write X in cycle 0, fetch-and-add on
       HAZARD_ENTRIES - 1 other counters in cycles 1 onwards, then
       fetch-and-add Z (not accessed, value 0) in the next cycle and no
       earlier than cycle 5, then read X
     - Z returns 0, not X's pair; the read of X returns the written pair
       from the SRAM; with sum-valid kept on replacement Z returns X's
       pair (in the model: fetch-and-add X in cycle 0, Y in cycle 3, Z in
       cycle 5)
   * - read loses its bank
     - fetch-and-add X in cycle 0, Y in the same bank as X in cycle 4,
       fetch-and-add Z in cycle 5
     - Y's read waits one cycle in bank issue while X writes back, Z waits
       one cycle in lookup, all results are correct and in order
   * - two responses of one slice in a cycle
     - withhold PCS response credits, send two requests to one slice in
       one cycle (both lanes), wait until both responses reach the top,
       grant two credits in one cycle
     - both responses leave in one cycle on lanes 0 and 1; the slice then
       receives two ``rsp_credit`` pulses; repeated until the top FIFO of
       that slice has filled twice, no response is lost
   * - slot credits after a core reset
     - core reset in mid-traffic while the top FIFOs hold responses
     - after each slice raises ``ready`` it receives exactly the top FIFO
       depth in ``rsp_credit`` pulses, none while it is in reset; then the
       FIFO fills to its depth again with PCS credits withheld
   * - order queue full
     - withhold PCS response credits while two requests per cycle to every
       slice keep arriving, until the dispatcher holds, then release them
     - the order queue never holds more than 64 requests and every request
       gets one response in order; a hold on the queue count alone at 62
       overflows it when the count is 61 with two requests in the
       dispatch register and two more issued (in the model: one entry, two
       in the register, two issued, against four places)
   * - credits at ``pcs_ready`` rise
     - core reset while the PCS holds request credits and has granted
       response credits, then a request in the first cycle after
       ``pcs_ready`` rises
     - the PCS never holds more than 16 request credits,
       ``pcs_req_credit`` stays low until a request leaves the buffer, and
       the engine sends no response before the PCS grants new credits

What the models leave out
-------------------------

The message model has no data, opcodes or timing, so it checks no latency
or throughput. It has two slices, one reset per run and the reduced depths
above. Both lanes are modeled only where the merge pops two responses of
one slice, because every other pair of moves in a cycle is two steps in
lane order on counts. Loss of PLL lock, which restarts the core domain from
reset, is the same as the reset in the model. A request sent without a
credit (``STATUS.overflow``) is not modeled.

The pipeline model has one bank, so every read competes with every
writeback, and a read and a writeback to different banks in one cycle is
not explored. It has one count instead of a pair, fetch-and-add and write
only (add, read and read-and-clear use the same paths with a different
result), no illegal opcodes and no single-bit errors, so ``corrected`` is
not checked. An error is placed only in a word that the table does not
hold, because the specification allows an error in a held word to be
overwritten without a report. The intake queue is reduced to its head,
the top's response credits to a choice per cycle, and the initializer and
core reset are not modeled. With three response slots at most three
operations are in flight. Five are checked by ``deep``, without the
liveness property.
