Mass-cancel walkers
-------------------

Two walkers run in clk_core, each with its own SRAM request port (requesters 5
and 6). A walker takes one session at a time from the walk requests of the four
ports, in round-robin order over the ports, and cancels every node on the
session's chains in all four lanes. When both walkers are busy, a port's walk
request waits, and the port keeps its other killed sessions pending behind it.

A walk has three phases. In the first, the walker asks each lane for the
session's chains. In the second, it follows the chains through the SRAM and
sends one walker cancel per node to the node's lane. In the third, once every
cancel has been answered, it hands the counts to the session's port with
``walk_done``.

Walker requests
~~~~~~~~~~~~~~~

A walker request enters a lane through the lane's walker queue (see Admission)
and is applied by the node engine in admission order. Both walkers share one
walker input per lane, which the core gives to the two walkers in turn. Every
request is answered once on the lane's walker answer output, which has no
ready signal, so a walker takes every answer in the cycle it is given.

.. list-table:: Walker request (``walker_cancel_t``)
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - kind
     - 2
     - 0 walker cancel, 1 chain read, 2 quarantine
   * - walker
     - 1
     - walker that sent the request, returned in the answer
   * - node
     - 20
     - node to cancel (zero for a chain read)
   * - level
     - 12
     - level address from the node's word 0 (zero for a chain read)
   * - tag
     - 12
     - tag from the node's word 0 (zero for a chain read)
   * - session
     - 6
     - global session number

.. list-table:: Walker answer
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - walker
     - 1
     - from the request
   * - outcome
     - 2
     - 0 cancelled, 1 kept on the journal, 2 fault, 3 chain entry
   * - chain
     - 2
     - chain number of a chain entry, 1 in the answer to a quarantine, and
       in an answer with outcome 1 bit 0 set when the node was still
       resting, so that its remainder was cancelled
   * - head, tail
     - 20 each
     - chain entry (zero when the chain is empty)

A chain read takes no hold and sends no record. The node engine reads the
session's four chain entries in this lane, answers each with outcome 3 in chain
order, and writes each entry back empty. After its barrier, a lane changes a
killing session's chains only through this read, so the entries that the
walker receives are the whole of the session's chains, and the chains are
empty when the session logs in again.

A walker cancel is applied as the specification's Kill barrier and walker
interface gives, with one change: it never reads or writes word 0 of any node.
The node leaves its price queue, its chain links are left as they are, and the
node is freed or put on the journal through word 1. The answer is outcome 0
for a resting node (its cancel record is sent or, for a silent kill, counted
only), outcome 1 for a node that has traded since the barrier, and outcome 2
when the node is free, lies above the highest node that the lane has been
given, carries another lane's number in its tag or belongs to another
session. The level and the tag come from the walker's own read of word 0, so
the lane does not compare them with the node.

In the node engine replacement (Node engine), the lane takes a walker cancel or a quarantine into one of its six walker
slots (Matching lane implementation, Walker slots), so at most six are
unresolved in a lane at once, and ``wc_ready`` is low while every slot is
busy.

Chase
~~~~~

A walk has up to 16 chains, four in each lane. Each chain has a cursor, which
starts at the chain's head. For each chain whose cursor is not zero, the walker
reads word 0 of the cursor's node (word address ``2n``) as a walker-class
request. At most one read per chain is in flight, so at most 16 reads are in
flight, which is the request port's limit. The walker issues at most one read
a cycle and takes the chains that can read in round-robin order. It keeps the
cursors and tails of a lane's chains in a small memory with one write a
cycle, which a chain entry and a read response of that lane would both need.
They cannot meet, because a lane gives its four chain entries on consecutive
cycles and the response of a chain's first read is taken four cycles after
the chain's entry at the earliest, after the lane's last entry. When the read returns, the walker
queues a walker cancel with the node, the level and the tag from the word for
the chain's lane, and moves the cursor to the word's chain next link. The chain
ends after its tail node has been read. A response is registered before the
walker uses it, so a chain's next read reaches the request port three cycles
after its response, without waiting for the cancel to be answered, since a
node's next link does not change while its session is killing. No live
operation ever waits on a chain word, so ``req_live`` stays low.

