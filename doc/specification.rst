=============================
Matching engine specification
=============================

The engine matches limit orders from four gigabit gateway links against books
held in block RAM and external SRAM, and publishes conflated level updates on a
fifth link. One SystemVerilog source builds two images for the LFE5U-85F
(CABGA756, speed grade 8). The top-level parameter ``VARIANT`` selects the
image.

.. list-table:: Variants
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - Allocation
     - price-time
     - pro-rata
   * - Instruments
     - 256
     - 64
   * - Levels per side
     - 32
     - 128
   * - Instruments per lane
     - 64
     - 16
   * - Level address (12 bits)
     - instrument in lane [11:6], side [5], index [4:0]
     - instrument in lane [11:8], side [7], index [6:0]

Instrument ``i`` belongs to lane ``i mod 4`` and is instrument ``i / 4`` within
it. Side 0 is the bid (buy) side and side 1 the ask (sell) side. All multi-byte
fields on the wire are big-endian, and bit 0 is the least significant bit.
The shared constants and record layouts are in ``rtl/common/mce_pkg.sv``.

Frames
======

Every link carries Ethernet II frames with EtherType 0x88B5 (the IEEE 802 local
experimental EtherType). The receiver accepts a frame only when its FCS is
good, its length including FCS is between 64 and 1522 bytes, and its EtherType
matches. The destination address is not filtered, because each link is a point
to point connection to one gateway. A rejected frame is counted and dropped.

An inbound frame carries exactly one message in the first 32 bytes of its
payload. Further payload bytes are ignored. One message per frame bounds the
order rate of a port at 1.488 M/s, the rate of minimum-size frames.

An outbound frame carries one or more records back to back from the first
payload byte. A record takes one record place of 16 bytes, except the walk
cancel block (0x8B), which is 32 bytes long and takes two. A frame holds at
most 64 record places, and a block is never split between frames: the MAC
ends the frame before a block that would not fit. When fewer than 46 payload
bytes have been sent, the frame is padded with zero bytes. A receiver reads
the records from record boundary to record boundary, knowing the length of
each type, and stops at the first record whose type byte is zero. The source
address is the port's MAC address register and the destination is the port's
peer address register.

Inbound messages
----------------

.. list-table:: Message header (bytes 0 to 7)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - message type
   * - 1
     - session within the port, 0 to 15 in bits [3:0], bits [7:4] zero
   * - 2 to 5
     - inbound sequence number
   * - 6 to 7
     - zero

.. list-table:: Message bodies (bytes 8 to 31, unused bytes zero)
   :header-rows: 1

   * - Type
     - Message
     - Body
   * - 0x01
     - login
     - 8 to 11 login token, 12 to 15 next outbound sequence number expected by
       the gateway
   * - 0x02
     - logout
     - none
   * - 0x03
     - heartbeat
     - none
   * - 0x04
     - new order
     - 8 to 9 instrument, 10 side, 11 flags (bit 0 immediate or cancel), 12 to 13
       price in ticks, 14 to 15 quantity in lots, 16 to 19 client reference
   * - 0x05
     - cancel
     - 8 to 9 instrument, 12 to 15 order ID, 16 to 19 client reference
   * - 0x06
     - replay request
     - 8 to 11 first outbound sequence number, 12 to 13 record count

The order ID is ``node << 12 | tag``, the node index in bits [31:12] and the
node's tag in bits [11:0]. The tag's two low bits are the lane that allocated
the node and its ten high bits count the node's allocations. A lane rejects a
cancel whose node carries another lane's number with reason 9, because a
cancel that names the wrong instrument reaches a lane that does not hold the
node.

Outbound records
----------------

.. list-table:: Record header (bytes 0 to 7)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - record type
   * - 1
     - session (global, 0 to 63, port in bits [5:4]) in bits [5:0]
   * - 2
     - reason or flags
   * - 3
     - zero
   * - 4 to 7
     - outbound sequence number of the session, or the market data sequence
       number on link 4

