Matching lane implementation
----------------------------

The lane (``mce_lane``) is a commit pipeline in front of a node engine
(``mce_lane_nodes``). The commit pipeline owns the commit table, the
best-price bitmaps, the hold counts and the instrument settings, and decides
every acknowledgement, reject and fill quantity. The node engine owns the queue
table, the session chain table and the journals, and applies each decision to
the node lists in SRAM in admission order through its node cache. The level
tables are in ``mce_lane_tables`` (instance ``u_tables``), where the testbench
reads ``commit_table`` and ``queue_table``.

After reset the lane writes zero into every table entry, one entry a cycle,
and sets every band floor to 0, every multiplier to 1 and every instrument
enabled. This takes 4096 cycles (45.5 us), during which ``req_ready``,
``wc_ready`` and ``alloc_ready`` stay low and the node engine is idle.

Each port request, the walker request and the allocation are taken into
holding registers first: a port's ``req_ready`` is high while its holding
register is empty, ``wc_ready`` while a walker slot is free (see Walker
slots), and two allocations are kept at hand
in a small FIFO. Every ready output of the lane is therefore a register, and an
operation reaches the issue cycle one cycle after the handshake at the
earliest.

A request crosses from a port to a lane in an 80-bit form (``lane_wire_t``,
made by ``lane_pack`` and read by ``lane_unpack`` in ``mce_pkg``) rather than
as the 114-bit ``lane_req_t``. A cancel's order ID and a new order's price and
quantity share one 32-bit field, because the port never sets both, and the
instrument's two lowest bits are left out, because they are the lane's number
(zero in a barrier marker, which goes to every lane). The holding registers
keep this form, and the lane reads the fields through ``lane_unpack``, so
every field has the value that the port gave it. The narrower form cuts the
wires that cross the die between the four ports and the four lanes (see the
release flow, Floorplan).

Commit pipeline
~~~~~~~~~~~~~~~

An operation is selected in the issue cycle and then passes three stages, one
cycle each. Nothing stalls inside the pipeline, because every resource that
stage 2 writes (report queue, work queue, market data queue) is reserved at
issue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - source selection, operation registered into stage 0
   * - 0
     - commit table, dirty row and (variant A) both bitmap ports addressed,
       band floor and enable read, the two thermometer codes of the price or
       band mask (variant B their decodes) made and registered
   * - 1
     - block RAM read, mask combined from its codes, band check, forwarding
       matches, the two older forwarded results selected, kind flags, hold
       count and the one-hot level index registered, the opposite side
       reduced against the mask (variant A to one bit per group of 8
       positions, variant B per group of 16), (variant A) the level's own bit
       picked, (variant B) both sides of the instrument read and the group of
       four bits around the level picked
   * - 2
     - commit: newest result forwarded, crossing test finished, decision,
       new total and occupied bit registered for forwarding, holding register
       emptied, hold count updated
   * - 2 + 1
     - total, dirty row and bitmap word (variant B the level's group of four
       bits) written to their memories, record
       registered, node work item enters the work queue, dirty level queued
   * - 2 + 2
     - acknowledgement or reject enters its report queue

A port's holding register is emptied in stage 2, so an operation that is sent
back (see holds and squashes) simply stays there and issues again.
``trace_admit_valid`` and ``trace_admit_port`` are asserted in that stage 2
cycle, for every port operation including rejected orders and barrier markers,
and the admission order they give is the lane's commit order. They and
``wc_ready`` carry the ``keep`` attribute, so the gate-level netlist keeps them
for the testbench even where nothing in the design reads them. A port has at
most one operation in the pipeline and its next request is taken only after the
pop, so one port is served at most every fifth cycle.

Issue priority
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Priority
     - Source
     - Condition
   * - 1
     - band move
     - pending, pipeline empty, no aggressor walking and no operation in the
       waiting queue, its overflow or the barrier list. It then owns the
       pipeline for 2 x L / 32 operations (one per row of 32 levels, the bid
       side first)
   * - 2
     - total adjustment from the node engine
     - always
   * - 3
     - aggressor walk
     - one level per cycle while the work queue has room
   * - 4
     - four port queues, round robin
     - no aggressor walking, no band move pending, at least 7 free entries in
       the port's report queue, work queue has room
   * - 5
     - barrier marker at the head of the barrier list, when due (see Holds)
     - the waiting operation before it decided, no aggressor walking, work
       queue has room
   * - 6
     - oldest operation of the waiting queue
     - as for 5, no barrier marker due, a new order's instrument hold count
       zero
   * - 7
     - walker request (walker cancel or chain read)
     - as for ports, no walker cancel unresolved (see Engine rate), the
       waiting queue, its overflow and the barrier list empty
   * - 8
     - level update read
     - dirty level queued, room in the market data queue

The work queue holds 512 items in the four block RAMs that 32 took before, and
has room when it held at most 506 in the cycle before. A pending band
move waits for the waiting queue, its overflow and the barrier list to drain, and then stops
issue from sources 4, 7 and 8 until the pipeline is empty, which takes at most three cycles. The move then takes 2 x L / 32 issue cycles.

Commit loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit table, the dirty rows and (variant A) the bitmap words are read in
stage 0 with the output register of the block RAM, so the data arrives in
stage 2. Variant A's crossing test also takes the opposite word in stage 1,
ahead of that register (see below). Stage 2 registers its result in the first
forwarding register, and every one of these memories is written from that
register one cycle later, which keeps the write setup out of the loop. A read registered at or before
that write is stale, so the results of the three operations before an
operation replace the memory data when their address matches, the newest
first.

Only the newest result is selected in stage 2. The two older results are
already in forwarding registers while the operation is in stage 1, so they
are matched and selected there and registered. Stage 2 then chooses between
the newest result and one registered value, and the loop from one result to
the next passes a single multiplexer ahead of the arithmetic.

.. list-table:: Forwarded values
   :header-rows: 1

   * - Value
     - Matched on
     - Newest result, in stage 2
     - Two older results, in stage 1
   * - level total
     - level address
     - the total of the first forwarding register
     - the newer of the matching totals, else the block RAM
   * - occupied bit of the level
     - level address, else bitmap word
     - the new bit of the first forwarding register, or that register's
       word, in which another bit has changed at most
     - taken from the bitmap word
   * - bitmap word, own and opposite side (variant A)
     - instrument and side
     - the first forwarding register's word with its bit applied
     - the newer matching word with its bit applied
   * - opposite side's bits and the level's group of four (variant B)
     - instrument and side, and for the group the level address without its
       two lowest bits
     - the first forwarding register's new bit at its position
     - the first forwarding register's new bit, put into the read (the older
       result is already in the memory)
   * - dirty row
     - row of 32 levels
     - the first forwarding register's row with its bit applied
     - the newer matching row with its bit applied

The first forwarding register keeps the bitmap word (variant B only the
group of four bits around its level) and the dirty row as they were before the
operation, together with the one-hot position of its level, its new occupied
bit, whether its total changed and whether it was a level update. Every reader
applies that one bit: the next operation in stage 2, the selection in stage 1
and the memory write. The decision in stage 2 therefore drives a few
flip-flops, not every bit of a word.

In stage 2 the sum, the difference and the compares of the forwarded total
with the operation's quantity are computed side by side, and the kind of the
operation, decoded in stage 1, picks the new total. The new total and the new
occupied bit are computed without the operation's validity, because an
invalid or squashed operation writes nothing. A take's new total is zero when
it takes the whole level and the difference otherwise, and its occupied bit
is the inverse of that test. The overflow test of a new order looks at the
upper half of the total and the carry of the lower half only, because an
order has at most 65,535 lots.

The occupied bits of an instrument side form one bitmap word of L bits, in
one memory (``u_bitmap``). A new order sees both its own level and the levels
it can cross in one pass. In variant A the memory is block RAM with two read
ports, kept once per port, one for the operation's own side and one for the
opposite side. It is written with the whole word from the first forwarding
register.

The crossing test of variant A is reduced in stage 1, as in variant B. The
opposite word is taken from its block RAM port ahead of the output register,
or from the newer of the two older results when one is on that word. When the
operation in stage 2 is on the same word, its position is left out, because
its new occupied bit is the only bit in which its word in stage 2 differs from
the word seen in stage 1. The block RAM's data arrives 4.26 ns into the cycle
(no output register), so only that data is masked and reduced there, in
groups of 8 positions, while the mask and the forwarded word, which come from
registers, are prepared beside it and the forwarded word is reduced to one bit
of its own. Stage 1 also registers whether the position of the operation in
stage 2 lies inside the mask, taken from its one-hot index. Stage 2 combines
the five bits with that operation's new occupied bit when its position lies
inside the mask. This gives exactly the result of the former test in stage 2,
which masked and reduced the whole forwarded word there. The whole word still
reaches stage 2 through the output register and the forwarding above, because
the aggressor's candidates and the band check need it.

The level's own occupied bit is picked in stage 1 in the same way. One bit is
taken from the word that stage 2 would select from the two older results and
the block RAM, again in groups of 8 for the block RAM's data, and one from the
word of the operation in stage 2, which becomes the first forwarding
register's word. Stage 2 chooses between them and the first forwarding
register's new bit as before. Neither test adds a forwarding or a stall, so
the lane pipeline model needs no change.

In variant B the memory is distributed RAM with one entry of 2L bits per
instrument, both sides, read in stage 1. At that time it holds every result
but the two newest, which are forwarded as single bits, not words. Each commit
writes back only the group of four bits that holds its level, with its new
bit, from the first forwarding register, and the first forwarding register's
bit is put into the read in stage 1. The opposite side is taken in walk positions: in index order
for the asks and reversed for the bids, so that a sell's candidates come out
in the order in which it walks them (see New orders). The price mask of
variant B is made in the same positions, where a sell's interval of bid
indices from its price to the one below the floor runs from ``-floor`` to
``~price`` (modulo L). The crossing test is reduced in stage 1 from the
opposite side and the mask, without the position of the operation in stage 2
when that operation is on the same word, to one bit per group of 16
positions. Stage 2 combines the groups and adds that operation's new bit when
its position lies inside the mask, which stage 1 finds by comparing the
position with the mask's two bounds. The group of four bits around the level
is picked in stage 1 from the own side, by a select decoded in stage 0. Stage
2 takes the level's own bit from it and applies the bit of the operation
ahead when that operation is in the same group.

Forwarding single bits gives every reader the same bits as forwarding whole
words, with the same three results at the same stages, so the lane's behaviour
at its ports is unchanged by it (see Area, Variant B changes). The lane
pipeline model has no bitmap of its own and needs no change.

The dirty bits are kept apart from the occupied bits, in a block RAM of 128
rows of 32 levels (``u_dirty_rows``), which is read and forwarded like the
totals. Every operation that has a level writes its total, its dirty row and
its bitmap word back, changed or not, so the bitmaps are exact after every
commit.

New orders
~~~~~~~~~~

A new order is decided in stage 2 in this order:

1. Instrument disabled: reject 4.
2. Price outside the band: reject 5.
3. The order must wait (step 7) and the waiting queue's overflow is not ready
   for it: sent back to its holding register, without a record (see Waiting
   queue overflow).
4. Allocation FIFO empty: reject 11.
5. Not immediate-or-cancel and its own level total plus the order quantity
   exceeds 2^32 - 1: reject 17. The check uses the full quantity even when the
   order crosses, because no insert on that level can commit while it walks.
6. Otherwise the order takes the node and tag offered by the allocation FIFO,
   its order ID is ``node << 12 | tag`` and its acknowledgement is queued.
7. If the price crosses a non-empty level of the other side and the
   instrument's hold count is non-zero, or both the order's port and its
   instrument have a new order or cancel in the lane's waiting queue, the
   order is not committed further. It
   leaves its port's holding register for the waiting queue (see Holds).

A waiting order that issues again skips steps 1 to 7, queues no second
acknowledgement and starts the aggressor walk, which ends at once with its
final operation when nothing crosses any more. Its overflow check was made
against a total that only cancels can change while it waits, because every
other order on its instrument waits behind it. A band move does not start
while the waiting queue holds an operation, so the order's price stays inside
the band.

Every accepted order takes a node, including one that will trade in full or is
immediate-or-cancel, so that every acknowledgement, fill and cancel names a
unique order ID. A node that does not rest is retired by the node engine: word
1 is written with state free, word 0 with the order's level and tag, and the
node is freed once both writes are granted. Word 0 is written because a node
from the bump pointer has never been written, and a client can still cancel
the order ID.

A crossing order starts the aggressor walk. Port and walker operations that
follow it in the pipeline are squashed and issue again after the walk, because
they could otherwise commit between the decision and the walk. The squash is
taken from a register in the next cycle and then applies to the operations in
stages 0 to 2, which are exactly the ones that were behind the order. The
candidate levels are the occupied bits of the opposite side inside the order's
price limit. They are kept in level index order (reversed for a sell, which
variant A does when the walk is set up and variant B as it reads the word),
and the walk starts at the position of the best offset (the floor's index for
a buy, the index below it for a sell) and runs upwards. The positions at or
above the start are kept as a mask (in variant B as its decodes). Each segment of 32 positions finds its lowest
candidate with a carry chain of its own (the candidates and their two's
complement), and the lowest segment that has one wins, so no chain runs over
a whole bitmap word of variant B. The pick is registered with its encoded
position. When no candidate is left above the start, the walk wraps to
position 0, once, at the cost of one cycle. Whether a take's index lies below
the floor's, and so in the next block of prices, follows from the lap: the
second lap of a buy and the first lap of a sell (unless the floor's index is
0) are below it. The first candidate is picked in the cycle after the walk is
set up, and from then on the walk issues one take per cycle while the next
candidate is picked beside it. A take commits
``min(remaining, total)`` against the forwarded total and queues a chase of
that quantity. When a take leaves nothing to trade, or no
candidate is left, the final operation is issued. It inserts the remainder on
the order's own level, or retires the node with an immediate-or-cancel cancel
of the remainder (reason 2, sent by the node engine after the fills).

