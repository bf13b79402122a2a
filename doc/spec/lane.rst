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
register is empty, ``wc_ready`` likewise, and two allocations are kept at hand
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
     - commit table, dirty row and both bitmap ports addressed, (variant B)
       bitmap word of the instrument read and registered, band floor and
       enable read, the two thermometer codes of the price or band mask made
       and registered
   * - 1
     - block RAM read, mask combined from its codes, band check, forwarding
       matches, the two older forwarded results selected, kind flags, hold
       count and the one-hot level index registered, (variant B) the
       opposite side reduced against the mask and the level's own bit picked
   * - 2
     - commit: newest result forwarded, decision, new total and occupied bit
       registered for forwarding, holding register emptied, hold count
       updated
   * - 2 + 1
     - total, dirty row and bitmap word written to their memories, record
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
     - pending, pipeline empty and no aggressor walking. It then owns the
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
     - no aggressor walking, no band move pending, port not waiting on a
       barrier or a hold, at least 7 free entries in the port's report
       queue, work queue has room
   * - 5
     - walker request (walker cancel or chain read)
     - as for ports, fewer than four walker cancels unresolved, no port
       waiting on a hold
   * - 6
     - level update read
     - dirty level queued, room in the market data queue

The work queue has room when it held at most 26 of its 32 items in the cycle
before. A pending band
move stops issue from sources 3 to 6 until the pipeline is empty, which takes
at most three cycles. The move then takes 2 x L / 32 issue cycles.

Commit loop and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit table, the dirty rows and (variant A) the bitmap words are read in
stage 0 with the output register of the block RAM, so the data arrives in
stage 2. Stage 2 registers its result in the first forwarding register, and
every one of these memories is written from that register one cycle later,
which keeps the write setup out of the loop. A read registered at or before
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
   * - bitmap word, own and opposite side
     - instrument and side
     - the first forwarding register's word with its bit applied
     - the newer matching word with its bit applied
   * - dirty row
     - row of 32 levels
     - the first forwarding register's row with its bit applied
     - the newer matching row with its bit applied

The first forwarding register keeps the bitmap word and the dirty row as they
were before the operation, together with the one-hot position of its level,
its new occupied bit, whether its total changed and whether it was a level
update. Every reader applies that one bit: the next operation in stage 2, the
selection in stage 1 and the memory write. The decision in stage 2 therefore
drives a few flip-flops, not every bit of a word.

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
one memory (``u_bitmap``) with two read ports. One port reads the operation's
own side and the other the opposite side, so a new order sees both its own
level and the levels it can cross in one pass. In variant A the memory is
block RAM, kept once per read port. In variant B it is distributed RAM, and
the two sides of an instrument are read as one word of 2L bits in stage 0 and
registered. Both variants write it from the first forwarding register. The
variant B read registers that register's word instead when it names the same
word, because its write is still under way. In stage 1 it still lacks the
two newest results: the first forwarding register's word is taken again when
it names the word, and the operation in stage 2 is forwarded in stage 2 like
every newest result. The crossing test of variant B is reduced in stage 1
from the selected word, once without and once at the position of the
operation in stage 2. Stage 2 adds that operation's new bit when it is on the
opposite word. The level's own occupied bit is picked in stage 1 from the
selected word of its own side.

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
3. The price crosses a non-empty level of the other side and the instrument's
   hold count is non-zero: not admitted, the port waits (see holds).
4. Allocation FIFO empty: reject 11.
5. Not immediate-or-cancel and its own level total plus the order quantity
   exceeds 2^32 - 1: reject 17. The check uses the full quantity even when the
   order crosses, because no insert on that level can commit while it walks.
6. Otherwise the order takes the node and tag offered by the allocation FIFO,
   its order ID is ``node << 12 | tag`` and its acknowledgement is queued.

Every accepted order takes a node, including one that will trade in full or is
immediate-or-cancel, so that every acknowledgement, fill and cancel names a
unique order ID. A node that does not rest is retired by the node engine: word
1 is written with state free and the node is freed once that write is granted.