.. list-table:: Record bodies (bytes 8 to 15)
   :header-rows: 1

   * - Type
     - Record
     - Byte 2
     - Body
   * - 0x81
     - acknowledgement
     - zero
     - 8 to 11 order ID, 12 to 15 client reference
   * - 0x82
     - reject
     - reason code
     - 8 to 11 client reference, 12 to 15 detail (expected sequence number for
       a gap, order ID for a cancel)
   * - 0x83
     - fill
     - bit 0 set for the aggressor
     - 8 to 11 order ID, 12 to 13 fill quantity, 14 to 15 price
   * - 0x84
     - cancel
     - cancel reason
     - 8 to 11 order ID, 12 to 13 cancelled quantity, 14 to 15 zero
   * - 0x85
     - execution summary
     - zero
     - 8 to 11 order ID, 12 to 13 remaining quantity, 14 to 15 zero
   * - 0x86
     - completion
     - cancel reason of the kill
     - 8 to 11 cancelled orders, 12 to 15 traded orders
   * - 0x87
     - heartbeat
     - zero
     - zero; bytes 4 to 7 hold the next sequence number, which is not consumed
   * - 0x88
     - login accepted
     - zero
     - 8 to 11 next inbound sequence number, 12 to 15 next outbound sequence
       number; bytes 4 to 7 hold the next number, which is not consumed
   * - 0x89
     - logout
     - cancel reason
     - zero
   * - 0x8A
     - walk cancel (two orders, see Mass-cancel walkers)
     - cancel reason of the kill
     - 8 to 11 order ID, 12 to 15 order ID
   * - 0x8B
     - walk cancel block (three to six orders, 32 bytes, see Mass-cancel
       walkers)
     - cancel reason of the kill
     - 8 to 31 six order ID fields of 4 bytes (8 to 11, 12 to 15, ... 28 to
       31), filled from the first, unused fields zero
   * - 0xC1
     - level update (link 4)
     - side
     - 8 to 9 instrument, 10 to 11 price, 12 to 15 level total

Byte 1 of a level update is zero. An order ID is never zero, because node 0 is never allocated, so a zero field of a walk cancel block is unused. Every record except the heartbeat, the login accepted record and a reject 15 that precedes a replay consumes one outbound sequence number of its session, a walk cancel block exactly one. Those three carry the next number without consuming it, so a replay that follows a login accepted record stays in sequence order. Sequence numbers start at 1 after
a core reset and continue across logins.

.. list-table:: Reject reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - session not logged in
   * - 2
     - sequence gap
   * - 3
     - unknown message type
   * - 4
     - instrument out of range or disabled
   * - 5
     - price outside the instrument's band
   * - 6
     - quantity zero
   * - 7
     - notional over the session's limit
   * - 8
     - unknown order (node out of range, free, or tag mismatch)
   * - 9
     - order owned by another session or instrument
   * - 10
     - session killing
   * - 11
     - book full (no free node)
   * - 12
     - login token wrong
   * - 13
     - login refused while the session's walk runs
   * - 14
     - session already logged in
   * - 15
     - replay range no longer held
   * - 16
     - side not 0 or 1
   * - 17
     - level total would exceed 2^32 - 1 lots

.. list-table:: Cancel and logout reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 1
     - cancel requested by the client
   * - 2
     - remainder of an immediate-or-cancel order
   * - 3
     - kill command
   * - 4
     - link down
   * - 5
     - heartbeat lapse
   * - 6
     - core reset
   * - 7
     - logout requested by the client

Limits
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
   * - Order quantity
     - 1 to 65,535 lots
   * - Price
     - 0 to 65,535 ticks, inside the instrument's band
   * - Level total
     - 2^32 - 1 lots
   * - Nodes
     - 1,048,575 (node 0 is the null link and is never allocated)
   * - Sessions
     - 16 per port, 64 in all
   * - Record places per outbound frame
     - 64 (a walk cancel block takes two)

Memory formats
==============

External SRAM
-------------

The bank is two 2M x 36 pipelined NoBL SRAMs side by side, addressed as 2M words
of 72 bits. A word holds 64 data bits in [63:0] and 8 check bits in [71:64].
SRAM 0 holds bits [35:0] and SRAM 1 bits [71:36]. Node ``n`` has its word 0 at
address ``2n`` and its word 1 at ``2n + 1``.

The check bits are a (72,64) SECDED code. Data bit ``i`` has as its column the
``i``-th byte value of Hamming weight 3 or 5 in increasing numerical order
(0x07, 0x0B, 0x0D, ... 0x91), and check bit ``j`` has the column ``1 << j``. The
check byte is the XOR of the columns of the set data bits. On a read, the
syndrome is the stored check byte XOR the check byte of the read data. A zero
syndrome is clean. A syndrome equal to a column is a single error, which is
corrected. Any other syndrome is uncorrectable. The controller reports both.