An immediate-or-cancel order that does not cross is acknowledged and its whole
quantity is cancelled with reason 2.

.. list-table:: Commit time of a new order
   :header-rows: 1

   * - Event
     - Cycles after the issue cycle
   * - resting order, acknowledgement offered on ``rep_valid``
     - 9
   * - crossing order, first take committed
     - 9, or 10 when the walk wraps before its first candidate
   * - sweep of 32 levels, final operation committed
     - 41 (456 ns at 90 MHz), one more when the walk wraps
   * - sweep of 128 levels (variant B), final operation committed
     - 137 (1.52 us) when the node engine keeps up, 396 measured

The issue cycle is the cycle after the request was taken into its holding
register, or later if other sources win. The acknowledgement time is measured
on an idle lane by ``LANE_ACK=1 build/lane/tb_A/tb_lane`` after
``sh tests/unit/lane/run.sh`` (7 cycles before the record and the report
queue's read address were registered). During a walk the port queues and the
walker are not served from the cycle after the order commits until its final
operation issues, 35 cycles for a 32-level sweep (measured). A take is issued
only while the work queue has room, so a sweep of more levels
than the engine can absorb proceeds at the engine's rate of one chase step per
level. The 128-level sweep of the unit testbench keeps the walk busy for 396
cycles.

Holds
~~~~~

A client cancel increments its instrument's hold count in stage 2 and queues
its item. The node engine sends a total adjustment when it
has unlinked the node, or a zero adjustment when it rejects the cancel, and
the adjustment decrements the count in stage 2. The count is read in stage 1 and
corrected for the operation in stage 2 at that time, so stage 2 sees it
registered. A new order that would cross an instrument with a non-zero hold
count is acknowledged (see New orders) but commits no take. It moves from its
port's holding register to the lane's waiting queue, and so does every later
operation that could meet it. The queue holds 512 operations in three block
RAMs in variant B, and 64 in distributed RAM in variant A, whose block RAMs
are all in use. Beyond that it continues in SRAM nodes (see Waiting queue
overflow), so no operation is refused for room however long a hold lasts.

.. list-table:: Operations that wait at their first pass
   :header-rows: 1

   * - Operation
     - Condition
     - Where it waits
   * - new order
     - it crosses a level of an instrument whose hold count is non-zero, or
       its port has an operation in the queue and its instrument has a new
       order or cancel in the queue
     - waiting queue
   * - cancel
     - its port has an operation in the queue, or its instrument has a new
       order or cancel there
     - waiting queue
   * - barrier marker
     - its port has an operation in the queue, or the barrier list is not
       empty
     - the barrier list
   * - journal read
     - never
     -

The lane counts the new orders and cancels in the queue per instrument, in a
distributed RAM, and every operation in the queue per port. A count is
written a cycle after the decision that changes it, from stage 3 registers.
Stage 1 reads it, adds the step of the operation in stage 3 and tests the
result against zero and one, and stage 2 applies the step of the operation
just ahead, which reaches it as flags already matched on instrument and port,
so stage 2 only selects. One adder per count forms the value written. A new order is kept in line when both its instrument's count
and its port's count are non-zero, which holds whenever the port has an entry
on the instrument. A new
order that waits has passed steps 1 to 6 of New orders and is acknowledged at
its first pass, so every new order of a port is acknowledged in the time of
a resting order, however long the hold lasts and whatever waits ahead of it.
A cancel that waits could name a waiting order, so it keeps its place. A
cancel of another port also waits while its instrument has a new order or
cancel in the queue, because it too can name a waiting order, whose node is
written only when the order leaves the queue. The
port's new orders on other instruments go on. An order of the port that
could share a level with a waiting order, or trade with it, is on the same
instrument and waits behind it, so no two orders of one port on one level
change places. Orders of other ports are admitted meanwhile, on any
instrument unless they cross while its hold lasts, in the free order between
ports, and a waiting order trades
against those that rest when it issues.

A barrier marker could end a waiting order's session, so it must be applied
after the port's operations ahead of it. It waits in the lane's barrier list
of 64 markers, in distributed RAM, with the queue's count of arrivals at that
time, and falls due when the queue's count of departures reaches it, so once
every operation queued before it has left. The other ports' operations among
them delay only its acknowledgement. Markers leave the list in order. A marker that finds the list
not empty parks even when the queue holds nothing of its port, because an
earlier marker of the port may be due but not yet applied, and the lane must
acknowledge a port's markers in the port's order. A marker that is not yet
due delays the markers of other ports behind it, and only their
acknowledgements. Each port has at most 16 barriers open (Order ports, Kill
sequence), so the list cannot overflow, and a simulation assertion checks it.
A journal read needs no place behind the queue. It comes only at a
login, which waits for the session's walk to end, the walk waits for the
session's barrier acknowledgements, and those wait for every operation of the
port that was ahead of the marker. None of the session's operations can be in
the queue by then, and its later ones follow the journal read.

The oldest waiting operation issues in a cycle that no port takes, with
priority over the walker, once the one before it has been decided in stage 2
and the queue has fetched it from block RAM. A barrier marker that is due
issues ahead of it, under the same conditions, so it is applied before any
later operation of its port leaves the queue. The ports come first because
every waiting operation that resumes a walk squashes the port operations behind
it, and a queue that drains ahead of the ports would hold back their
acknowledgements by as many walks as it holds. A new order issues only once the hold count of its
instrument reads zero, and stage 2 checks the count again with the forwarding
of the operations ahead of it. If a cancel has committed in between, the order
stays at the head of the queue and issues again later. Otherwise it leaves the
queue and walks the book as any crossing order, and its final operation rests
the remainder when nothing crosses. A cancel or barrier marker leaves the
queue or list as it issues and is applied as from its port queue. The queue
passes a cancel every four cycles in variant A (the decision in stage 2) and
every five in variant B (then two cycles to fetch the next head from block
RAM). A new order that leaves starts an aggressor walk, which must end before
the next issue. That takes seven cycles for an order that rests without a
take, one more when the walk wraps below the floor's index, and two more when
it takes one level, so at most ten for an order that takes one level or none.
The queue then passes at least 9 million new orders a second at 90 MHz,
against at most 5.95 million messages a second from four ports at line rate
(Rates and budgets). Walker cancels and band moves do not issue while the waiting queue
or the barrier list holds an operation, so a walk cannot keep a waiting order's
instrument held without a break.

A hold lasts as long as the node engine's backlog ahead of its cancel, so
nothing bounds the operations that can arrive during one. A walker cancel
takes no hold, because it commits with its node's exact quantity (see
Committing a walker cancel).

Waiting queue overflow
~~~~~~~~~~~~~~~~~~~~~~

An operation that must wait while the waiting queue is full, or while its
overflow holds anything, joins the overflow (``mce_lane_spill``) instead. The
overflow keeps its entries in SRAM nodes, one node an entry, taken from the
lane's allocation FIFO like an order's node. Its entries return to the tail of
the on-chip queue in arrival order as the queue drains, and every arrival
joins the overflow until the last entry is back, so the queue and its
overflow form one FIFO. The lane counts the entries of both in its per-port,
per-instrument and arrival counts, which are 21 bits wide because every entry
holds a node of its own. A new order that joins the overflow is acknowledged
at its first pass and takes its own node as any order does, so it holds two
nodes while it waits.

Entry i is written into node n(i) and records n(i + 4) as its link, so the
entries form four singly linked strands taken in turn, and a read of every
strand's head can be in flight. The overflow keeps the four oldest unwritten
nodes in entry order (the tails), one fresh node, and the four oldest unread
nodes in entry order (the heads). An arrival is written into the oldest tail
with the fresh node as its link, and the fresh node becomes the newest tail.
A read takes the oldest head, and its word 1 gives the newest head. With the
overflow empty the tails and the heads are the same four nodes. The five nodes
are taken one a cycle from the allocation FIFO while it holds two nodes and
stage 2 allocates none, once the queue holds 48 operations (variant B 496) or
the overflow is in use, and are freed again once the overflow is empty and the
queue holds fewer than 32 (variant B 256). An arrival that finds the fresh
node not at hand, or the overflow still writing the arrival before it, is sent
back to its holding register and issues again about five cycles later. Taking
nodes only from a full allocation FIFO leaves one for the order in stage 2,
but a run of allocations faster than the free list refills the FIFO can still
empty it, and an order then gets reject 11 as before.

.. list-table:: Overflow entry in a node
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [63:0]
     - waiting entry, bits [63:0] (order ID, and the price and quantity or
       the client reference)
   * - 1
     - [63:48]
     - waiting entry, bits [79:64] (operation, session, instrument, side,
       immediate-or-cancel)
   * - 1
     - [47:28]
     - link, the node of the entry four arrivals later
   * - 1
     - [27:16]
     - tag of the link node
   * - 1
     - [15:0]
     - zero, so the state field reads free and a stale cancel that names the
       node is rejected with reason 8

An arrival is written with two SRAM writes, word 0 then word 1, which go
ahead of the node engine's requests on the lane's SRAM port, so an arrival sent
back for the write before it waits only as long as the controller takes to
accept two writes, and its port's later operations wait in the port
meanwhile. The overflow registers an arrival and requests its word 0 in the
next cycle, and its busy and ready outputs are flip-flops loaded from the
next state of their terms, ready once for each outcome of the cycle's node
take, so the lane's decision starts from registers. A node taken to fill
the lists enters them a cycle later from a register, and the count that the
overflow tests includes it, so the node offer, which follows the decision,
drives no list pointer. The lists are not read before the first arrival,
which comes at least two cycles after the last fill. The heads are
read in entry order, word 1 then word 0, while the queue has at least eight
places, no write of the overflow is left and the frees of earlier entries have
room. Four entries are in flight at most, and an entry's node is freed once
both its words are back. Responses come back in request order, and a memory
of 32 flags, one per request in flight, tells the lane which are the
overflow's. Its head and full flags are flip-flops loaded a cycle ahead.

With four entries a round trip, the overflow refills the queue at about 20 M
entries a second at the 18-cycle round trip of an idle controller and at 7 M
a second at a loaded round trip of 51 cycles, above the 5.95 M messages a
second of four ports at line rate, so it empties whenever the queue drains.
The lane unit testbench, with every request granted at a fixed latency, gives
back an entry every 12.44 cycles at 51 (7.23 M a second) and every 3.83 cycles
at 13, where the queue's own pass rate sets the figure. With cancels of four
ports arriving every 15 cycles behind the overflow, each arrival's two writes
go ahead of the reads and an entry comes back every 14.6 cycles, so the
overflow still shrinks, slowly. While any
operation waits in the queue or its overflow, the lane issues no walker cancel
and starts no band move (Issue priority), so a hold that lasts keeps the
lane's walks waiting too.

The node engine reads an overflow node only for a stale cancel whose order ID
names it, and then finds it free. A read that returns an uncorrectable word
stops the overflow, as an uncorrectable word stops the node engine: the
controller counts it in ECC_UNCORRECTABLE, and the lane's operations that
must wait are sent back until a core reset.

Node engine
~~~~~~~~~~~

The RTL (``mce_lane_nodes``) still implements the previous node engine. It
applies one item at a time, looks up the words of the cancels and walker
cancels behind it as hints (Engine as built), takes a hold for every walker
cancel, and reaches the rates measured under Engine rate. The node engine sections below, from here to Estimated cost,
specify its replacement, which is not built. Where they give a figure for the
replacement, it is derived, not measured.

The node engine applies node work to the SRAM through its node cache. Live
items come from the work queue (32 items) in admission order. Walker cancels
and quarantines come from six walker slots, in which each gathers its words
before it commits, and are applied in commit order. One compute unit serves both, and
runs one span at a time. A span reads the words that the item computes with
from the cache and then writes each changed word in one cycle. A walker span
starts only in a cycle in which the live item in progress cannot start its
own, so a live item waits for at most the one walker span that is already
running.

The work queue is a block RAM with a registered read, and its two oldest live
items are held in registers, so an item that enters an empty queue reaches the
engine three cycles later. The oldest is the live item in progress. It reads
its tables (the queue entry, the four chain entries and the journal entry of
one session, 6 cycles), looks up the words it needs, and runs its span. The
next item looks up, as hints, the words that it can name before its turn, so
that its reads overlap those of the item ahead of it. A
cancel looks up its node's two words, and once they are valid the words that
their queue and chain links name. An insert and a chase read their queue entry
in a cycle in which the table's read port is free, and look up the word 1 of
the tail or of the head. A hint that an older item makes wrong costs a second
lookup when the item's span checks its words, and the word it then needs is
one that the older item has just written. A live item retires when its last
span has ended and its records, adjustment and free are queued, and the next
item becomes the item in progress in the same cycle.