A crossing order starts the aggressor walk. Port and walker operations that
follow it in the pipeline are squashed and issue again after the walk, because
they could otherwise commit between the decision and the walk. The squash is
taken from a register in the next cycle and then applies to the operations in
stages 0 to 2, which are exactly the ones that were behind the order. The
candidate levels are the occupied bits of the opposite side inside the order's
price limit. They stay in level index order (reversed for a sell), and the
walk starts at the position of the best offset (the floor's index for a buy,
the index below it for a sell) and runs upwards. The positions at or above the
start are kept as a mask. Each segment of 32 positions finds its lowest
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

A client cancel or a walker cancel increments its instrument's hold count in
stage 2 and queues its item. The node engine sends a total adjustment when it
has unlinked the node, or a zero adjustment when it rejects the cancel, and
the adjustment decrements the count in stage 2. The count is read in stage 1 and
corrected for the operation in stage 2 at that time, so stage 2 sees it
registered. A new order that would cross an instrument with a non-zero hold
count is not admitted. Its port is marked waiting, is skipped by the round
robin, and is retried after the next adjustment commits. Resting orders of the instrument are admitted meanwhile.
While any port waits, no walker cancel issues.

Node engine
~~~~~~~~~~~

The node engine applies the items of its work queue (32 items) in order. The
work queue is a block RAM with a registered read, and its oldest item is
fetched into an output register, so an item that enters an empty queue reaches
the engine three cycles later. An item ends by returning to the idle state,
which retires it and takes the next item in the same cycle. The table read
covers the queue entry, the four chain entries and the journal entry of one
session (6 cycles). An insert, a chase step and a journal read start it in the
cycle that takes the item. A cancel first gathers its node's two words, and
then reads its tables while the lookups of its neighbours' words run beside
the read. The item then computes its new words and writes each changed word in
one cycle. An insert knows its words and links once the table read has
delivered the queue tail and the chain tail, so its first write follows its
last lookup, and the queue and chain tables are written beside it. A chain
read is the table read alone and ends with it.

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
     - walker
     - validate, unlink from the price queue, cancel record with the kill
       reason, adjustment, free or journal, answer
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
the aggressor's fill (byte 2 bit 0 set) and the passive fill. A node that is
filled in full leaves its queue and its chain and is freed. A node of a
killing session leaves only its queue, gets state 2 and stays on its chain. A
node of a killing session that is filled in part gets state 3 and stays on its
queue. A node on a price queue with state 3 is therefore resting and has
traded since its session's barrier.

Node cache
~~~~~~~~~~

The cache has 16 fully associative entries of one SRAM word each. An entry is
free, pending (read in flight) or valid, and a valid entry always holds the
newest image of its word, because every engine write goes to the cache and to
the SRAM request queue in the same cycle. A lookup takes two cycles. Its
address is compared with every entry in the first, and in the second the hit
is used or a read is issued into a victim entry, while the next word is
picked. Victims are taken round robin. The entry after the last one taken is
used if it is free or valid and not pinned, otherwise the lowest-numbered such
entry. Entries that the current item has looked up are pinned until the item
ends (a chase step and a journal node end their own pins), and an item pins at
most seven, so a victim always exists.

The words of a new node (an insert's two words, a retired node's word 1) take
an entry without a read. On a hit the entry is reused, and if it is pending
its read response is dropped when it arrives. On a miss the victim entry is
made valid with the new word. The words stay cached after the item until
round robin reaches their entries, so a cancel or chase soon after an insert
can find them.

The engine holds the two words of the item's own node in registers. A word of
a neighbour is not copied out of the cache. It stays in its pinned entry, and
its write takes the entry and replaces one link field: the next link for a
chain or queue predecessor, the previous link for a successor. The entry
cannot change in between, because it is pinned and every write of the word is
made by the engine itself.

Because the lane's requests are granted in issue order, an entry can be
replaced as soon as it is not pending. At most 16 requests are outstanding.
Requests of a walker cancel are marked live while any live item waits in the
work queue.

Posted chain tail update
~~~~~~~~~~~~~~~~~~~~~~~~