.. list-table:: Node word 0 (chain word)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:44]
     - session chain previous node
   * - [43:24]
     - session chain next node, or the next free node while free
   * - [23:12]
     - level address in the lane
   * - [11:0]
     - tag

.. list-table:: Node word 1 (queue word)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:44]
     - price queue previous node, or journal previous node
   * - [43:24]
     - price queue next node, or journal next node
   * - [23:8]
     - remaining quantity in lots
   * - [7:2]
     - session (global)
   * - [1:0]
     - state: 0 free, 1 resting, 2 filled (off its price queue, awaiting the
       walker), 3 traded since its session's kill barrier (resting on its
       price queue, or on the journal)

Matching reads word 1, and the tag in word 0 for the order ID of its fill records. Every link update is a read-modify-write of one
whole word because the check bits cover the word. The lane that holds a node is
implied by the chain or queue that holds it.

Level table
-----------

Each lane keeps two tables of 4096 entries indexed by the level address. The
commit table holds the level total (32 bits) and is read and written only by the
commit stage. The queue table holds the head and tail node of the price queue
(20 bits each) and is read and written only by the node engine. A level is
empty exactly when its total is zero. A bitmap per instrument and side, one bit
per level index, is set while the level total is non-zero, and the best level
is found by priority encoding it from the band's best price.

The level index of price ``p`` is ``p mod L``, with ``L`` levels per side. An
instrument's band is ``floor`` to ``floor + L - 1``. A stored index therefore
never changes its price while the band moves, and the price of index ``x`` is
``floor + ((x - floor) mod L)``. The band floor moves inside the lane in order
with traffic, and only when every level that leaves the band is empty and has
no level update waiting. A move that cannot be made is refused and reported in
the instrument's band status register.

Free list
---------

Free nodes are handed out by the free list unit in this order: the bump pointer
(nodes 1 upwards never used since reset), then the linked free queue in SRAM, oldest first. The free queue is kept as two linked strands that nodes join and leave in turn, so that two head reads can be in flight. A node freed by a lane first enters a recycle FIFO of 4096
entries in block RAM. When the FIFO holds more than half its depth, its oldest entry moves to the tail of the free queue, which costs one write of word 0 of the previous tail of its strand. When the free queue is empty, the FIFO's oldest entry is
handed out directly. Nodes therefore leave in the order in which they were
freed. At each allocation the tag's ten high bits are incremented and its
two low bits are set to the number of the lane that takes the node. The free
list keeps the tag in word 0 while the node is free.

A lane frees a node only after every write that it made to the node has been
granted by the SRAM arbiter. The free list prefetches allocations into a
4-entry FIFO per lane, so that a lane can take a node and its tag at commit.

A core reset empties the book without writing the SRAM. Each lane clears its level tables in 4096 cycles (45.5 us) after the reset is released and accepts nothing meanwhile, because the tables are block RAM. The bump pointer returns to node 1, the FIFO and the free queue are cleared and every tag restarts from
zero. A stale order ID held by a gateway across a core reset can therefore
match a new order, which is accepted because every session is logged out by the
reset and order IDs are valid only within one login.

Matching lane
=============

A lane holds 64 instruments (variant A) or 16 (variant B). It admits one
operation per cycle at most, commits it against the commit table, and hands
node work to its node engine in admission order.

Admission
---------

.. list-table:: Admission sources, highest priority first
   :header-rows: 1

   * - Source
     - Operations
   * - node engine
     - total adjustment after a cancel has settled
   * - four port queues, round robin
     - new order, cancel, kill barrier marker
   * - register port
     - band move
   * - walker queue
     - walker cancel
   * - level update
     - read of one dirty level for the market data link

Operations of one port are admitted in that port's order. The order between
ports, and between a port and the walker, is free. A port queue whose head
cannot be admitted (see holds below) does not block the other sources.

Commit
------

The commit stage reads the commit entry, decides, and writes the entry back,
one level per cycle. A write to a level is forwarded to a younger operation
that reads the same level in the next two cycles, so back-to-back operations
on one level never read a stale total.

A new order is first checked against the band (reject 5) and the opposite
side's best level. If it does not cross, it rests. The lane takes a node from
its allocation FIFO (reject 11 when empty), adds the quantity to the level
total (reject 17 on overflow), sets the bitmap bit, sends the acknowledgement,
and queues an insert for the node engine. If it crosses, it takes levels from
the best price inwards while its remaining quantity is non-zero and the level
price is inside its limit. On each such level the fill is the smaller of the
remaining quantity and the level total, the total is reduced by the fill, and a
chase of that amount is queued for the node engine. A remainder rests as above
(the acknowledgement precedes every fill report of the order) or, for an
immediate-or-cancel order, is cancelled with reason 2. An order that crosses is
acknowledged too, with the acknowledgement sent at commit before its fills.