.. list-table:: Items
   :header-rows: 1

   * - Item
     - Queued by
     - Work
   * - insert
     - resting order or remainder
     - append at the tail of the level and of the session's shortest chain
   * - chase
     - each take
     - one step per node from the head of the level until the quantity is
       used, fills for both sides with the level price
   * - cancel
     - client cancel
     - validate, unlink from queue and chain, cancel record, adjustment, free
   * - walker cancel
     - walker slot, after its commit
     - unlink from the queue, cancel record with the kill reason, free or
       journal, no adjustment
   * - quarantine
     - walker slot, once its node's word 1 is valid
     - word 1 written with state 2, nothing else changed
   * - chain read
     - walker
     - answer the session's four chain entries, write them back empty
   * - retire
     - order that did not rest
     - cancel record of an immediate-or-cancel remainder, word 1 written free,
       free
   * - journal read
     - port operation 3
     - execution summary per journal node, each node freed, journal end
       record
   * - barrier
     - kill barrier marker
     - marks the session killing in the engine

A chase step takes the head node, fills ``min(amount, quantity)`` and sends
the aggressor's fill (byte 2 bit 0 set) and then the passive fill. Both enter
the lane's report queue in that order, so when the two orders belong to one
session the aggressor's fill leaves first. A node that is
filled in full leaves its queue and its chain and is freed. A node of a
killing session leaves only its queue, gets state 2 and stays on its chain. A
node of a killing session that is filled in part gets state 3 and stays on its
queue. A node on a price queue with state 3 is therefore resting and has
traded since its session's barrier. A node on a price queue with state 2 is
quarantined (Mass-cancel walkers, Uncorrectable chain word). A chase step
fills it from word 1 without its word 0, sends only the aggressor's fill, and
when it is filled in full unlinks it from its queue only and does not free it.

Compute spans
~~~~~~~~~~~~~

A span first reads the item's own words from their cache entries, one word a
cycle, and derives from them, and from its queue entry, the neighbours it
needs. If a neighbour differs from the one that was looked up and is not zero,
the span ends without a write, and the item looks the new neighbour up and
runs its span again. An item's
words are therefore not copied out of the cache before its span, because a
walker span can change them in between. A neighbour's word stays in its entry
and is written with one link field replaced.

The live item in progress keeps its queue entry in a register, and its queue
table writes rewrite the whole entry from that register. The table read is
issued in one cycle and loads the register in the next, because the block RAM
read is registered. A walker span that writes a field of the same entry once
the register is loaded writes the register as well. A walker span does not
start in the cycle in which the live item's table read is issued, nor in the
cycle after. A table write in either cycle would reach neither the data that
the read returns nor the register, and the live item would write the old head
or tail back. A queue table read does not start in the two cycles after a
walker span's table write either, because the block RAM would return the old
entry. The queue table is
kept as a head table and a tail table of 4096 x 20 with their own write
enables, in the same 10 EBR, so a walker span writes one field without reading
the other.

.. list-table:: Walker span
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - node's word 1 read, its links compared with the slot's neighbours, kill
       reason of the session read
   * - 2
     - previous neighbour's word 1 written with the next link replaced, or the
       head of the queue entry written
   * - 3
     - next neighbour's word 1 written with the previous link replaced, or the
       tail of the queue entry written
   * - 4
     - node's word 1 written (state 0, or state 3 with the journal tail as its
       previous link), a resting node queued for freeing
   * - 5
     - traded node only: journal tail's word 1 written with the node as its
       next link (no word for an empty journal), journal entry written

A resting node takes cycles 1 to 4, a node traded in part cycles 1 to 5 and a
node filled since the barrier (state 2, off its queue) cycles 1, 4 and 5. A
fault (state 0, or a session that differs) ends after cycle 1 with answer 2
and writes nothing. A quarantine takes cycle 1 and writes the node's word 1
with state 2 in cycle 2. The answer to the walker, with the outcomes of the
Mass-cancel walkers section, and the cancel record leave in the span's last
cycle. A chain read's answers wait while a span answers, because the walker
answer output has no ready signal and takes one answer a cycle. The record goes to a walker record queue of 4 records, which has a
place for it because a walker cancel issues only while the records queued and
the walker cancels issued and not yet applied are fewer than 4. A span's
writes go to the walker port, and a write that finds that port full is
deferred (see Node cache), so a span never waits for a port either. The oldest walker record enters the report queue of
its port in a cycle in which the commit stage and the live item write no
record and that queue is empty, so at most one walker record waits in a lane
ahead of a later acknowledgement.

Each walker has a journal register in the lane (session, head and tail node)
and a journal pin on the tail's word 1. A chain read loads the register from
the session's journal entry, and looks up the tail's word 1 if the journal is
not empty. Cycle 5 moves the pin to the node's entry.

Walker slots
~~~~~~~~~~~~

A walker cancel or a quarantine from the walker input takes the first free of
the six slots, and ``wc_ready`` is high while a slot is free. A chain read
passes from the walker input to admission as before and becomes a live item.
A quarantine goes from the node state straight to its span, without the
commit stages.

.. list-table:: Walker slot states
   :header-rows: 1

   * - State
     - Work
     - Left when
   * - node
     - looks up the node's word 1
     - the word is valid, and the slot has taken its links and state from the
       read response, or from the cache in a cycle without a span
   * - neighbours
     - looks up the word 1 of the previous and next node on the queue (state 1
       or 3), and needs its walker's journal pin valid (state 2 or 3)
     - every word is valid
   * - ready
     - waits to issue
     - it issues
   * - issued
     - passes the commit stages
     - committed in stage 2 + 1, or back to ready if sent back or squashed
   * - committed
     - waits for its span, and looks up new neighbours after a span that ended
       in cycle 1
     - its span ends after cycle 4 or 5

A slot pins every word that it has looked up until it is freed. It also keeps
its node's quantity, session and state (24 bits), taken with the links and
written again whenever a span or a read response writes the node's pinned
entry, so the slot's copy always equals the cached word 1.

When a walker span unlinks a node whose queue neighbour is the node of another
slot, that slot's span finds a changed link in cycle 1, ends without a write
and looks the new neighbour up. The new neighbour is the word that the span
has just written, so the lookup hits the cache and costs a few cycles. A walk
in queue order needs no second lookup at all, because each node becomes the
head of its queue before its span, and a zero link needs no word.

Committing a walker cancel
~~~~~~~~~~~~~~~~~~~~~~~~~~

A walker cancel commits with its node's exact quantity and takes no hold. The
oldest ready slot issues at priority 5 (see Issue priority) while fewer than
three walker cancels are issued and not yet applied, and the walker record
queue has a place for its record beside theirs. In stage 1 it reads its
node's quantity, session and state from its slot's copy, and its instrument's
take count. The quantity to remove is the remaining
quantity for a node of its session in state 1 or 3, and zero for state 2, for
state 0 and for another session. In stage 2 the walker cancel is sent back to
its slot if the take count that it read was not zero. Otherwise it subtracts
the quantity from the forwarded total as a take does, the bitmap bit following
from the equality, and marks the level dirty. It sends no record and queues no
work item from the commit stage, and its slot becomes committed in stage 2 +
1. A walker cancel behind a crossing order in stages 0 to 2 is squashed like
any other operation and issues again from its slot.

The take count of an instrument is the number of takes committed whose chase
item has not ended. A take adds one in stage 2, and the node engine subtracts
one when it ends a chase item, after the last step has written the cache. The
two changes are kept as two counts per instrument in distributed RAM, one
written by each side, and the take count is their difference. With the count
zero in stage 1, no chase can change the node before its walker span (a take
committed after the walker cancel is held by the chase rule below), so the
quantity read in stage 1 is the quantity that the span removes.

Ordering rules
~~~~~~~~~~~~~~

Live items are applied in admission order and walker cancels in commit order.
Between the two streams the following rules hold.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - a walker cancel is sent back in stage 2 unless its instrument's take
       count was zero in stage 1, where it also read its quantity
     - the total it removes is then the node's final quantity
   * - a chase item does not start while a walker cancel of its instrument is
       committed and not yet applied
     - the take was committed against a total without that node
   * - a walker span compares its node's links in cycle 1 and ends without a
       write if a non-zero link differs from its slot's neighbour
     - a live item may have unlinked a neighbour or appended behind the node
   * - a walker span that writes the queue entry held by the live item in
       progress writes that register too
     - the live item rewrites the whole entry from the register
   * - a walker span does not start in the cycle in which the live item's
       queue table read is issued or in the cycle after
     - the register is loaded only in the second cycle, from a read that
       does not see a write of the first
   * - a walker span starts only when the live item in progress cannot start
       its span
     - a live item waits for at most one walker span
   * - a walker slot pins every word it has looked up
     - its span and its stage 1 read must find the node's entries
   * - an entry is released only when every write of it has been granted
     - a read of the word through either port must return its last write
   * - a write of a word that has a write waiting for its grant on the other
       port is deferred until that one is granted
     - the two ports are granted in either order, so an older image could
       land last
   * - every item reads a node's word 1 before it uses its word 0, and takes
       state 2 on a price queue as quarantined
     - a quarantined node's word 0 cannot be read
   * - only inserts, and items of other instruments that need no room in the
       full report queue, pass a parked chase, and the chase reads its queue
       entry again when it resumes
     - a cancel or a chase of its instrument could take quantity that the
       parked chase was committed against, and a passing insert can change
       the tail
   * - the barrier waits for the live items before it, not for walker cancels
     - a walker cancel writes no word 0, so it cannot leave a chain word stale
       for a walker

A walker cancel can therefore be applied ahead of live items admitted before
it. It changes only the word 1 of its node and of the node's queue neighbours,
the queue entry of its level and the journal of its own session. The live
items whose result it could change are the chases of its level, which the
first two rules hold apart. Every other live item finds the words in the cache
as the walker span left them.

Node cache
~~~~~~~~~~

The cache has 32 fully associative entries of one SRAM word each. An entry is
free, pending (read in flight) or valid, and a valid entry always holds the
newest image of its word, because every span writes to the cache in the cycle
in which it queues or defers the SRAM write. One lookup starts a cycle. Its
address is compared with every entry and with the entry being allocated in
that cycle, so two lookups of one word in a row share an entry, and in the
next cycle the hit is used or a read is issued into a victim entry. Lookups are taken in this
order: the live item in progress, the next live item, the walker slots oldest
first.

Each entry has a pin for each owner: the live item in progress, the next live
item, the six walker slots and the journal pin of each walker (10 bits). An owner's pins are cleared when it retires or is freed, and a chase
step and a journal node end their own pins. An entry can be a victim when it is
free, or valid, unpinned, not deferred and with no write of it waiting for its
grant.
Victims are taken round robin. The entry after the last one taken is used if
it can be a victim, otherwise the lowest-numbered one that can.

The next live item allocates an entry only if at least 8 entries would still
be victims afterwards, and a walker slot only if at least 10 would. The 8
cover the seven words of the largest item and the entry of a posted chain tail
update, so the live item in progress always finds an entry, and the 2 more
leave room for the next item to look ahead. The entries that walker writes hold
until their grants were pinned by a slot before its span, so the walker never
holds more than the slots were allowed to take, and needs no limit of its own
on the writes that wait. A committed walker cancel that
gathers a changed neighbour first drops the pin of the old one and then
allocates as the live item in progress does, because a chase can be waiting
for it. A chase that waits holds at most the one word of its hint, so the 8
entries then serve it and the at most three committed walker cancels, two
words each.

Read responses enter a 16-entry response queue, and are written into the
cache in cycles without a span write, because the cache data has one write
port. A read response for an entry that has been written since the read was
issued is dropped, because the cache already holds a newer image. A response
flagged ``rsp_uncorrectable`` marks its entry bad (see Uncorrectable errors).

The words of a new node (an insert's two words, a retired node's word 1) take
an entry without a read. On a hit the entry is reused, and if it is pending
its read response is dropped when it arrives. On a miss the victim entry is
made valid with the new word. The words stay cached after the item until
round robin reaches their entries, so a cancel or chase soon after an insert
can find them.

The lane has two SRAM request ports. The live port (requesters 0 to 3) is of
the live class and carries the reads and writes of the live items. The walker
port (requester 8, shared by the four lanes) is of the walker class and
carries the reads of the walker slots and the writes of the walker spans, so
that a live request never waits behind walker traffic in the controller or in
its return buffer. One request enters each port's queue in a cycle at most,
and on the live port a span's write goes ahead of a lookup's read. The two
ports' requests cross into clk_sram apart and are granted in either order. An
entry is therefore released only when no read of it is in flight and every
write of it has been granted, not merely queued, so that a word read again
through either port returns its last write. The lane learns each grant from
``req_granted``, about 8 cycles after the request on an idle controller, so
an entry is held for that time rather than for the full round trip of a
response.

A write of a word that has a write waiting for its grant on the other port is
deferred, because the later write could otherwise be granted first and leave
the older image in the SRAM. The entry is marked deferred with the port of the
write, and once no write of it waits on the other port, its image is queued
as one write on that port. A walker write that finds the walker port full is
deferred in the same way, so a walker span never waits for the port. A
priority encoder over the deferred entries queues one deferred write a cycle
in a cycle that the port has free. At most one deferred write is waiting for
its grant on the live port at a time, so a live read finds at most one of
them ahead of it (see Rates and budgets, Fairness). Writes deferred for the
other port are rare, because a live item and a walker span seldom write one
word within a grant time.

Posted chain tail update
~~~~~~~~~~~~~~~~~~~~~~~~