Walker cancels of one lane leave the walker in the order in which their reads
returned. The lane keeps at most six unresolved, one per walker slot, and a
walker cancel waits in the walker while the lane's walker input is not ready.
Each lane has a queue of eight walker cancels in the walker, and a read for a
chain of that lane is issued only when the queue has a place for it and for
every read of the lane already in flight.

A node's word 0 is read by the walker before its walker cancel leaves the
walker, and a node is freed only by that cancel, so the word has not been
reused by the free list when it is read. The barrier guarantees that every
write of an item admitted before it has been granted, and the SRAM executes
accesses in grant order, so the read sees the node's final chain links.

Walk end and counts
~~~~~~~~~~~~~~~~~~~

The walk ends when every chain has ended, no read is in flight and every walker
cancel sent has been answered. The walker counts the answers with outcome 0 as
cancelled and those with outcome 1 as traded. A node that traded in part
since the barrier and was still resting has its remainder cancelled and joins
the journal, so it counts as both, as the completion record's counts of walker
cancels of resting orders and of journal orders require. The walker presents both counts with
``walk_done``, ``walk_done_session`` and the session's port for one cycle. The
port logs the session out as given under Kill sequence.

A lane answers a walker cancel in the cycle after it has put the cancel record
in its report queue, and the walk does not wait for the records to reach the
port. The logout record can therefore leave before the last walker cancel
records of the walk (Interface, Requests that meet).

Uncorrectable chain word
~~~~~~~~~~~~~~~~~~~~~~~~

A read of word 0 that returns ``rsp_uncorrectable`` stops the forward chase of
that chain. The walker records the bad node and follows the chain backwards
from its tail through the chain previous links, sending a walker cancel for
each node, until it reads a node whose chain previous link is the bad node, or
the tail itself is the bad node. A second uncorrectable read on the way back
ends the chain there.

As built, the walker only counts the bad node and sends nothing for it. The
node keeps its state, place and quantity, and a later client cancel or a fill
that empties it reads its word 0 and stops the lane until a core reset (review
row R25). The quarantine request and the mark below belong to the node engine
replacement (Node engine) and are not built.

The bad node is quarantined. Its level address and tag are in the word that
cannot be read, so it cannot leave its price queue or the level total, and it
keeps its place and quantity. The walker sends a quarantine for it (kind 2,
level and tag zero) to the chain's lane, which gathers the node's word 1 in a
walker slot and writes it back with state 2 and everything else unchanged.
State 2 on a price queue marks a quarantined node, because a node that a fill
leaves in state 2 is always off its queue. The quarantine takes no part in the
commit stages, because no total changes.

The mark keeps every later item away from the bad word:

.. list-table::
   :header-rows: 1

   * - Item
     - Quarantined node
   * - client cancel
     - rejected with reason 8 on word 1, before word 0 is used
   * - chase step
     - filled from word 1, and the aggressor's fill sent. Filled in full, the
       node leaves its queue through word 1 and keeps state 2. It never leaves
       its chain and is never freed.
   * - walker cancel
     - none can name it, because its chain neighbours were cancelled in the
       walk and the session's chain entries were emptied by the chain read

The passive fill of a quarantined node is not sent, because its order ID needs
the tag. The node's word 1 keeps its remaining quantity, and the node stays
allocated until a core reset. The walker counts quarantined nodes in
WALK_QUARANTINED and keeps the last one in WALK_LAST_FAULT, from which the
host can read the node's word 1 (SRAM host access) to settle its trades with
the session. Fills between the barrier and the quarantine are not kept on the
journal either, because the node never joins it.