Holds
-----

A client cancel cannot adjust a level total at commit, because the node's
remaining quantity is known only once every older chase on its level has been
applied. It therefore increments its instrument's hold count at admission and
is queued for the node engine. When the node engine reaches it, every older
chase has been applied, so the node's remaining quantity is exact. The node engine unlinks the node and sends a total adjustment, which is admitted ahead of every other source, subtracts the quantity from the level total, clears the bitmap bit if the total reaches zero, and decrements the hold count. A rejected cancel sends an adjustment of zero, so that the hold count always returns to zero.

While an instrument's hold count is non-zero, an operation on it that would
cross is not committed. Operations that rest, on either side, are admitted. A
crossing order that meets a hold is acknowledged all the same, with its node
and order ID, and waits in the lane's waiting queue until the hold count is
zero. Its fills then follow as for any crossing order, so the acknowledgement
still precedes them. Every later new order of its port on its instrument is
acknowledged and waits in the queue behind it, and so do the later cancels of
its port. New orders of other ports on the instrument rest or trade at once,
unless they would cross while the hold lasts, because the order between ports
is free. A barrier marker of the port waits beside the queue until the port's
operations ahead of it have left, and is then applied. The port's new orders
on other instruments and its journal reads are admitted meanwhile. Beyond the
queue's 64 operations (variant B 512) the operations that must wait continue
in SRAM nodes, so no operation is refused for room and a port never waits for a
hold.

A walker cancel takes no hold. The lane gathers its node's word 1 before the
cancel commits, and commits it only while no take on its instrument waits for
its chase, so the quantity it reads then is the node's final quantity. It
subtracts that quantity from the level total at commit, as a take does, and no
chase of the instrument starts until the node engine has unlinked the node. A
crossing order therefore never waits for a walk. The walker cancel waits
instead, in its slot, while chases of its instrument are outstanding.

Node engine
-----------

The RTL still implements the previous node engine, which applies one item at a
time with the lookups of the items behind it overlapped, takes a hold for a
walker cancel, and reaches the rates measured in Matching lane implementation,
Engine rate. This section and the lane's node engine sections specify its
replacement, which is not built.

The node engine applies node work to the SRAM through a node cache, in two
streams. Live items (insert, chase step, cancel, retire, journal read and
barrier) are applied in admission order. Walker cancels gather their words in
walker slots, commit, and are applied in commit order, where the ordering
rules allow ahead of live items admitted before them. A chase of several
orders is applied as one chase step per node, so that no item needs more than
the words of one node and its four neighbours at once.

The node cache holds word images by SRAM address. An entry is valid, waiting
for a read, or free. The two oldest live items look up, as hints, the words
that they can name before their turn, and a walker cancel looks up its node's
word 1 when it takes its slot. Words named by links are looked up once the
words that name them are valid. A valid entry is used as it is, an entry
waiting for a read is waited for, and a missing word allocates an entry and
issues a read. One compute span runs at a time. It reads the item's words from
the cache, checks that the neighbours they name are the ones looked up, writes
its new images into the cache and issues the same words as SRAM writes. A
walker span starts only when the live item in progress cannot start its own.
A read response for an entry that has been written since the read was issued
is dropped, because the cache already holds a newer image. The live items'
reads and writes go to the lane's live request port, and the walker slots'
reads and the walker spans' writes to a walker-class port that the four lanes
share. The writes of one word stay on one port while any of them waits for
its grant, so they are executed in order. An entry is released when no item or
slot names it, no read of it is in flight and every write of it has been
granted, so a later read of a released word, through either port, sees every
write to it. Entries are reserved so that the live
item in progress can always allocate, so the engine cannot stall for want of
an entry.

Session chains
--------------

Each lane keeps four chains per session, doubly linked through word 0, with the
head, tail and length of each. A new node is appended to the shortest of its session's four chains (the lowest-numbered one on a tie). A chain's length counts appends and removals at its ends and returns to zero when the chain empties, because a node does not record which of the four chains holds it. A node leaves its
chain when it is cancelled or filled in full, except for a killing session,
whose nodes leave only on a walker cancel.

Kill barrier and walker interface
---------------------------------