An insert whose chain tail word (word 0) or queue tail word (word 1) misses
the cache does not wait for it. The read is issued into a victim entry as
usual, and the new next link (the inserted node) is kept in an update register
with the entry and the word address. Both links sit in bits [43:24] of their
words, so one merge serves both. The insert then writes its other words and
ends. In the cycle that the read returns, the link is merged into the word, and
the merged word is written to the entry and queued as an SRAM write. Up to
three updates are open at once. With one, four ports inserting on one level
waited for the previous insert's chain tail read at every insert, because a
session's next insert goes to another of its four chains, whose tail has left
the cache, and inserts spread over a lane's levels wait for their queue tails
as well. The rules that keep this safe are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - at most three updates are open, and an insert whose tail word misses
       while three are open waits until one closes
     - there are three update registers
   * - a lookup that hits the entry of the open update waits until the read
       returns, and then finds the merged word
     - the read's data alone lacks the new link
   * - a chain tail word that is pending for another read is waited for, not
       posted
     - only a miss allocates the entry that the merge writes
   * - the SRAM request FIFO keeps one place free for each open update (a
       lookup or write is queued only if the FIFO held at most 5, 4 or 3 of its
       8 requests with one, two or three open, instead of 6)
     - the merged write is queued in the cycle the read returns, without a
       ready check
   * - a barrier item is not taken while any update is open
     - the barrier is acknowledged once the writes queued before it are
       granted, and the merged write must be one of them
   * - no node is freed with an update open on its word
     - freeing a node or its chain neighbour needs a lookup of that word,
       which waits for the read, so the merged write is queued before the
       free's count is taken

An uncorrectable read response of an update stops the engine before the
merge.

The lane pipeline model in the Protocol models section contains the posted
update at one lane, one level and one chain. It checks that every word the
oldest item computes with and every valid entry equals the newest image, with
the posted word counted as a write pending until its merged write is queued.
The model passes. It reports ``invariant "cache holds the latest image"
failed`` when a lookup of the posted word takes the read's data without the
link (cancel C, then sell 1 lot, which posts A's chain word because A's entry
has been released, then cancel A before the read returns),
and ``invariant "sram image" failed`` when the link is not merged at all.
The model keeps the FIFO place as well, but its request queue is 10 deep and
an item computes only with five places free, so it passes without the place
too and does not show that the place is needed. The model opens one update at a time and
posts only the chain tail, so the three open updates and the posted queue tail
are not modelled.

.. list-table:: SRAM word accesses per item
   :header-rows: 1

   * - Item
     - Reads, nothing cached
     - Writes
   * - insert (level and chain not empty)
     - 2
     - 4
   * - insert (first node of the level and of the chain)
     - 0
     - 2
   * - chase step, node filled in part
     - 2
     - 1
   * - chase step, node filled in full
     - 5
     - 4
   * - client cancel, node in the middle of queue and chain
     - 6
     - 5
   * - walker cancel, resting node
     - 3
     - 3
   * - walker cancel, node traded in part, to the journal
     - 3
     - 4
   * - walker cancel, filled node, to the journal
     - 1
     - 2
   * - quarantine
     - 1
     - 1
   * - chain read
     - 0
     - 0
   * - chase step, killing session's node filled in full
     - 3
     - 2
   * - retire
     - 0
     - 1
   * - journal read, per node
     - 2
     - 1

Every read is saved when the word is cached, so a cancel of a node next to one
the engine has just handled costs up to 4 reads fewer. The chain tail read of
an insert, and the queue tail read, are not waited for when they are posted. Every other read miss adds one
SRAM round trip for the words gathered in one phase, and a cancel has two
dependent phases (the node, then its neighbours). A walker cancel's reads are
made by its slot before it commits. The journal tail of a traded node is
pinned, so it is not read again.

Engine rate
~~~~~~~~~~~

The engine as built applies one item at a time (Engine as built). The rates
below were measured in the lane unit testbench (``sh tests/unit/lane/run.sh``,
then ``LANE_RATES=1 build/lane/tb_A/tb_lane``, and the same for variant B),
with the SRAM answering in 6 to 20 cycles and 80 % of cycles granted. A
stream's figure is the cycles from its first request to the lane falling
quiet, less the 64 quiet cycles, divided by the number of items. The walker
cancels are measured after the session's chain read. The figures are the
same in both variants. The walker cancel streams depend on how many walker
cancels the lane lets be unresolved (issued and not yet adjusted): four up to
commit 310ec33, which shows the engine's own time, and one from 3e17b02, for
fairness (Rates and budgets, Fairness). The column for two is commit 310ec33
with the limit set to two. From f75aa6c a walker cancel sends its adjustment
before its writes.

.. list-table:: Cycles per item, as built
   :header-rows: 1

   * - Item stream
     - ed9f4c9, four unresolved
     - 310ec33, four
     - 310ec33, two
     - 3e17b02, one
     - f75aa6c, one
   * - 64 inserts at one level
     - 14.3
     - 14.3
     - 14.3
     - 14.3
     - 14.3
   * - 32 client cancels of one level, in queue order
     - 41.9
     - 37.9
     - 37.9
     - 37.9
     - 37.9
   * - 32 walker cancels of one level, in queue order
     - 33.3
     - 14.0
     - 23.2
     - 36.7
     - 24.1
   * - 64 walker cancels of nodes apart (8 levels in turn, each node the head
       of its level)
     - 32.1
     - 13.6
     - 20.3
     - 36.4
     - 22.6

With four unresolved the engine itself retires about 6.4 M walker cancels a
second at 90 MHz when nothing else runs, against 2.7 M before, and a
64K-order session held in one lane would take about 10.2 ms of engine time.
With one unresolved each walker cancel waits for the one before it to be
issued, committed, checked in the engine and adjusted. Sending the adjustment
before the writes overlaps those with the next walker cancel's issue and
commit, and the stream takes 24.1 cycles, against the target of 20.

At the top level, with the other lanes and the SRAM controller's arbitration,
four ports at line rate (5.95 M orders a second) keep up with the engine while
the orders rest, because up to three posted tail updates are open (Posted
chain tail update). 1,200 orders a port on one level, and 1,200 a port spread
over the levels of 13 to 16 instruments of one lane, are acknowledged within
822 ns to the end of the load (run record of the lane holds and the deep work
queue). With one update open an insert took 18 cycles (5.0 M a second), and
the load on one level passed 1.5 us from about the 800th order of each port,
absorbed until then by the work queue of 512 items. The case
``four_ports_one_level`` (200 orders a port) stays within the bound, and
``r3_four_ports`` has a worst acknowledgement of 724 ns.

Orders that cross cost the engine more. A take queues a chase item and the
order's end a retire or an insert, and the engine applies them one at a time.
The lane unit testbench (``LANE_RATES=1``, the same in both variants, at
b1257e2) measures, from the first request to the lane falling quiet:

.. list-table:: Cycles per crossing order, as built
   :header-rows: 1

   * - Stream
     - Cycles an order
   * - 192 one-lot buys of three ports against 64 resting sells of three lots
       on four instruments (a chase step that fills in part, every third one
       in full, and a retire)
     - 48.8
   * - 64 one-lot buys against 64 one-lot sells (every chase step fills in
       full and unlinks its node)
     - 72.5
   * - 64 immediate-or-cancel buys that cross nothing (a retire with its
       cancel record)
     - 12.5