An insert whose chain tail word misses the cache does not wait for it. The
read is issued into a victim entry as usual, and the new next link (the
inserted node) is kept in one register with the entry and the word address.
The insert then writes its other words and ends. In the cycle that the read
returns, the link is merged into the word, and the merged word is written to
the entry and queued as an SRAM write. The rules that keep this safe are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - one update is open at a time, and a second insert whose chain tail
       misses waits until it closes
     - the link register holds one update
   * - a lookup that hits the entry of the open update waits until the read
       returns, and then finds the merged word
     - the read's data alone lacks the new link
   * - a chain tail word that is pending for another read is waited for, not
       posted
     - only a miss allocates the entry that the merge writes
   * - the SRAM request FIFO keeps one place free while an update is open
       (a lookup or write is queued only if the FIFO held at most 5 of its 8
       requests, instead of 6)
     - the merged write is queued in the cycle the read returns, without a
       ready check
   * - a barrier item is not taken while an update is open
     - the barrier is acknowledged once the writes queued before it are
       granted, and the merged write must be one of them
   * - no node is freed with an update open on its word
     - freeing a node or its chain neighbour needs a lookup of that word,
       which waits for the read, so the merged write is queued before the
       free's count is taken

An uncorrectable read response stops the engine before the merge, as it does
for every other read.

The lane pipeline model in the Protocol models section contains the posted
update at one lane, one level and one chain. It checks that every word the
oldest item computes with and every valid entry equals the newest image, with
the posted word counted as a write pending until its merged write is queued.
The model passes. It reports ``invariant "cache holds the latest image"
failed`` when a lookup of the posted word takes the read's data without the
link (cancel A and C, sell 1 lot, which takes node 1 and posts B's chain word
because B's entry has been released, then cancel B before the read returns),
and ``invariant "sram image" failed`` when the link is not merged at all.
The model keeps the FIFO place as well, but its request queue is 10 deep and
an item computes only with five places free, so it passes without the place
too and does not show that the place is needed.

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
     - 4
     - 4
   * - walker cancel, filled node, to the journal
     - 2
     - 2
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
an insert is not waited for when it is posted. Every other read miss adds one
SRAM round trip for the words gathered in one phase, and a cancel has two
dependent phases (the node, then its neighbours).

Engine rate
~~~~~~~~~~~

The rates below were measured in the lane unit testbench
(``sh tests/unit/lane/run.sh``, then ``LANE_RATES=1 build/lane/tb_A/tb_lane``,
and the same for variant B), with the SRAM answering in 6 to 20 cycles and 80 %
of cycles granted. They are the same in both variants.

.. list-table:: Cycles per item
   :header-rows: 1

   * - Item stream
     - Overlapped engine
     - One item at a time
   * - 64 inserts at one level
     - 14.3
     - 47.5
   * - 32 client cancels
     - 41.9
     - 68.6
   * - 32 walker cancels
     - 33.3
     - not measured

The walker cancels are measured after the session's chain read, and the
figure is for the walker cancel that leaves word 0 alone (38.2 cycles when it
also unlinked the node from its chain). The one-item-at-a-time figure of 63.4
cycles was taken before that change and was not taken again. At 90 MHz a lane
retires about 2.70 M walker cancels a second, so a 64K-order session held in
one lane takes about 24.2 ms, against the requirement's 10 ms. Four ports
inserting on one level of one lane no longer back up the commit, and the case
``r3_four_ports`` has a worst acknowledgement of 724 ns (2,566 ns with one
item at a time).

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

Frees and the barrier
~~~~~~~~~~~~~~~~~~~~~

The engine counts the writes it has queued and the write responses it has
received. A node to be freed waits in a 16-entry queue with the write count at
the time, and is offered on ``free_valid`` only when that many writes have
been granted. The tag offered with it is the tag of its last allocation.

A barrier marker commits in stage 2 and queues a barrier item carrying the
session and its kill reason, taken from ``client_ref[2:0]`` of the marker (3
when zero). The port queue is then blocked. The lane waits until the engine has
retired every item up to and including the barrier item, then until every write
queued up to that moment has been granted, and then pulses ``barrier_ack`` for
one cycle and unblocks the port. The engine takes the barrier item only when no posted chain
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
reduced in groups of 16 in stage 2 and over the groups a cycle later, and the
result is applied two cycles after the last row's stage 2, before any later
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

A cancel is rejected with reason 8 when its node is 0, when the node is above
the highest node this lane has been given since reset (a stale order ID from
before a core reset can name a node whose old words are still in SRAM), when
the node is not resting, or when the tag differs. It is rejected with reason 9
when the session or the instrument differs. The detail field of the reject is
the order ID.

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

A read response with ``sram_rsp_uncorrectable`` stops the node engine in the
state it is in, before the item that asked for the word writes anything based
on it. The commit pipeline goes on until the work queue is full and then stops
admitting, so no list is changed on the strength of a bad word. The lane stays
stopped until a core reset. ``sram_rsp_corrected`` needs no action because the
controller delivers corrected data.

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
writes one every cycle. That of variant B is only 16 words deep and is placed
in distributed RAM, as one copy of twice the width, because its two read
addresses differ only in the lowest bit. The dirty rows take one EBR in both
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
does), with logic cells counted as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4.