A barrier marker for session ``s`` carries the kill reason in bits [2:0] of its client reference field (3 when they are zero). It is admitted from the port queue in order. The
lane marks ``s`` killing in its session table, goes on admitting the port's
later operations, waits until every live item admitted before the marker has
retired and every SRAM write of those items has been granted, and then
acknowledges the barrier. For a kill with reason 4 or 5 the lane then sends no record of the session and keeps its fills on the journal. The lane answers each walker cancel with its outcome (cancelled, retired as filled, or fault), and the walker counts the cancelled and traded orders and hands the counts to the port at the end of the walk, which reports them in the completion record.

At login, a journal read (lane operation 3) sends an execution summary for each journal node of the session in the lane and frees the node. A walker cancel names the node, its level address, tag and session. If the
node is resting, its quantity leaves the level total at commit (see Holds), it
is unlinked from its price queue, and a cancel record with the kill's reason is sent or
counted. If the node is filled, it is only retired. A node that has traded
since the barrier goes to the session's journal instead of the free list. A
walker cancel whose tag or session does not match the node is dropped and
counted as a walker fault. A walker cancel never changes a session chain. The
walker's chain read empties the session's chain entries in the lane when the
walk starts (see Mass-cancel walkers).

For a killing session, a fill that empties a node unlinks it from its price
queue and sets its state to filled. The node stays on its session chain until
the walker reaches it.

Market data
-----------

The lane sets a dirty bit for every level whose total changes. In a cycle with nothing else to admit, it takes the dirty level that became dirty first, reads its total, clears the bit and sends a level update. The update always
carries the current total, so the last change of every level is sent.

Sessions
========

A port has 16 sessions. A session is logged out, logged in, or killing.

Login is accepted when the session is logged out, no walk of it is running and its token matches its token register. The session then receives, in this order: the login accepted record, the replay of its records from the sequence number in the login message up to the present, an execution summary for each journal node left by its last kill, and a completion record if a kill has ended since its last login. A replay runs up to the newest record of the session, including records stamped while it runs, which only the replay sends. Stamping of any record of the port waits while its ring write would overwrite the record that the replay sends next. A replay request received during a replay is ignored. The next expected inbound sequence number becomes the
login message's sequence number plus one.

A message with the expected inbound sequence number is processed and the
expected number advances. A lower number is dropped and counted. A higher
number is rejected with reason 2 and the expected number in the detail field,
and the expected number does not advance. Heartbeats are sequenced like every
other message.

The heartbeat interval is a register (microseconds). The engine sends a
heartbeat record to a logged-in session when it has sent nothing to it for one
interval. A session from which nothing has arrived for three intervals is
killed with reason 5.

A kill of a session that is already killing is ignored. Every logged-in session
of a port is killed with reason 4 when the port goes down, and the messages
that arrive while it is down are dropped, so no session logs in on a port that
is down. A logout kills the session with reason 7, so no order outlives its
login.

A session killed by link down or a heartbeat lapse is silent. Its records up to
its barrier in a lane are sequenced and kept in the replay ring like any other,
because they may have been lost on the link and the gateway can ask for them
at login. From the barrier on, the lane sends no record of the session: fills
are kept on the journal and reach the session as execution summaries at login,
and cancels are counted and reported in the completion record. The ring
therefore never fills with the records of a walk.

Reports
=======

Each order port has a report unit. It takes records from the four lanes and
its own session unit into three class queues: acknowledgements and rejects,
fills, and everything else. At every record boundary it takes the oldest record
of the highest class waiting, stamps the session's next outbound sequence
number, writes it to the port's replay ring and hands it to the MAC. Walker
cancels of one session that wait together in the third class leave two to a
walk cancel record or three to six to a walk cancel block (Order ports, Report
unit). The MAC starts a frame when a record is waiting, appends records while
one is waiting at each record boundary, and ends the frame when none is
waiting, when the frame holds 64 record places, or when the next record is a
block and one place is left.

The market data unit takes level updates from the four lanes, stamps the link's
sequence number and sends them on link 4 in the same way. It keeps each update
until the frame that carried it has been sent in full, and after a transmit
reset it sends the updates of the frames that were cut again, ahead of newer
ones and under new sequence numbers.