Counted by the engine's state on an idle lane with every word cached, a chase
step that fills in part takes 16 cycles (the queue entry, the lookups of both
words, two fill records and the write of word 1), one that fills in full 29
(the session chain's table entries and three more writes as well), and a
retire 12 (two word writes and the free). The rest of the measured streams is
SRAM round trips for words that are not cached, mostly the chain neighbours
of a node filled in full.

Four ports at line rate give the engine 15.1 cycles an order. The fan-in load
of Order ports, Fan-in, three ports of one-lot buys filling port 0's
three-lot sells in one lane, offers one insert and three crossing orders in
60.5 cycles, and the engine needs about 160. The work queue then fills in about
80 us, the commit waits for the engine, and every port's acknowledgements wait
with it (``engine_fanin_one_lane``, up to 15.7 us; ``engine_half_crossing_one_lane``,
half of the orders crossing, up to 42 us in variant A and 254 us in variant B,
whose pro-rata passes cost about one SRAM round trip an order). Spread over
the four lanes the same loads pass. Keeping up with crossing orders in one
lane needs several items in flight in the engine, which the engine as built
does not have (README, known issues).

The cycles of a walker cancel in the queue-order stream, with four
unresolved, were counted by the engine's state in every cycle, with a copy of
the testbench that is not committed. Commit 948f7b0 has the walker cancel of
310ec33, without the hints of a cancel's word 0.

.. list-table:: Cycles per walker cancel as built, 32 in a row
   :header-rows: 1

   * - Step
     - ed9f4c9
     - 948f7b0
   * - item taken
     - 1.8
     - 1.8
   * - node checks and the node's word 1 (states WC_0 and WC_1)
     - 5.0
     - 4.2
   * - table read
     - 6.0
     - none
   * - the queue neighbours' word 1 (WC_3)
     - 13.6
     - 5.2
   * - writes
     - 3.0
     - 2.0
   * - record, adjustment and free
     - 4.0
     - 1.0
   * - total
     - 33.3
     - 14.2

The neighbour's word 1 is now usually a hint that has already been read, and
a walker cancel waits for a round trip only where the hint came too late.

The same run in variant B then times two pro-rata passes, from the cycle that
the pass reads its level to the start of its second pass and to its end.

.. list-table:: Cycles per order of a pro-rata pass
   :header-rows: 1

   * - Level and fill
     - First pass
     - Second pass
   * - 64 orders of 20 to 83 lots, fill 1,615 (every share above zero, a
       remainder of 32 lots)
     - 27.1
     - 23.6
   * - 200 orders of one lot, fill 100 (every share zero, every lot empties
       its order)
     - 23.7
     - 47.4

An order of the first pass costs about one SRAM round trip, because its
address is in word 1 of the order before it. The next order's words are looked
up while the share of the current one is formed, which hides the ten-stage
share pipeline. A lot that empties its order adds the unlink of a chase step.
The pass of the case ``r4_prorata`` (the second row) takes about 9,500 cycles
(105 us), and its first pass sends nothing for the first 53 us.

In the replacement a walker cancel's words are gathered in its slot while
other work runs, its span takes 4 cycles, and its record, answer and free
leave in the span's own cycles.

.. list-table:: Walker cancels per lane of the replacement, derived, not yet measured
   :header-rows: 1

   * - Limit
     - One level, in queue order
     - Nodes apart
   * - compute unit, 4 cycles a span beside the live spans
     - 20.3 M/s
     - 20.3 M/s
   * - walker port, 3 or 6 requests, one a cycle
     - 30 M/s
     - 15 M/s
   * - cache write port, a response or a span write for each of the 3 or 6
       words
     - 25.9 M/s
     - 13.0 M/s
   * - entries, 20 for the walker, each held by a slot and then until the
       grant of its write (2 entries for 43 cycles, or 3 for 63)
     - 20.9 M/s
     - 9.5 M/s
   * - slots, 6 over 31 or 51 cycles
     - 17.4 M/s
     - 10.6 M/s
   * - engine
     - 17.4 M/s
     - 9.5 M/s

The live load is the lane's share of three ports sending cancels, 1.116 M/s,
each a span of at most 8 cycles and 11 words, so 8.9 M cycles and 12.3 M
words a second. In a walk of one level in queue order the next node's word 1
is the one that the slot of that node reads, so a walker cancel costs one read
and two writes (the node and its successor, the head being a table write).
With nodes apart it costs three reads and three writes. A slot is held for the
gathering (one walker-port round trip and 4 cycles, or two and 6), issue and
commit (5 cycles) and the span (4 cycles), with a few cycles of queueing. The
walker port's reads wait for every live request, so their round trip is taken
as 20 cycles under that load instead of the idle 15, and a grant is taken as
seen 12 cycles after the write instead of the idle 8. The walker may hold the
32 entries less the 10 that a slot must leave, and less the two journal pins.
With nodes apart the entries set the rate, and with a 24-cycle round trip it
would be 8.5 M/s, with 32 cycles 6.9 M/s. The walk times that follow from
these rates and the SRAM's own limits are derived in Rates and budgets, Walker
latency.

Estimated cost
~~~~~~~~~~~~~~

The figures below are an estimate for one lane of the replacement, made from
the widths above, as a change from the lane as built. Nothing has been
synthesized.

.. list-table:: Estimated change per lane
   :header-rows: 1

   * - Part
     - LUT4
     - TRELLIS_FF
     - TRELLIS_DPR16X4 (A, B)
   * - node cache of 32 entries (compare, victim, states, data)
     - 330
     - 390
     - 16, 16
   * - pins of 10 owners
     - 90
     - 320
     - 0, 0
   * - response queue (16 x 69), block RAM in variant B
     - 30
     - 10
     - 18, 0
   * - six walker slots, each with a copy of its node's quantity, session and
       state
     - 280
     - 800
     - 0, 0
   * - walker span, journal registers, walker record queue (4 x 79), the
       queue in block RAM in variant B
     - 210
     - 150
     - 20, 0
   * - take counts, two per instrument
     - 40
     - 0
     - 8, 8
   * - next live item looking ahead, with its hints
     - 70
     - 40
     - 0, 0
   * - walker port, write counts of both ports per entry (32 x 2 x 3), grant
       counts
     - 150
     - 220
     - 0, 0
   * - deferred writes (flag and port per entry, priority encoder)
     - 45
     - 70
     - 0, 0
   * - park register and pass check
     - 90
     - 130
     - 0, 0
   * - quarantine, bad entries
     - 30
     - 35
     - 0, 0
   * - acknowledged order in the holding registers, band move check
     - 25
     - 4
     - 0, 0
   * - walker span held off the live item's table read
     - 5
     - 2
     - 0, 0
   * - walker cancel states taken out of the live sequence
     - -150
     - -40
     - 0, 0
   * - total
     - 1,245
     - 2,131
     - 62, 24

In the lane's own count (LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4) this is about
1,490 logic cells a lane in variant A and 1,340 in variant B, which also takes
2 more EBR a lane. The SRAM controller adds about 420 (SRAM controller,
Implementation figures).

.. list-table:: Device use with four lanes and the controller, estimated
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - TRELLIS_COMB as packed at 00435a9
     - 67,344 (80.5 %)
     - 75,961 (90.8 %)
   * - added
     - 6,390
     - 5,780
   * - TRELLIS_COMB with the replacement
     - 73,735 (88.2 %)
     - 81,744 (97.7 %)
   * - DP16KD
     - 198 of 208
     - 190 of 208

The design with eight slots, a 32-entry cache, three live items looking ahead
and walker writes on the live port came to about 1,770 cells a lane in both
variants (99.7 % of the device in variant B). The replacement is smaller by
about 280 cells a lane in variant A and 430 in variant B, because it has six
slots without a bypass between them, lets one live item look ahead instead of
three, keeps the node's quantity in its slot instead of a shadow of the whole
cache, and in variant B keeps two queues in block RAM. Variant B still has no
room for it. The smaller choices below were weighed and do not meet the
limits.

.. list-table:: Choices weighed, per lane
   :header-rows: 1

   * - Choice
     - Cells (A, B)
     - Nodes apart
     - Against the limits
   * - six slots, 32 entries, one item looking ahead (specified)
     - 1,490, 1,340
     - 9.5 M/s
     - 64K-order session in 7.9 ms, lost port by the SRAM share
   * - four slots, 24 entries
     - 1,270, 1,120
     - 5.7 M/s (12 entries for the walker)
     - 64K-order session in one lane 11.5 ms, misses 10 ms
   * - three live items looking ahead instead of one
     - +140 LUT4
     - same
     - needed only if the walk's terms were as large as with walker writes
       on the live port
   * - walker writes on the live port, limited to 4 waiting
     - -45 LUT4
     - 10 M/s with grant counts
     - fairness 963 ns behind a waiting chase, over 1 us with one miss

Variant B at 97.7 % cannot be expected to place and route. The engine alone
cannot make that room, because every part above is needed for the 10 ms
limit or for fairness, so the room must come from variant B's other units.
Until it is found, variant B can only be built with the engine as it is,
which misses the walk limits by the figures above.

Frees and the barrier
~~~~~~~~~~~~~~~~~~~~~

The engine counts the writes it has queued or deferred on each port and the
grants that ``req_granted`` reports. A node to be freed waits in a 16-entry
queue with the two write counts at the time, and is offered on ``free_valid``
only when that many writes have been granted on each port. The tag offered with it is the tag of its last allocation.

A barrier marker commits in stage 2 and queues a barrier item carrying the
session and its kill reason, taken from ``client_ref[2:0]`` of the marker (3
when zero). A marker whose port has an operation in the waiting queue
commits only when it issues from the barrier list (see Holds). The port's later operations are admitted behind it at once, so a
kill delays the other sessions of the port only by the marker's own issue
cycle. Each port has one barrier target. The lane waits until the engine has
retired every live item up to and including the barrier item, then until every
write queued up to that moment has been granted, and then pulses
``barrier_ack`` for one cycle. A marker of the same port that commits before
then moves the target to its own item and is counted with it, and the lane
pulses ``barrier_ack`` once per counted marker, one a cycle, when the newest
one is done. The older markers are then acknowledged later than they could
be, but never before their own items and writes. A port has at most 16
barriers open, one for each of its sessions (Order ports, Kill sequence). Walker cancels are not waited for,
because they write no word 0. The engine takes the barrier item only when no posted
tail update is open, so the writes counted for the barrier include every
merged write of the items before it.

The engine marks the session killing when it reaches the barrier item, and
clears the mark when it reaches the session's next insert, cancel or journal
read item, which can only come after the walk has ended and the session has
logged in again. Because the mark follows item order, a fill committed before
the barrier but chased after it does not count as traded since the barrier.
The mark and the kill reason are kept per session in a distributed RAM that
the initialisation clears.

For a kill with reason 4 (link down) or 5 (heartbeat lapse) the engine sends
no record of the session while it is marked. The passive fill of a chase step
is not sent, and the node keeps its journal state, so the fill reaches the
session as an execution summary at login. The cancel record of a walker cancel
is not sent either. The walker counts these cancels from their answers. A kill
with reason 3 or 7 sends both records.

A resting node is unlinked from its price queue and cancelled. A node with
state 2 or 3 has traded since the barrier and goes to the tail of its
session's journal in this lane, linked through word 1 with state 3 and its
remaining quantity. Port operation code 3 (journal read) walks that journal,
sends an execution summary (0x85) for every node and frees it, and then sends
one journal end record (0x86, session in byte 1, reason and body zero), also
when the journal is empty. The report queue keeps the lane's records in order,
so the journal end record follows the session's last summary.

Engine as built
~~~~~~~~~~~~~~~

The engine in the RTL applies one item at a time. The item in progress keeps
its words in six slots (the node's two words and four neighbours), and looks
them up through a cache of 16 entries, one lookup every two cycles (compare,
then hit or read) and one write a cycle. An item's entries are pinned until it
retires. A cancel ends in one cycle in which its record, its total
adjustment and its free leave together, once every queue that it uses has
room. A walker cancel sends its record and its adjustment as soon as its node
has been checked, and its free in its last cycle, after its writes.

A walker cancel reads no table. From the cycle after the item is taken, the
queue table's read port holds the item's level and the chain table's read port
the journal entry of its session, and the engine registers both in the cycle
that the node's word 1 is in. That cycle is at least four cycles after the
item was taken, so every table write of the items before has landed. Only a
node at an end of its queue uses the queue entry, and only a traded node the
journal entry.

.. list-table:: Walker cancel as built, all words cached
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - item taken, and the node's word 1 marked for lookup unless the node is
       0, above the node limit or of another lane
   * - 1 to 3
     - node's word 1 looked up
   * - 4
     - queue and journal entries registered, node checked, the queue
       neighbours' word 1 marked for lookup and for writing
   * - 5
     - cancel record (none for a silent kill) and total adjustment leave, the
       walker answer a cycle later
   * - 5 to 7
     - neighbours' word 1 looked up (two cycles more for a second neighbour)
   * - 8
     - queue entry written, first word write picked
   * - 9 and 10
     - one word written a cycle, the neighbours with one link replaced and the
       node's word 1 with state 0 (a resting node)
   * - 11
     - free (a resting node)
   * - 12
     - next item taken

A traded node looks up its journal tail's word 1 after the neighbour writes,
and writes that word and its own before cycle 11. The adjustment releases the
walker cancel's hold and lets the lane issue the next walker cancel while the
writes are still to come. Both are safe because the engine applies every item
committed after the walker cancel, a chase of its level included, after the
walker cancel's last write.

Hints let the reads of the items behind overlap the item in progress. Every
cancel and walker cancel that enters the work queue with a node that passes
the lane's node checks (not 0, not above the node limit, of this lane) puts
the node in a hint queue of four places, and is dropped when the queue is
full. A client cancel's hint waits at the head of the queue until every insert
and retire admitted before the cancel has been applied, because the cancel can
name the node of one of them, whose words the insert or retire has yet to
write (a node from the bump pointer has never been written at all). The lane
counts the inserts and retires that enter the work queue and those that the
engine has finished, and each hint carries the first count. The engine looks up the node's word 1 as a hint, and for a cancel then
its word 0, in a cycle in which no slot of the item in progress needs the
lookup and no write does. When a word of such a hint is read, or found valid,
its two links (when not zero) are kept in two registers as further hints of
the same word of the nodes they name: the queue neighbours' word 1, or the
chain neighbours' word 0. These are looked up after the hint queue, and a
register that still holds a hint keeps it, so the new link is lost. A source
whose hint ends in a cycle is not picked again in that cycle. A hint
allocates an entry and reads the word as a slot's lookup does, but it pins
nothing, and nothing waits for its response. The item that needs the word
later looks it up itself and finds the entry valid, or pending and waits for
the read that is already on its way.

.. list-table:: Hint rules
   :header-rows: 1

   * - Rule
     - Reason
   * - a hint reads only a word that has no entry, and a hint that finds an
       entry, valid or pending, does nothing
     - an entry holds the newest image of its word, which a second read of the
       SRAM could replace with an older one
   * - a hint takes no pin, and its entry can be a victim once its read has
       returned
     - the words of the item in progress must always find entries
   * - at most four hint reads are in flight
     - the item in progress pins at most seven of the 16 entries, and a
       pending entry cannot be a victim
   * - a hint that finds no victim, no room in the SRAM request FIFO or the
       entry of an open posted chain tail update is dropped, not waited for
     - a waiting hint would hold the lookup from the item in progress
   * - a slot that needs the lookup takes it from a hint that has not been
       compared yet, and the writes wait only for a hint in its last cycle
     - a hint delays no lookup of the item in progress and its writes by at
       most one cycle
   * - a client cancel's hint waits for the inserts and retires admitted
       before it
     - no read passes the write of a node that the cancel may name
   * - a walker cancel's hints read word 1 only, and a cancel's the words of
       its node and of its neighbours that it reads itself when no item before
       it changes them
     - a walker cancel never reads word 0, and a hint reads a quarantined
       node's word 0 only where the cancel would (a known issue of the engine
       as built)
   * - a new word written over the pending entry of a hint drops the hint's
       response
     - the Node cache rule for a response to an entry written since its read

A hint read that returns an uncorrectable word marks its entry bad and stops
nothing (Uncorrectable errors). The item that reads the word later finds the
bad entry and stops the engine then, unless it is a client cancel of that
node, which is rejected.

The lane pipeline model (Protocol models, Lane pipeline model) lets the engine
look up one hint of any word in any cycle. It passes. When a hint
that finds an entry reads the word again into that entry, the model reports
``invariant "cache holds the latest image" failed``: after the walker cancel
of B, the hint's read of B's word 1 passes the span's write of that word, and
its response replaces the newer image in the entry.

Walker requests
~~~~~~~~~~~~~~~

The walker input (``wc_valid``, ``wc_ready``, ``wc``) takes one walker request
into its holding register, and the answer output (``wa_valid``, ``wa``) gives
one answer a cycle with no ready, in the order in which the node engine
applies the requests. Both carry the walker's number, which the lane passes
from the request to its answers in the work item's quantity field.

.. list-table:: Walker ports of the lane
   :header-rows: 1

   * - Port
     - Type
     - Use
   * - ``wc_valid``, ``wc_ready``
     - in, out
     - request handshake, ready while the holding register is empty
   * - ``wc``
     - ``walker_cancel_t``
     - kind (0 walker cancel, 1 chain read), walker, node, level, tag, session
   * - ``wa_valid``
     - out
     - one cycle per answer
   * - ``wa``
     - ``walker_answer_t``
     - walker, outcome, chain, head, tail

A chain read takes no hold, does not count as an unresolved walker cancel and
sends no record. Its item is the table read of the session's chain entries.
As the four entries pass the read port, in the cycles that table steps 2 to 5
take, each is answered with outcome 3, its chain number, head and tail, and
is written back as zero. The four answers therefore leave on consecutive
cycles, in chain order.

A walker cancel reads and writes word 1 only, of its node, of its two queue
neighbours and of its session's journal tail. Its level and tag are the ones
that the walker read from the node's word 0, which cannot change before this
cancel frees the node, so they are not compared with the node. The cancel is a
fault when its node is 0 or above the highest node that the lane has been
given, when its tag carries another lane's number, when word 1 names another
session, or when word 1 has state free. A fault is counted in the engine's
walker fault counter (which no register shows), releases its hold with a zero
adjustment and changes nothing. The chain links of the node and of its chain
neighbours are left as they are.

.. list-table:: Walker cancel answers
   :header-rows: 1

   * - Outcome
     - Node
     - Effect
   * - 0, cancelled
     - state 1
     - unlinked, level total adjusted, cancel record sent (or, for a silent
       kill, not sent), node freed
   * - 1, journal
     - state 2 or 3
     - unlinked if still queued, total adjusted by the quantity left, node put
       on the journal
   * - 2, fault
     - any of the faults above
     - nothing

A walker cancel is answered in the cycle after its total adjustment enters the
adjustment queue, so its record, if any, has entered its report queue before
the answer. The walker counts outcome 0 as cancelled and outcome 1 as traded.

Report queues
~~~~~~~~~~~~~

Each destination port has a 16-record queue, filled with the records of the
sessions of that port (session bits [5:4]) with the sequence field zero. One
record enters the queues per cycle. The four queues share one block RAM of 64
records of 79 bits, the fields that vary: the low three bits of the type (a
lane sends only types 81h to 86h), the session within its port (the queue
gives the port), the reason and the body. Each port has an output register
for its oldest record, and one block RAM read a cycle refills the registers
of the ports whose register is empty, in round-robin order. The port is
granted one-hot and its read address is registered for a cycle before the
read. The refill does not look at ``rep_ready``, so no path runs from a port's
report unit into the block RAM address (in a routed run of variant A that
path was the worst of clk_core). A record therefore reaches ``rep_valid``
four cycles after it enters an empty queue, and one port can take at most one
record every fourth cycle from one lane; a port's report unit offers each lane a turn once in five
cycles, and both are far above the rate of its link. The queue count includes the fetched record and the one
in its register. A record is registered for one cycle before it enters its
queue. The commit stage has priority and the node engine waits for a cycle in
which the commit stage sends nothing and its record's queue held at most 13
records in the cycle before, which leaves room for the records registered
and the one being sent. A port whose report unit stops taking records
therefore stops the node engine, and through the work queue the lane, once
the queue is full. Walker cancel records share the queues, so they have no
credit of their own.

Chase waiting for report room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An aggressor gets one fill record for every node it fills, and its port's
link carries 7.53 M records a second at most, so a chase of 3,200 one-lot
orders lasts about 425 us whatever the engine does. A chase step whose fill
finds its port's report queue full is therefore parked. The chase leaves the
live item in progress for a park register (one per lane) with its remaining
quantity, and the next item goes on. While a chase is parked, an item passes it only if it
is an insert, or if it names another instrument and finds room for its records.
Any other item (a chase or cancel of the parked instrument, or an item whose
record is for the full queue) makes the parked chase the item in progress
again, and the engine waits for the room as before. A resumed chase reads its
queue entry again, because an insert that passed may have moved the tail.
Its take count stays up while it is parked, so walker cancels of its
instrument wait in their slots.

Inserts pass safely because the parked chase's quantity was committed against
nodes ahead of them, so it never reaches a node appended behind. A cancel of
the same instrument must not pass, because its node may be one that the chase
is committed against. The lists and totals would stay consistent, but the
cancel would succeed where the order's earlier fill should have left it
rejected, and a younger chase that passed would fill out of time priority.

The engine stops, and the lane stops admitting once the work queue holds 26
items, only when the item in progress cannot pass a parked chase, or when a
second chase finds a full report queue while one is parked. Resting orders of
other ports therefore keep their acknowledgement time behind a long chase as
long as the items between them are inserts or need no room in the full
queue.

Session chains
~~~~~~~~~~~~~~

The chain table holds head, tail and length of four chains per session. A new
node goes to the chain with the smallest length, the lowest-numbered on a tie.
The four entries pass the table's read port one per cycle in the table read,
and the shortest chain and the chain that has the node at an end are picked as
they pass. The picked entry is then read again and registered for the append
or the unlink, so no four-way selection of entries is built. The second read
costs an insert one cycle.
A node does not record which of its session's chains holds it, so the length
of a chain is decremented only when a node leaves at one of its ends, where
the chain is found by its head or tail, and it is set to zero when the chain
becomes empty. A node that leaves the middle of a chain does not change any
length.

Market data
~~~~~~~~~~~

A level whose dirty bit goes from 0 to 1 enters a 4096-entry queue in block
RAM, so every level is queued at most once. In a cycle with nothing else to
issue the lane takes the oldest queued level, reads its total through the
pipeline, clears its dirty bit and sends the update. Updates therefore leave
in the order in which levels first changed since their last update, and each
carries the total at the time of its read.

Band moves
~~~~~~~~~~

A write of BAND_FLOOR sets the instrument's band status to 3 and records the
requested floor beside the instrument's request bit. Every write ends in a
move. A second write of the same instrument before its move is loaded
replaces the requested floor. Moves run one at a time. When no move is
pending, the lowest-numbered instrument with a request is picked, and in the
next cycle its request bit is cleared and its requested floor and the floor
in effect are read. The move's masks then take three cycles to form.

The move runs alone in the pipeline as 2 x L / 32 operations (2 in variant A,
8 in variant B). Each reads one row of 32 levels of a side, its occupied bits
and its dirty bits, the bid side first. The occupied levels that leave are
reduced in groups of 16 in stage 2 and over the groups a cycle later (in
variant B the row reads its own side through the crossing test, with the mask
of the leaving levels in walk positions), and the result is applied two cycles after the last row's stage 2, before any later
operation reads the floor. A level
leaves the band when its price is below the new floor or above the new floor
plus L - 1. The move is refused with status 1 if a leaving level is not empty
on either side, otherwise with status 2 if a leaving level is dirty, and
otherwise the floor is written and the status becomes 0. A read of BAND_FLOOR
returns the floor in effect. MULTIPLIER, ENABLE and BAND_STATUS behave as the
register map states, and every register is answered two cycles after
``reg_valid``, because a multiplier read is registered (block RAM in variant
A, distributed RAM in variant B).

A write that arrives while a move is pending or executing is not lost. It
sets its request bit and runs as a move of its own once that move has
finished, measured against the floor that the finished move left. If the
write names the instrument of the finishing move, that move's result is not
written to the band status, so the status reads 3 until the move of the last
write has finished. The band status takes one write a cycle. A write of
BAND_FLOOR (status 3) goes first, and a move result that meets it waits one
cycle, or is dropped if the write names the same instrument. A read in that
cycle returns the waiting result.

Client cancel validation
~~~~~~~~~~~~~~~~~~~~~~~~

The checks are made in the order below, and the first that fails gives the
reason. The detail field of the reject is the order ID.

.. list-table:: Client cancel checks
   :header-rows: 1

   * - Check
     - Reason
   * - node 0
     - 8
   * - the tag's two low bits name another lane
     - 9
   * - node above the highest node that the lane has committed since reset (a
       stale order ID from before a core reset can name a node whose old
       words are still in SRAM)
     - 8
   * - a word of the node uncorrectable, the node not resting, or the tag
       differs
     - 8
   * - the session or the instrument differs
     - 9

A node filled in full that belongs to another session is therefore rejected
with reason 8, because the resting check comes first. A cancel of an order
that waits in the waiting queue waits behind it when it names the order's
instrument (see Holds), so it meets these checks once the order has rested or
traded. A cancel whose instrument field names another instrument is not held
back, and can read the node of a waiting order before it has been written:
the node's words are then whatever the SRAM held, usually an uncorrectable
word or a free node, and the cancel is rejected with reason 8.

Variant B
~~~~~~~~~

With ``VARIANT`` "B" the lane has 16 instruments of 128 levels a side, the
level address splits as the specification's variant table gives, and the
bitmap words are 128 bits, read as 256 bits for both sides of an instrument.
A take whose fill is below the level total is allocated pro rata, and every
other take is chased as in variant A.

The commit fixes the fill ``Q`` of a take as in variant A, and the chase item
also carries the level total ``T`` before the take, in its node and tag
fields, which a chase does not use. The node engine applies the item as a
pro-rata pass when ``2 <= Q < T``. With ``Q >= T`` every order is filled in
full. A single lot below the total goes to the head order under both rules
(with one order its share is ``floor(q / q) = 1``, with more every share is
zero and the remainder's one lot goes to the head), so it is chased as well.

The pass reads the level's queue entry when it starts and keeps its head and
tail. Because the engine applies items in admission order and the pass is one
item, the queue then holds exactly the orders that ``T`` counts, and the kept
tail is the tail at commit. The pass walks this snapshot in two passes:

1. From the head to the kept tail, order ``i`` of quantity ``q_i`` receives
   ``floor(Q * q_i / T)``. A share of zero sends no record and writes nothing.
   Every share is below its order's quantity because ``Q < T``, so no order
   leaves its queue in this pass.
2. The remainder, ``Q`` less the sum of the shares, goes one lot each to as
   many orders from the head. It is below the number of orders, because each
   share falls short of ``Q * q_i / T`` by less than one lot. An order that its
   lot empties leaves its queue and its chain as in a chase step, or only its
   queue with state 2 for a killing session, and may sit in the middle of the
   queue.

Each share and each lot sends the aggressor's fill and the passive fill, as a
chase step does. The fills of one aggressor therefore come in queue order for
the first pass and then in queue order for the second, which is the order that
the reference model gives with its default options. A traded order of a
killing session takes state 3, and the passive fill of a silent kill is held
back, as in a chase.

Pro-rata shares
~~~~~~~~~~~~~~~

The share unit (``mce_lane_share``, instance ``g_share.u_share`` of the node
engine) divides by a reciprocal of the total, formed once per pass, and an
exact correction. The reciprocal ``R = floor((2^33 - 1) / T)`` is formed one
quotient bit a cycle in 32 cycles from the cycle that the engine takes the
item, beside the read of the first order. Each share then passes a pipeline of
ten stages with one adder or one rank of multipliers each:

.. list-table::
   :header-rows: 1

   * - Stages
     - Work
     - MULT18X18D
   * - 1
     - ``Q`` and ``q`` taken into the unit's own registers
     -
   * - 2
     - ``P = Q * q``
     - 1
   * - 3 to 6
     - ``E = floor(P * R / 2^33)`` from four 16 x 16 products
     - 4
   * - 7 and 8
     - ``E * T`` modulo ``2^33`` from two 16 x 16 products
     - 2
   * - 9 and 10
     - ``P - E * T``, and the share ``E + 1`` when this is at least ``T``,
       otherwise ``E``
     -

The operands are registered in the unit so that the multipliers, which sit in
the device's DSP rows, need not be placed beside the node engine's word
registers.

The correction is exact. ``P`` is below ``2^32`` because ``Q`` and ``q`` are
below ``2^16``. Since ``(2^33 - 1) / T - 1 < R <= (2^33 - 1) / T``,

``0 < P / T - P * R / 2^33 < P * (1 + 1 / T) / 2^33 < 3 / 4``

for every ``T >= 2``, so ``E`` is the exact quotient ``floor(P / T)`` or one
less. The rest ``P - E * T`` then lies in ``[0, T)`` or in ``[T, 2T)``, and the
comparison with ``T`` tells the two apart. The rest is below ``2^33``, so
``E * T`` is needed only modulo ``2^33``, and since the quotient is below
``Q`` only bits 48 to 33 of ``P * R`` are formed.

The unit's own testbench (``tests/unit/share``, part of ``make unit``) checks
every share against plain integer division, and every estimate against
``floor(P * R / 2^33)`` computed in C++, for every ``Q < T`` and ``q <= T``
with ``T`` from 2 to 256 (5,592,320 shares) and for 256 random or extreme
pairs at each of 20,156 totals of every length, the powers of two and their
neighbours among them (5,159,936 shares). 1,149,462 of the shares needed the
correction. With the correction removed the testbench fails (``4 x 3 / 6:
share 1, expected 2``), and with the lowest of the four products left out it
fails on the estimate (``57 x 57 / 58: estimate 55, expected 56``).

Pro-rata snapshot
~~~~~~~~~~~~~~~~~

No order of the snapshot is unlinked or freed under the pass, because every
item behind it (cancel, walker cancel, insert, chase, journal read) waits in
the work queue until the pass ends. The kept tail is therefore also the end of
the queue while the first pass runs. An insert committed during the pass is
appended behind it when the engine reaches the insert, and a later pass on
the level sees it. Within the pass the words of the current order stay pinned
in the node cache until its step ends, and the next order's words are looked
up beside it.

.. list-table:: A cancel of an order in the snapshot
   :header-rows: 1

   * - Cancel admitted
     - Outcome
   * - before the aggressor
     - The cancel's hold stops the aggressor until the cancel's adjustment
       commits, so ``T`` leaves the order out and the pass does not see it.
   * - after the aggressor
     - The cancel is applied after both passes. A client cancel cancels what
       the order has left, or is rejected with reason 8 when the pass filled
       it in full. A walker cancel cancels what is left (to the journal if
       the order traded since the barrier), or retires an order that the pass
       filled in full.

Both orders hold for a client cancel and for a walker cancel. The lane unit
testbench runs all four, with the later cancel admitted while the pass runs,
beside cases of mixed sizes, remainders that empty an order in the middle of
its queue, totals above ``2^16`` and fills of a whole level, each against the
testbench's own pro-rata model and the integrity walk.

Group totals
~~~~~~~~~~~~

The group totals of variant B, which bound a sweep of 128 levels (Rates and
budgets, Variant B sweeps), are specified here and not built. Variant A has
none. A group is 16 levels of an instrument and side, the levels whose index
bits [6:4] are equal, so a side has 8 groups and the group address is the
level address without its four low bits (256 groups a lane).

.. list-table:: Group state
   :header-rows: 1

   * - State
     - Size
     - Use
   * - group total
     - 256 x 32 bits, block RAM
     - sum of the group's level totals, read in stage 0, written from the
       first forwarding register and forwarded like the level total,
       matched on the group address
   * - cleared mask
     - 256 x 16 bits
     - the levels of a cleared group that were occupied when it was taken
       and whose level totals are not yet zeroed
   * - cleared queue
     - 256 group addresses
     - cleared groups in the order they were taken

Every operation that changes a level total changes its group's total by the
same amount in the same stage 2. The commit stage takes a level's total as
zero whenever the level's occupied bit is clear. Everywhere else a clear bit
already means a zero total, so the rule only affects the levels of a cleared
group, whose totals stay in the commit table until they are zeroed.

During an aggressor walk, a candidate that is the lowest remaining candidate
of its group, in a group whose 16 levels all lie inside the order's price
limit, is issued as a group take instead of a level take. In stage 2 the
group take compares the forwarded group total with the order's remaining
quantity:

- If the group total is at most the remaining quantity, the whole group is
  filled in that cycle. The fill is the group total, the remaining quantity
  drops by it, the group total becomes zero, the group's 16 occupied bits are
  cleared, the occupied levels are recorded in the cleared mask, the group
  enters the cleared queue, and one group chase item carrying the group and
  its mask of occupied levels enters the work queue. The walk drops the
  group's other candidates.
- Otherwise the group take changes nothing. The walk operations behind it are
  squashed, and the walk takes the group's candidates again as level takes.
  The order's remainder then ends inside this group.

A group that holds the floor's index anywhere but at its first index spans
the band's highest and lowest prices, so its levels are not adjacent in
price. It is always taken level by level.

A level of a cleared group therefore reads as zero until its total is
zeroed. In a cycle with nothing else to issue, below a level update, the
lane issues a zero operation for the next level in the cleared mask of the
oldest cleared group. It reads the level and writes its total back (zero
unless an insert has set the bit since), sets the level's dirty bit and
queues the level for a level update, and clears the level from the mask. The
group leaves the cleared queue with its last level. The node engine applies
a group chase item level by level in price order, and on each level takes
every node on it from the head, with both fills at the level's price. Items
behind it in the work queue, including inserts on those levels, come after
it, so the chase takes exactly the nodes that rested at the take.

A sweep of all 128 levels of a side then takes at most 8 group cycles plus
16 level cycles in each of the two groups that the order's limit or its
quantity cut, 40 cycles. A group chase is a new bypass of the level total
(the total read as zero through the occupied bit), so the lane pipeline model
must take it before the RTL is written.

Uncorrectable errors
~~~~~~~~~~~~~~~~~~~~

A read response with ``sram_rsp_uncorrectable`` marks its cache entry bad. A
later engine write of the word makes the entry good again, and a bad entry is
a victim like any other. The engine stops, in the state it is in, only when an
item is to compute with a bad word, that is, when the response or a lookup
that finds the bad entry serves a slot of the item in progress, or when the
read of a posted chain tail update returns bad. It stops before the item
writes anything based on the word. The commit pipeline goes on until the work
queue is full and then stops admitting, so no list is changed on the strength
of a bad word. The lane stays stopped until a core reset.
``sram_rsp_corrected`` needs no action because the controller delivers
corrected data.

A hint whose word is bad therefore stops nothing, and its links are not
followed. A client cancel is the one item that goes on with a bad word of its
own node: it is rejected with reason 8, because its order ID is the client's
and can name a node that was never written (a node that another lane holds in
its allocation FIFO, for example). The read is counted in ECC_UNCORRECTABLE
all the same.

In the replacement engine, lookups also read words that their item may never
use, such as the word 0 of a quarantined node that a cancel looks up beside
its word 1. A span reads word 1 first, and takes state 2 on a price queue as
quarantined, so no span uses the word 0 of a quarantined node.

Resources
~~~~~~~~~

.. list-table:: Block RAM per lane
   :header-rows: 1

   * - Table
     - Size (variant A, variant B)
     - EBR (A, B)
   * - commit table
     - 4096 x 32
     - 8, 8
   * - queue table
     - 4096 x 40
     - 10, 10
   * - bitmaps, two read ports
     - 128 x 32, 16 x 256
     - 2, 0
   * - dirty rows
     - 128 x 32
     - 1, 1
   * - dirty level queue
     - 4096 x 12
     - 3, 3
   * - chain and journal table
     - 512 x 60
     - 2, 2
   * - work queue
     - 32 x 124
     - 4, 4
   * - report queues
     - 64 x 86
     - 3, 3
   * - multipliers
     - 64 x 16, 16 x 16
     - 1, 0
   * - total
     -
     - 34, 31

The level tables alone need 18 EBR, two more than the plan's 16 per lane,
because a 72-bit entry split into a 32-bit and a 40-bit table rounds up to 8
and 10 blocks of 4096 x 4. The bitmap memory of variant A is block RAM, and
synthesis keeps one copy per read port because the commit reads two words and
writes one every cycle. That of variant B is only 16 entries deep and is placed
in distributed RAM, with both sides of an instrument in one entry and a write
enable for each group of four bits, which takes 64 TRELLIS_DPR16X4. The dirty rows take one EBR in both
variants. The work queue and the report queues use seven EBR per lane, and
variant A's multipliers one more, that would otherwise be distributed RAM with
wide read multiplexers. Variant B keeps its multipliers in distributed RAM to
leave that EBR to the dirty rows. The band floors, the hold counts, the kill
table, the node cache data, the requested band floors and the small queues
(SRAM requests and their tags, frees, total adjustments, allocations, level
updates) are in distributed RAM. The enable bits and the band status are
registers. Variant B's share unit uses seven MULT18X18D of the 16 that a lane
may use, and variant A uses none.

Area
~~~~

The figures below are for one lane synthesized alone with Yosys
(``read_slang`` and ``synth_ecp5 -nowidelut``, as the lane's timing script
does), with logic cells counted as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4, at
commit fcc61e3 (run record Variant B back in the device, and the lane's
clock).

.. list-table:: One lane as built
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - LUT4
     - 9,017
     - 9,802
   * - CCU2C
     - 618
     - 814
   * - TRELLIS_DPR16X4
     - 353
     - 257
   * - logic cells
     - 11,665
     - 12,458
   * - TRELLIS_FF
     - 5,614
     - 6,504
   * - DP16KD
     - 34
     - 34
   * - MULT18X18D
     - 0
     - 7

The converted count weighs a TRELLIS_DPR16X4 as four cells, its four RAM
LUTs. After packing, ``nextpnr-ecp5`` also counts the two LUTs of the slice
that holds its write port, so each TRELLIS_DPR16X4 takes six TRELLIS_COMB,
and a distributed RAM costs half as much again as the converted count shows.

Variant B by module
^^^^^^^^^^^^^^^^^^^

Variant B was measured as a whole with its hierarchy kept (``read_slang
--keep-hierarchy`` and ``synth_ecp5 -nowidelut -noflatten``), so that ``stat``
reports every instance apart. The table gives one instance of each module at
commit 912f8ac, before the changes below, with logic cells counted as above.
Because no logic is optimized across module boundaries, the modules add up to
89,520 cells, against 83,790 for the flattened netlist of ``make synth-B``.

.. list-table:: Variant B per instance, hierarchy kept
   :header-rows: 1

   * - Module
     - Instances
     - Logic cells
     - TRELLIS_DPR16X4
     - TRELLIS_FF
     - DP16KD
   * - lane, commit pipeline (``mce_lane``)
     - 4
     - 7,217
     - 22
     - 3,404
     - 0
   * - node engine (``mce_lane_nodes``)
     - 4
     - 4,152
     - 20
     - 1,784
     - 0
   * - bitmap (``mce_lane_bitmap``)
     - 4
     - 770
     - 128
     - 0
     - 0
   * - share unit (``mce_lane_share``)
     - 4
     - 301
     - 0
     - 760
     - 0
   * - lane's small FIFOs (six) and work queue
     - 4
     - 431
     - 68
     - 182
     - 4
   * - report queues (``mce_lane_reports``)
     - 4
     - 197
     - 0
     - 396
     - 3
   * - level tables, dirty rows, dirty queue, chains
     - 4
     - 0
     - 0
     - 64
     - 24
   * - port session unit (``mce_port_session``)
     - 4
     - 2,245
     - 61
     - 1,031
     - 0
   * - port report unit (``mce_port_report``)
     - 4
     - 1,280
     - 95
     - 539
     - 0
   * - port replay (``mce_port_replay``)
     - 4
     - 597
     - 9
     - 251
     - 7
   * - port dispatcher with its four queues
     - 4
     - 492
     - 80
     - 44
     - 0
   * - port risk unit (``mce_port_risk``)
     - 4
     - 300
     - 16
     - 175
     - 0
   * - walker with its five FIFOs (``mce_walker``)
     - 2
     - 1,730
     - 90
     - 329
     - 0
   * - free list (``mce_freelist``) with its FIFOs
     - 1
     - 1,497
     - 54
     - 589
     - 8
   * - core glue (``mce_core``)
     - 1
     - 709
     - 0
     - 648
     - 0

Four lanes take about 52,300 of the cells and four ports about 19,700, and
the core as a whole about 77,800. In the flattened netlist the
distributed RAM amounts to 2,239 TRELLIS_DPR16X4, which is 13,434
TRELLIS_COMB after packing. The largest users are the ports' dispatcher
queues (320), the lanes' bitmaps (256), the ports' report class queues (244),
the MACs' record FIFOs (139), the SRAM controller's queues (120), the ports'
sequence stores (96, three copies for three read ports) and the node
engines' SRAM request FIFOs (92). Apart from the bitmaps these are 16 words
deep or less and 20 to 90 bits wide, where one EBR of 36 bits replaces at most
nine TRELLIS_DPR16X4, and each is read in the cycle of its address, which a
block RAM would delay by one.

The lane's modules were measured again in the same way at commit ed9f4c9 and
after the changes below (commit 40dc7e6), here with TRELLIS_COMB counted as
packing counts it, LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. Kept apart, the bitmap
module of ed9f4c9 cannot see that its two read addresses differ only in the
lowest bit and holds two copies (128 TRELLIS_DPR16X4) where the flattened
netlist has one (64). The paired memory of variant B has one read port, so the
module now shows what the device holds, and most of the 642 cells that it
loses a lane were never in the device.

.. list-table:: One lane's modules, hierarchy kept, TRELLIS_COMB
   :header-rows: 1

   * - Module
     - A, ed9f4c9
     - A, 40dc7e6
     - B, ed9f4c9
     - B, 40dc7e6
   * - commit pipeline (``mce_lane``)
     - 4,943
     - 4,920
     - 6,974
     - 5,483
   * - bitmap (``mce_lane_bitmap``)
     - 0
     - 0
     - 1,026
     - 384
   * - node engine (``mce_lane_nodes``)
     - 3,428
     - 3,442
     - 4,219
     - 4,199
   * - share unit (``mce_lane_share``)
     -
     -
     - 301
     - 301
   * - whole design, every module
     - 76,183
     - 76,113
     - 93,377
     - 84,848

Variant B lane by structure
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Inside one lane the cells were divided among the registers they feed. The
lane was synthesized alone as above, and every LUT4, CCU2C and
TRELLIS_DPR16X4 was shared equally among the register groups, memories and
outputs in whose input cone it lies. The groups were then gathered into the
lane's structures. The figures are for commit 912f8ac and are approximate,
because shared logic is split evenly. 692 cells reach none of the groups and
are left out.

.. list-table:: One lane of variant B by structure, before the changes
   :header-rows: 1

   * - Structure
     - Logic cells
     - TRELLIS_FF
   * - node engine sequencer, slots, chain table writes, SRAM requests
     - 3,570
     - 1,370
   * - aggressor walk, forwarding registers, holds, barriers, band moves
     - 2,010
     - 940
   * - stage 1 word selection, crossing test and own bit
     - 1,520
     - 270
   * - pipeline stages and forwarding matches
     - 1,110
     - 580
   * - work queue and work item
     - 590
     - 230
   * - bitmap memory and its stage 0 forwarding
     - 460
     - 260
   * - node cache
     - 440
     - 430
   * - stage 1 decodes and hold count
     - 370
     - 210
   * - register bus and band requests
     - 340
     - 160
   * - share unit
     - 330
     - 790
   * - report queues and records
     - 290
     - 160
   * - dirty rows, level tables and the rest
     - 310
     - 110

The 128-bit words of the commit pipeline (bitmap reads, forwarded words,
masks, candidates) account for most of the stage 1, walk and stage cells. They
carry the forwarding of three results without a stall, which is kept as it
is. Since commit 1beb2c2 the three results are forwarded as single bits
instead of words (Variant B changes).

Variant B changes
^^^^^^^^^^^^^^^^^

The changes below keep the lane's behaviour at its ports cycle for cycle.
For the first, the lane unit testbench of variant B printed the same lines,
records and cycle numbers before and after it. For the other two it was run
with ``LANE_TRACE=1``, which folds every output of the lane in every cycle
into one hash, and gave the hash of commit ed9f4c9 in both variants
(3aec7a181aa804cb over 1,401,267 cycles in variant B, 3b011305f880347b over
414,811 cycles in variant A). The cells are those of one lane synthesized
alone.

.. list-table:: Steps for variant B
   :header-rows: 1

   * - Change
     - Logic cells
     - TRELLIS_DPR16X4
     - DP16KD
   * - none (commit 912f8ac)
     - 12,339
     - 173
     - 31
   * - crossing test and own bit reduced once from the selected stage 1 word
       instead of once per source (ed9f4c9)
     - 12,046
     - 173
     - 31
   * - bitmap pair read in stage 1 and forwarded bit by bit, the opposite side
       in walk positions, writes of four bits, masks and the walk's start
       kept as decodes, band rows tested by the crossing test (1beb2c2)
     - 10,719
     - 173
     - 31
   * - crossing reduction finished in stage 2 over groups of 16, group of
       four picked by a select decoded in stage 0 (ff5a68e)
     - 10,674
     - 173
     - 31

The per-source reductions had been kept for timing, and the selection of the
word by the first forwarding register now comes before them. The lane's clock
after routing out of context (``sh tests/unit/lane/timing.sh B 1``) did not
drop. Both figures are below the floor of 100 MHz that the script checks, and
before the change the critical path was in the node engine's cache entries.

Until commit ed9f4c9 every result carried its whole bitmap word through two
forwarding registers. The stage 0 read was registered with a word put in,
stage 1 selected the own and the opposite word again and stage 2 once more,
and the walk reversed its candidates for a sell and kept its start as a mask
of 128 bits. The bitmap pair is now read in stage 1, where only the two
newest results are missing, and single bits are forwarded (Commit loop and
forwarding). The masks are registered as their decodes, and a band row is
tested by the crossing test of its own side. Variant A keeps its
block RAM bitmap and its logic, which before LUT mapping differs from that of
ed9f4c9 in one gate of 17,951.

With the first of the two changes the stage 1 path from the bitmap read became
the critical path of variant B: 10.84 ns, 8.11 ns of it routing, through 13
LUTs from the read address to the reduction's register. The second change
ends the reduction in groups of 16 and decodes the select of the group of
four in stage 0, which shortens that path. The critical path is then the node
engine's again (``u_nodes``, from a cache entry through the kill table to the
queue table's write enable).

.. list-table:: One lane of variant B out of context, seed 1
   :header-rows: 1

   * - Figure
     - Commit 912f8ac
     - ed9f4c9
     - 1beb2c2
     - ff5a68e
   * - TRELLIS_COMB after packing
     - 13,035
     - 12,742
     - 11,443
     - 11,398
   * - clock (MHz)
     - 90.78
     - 92.56
     - 92.23
     - 95.25

The bitmap was also tried in block RAM, read as one word of both sides at the
end of stage 0, with the word written in that cycle taken from the second
forwarding register in stage 1 and 16 bits of the work queue moved to
distributed RAM to free a fourth EBR. The lane then had 11,811 cells, 117
TRELLIS_DPR16X4 and 38 DP16KD, which would have used all 208 EBR of the
device, but the block RAM's 4.25 ns from clock to output (no output register)
leads the stage 1 selection and the 128-to-1 pick of the own bit, and the lane
fell to 81.47 MHz (seed 1). The bitmap stays in distributed RAM.
Reading it in the issue cycle through the output register would need a third
forwarded word and about 256 LUT4 more a lane, which leaves almost nothing of
the 336 TRELLIS_COMB that the block RAM saves.

Variant B in the device
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: ``make fit-B`` and ``make fit-A``, nextpnr's packing at commit 0f2b412
   :header-rows: 1

   * - Resource
     - Variant B
     - Variant A
     - Device
   * - TRELLIS_COMB
     - 79,634 (95.2%)
     - 72,780 (87.0%)
     - 83,640
   * - of these, LUT4 before packing
     - 78,389
     - 71,727
     -
   * - TRELLIS_RAMW
     - 1,860
     - 1,869
     - 10,455
   * - TRELLIS_FF
     - 45,143
     - 41,911
     - 83,640
   * - DP16KD
     - 191
     - 203
     - 208
   * - MULT18X18D
     - 40
     - 12
     - 156

The LUT4 count before packing weighs a TRELLIS_DPR16X4 as six and a CCU2C as
two. The rest of TRELLIS_COMB is the feed-in and feed-out cells that nextpnr
adds to every carry chain (see the release flow, Synthesis). Variant A leaves
five DP16KD free, so a memory that moves into block RAM in both variants must
fit in those five.

Variant A crossing test
^^^^^^^^^^^^^^^^^^^^^^^

Up to commit 33c9cb2 variant A masked and reduced the opposite word in stage
2, after the newest result had been selected, and the decision of a new order
waited for the 32-bit reduction. Out of context with seed 1 the critical path
ran from stage 2's registers through the forwarded opposite word and that
reduction into the decision and the work item register, 10 LUTs and
10.36 ns, 8.17 ns of it routing. Commit 448b1d7 moved the reduction to
stage 1 (Commit loop and forwarding). Its critical path with seed 1 then ran
from the opposite port's block RAM, 4.26 ns from clock to output, through five
LUTs into the reduction's register (9.19 ns). Commit 127d8fa masks only the
block RAM's data in stage 1, in groups of 8, and prepares the rest from
registers. Commit aa93e75 picks the level's own bit in stage 1 in the same way.

The lane's behaviour at its ports is unchanged. The lane unit testbench with
``LANE_TRACE=1``, built from the RTL of 33c9cb2, 127d8fa and aa93e75, gives f4a483886c9dade4 over 281,956 cycles in variant A and
886b4ff144062314 over 957,954 cycles in variant B, in every build. Commit
448b1d7 was compared in variant A only.

.. list-table:: One lane out of context at a 120 MHz constraint, clock (MHz)
   :header-rows: 1

   * - Run
     - Commit 33c9cb2
     - 448b1d7
     - 127d8fa
     - aa93e75
   * - variant A, seed 1
     - 96.52
     - 108.78
     - 104.09
     - 105.05
   * - variant A, seed 2
     - 91.40
     - 100.23
     - 101.09
     - 106.94
   * - variant A, seed 3
     - 97.66
     -
     - 99.30
     - 98.90
   * - variant B, seed 1
     - 99.45
     - 91.70
     - 88.39
     -
   * - variant B, seed 2
     - 99.51
     -
     - 95.63
     -
   * - variant B, seed 3
     - 97.36
     -
     - 93.29
     -
   * - logic cells, variant A
     - 8,984
     - 9,133
     - 9,061
     - 9,060

At 127d8fa variant A's worst path with seeds 1 and 2 lies in the node engine,
from its registers through 9 LUTs into the write of the SRAM request queue
(``u_nodes.u_requests``), with 7.8 to 8.1 ns of its 9.6 to 9.9 ns in routing.
With seed 3 it ran from the own port's output register through the one-hot
reduction of the level's own bit into the take decision and the work item (10
LUTs, 10.07 ns), which aa93e75 moves to stage 1. At aa93e75 the worst path is
the issue selection with seed 1, from the report queue counts through the
port grant into stage 0 (11 LUTs, 9.52 ns, and with seed 3 from the port
stage registers, 10 LUTs, 10.11 ns), and the node engine's cache with
seed 2, from the kill table through the entry allocation into the slot data
(10 LUTs, 9.35 ns). With seed 2 at 448b1d7 it was also the issue selection,
from the barrier state (9 LUTs, 9.98 ns). None of these is on the commit
decision, so 120 MHz needs work elsewhere in the lane.

Variant B is slower on all three seeds at 127d8fa, by 3.9 to 11.1 MHz,
although its statements are unchanged apart from the bitmap memory's added
output, an unused constant and the text of variant A's branch. Its cell counts
are those of 33c9cb2 (11,082 logic cells, 5,676 flip-flops), and its port
trace is unchanged, but ABC maps it with other cell names and placement
changes with them. At 127d8fa its worst path with seed 1 is variant B's own
stage 1 crossing path, from the squash of stage 2 through the match of the op
in stage 2 into the reduction's registers (12 LUTs, 11.31 ns), and at 448b1d7
it was the issue selection (13 LUTs, 10.91 ns). Neither path passes the
changed logic. The drop is not recovered here. Variant B at aa93e75 has
11,101 logic cells, and its run with seed 1 had not finished when this table
was written.

A new order's work item was also tried with its kind and a take's fields
written whatever the decision, so that only the valid bit waits for it. On
top of the groups of 8 it gave 97.39 and 104.41 MHz on seeds 1 and 2 in
variant A, against 100.41 and 104.67 MHz without it, and 92.94 MHz on seed 1
in variant B. It was left out.

Earlier changes
^^^^^^^^^^^^^^^

The commit stage's pipelining for timing (run record Lane timing out of
context) added 593 logic cells in variant A and 1,276 in variant B to the
8,098 and 10,016 that the lane had before it, which made 8,691 and 11,292.