.. list-table:: One lane as built
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - LUT4
     - 7,113
     - 10,060
   * - CCU2C
     - 467
     - 647
   * - TRELLIS_DPR16X4
     - 163
     - 173
   * - logic cells
     - 8,699
     - 12,046
   * - TRELLIS_FF
     - 4,748
     - 6,565
   * - DP16KD
     - 34
     - 31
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
is.

Variant B changes
^^^^^^^^^^^^^^^^^

The change below keeps the lane's behaviour at its ports cycle for cycle.
The lane unit testbench of variant B printed the same lines, records and
cycle numbers before and after it. The cells are those of one lane
synthesized alone.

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
       instead of once per source
     - 12,046
     - 173
     - 31

The per-source reductions had been kept for timing, and the selection of the
word by the first forwarding register now comes before them. The lane's clock
after routing out of context (``sh tests/unit/lane/timing.sh B 1``) did not
drop. Both figures are below the floor of 100 MHz that the script checks, and
before the change the critical path was in the node engine's cache entries.

.. list-table:: One lane of variant B out of context, seed 1
   :header-rows: 1

   * - Figure
     - Commit 912f8ac
     - With the change
   * - TRELLIS_COMB after packing
     - 13,035
     - 12,742
   * - clock (MHz)
     - 90.78
     - 92.56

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

.. list-table:: ``make fit-B``, nextpnr's packing
   :header-rows: 1

   * - Resource
     - Commit 912f8ac
     - With the change above
     - Device
   * - TRELLIS_COMB
     - 91,345 (109.2%)
     - 90,058 (107.7%)
     - 83,640
   * - of these, LUT4 before packing
     - 64,412
     - 63,125
     -
   * - TRELLIS_RAMW
     - 2,239
     - 2,239
     - 10,455
   * - TRELLIS_FF
     - 45,613
     - 45,593
     - 83,640
   * - DP16KD
     - 180
     - 180
     - 208
   * - MULT18X18D
     - 40
     - 40
     - 156

Variant A packs 75,622 TRELLIS_COMB (90.4%) at commit 912f8ac and 75,658
(90.5%) with the change, with the same 38,451 TRELLIS_FF and 196 DP16KD. The
change leaves variant A's statements as they were, so the 36 cells are taken
to be ABC's variation between builds. The netlists before mapping were not
compared.

Variant B does not fit. 92% of the device is 76,948 TRELLIS_COMB, 13,110 fewer
than it packs. The largest parts of the remainder are the commit pipeline's
128-bit words, which carry the forwarding of three results without a stall,
the distributed RAM (13,434 TRELLIS_COMB), which is read in the cycle of its
address and for which 28 EBR are left, and the node engine (about 3,600 cells
a lane). A cut of that size needs one of them changed, for example a stall
on a bitmap word conflict in place of the stage 1 selections, or a cycle more
of latency where a queue moves to block RAM, and neither is made here.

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