Shell interfaces
================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - clk_ref
     - 25 MHz
     - board oscillator on a PLL input pin
   * - clk_core
     - 90 MHz
     - PLL A, VCO 450 MHz, CLKOP divide 5
   * - clk_sram
     - 150 MHz
     - PLL A, CLKOS divide 3
   * - clk_reg
     - 50 MHz
     - PLL A, CLKOS2 divide 9
   * - clk_tx
     - 125 MHz
     - PLL B, VCO 625 MHz, CLKOP divide 5
   * - rx_clk[4:0]
     - 125 MHz +/- 100 ppm
     - PHY receive clocks

Every domain has a reset asserted asynchronously and released synchronously to
its clock. In each MAC the logic on clk_core of the receive and transmit paths
is reset from synchronizers of clk_core instead, so its handshakes with the
core change only on clk_core edges. A port accepts no transfer while the logic
behind it is in reset.

Received messages
-----------------

Each order port's MAC delivers messages to the core in clk_core as one 256-bit
transfer (``rx_msg_valid``, ``rx_msg_ready``, ``rx_msg_data``) with payload byte
0 in bits [255:248]. The MAC buffers a whole frame and releases it only when the
FCS is good (store and forward). It also gives ``link_up`` (in-band status,
RGMII receive data during the inter-frame gap) and ``rx_clock_alive``,
synchronized to clk_core, and a pulse for each good, bad and dropped frame,
which the register unit counts.

Transmitted records
-------------------

Each port's report unit hands records to its MAC in clk_core as one 128-bit
transfer (``tx_rec_valid``, ``tx_rec_ready``, ``tx_rec_data``), byte 0 in
[127:120]. A walk cancel block is two transfers, bytes 0 to 15 and then bytes
16 to 31, with no other transfer between them. The MAC crosses them into clk_tx through a FIFO that holds at most one record waiting behind the one being sent, and frames them as described under Frames.

SRAM request ports
------------------

Each requester has one port in clk_core.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - req_valid, req_ready
     - in, out
     - request handshake
   * - req_write
     - in
     - 1 for a write
   * - req_addr[20:0]
     - in
     - word address
   * - req_wdata[63:0]
     - in
     - write data, check bits are added by the controller
   * - req_live
     - in
     - live priority class
   * - rsp_valid
     - out
     - one response per request, in request order
   * - rsp_write
     - out
     - the response is the grant of a write
   * - rsp_rdata[63:0]
     - out
     - corrected read data
   * - rsp_corrected, rsp_uncorrectable
     - out
     - ECC result of a read
   * - req_granted[1:0]
     - out
     - requests granted since the cycle before (requesters 0 to 3 and 8)

A requester may have at most 16 requests outstanding and must accept every
response. Requesters 0 to 3 and 8 also see their grants (``req_granted``, the
number of their requests granted since the cycle before), about 8 clk_core
cycles after the request on an idle controller, long before the response. The arbiter grants live requests before walker requests, round robin
within a class, one access per clk_sram cycle. A requester's requests are
granted in the order issued. The SRAM executes accesses in grant order, so a
read granted after a write to the same word returns the written data. A write's response is sent after the write has been granted, in order with the requester's other responses.

.. list-table:: Requesters
   :header-rows: 1

   * - Port
     - Requester
     - Class
   * - 0 to 3
     - lanes 0 to 3, live items
     - live
   * - 4
     - free list
     - live
   * - 5, 6
     - walkers 0 and 1
     - walker, live while a live operation waits on one of its words
   * - 7
     - register access to SRAM words
     - walker
   * - 8
     - lanes 0 to 3, walker slots and walker spans
     - walker

Register bus
------------

The SPI host port is a mode 0 slave, most significant bit first, with SCK up to
10 MHz sampled in clk_reg. A frame starts when CS_N falls. Its first byte is the
command (0x01 write, 0x02 read), the next two the word address. A write then
carries four data bytes. A read has one turnaround byte and then returns four
data bytes on MISO. The register unit crosses each access into clk_core as one
request (``reg_valid`` for one cycle, ``reg_write``, ``reg_addr[15:0]``,
``reg_wdata[31:0]``). Exactly one unit answers with ``reg_ack`` and
``reg_rdata[31:0]`` within 32 cycles. An address that no unit answers reads as
0xDEAD0000 plus the address.

.. include:: spec/registers.rst

.. include:: spec/resets.rst

.. include:: spec/mac.rst

.. include:: spec/sram.rst

.. include:: spec/freelist.rst

.. include:: spec/lane.rst

.. include:: spec/walker.rst

.. include:: spec/port.rst

.. include:: spec/budgets.rst

.. include:: spec/models.rst

.. include:: spec/refmodel.rst