The area changes leave the lane's behaviour at its ports as it was, apart from
the latencies given above. The packed and placed figures below were taken
before the bitmap, dirty row, walk and node engine changes and have not been
taken again. They are for the lane placed and routed out of context by
``nextpnr-ecp5`` at a 120 MHz constraint with seed 1, as the lane's timing
script does.

.. list-table:: One lane before and after
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - LUT4
     - 9,760
     - 7,457
     - 13,534
     - 11,882
   * - CCU2C
     - 732
     - 462
     - 2,223
     - 560
   * - TRELLIS_DPR16X4
     - 313
     - 131
     - 445
     - 293
   * - TRELLIS_FF
     - 4,595
     - 4,529
     - 6,171
     - 6,105
   * - DP16KD
     - 26
     - 34
     - 23
     - 31
   * - TRELLIS_COMB after packing
     - 13,744
     - 9,445
     - 22,628
     - 15,038
   * - Fmax (MHz)
     - 95.60
     - 105.72
     - 76.72
     - 84.77

Four lanes of variant A therefore take about 17,200 fewer COMB cells and 32
more EBR. The maximum frequency depends on the placement seed, so variant A was
also placed with two more seeds.

.. list-table:: Variant A, Fmax (MHz) by seed
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 1
     - 95.60
     - 105.72
   * - 2
     - 90.46
     - 102.18
   * - 3
     - 99.11
     - 105.02