The lane looks up a node's two words together, so a cancel or a chase can
read the bad word 0 as a hint. An uncorrectable response therefore marks its
cache entry bad and stops nothing. The engine stops only when a span is about
to compute with a bad word, as Matching lane implementation, Uncorrectable
errors, states.

Two cases are not covered, and each stops the lane until a core reset when it
occurs:

- word 1 of the bad node is uncorrectable too, so the mark cannot be written
  (the lane answers outcome 2 with chain 0, a fault);
- two uncorrectable words on one chain leave the nodes between them resting
  and unmarked, and a cancel or full fill of one of them reads a bad word as
  its chain neighbour.

Registers
~~~~~~~~~

.. list-table:: Walker registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0010
     - WALK_STATUS
     - RO
     - 0
     - [0] walker 0 busy, [1] walker 1 busy, [13:8] session of walker 0,
       [21:16] session of walker 1, each session zero while its walker is
       idle
   * - 0x0011
     - WALK_FAULTS
     - counter
     - 0
     - walker answers with outcome 2
   * - 0x0012
     - WALK_QUARANTINED
     - counter
     - 0
     - quarantines sent after an uncorrectable chain word
   * - 0x0013
     - WALK_LAST_FAULT
     - RO
     - 0
     - [19:0] last quarantined node

Login after a walk
~~~~~~~~~~~~~~~~~~

When a session with a completion record held logs in, the session unit places
a journal read (lane operation 3) for the session in all four lane queues,
after the login accepted record has been queued. Each lane sends an execution
summary (0x85) for every node on the session's journal in this lane, frees the
node, and ends with a journal end record (type 0x86 from a lane, session in
byte 1, body zero). The report unit takes a journal end record from a lane but
does not send it. The session unit queues the completion record once it has
seen the four journal end records of the login. The summaries are stamped as
they arrive, so the replay sends them after the records that preceded the
login, and the completion record follows them. A login during the walk is
rejected with reason 13.

Walker cancel records
~~~~~~~~~~~~~~~~~~~~~

A lane sends a walker cancel of a kill with reason 3 or 7 as a cancel record
(0x84) with the kill's reason in byte 2. The report unit carries walker
cancels of one session that wait together in class 2 several to a record: two
as a walk cancel record (0x8A) and three to six as a walk cancel block (0x8B),
each consuming one sequence number and standing for its orders cancelled in
field order. A walker cancel that finds none of its session waiting behind it
is sent as it is, so no record waits for a partner (Order ports, Report unit).

.. list-table:: Walk cancel record (0x8A)
   :header-rows: 1

   * - Bytes
     - Field
   * - 2
     - cancel reason of the kill
   * - 8 to 11
     - order ID of the first cancelled order
   * - 12 to 15
     - order ID of the second cancelled order

.. list-table:: Walk cancel block (0x8B, 32 bytes, two record places)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - record header: type 0x8B, global session, cancel reason of the kill (3
       or 7), zero, outbound sequence number
   * - 8 to 11, 12 to 15, 16 to 19, 20 to 23, 24 to 27, 28 to 31
     - order IDs of the first to sixth cancelled orders, big-endian, filled
       from the first. A block carries three to six, and the unused fields
       are zero.

An order ID is never zero, because the free list's bump pointer starts at
node 1 and every other node it hands out was handed out before, so a zero
field always marks the end of a block's orders. The cancelled quantity is not
sent: it is the order's quantity less the fills already reported to the
session, all of which precede the record in sequence order.

Delay of other sessions
~~~~~~~~~~~~~~~~~~~~~~~

The fairness limit is checked on two runs with the same stimulus at the pins,
one with the kill and one without. For each message of any other session, the
delay is the time from the last bit of the message in to the last bit of its
first record out (acknowledgement, reject, fill or cancel), and the walk's
delay of the message is its delay in the run with the kill less its delay in
the run without. The largest such difference over all messages received
during the walk must not exceed 1 us.