The changes are listed below in the order in which they were made, with the
Yosys count of variant A after each, converted to COMB cells as
LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4.

.. list-table:: Steps for variant A
   :header-rows: 1

   * - Change
     - COMB (converted)
   * - none
     - 12,476
   * - price masks and leaving levels from thermometer codes instead of a
       compare per level index
     - 12,118
   * - neighbour words left in the node cache, written back with one link
       field replaced
     - 10,920
   * - kill marks and reasons in distributed RAM
     - 10,631
   * - work queue in block RAM
     - 10,291
   * - chain entries picked as they pass the read port
     - 9,733
   * - report queues in one block RAM, hold count taken from stage 1
     - 9,386
   * - band status with one write port
     - 9,215
   * - floor captured for the pending move, leaving levels without a
       rotation, multipliers in block RAM
     - 8,981
   * - chain entries and the zero tests of the node's chain links
       registered, testbench hooks kept
     - 8,905
   * - masks from thermometer codes made in stage 0, walk in index order,
       one bitmap memory, dirty rows, node engine items overlapped
     - 8,576

The converted count leaves out the cells that packing adds, so it is lower
than the packed count. With seed 1 the critical path of variant A ends at the
node engine's word registers, before and after the changes.

The pro-rata allocation was measured with the lane's timing script
(``sh tests/unit/lane/timing.sh A`` and ``B``, seed 1, and for variant B seeds
2 and 3 as well by ``LANE_SEED``), once before it was built and once with it.
The clock is the lane's maximum frequency after routing out of context at a
120 MHz constraint.

.. list-table:: One lane before and with the pro-rata allocation
   :header-rows: 1

   * - Figure
     - A before
     - A with
     - B before
     - B with
   * - logic cells (LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4)
     - 8,098
     - 8,151
     - 10,016
     - 11,044
   * - LUT4
     - 6,680
     - 6,733
     - 8,344
     - 9,080
   * - CCU2C
     - 447
     - 447
     - 498
     - 652
   * - TRELLIS_DPR16X4
     - 131
     - 131
     - 169
     - 165
   * - TRELLIS_FF
     - 4,397
     - 4,397
     - 4,957
     - 5,817
   * - DP16KD
     - 34
     - 34
     - 31
     - 31
   * - MULT18X18D
     - 0
     - 0
     - 0
     - 7
   * - TRELLIS_COMB after packing
     - 8,642
     - 8,695
     - 10,636
     - 11,708
   * - clock, seed 1 (MHz)
     - 104.94
     - 102.63
     - 92.15
     - 80.80
   * - clock, seed 2 (MHz)
     -
     -
     - 92.66
     - 84.00
   * - clock, seed 3 (MHz)
     -
     -
     - 88.50
     - 77.47

Variant A's logic is unchanged. Every statement of the pass is conditional on
the node engine's ``PRORATA`` parameter, its states are numbered after the
existing ones, and before LUT mapping the lane has the same number of cells of
every type as before (16,632). The 53 more cells after mapping come from ABC,
which maps the same logic differently when dead statements shift its input.
The same holds for variant B, where one branch of the pass written as if and
else instead of two conditions moved the count by 101 cells, so differences
of about a hundred cells between builds are not a change of logic.

Variant B grows by 1,028 logic cells (10 %) and 860 flip-flops. Synthesized
alone, the node engine grows from 3,618 to 4,715 cells. Of this, the share
unit takes 301 cells (75 LUT4, 113 CCU2C), 760 of the flip-flops and the seven
MULT18X18D, and most of its flip-flops are the registers that carry the
product and the estimate down its pipeline, which need no LUT. The other 796
cells are the pass control. They are for the most part multiplexer inputs
that the pass adds to registers that the chase already writes (the slot nodes
and states, the item's node, the queue entry, the fill and the link fields),
with the pass registers and the comparisons of the node with the kept tail
and of the fill with the total. A lane of variant B is therefore 2.8 times the
requirements' estimate of about 4,000, against 2.5 times before.

With the allocation the lane's clock in variant B drops by 9 to 11 MHz. The
critical path on all three seeds is the commit loop, as before (the commit
table read or the stage 2 register through the forwarded total and the bitmap
bit into the bitmap write), with 8.6 to 10.0 ns of its 11.9 to 12.9 ns in
routing, so the larger placement lengthens it rather than logic of the pass. The pipelining of the
commit stage is what can recover it.
