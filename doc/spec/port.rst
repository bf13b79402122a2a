Order ports
===========

Each of the four order ports has a session unit, a decoder with its risk check,
a dispatcher with one queue per lane, and a report unit with the port's replay
ring. All of them run on clk_core (90 MHz). The market data packer serves link 4
in the same way for level updates.

.. list-table:: Port units
   :header-rows: 1

   * - Unit
     - Module
     - Storage
   * - Session unit and decoder
     - ``mce_port_session``
     - per-session tables in flip-flops and distributed RAM
   * - Risk check
     - ``mce_port_risk``
     - multiplier copies, 1 EBR, 3 MULT18X18D
   * - Dispatcher
     - ``mce_port_dispatch``
     - four queues of 16 lane requests, 1 EBR and distributed RAM
   * - Report unit
     - ``mce_port_report``
     - three class queues of 16 records, distributed RAM
   * - Replay ring and engine
     - ``mce_port_replay``
     - 1024 ring words, 7 EBR, queue of 16 requests

Messages
--------

The session unit takes one message at a time from the MAC. While ``port_down``
is high it takes every message that the MAC offers, in any step, and drops it
without a record. It reads the session's expected sequence number, token and
limit in the cycle after the message is taken (a register read of the same
tables in that cycle moves the message's read to the next cycle), has the
notional at the end of the fifth cycle, and acts in the sixth. A new order or
cancel passes through one output register into its lane queue, and the
dispatcher offers it to the lane 11 cycles (122 ns) after the handshake with the
MAC (see Dispatcher). The unit takes a message every 7 cycles (12.9 M messages/s
against the 1.488 M/s of one link).

The action is decided from a copy of the session's state that is two cycles old
when the action is taken. A kill, a walk end or a login that happens while the
message is in the unit is seen by it, except in those last two cycles, where it
is handled as if it had come after the message. A new order decided in that way
is queued ahead of the session's barrier marker.

.. list-table:: Message handling by session state
   :header-rows: 1

   * - State
     - Message
     - Result
   * - logged out
     - login with the session's token
     - logged in, login accepted record, replay, execution summaries and
       completion (see Login)
   * - logged out
     - login with another token
     - reject 12
   * - logged out
     - any other message
     - reject 1
   * - logged in
     - sequence number below the expected one
     - dropped, duplicate count incremented
   * - logged in
     - sequence number above the expected one
     - reject 2 with the expected number in the detail field
   * - logged in
     - expected sequence number
     - expected number advances, then the message is handled by type
   * - killing
     - login
     - reject 13
   * - killing
     - any other message
     - reject 10

A message in sequence from a logged-in session is handled by type.

.. list-table:: Messages in sequence
   :header-rows: 1

   * - Type
     - Result
   * - login
     - reject 14
   * - logout
     - kill with reason 7
   * - heartbeat
     - none
   * - new order
     - checks below, then a new-order request to lane ``instrument mod 4``
   * - cancel
     - reject 4 if the instrument is 256 or above (64 in variant B), else a
       cancel request to lane ``instrument mod 4``
   * - replay request
     - replay of the session's records (see Replay ring), ignored while a
       replay of the session is queued or running
   * - any other type
     - reject 3

A new order is checked in this order: instrument below the number of
instruments (reject 4), side 0 or 1 (reject 16), quantity not zero (reject 6),
and notional not above the session's limit (reject 7). The band and the
instrument enable are checked by the lane. Bits [7:4] of the session byte and
bits [7:1] of the flags byte are ignored.

A reject carries the client reference of a new order or cancel in bytes 8 to 11
and zero for other messages. Its detail field holds the expected sequence
number for reason 2, the order ID for a rejected cancel, the first sequence
number wanted by a replay for reason 15, and zero otherwise.

The notional is ``price * quantity * multiplier`` in 48 bits. It is computed in
four register stages: the product of price and quantity with the multiplier
read, a second register for the slow block RAM output, the two 16 x 16 products
of that partial product with the multiplier, and the add with the compare, which
is the borrow of the limit minus the notional. Each port keeps its own copy of
the instrument multipliers in one EBR, written when a register write to
MULTIPLIER (``0x1000 + 4i + 1``, ``i`` below the number of instruments) passes
on the register bus. The port does not answer these writes. Because a block RAM
has no reset, the copy is filled with the reset value 1 in the 256 cycles after
a reset (64 in variant B), and no message is taken until the fill is done. A
MULTIPLIER write during the fill is kept. Only one such write can arrive in that
time, because an SPI write frame lasts 5.6 us.

Sessions
--------

A session is logged out, logged in or killing. SESSION_STATUS reads the state
as 0, 1 and 2.

.. list-table:: Session state changes
   :header-rows: 1

   * - From
     - Event
     - To
   * - logged out
     - login accepted
     - logged in
   * - logged in
     - kill command for the session (KILL register), reason 3
     - killing
   * - logged in
     - ``port_down`` high, reason 4
     - killing
   * - logged in
     - nothing received for three heartbeat intervals, reason 5
     - killing
   * - logged in
     - logout message in sequence, reason 7
     - killing
   * - killing
     - walk done for the session
     - logged out

A kill of a session that is killing or logged out is ignored. Because a logout
is itself a kill, a logged-out session has no orders to cancel. A port that goes
down kills all its logged-in sessions in the cycle after ``port_down`` rises. No
message is taken while it stays down, so a session can be logged in then only by
a login that was already in the unit, and that session is killed in the cycle
after its login. When several kills reach one session in the same cycle, the
reason is taken in the order 4, 3, 5, 7.

Kill sequence
~~~~~~~~~~~~~

A kill marks the session killing at once, so that its later messages are
rejected. Between messages, two cycles after the kill at the earliest, the
session unit places a barrier marker in all four lane queues in one cycle,
behind every request already queued, including a request of the killed session
decided before the kill. When more than one session is waiting, the
lowest-numbered one goes first.

.. list-table:: Barrier marker fields (``lane_req_t``)
   :header-rows: 1

   * - Field
     - Value
   * - op
     - ``LOP_BARRIER``
   * - session
     - global session number
   * - client_ref[7:0]
     - kill reason (3, 4, 5 or 7)
   * - every other field
     - zero

Every lane acknowledges the barriers of a port in the order in which they were
queued. The port counts the acknowledgements of each lane and retires the
oldest barrier when all four counts are non-zero. It then requests the walk
(``walk_valid``, ``walk_session``, ``walk_reason``), one session at a time,
lowest first.

When ``walk_done`` arrives for a killing session, the session is logged out,
a logout record with the kill's reason is queued for it, and a completion
record is held for its next login. The completion record carries the kill's
reason in byte 2, ``walk_cancelled`` in bytes 8 to 11 and ``walk_traded`` in
bytes 12 to 15, all three kept in the cycle of ``walk_done``. The port does not
count cancel records itself.

A session killed while the journal reads of its last login are still out gets
its barrier markers at once, behind those reads, but its walk is requested only
after the completion record of that login has been queued. The walk therefore
cannot end and replace the kept counts before they are sent.

The port never drops a record. Every record that a lane sends for a killed
session is sequenced, written to the ring and handed to the MAC, whatever the
kill's reason. A kill with reason 4 or 5 is silent only because each lane sends
no record of the session from its own barrier on. Fills made between the kill
and a lane's barrier therefore reach the gateway as fill records, which it can
ask for again at login.

Heartbeats
~~~~~~~~~~

The session unit keeps a microsecond count (one step every 90 cycles) and, for
each session, the time of the last record sent to it and of the last message
received from it, as 18-bit values. A scan visits one session per cycle, so
each session is looked at every 16 cycles. With a heartbeat interval ``I``
(HEARTBEAT register, microseconds) that is not zero:

- a heartbeat record is queued for a logged-in session more than ``I`` and at
  most ``I + 1`` us after the last record was handed to the MAC for it, plus up
  to 17 cycles;
- a logged-in session is killed with reason 5 more than ``3I`` and at most
  ``3I + 1`` us after the last message was taken from it, plus up to 18 cycles.

Every message naming a logged-in session counts as received, including
duplicates and messages out of sequence. A heartbeat record counts as sent. An
interval of 0 turns both off. The largest interval, 65,535 us, gives a lapse
time of 196,605 us, which the 18-bit times (262,143 us) cover.

Login
~~~~~

A login carries the next outbound sequence number that the gateway expects. The
login accepted record carries the session's next number ``N`` in bytes 4 to 7
and again in bytes 12 to 15, and does not consume it. The session then receives
its records from the number in the login up to ``N - 1`` as a replay. A next
number of 0, or one of ``N`` or above, asks for no replay.

The replay runs up to the newest record of the session (see Replay ring), so
records of the session's new messages that are stamped while it runs are sent
by the replay in sequence order after the older ones. The gateway therefore
sees one unbroken run of sequence numbers after the login accepted record. A
login of a session whose earlier replay is still running (a session killed
during a replay and logged in again) waits for that replay to end before its
own is queued, and the session unit takes no message meanwhile.

When a completion record is held for the session, the login also places a
journal read (``LOP_JOURNAL``, the session in the request, every other field
zero) in all four lane queues in one cycle, after the login accepted record has
been handed to the report unit and after the replay request, if any, has been
queued. The session unit takes no message until the journal reads are placed,
so they are ahead of every request of the session's new messages. Each lane
sends the execution summaries of the session's journal in that lane and then a
journal end record (type 0x86, session in byte 1, body zero). The summaries are
stamped as they arrive, so a running replay sends them after the older records.
The report unit takes each journal end record from its lane but never queues or
sends it, and tells the session unit of it. Once the session unit has heard the
four journal end records of the login, it queues the completion record in class
2, behind every summary that the lanes sent before their journal end records.
A login without a completion record held places no journal read.

Dispatcher
----------

The dispatcher has one queue of 16 requests per lane, each request in the
80-bit crossing form of the lane specification (``lane_pack``), which the
session unit hands over together with the lane number. A new order or cancel
goes to lane ``instrument mod 4`` when that queue had two free places in the
cycle before, and a barrier marker or journal read goes to all four queues in
one cycle when all four had. The session unit waits otherwise. Requests of one
port therefore reach each lane in the order in which the session unit decided
them.

The four queues share one EBR. The op, the session number and a barrier's
kill reason of every entry are kept in distributed RAM, one table per lane, and
the other 72 bits of an order or cancel (instrument, side, flags, price and
quantity or order ID, client reference) in the EBR as two 36-bit words.

.. list-table:: Dispatcher storage
   :header-rows: 1

   * - Part
     - Contents
     - Storage
   * - head of each entry
     - op, session bits [3:0], barrier reason as a 2-bit code (reasons 3, 4,
       5 and 7)
     - 4 tables of 16 x 8 bits, distributed RAM
   * - body of an order or cancel
     - instrument bits [7:2], side, flags, price and quantity or order ID,
       client reference
     - 4 x 16 entries of two 36-bit words, 1 EBR as 512 x 36
   * - request offered to each lane
     - the whole crossing form
     - 4 registers of 80 bits

An order or cancel takes two cycles to enter its queue, one for each word,
and is accepted in the second. A barrier marker or journal read has no body
and enters all four queues in one cycle. Each lane sees its request in an
output register of its own (``lane_req_valid``, ``lane_req``), and the lane's
holding register takes it with the usual handshake.

An output register that is empty while its queue holds an entry is refilled
from the queue. A barrier marker or journal read at the head is loaded in one
cycle from the distributed RAM, in every lane at once, so one placed in four
empty queues reaches the four lanes in the same cycle. An order or cancel needs
both words from the EBR's single read port, read in two consecutive cycles and
registered one cycle later each, and one lane is served at a time in turn. From
the session unit's output register to the lane's request port an order or
cancel then takes 4 cycles on an idle port, and is offered to its lane 11
cycles (122 ns) after the handshake with the MAC. After the lane takes a request, the next one of the
same queue is offered 4 cycles later, before the fifth cycle at which the lane
takes a port's request at the earliest, so a lane alone is never slowed. The
read port refills one request every 2 cycles for the four queues together,
3.5 times the session unit's rate of one message every 7 cycles. When all four
lanes drain full queues at once, each is served at least every 8 cycles.

The queues are kept, although one register per lane would save about 300 logic
cells a port, because a lane that does not admit for a while (an aggressor
walk over many levels, or a crossing order on a hold) would then stop the
session unit after two requests and delay the port's orders to every other
lane. With 16 places, 10.7 us of one link's messages to one lane are absorbed,
which is longer than the longest walk.

Report unit
-----------

The report unit takes records from the four lanes and from the session unit, one
source per cycle in turn (lanes 0 to 3, then the session unit), so each source
is served at least every 5 cycles. A record taken passes through one register
into one of three class queues of 16 records. It waits in that register while
its class queue has fewer than two free places. A journal end record from a
lane is taken like any other but goes to no queue (see Login). Every record
type of a port is 0x8n and no reason exceeds 18, so the unit keeps the type's
low four bits and the reason in five bits from the register on, and each
class queue keeps only the bits its class uses, 75, 69 and 76 bits an entry
for classes 0, 1 and 2.

.. list-table:: Report classes, highest first
   :header-rows: 1

   * - Class
     - Records
   * - 0
     - acknowledgement, reject, login accepted
   * - 1
     - fill
   * - 2
     - cancel, execution summary, completion, heartbeat, logout
   * - replay
     - records from the replay engine (replayed records, and the rejects 15
       it produces)

The oldest record of the highest class waiting is picked every cycle and
stamped in the next, and the stamped record is offered to the MAC on
``tx_rec_valid`` whether or not ``tx_rec_ready`` is high. Until the MAC takes
it, the offer is renewed every cycle, so a record of a higher class that
arrives meanwhile replaces it, and ``tx_rec_data`` can change while
``tx_rec_valid`` stays high. The MAC takes a record only in a cycle with both
signals high, so a waiting record is taken in the first cycle in which the MAC
has room, including the first cycle after a clk_tx reset. The record taken is
then popped from its queue, and the next offer waits two cycles until both
stages have seen the pop and the new sequence number, so records leave at most
one every 3 cycles (33 ns, against 128 ns on the wire). From the cycle in which
a lane offers a record to the cycle of the MAC's handshake a record takes at
most 9 cycles (100 ns) when the MAC has room and no other record is ahead of
it.

.. list-table:: Stamping
   :header-rows: 1

   * - Record
     - Bytes 4 to 7
     - Consumes a number
   * - heartbeat
     - the session's next number
     - no
   * - login accepted
     - the session's next number, also in bytes 12 to 15
     - no
   * - reject 15 from the replay engine
     - the number with which the replay goes on
     - no
   * - record sent again by a replay
     - its own number
     - no
   * - second half of a walk cancel block
     - order IDs (bytes 20 to 23)
     - no
   * - every other record
     - the session's next number
     - yes

A record that consumes a number takes it, and is written to the replay ring, in
the cycle in which it leaves the report unit, so the ring holds exactly the
sequenced records in the order numbered. Sequence numbers start at 1 after a
reset and continue across logins.

A walker cancel is a cancel record (0x84) with reason 3 or 7, which only the
walker cancels of a kill by command or by logout carry. While the oldest class
2 record is a walker cancel, the report unit gathers the class 2 records behind
it, one a cycle from the cycle after each enters the queue, as long as each is
a walker cancel of the same session and reason, up to five. A second copy of
the order ID, session, reason and walker cancel flag of every class 2 record is
kept in distributed RAM for this, and the gathered order IDs are held in
registers. The type of the record is decided in the stamp stage from the
number gathered with the oldest, ``k``:

.. list-table:: Walker cancels leaving together
   :header-rows: 1

   * - ``k``
     - Sent
     - Taken from class 2
   * - 1
     - the cancel record as it is
     - 1
   * - 2
     - walk cancel record (0x8A), the two order IDs in bytes 8 to 15
     - 2
   * - 3 to 6
     - walk cancel block (0x8B), the order IDs from byte 8 on, unused fields
       zero
     - ``k`` as gathered when the second half leaves

Each carries the reason of the oldest and consumes one sequence number. No
record waits for a partner: the oldest is offered as soon as it is picked, and
because the offer is renewed every cycle until the MAC takes it, records
gathered meanwhile leave with it. A record that the MAC takes seven cycles or
more after the previous class 2 record left, and after its walker cancels
entered the queue, carries all of them, up to six. A MAC that sends full
frames takes a record every 128 ns (11.5 cycles), so the records of a walk
limited by its link are full. A record of
another session, another reason or another kind ends the gathering, and
records of classes 0 and 1 leave ahead of the walker cancels as usual.

A block leaves as two transfers. Its first half is the record header with
the first two order IDs. When the MAC has taken it, the second half (bytes 16
to 31, the next four order ID fields) is offered alone, after the same two
cycles as any record, and nothing is picked until the MAC has taken it. Only
then are the block's records popped from class 2, so the gathered order IDs
stay in place between the halves and more gathered meanwhile are not taken.

Two rules protect the records around a block:

- A block's first half is not handed to the MAC while an acknowledgement or
  reject is offered by a lane or the session unit, sits in the intake
  register or waits in class 0. The acknowledgement would otherwise wait for
  32 bytes instead of 16 (see Acknowledgement latency).
- The MAC has room for the second half within about 60 cycles of taking the
  first, unless its transmit side is reset, which loses the first half with
  its FIFO and lasts microseconds. When the second half has been offered for
  127 cycles without being taken, it is written to the ring alone, so that
  the MAC never starts a frame with it. A replay sends the block whole.

While a replay of its session is queued or running, a record that consumes a
number is not offered to the MAC. It leaves the report unit as a ring write
alone, at most one every 3 cycles, and the replay sends it later. Whether a
record goes to the MAC is decided in the cycle in which it leaves, and a replay
ends only in a cycle without a ring write, so no record is sent both ways or
lost between them.

Replay ring
-----------

The ring holds the last 1024 words written by the port's 16 sessions, one for
each sequenced record and two for a walk cancel block. A word is 126 bits wide,
so the ring is seven EBR, each used as 1024 x 18. A record keeps 116 of its
128 bits, because the port bits and byte 3 of the header are fixed for the
port. The second word of a block is marked in its top bit and holds 125 bits of
the block's bytes 16 to 31, and the other three bits (bits 23 to 21 of bytes
16 to 19) are kept in spare bits of the first word. This is within the 8 block
RAMs per port that the requirements allow the session units (32 for four
ports). At the full record rate of one link (7.53 M record places/s) the ring
covers the last 136 us of a port's reports, and a session alone on its port
can always replay its last 1024 words.

A replay request names a session and the first sequence number wanted (0 is
taken as 1). A request with a count of 0, or whose first number is the
session's next number or above, gives nothing. Otherwise the replay runs from
the first number up to the newest record of the session, including records
stamped while it runs, and the count is not used further. A session has at most
one replay queued or running, and a replay request received meanwhile is
ignored, so the queue of 16 requests is never full. Replays run one at a time
in the order queued.

The replay engine scans the ring from the oldest word towards the newest and
sends each record of the session whose number is the next one wanted. A
marked word is never taken for a record. When the record due is a block, the
engine first reads its second word, waiting for it to be written if the block
is being stamped, and then sends both halves back to back exactly as they
were first sent, with the block's own number. When the
first record of the session that it finds has a higher number than the one
wanted, the records in between are no longer held. The engine then sends reject
15 with the number wanted in the detail field and the number of the record
found in bytes 4 to 7, and goes on from that record. When it reaches the newest
record and the session's next number is still above the one wanted, it sends
reject 15 with the session's next number in bytes 4 to 7. Reject 15 consumes
no number, so the records that follow it stay in sequence order. The replay
ends in the first cycle in which the scan has caught up, nothing more is due
and no record is written to the ring.

Stamping waits while either of the next two ring writes would overwrite the
word that the scan has not yet passed, so the second word of a block never
waits. Because the ring is shared by the port's sessions,
this holds for the records of every session of the port, and records of other
classes that consume no number, and the replay's own output, are picked ahead
of a waiting record, so the replay can always go on. A replay therefore never
loses a record once it has started. A session whose replay waits in the queue
behind another has its new records kept in the ring alone, and if they are
overwritten before its replay starts, the replay reports them with reject 15.

A scan takes 3 cycles per record, at most 3072 cycles (34 us) for the whole
ring, plus the time to send the records found. While a replay runs, the new records of its session wait for it, so their
latency is not bounded by the acknowledgement latency below.

Acknowledgement latency
-----------------------

An acknowledgement waits at the report unit only behind the records that the
MAC already holds, the frame in progress and its own 16 bytes. The MAC holds at
most one record waiting behind the one on the wire (``H = 1``, see the MAC
section). The bytes ahead of the acknowledgement on the wire are then at most
the padding of a one-record frame (30 bytes), the end of that frame and the
start of the next (FCS 4, gap 12, preamble and SFD 8, header 14) and the held
record (16).

.. list-table:: Acknowledgement from the lane to its last bit on the wire
   :header-rows: 1

   * - Step
     - Bytes
     - Time
   * - report unit, lane offer to MAC handshake
     -
     - 100 ns
   * - padding, frame end and next frame start
     - 68
     - 544 ns
   * - one record held by the MAC
     - 16
     - 128 ns
   * - the acknowledgement
     - 16
     - 128 ns
   * - total
     -
     - 900 ns

The acknowledgement is taken by the MAC when the held record starts on the
wire and crosses into clk_tx while that record is sent, so the crossing adds
nothing here. With the acknowledgement path of the architecture ahead of the
report unit (100 ns to release the frame, 111 ns in the session unit, decoder
and dispatcher up to the cycle before the lane can take the request, 300 ns in
the lane) the total is 1,411 ns against the 1.5 us of the requirements, a
margin of 89 ns. Each further record held by the MAC adds 128 ns, so a MAC
that held four would miss the requirement (1,795 ns). One held record is enough for full frames, because the MAC signals
room again within a few clk_core cycles of taking a record, the report unit
offers a waiting record in that same cycle, and the clock crossings both ways
fit in the 128 ns of the record on the wire.

When the record held by the MAC is the first half of a walk cancel block, its
second half goes ahead of the acknowledgement too. The report unit hands no
block's first half to the MAC once a lane has offered the acknowledgement, so
that half was taken at the latest in the cycle of the offer, and the 100 ns
of the report unit then pass while the MAC sends what is ahead of it:

.. list-table:: Acknowledgement behind a walk cancel block
   :header-rows: 1

   * - Step
     - Bytes
     - Time
   * - padding, frame end and next frame start
     - 68
     - 544 ns
   * - the block's first half, held by the MAC
     - 16
     - 128 ns
   * - the block's second half
     - 16
     - 128 ns
   * - the acknowledgement
     - 16
     - 128 ns
   * - total, from the lane's offer
     -
     - 928 ns

With the same 511 ns ahead of the report unit the total is then 1,439 ns, a
margin of 61 ns. Without the hold, a block taken at the end of the
acknowledgement's 100 ns in the report unit would make it 1,028 ns and the
total 1,539 ns, over the requirement.

Capacity
--------

A record place takes 16 bytes (128 ns) on the wire, and a frame adds 38 bytes
of preamble, header, FCS and gap. A frame of 64 places lasts 8,496 ns, so a
port carries at most 7.53 M record places/s. A frame closes when no record is
waiting at a record boundary, so frames grow while the load is high. A block
that finds one place left ends its frame at 63 places, which lowers the rate
by less than 0.1%.

Fan-in
~~~~~~

Three ports each send 1.488 M orders/s that fill resting orders of port 0 while
port 0 sends 1.488 M new orders/s that rest. Port 0 then carries 4.464 M fills/s
and 1.488 M acknowledgements/s, 5.952 M records/s (one every 168 ns). A frame of
``n`` records lasts ``128n + 304`` ns, and the backlog stops growing when a frame
carries at least the records that arrive during it, ``n >= (128n + 304) / 168``,
that is ``n >= 7.6``. Because a frame is extended while records wait, the
backlog grows until frames reach 8 records and then stays at a few records. The
same load fills 79% of the link at 64-record frames, so the margin is in frame
length, not in the wire rate. Acknowledgements are taken ahead of the fills at
every record boundary, so their latency is the one given above. The fills wait
in class 1 and, once that queue is full, in the lanes' report queues. This
holds while the orders are spread over the lanes. Held in one lane, the fills
need more of the lane's node engine than it has (Matching lane implementation,
Engine rate), and the acknowledgements then wait for it.

Killed session's own port
~~~~~~~~~~~~~~~~~~~~~~~~~

A kill by command leaves the port up, and its cancels are sent in class 2
behind the port's acknowledgements and fills. With the port at full order load
(1.488 M acknowledgements/s) 7.53 - 1.488 = 6.05 M record places/s are left for
class 2. A walker cancel is admitted only when its report credit is free, so
while the link limits the walk the class 2 queue is full of the session's
walker cancels, and every record picked from it leaves as a block of six.
Each place then carries three cancels, 18.1 M cancels/s, and the 65,536
cancels of a 64K-order session take 10,923 blocks (21,846 places),
21,846 / 6.05 M/s = 3.6 ms, against the requirements' 10 ms. A port without
other load carries them in 21,846 / 7.53 M/s = 2.9 ms. The link then no longer
sets the time of the kill, which is set by the walker and the lanes (see Rates
and budgets).

An acknowledgement on its way holds a block back for at most 9 cycles, which
can let the MAC's FIFO run dry and end a frame early. Once for every
acknowledgement, that is 38 bytes more each, and the walk then takes
65,536 / 6 blocks of 32 bytes in the 125 - 1.488 x 54 = 44.6 MB/s left,
7.8 ms.

The figures hold while the killed session's walker cancels follow one another
in class 2. Records of other sessions in class 2 between them (heartbeats, or
the cancels of a second walk on the same port) end blocks early, and with
another record between every two of them no pair forms and the cancels alone
take 65,536 / 6.05 M/s = 10.8 ms.
After a kill by link down or heartbeat lapse the lanes send no record of the
session from their barriers on, so its walk is not limited by the link.

Session registers
-----------------

The port answers the registers of its 16 sessions (``0x0100 + 4s`` for global
session ``s``) with ``reg_ack`` in the cycle after ``reg_valid``. TOKEN,
LIMIT_LO, LIMIT_HI and the duplicate counts are kept in distributed RAM, which
has no reset. The tables are filled with their reset values in the 17 cycles
after a reset, and a register read of an entry that the fill has not reached
returns the reset value, so every register reads as its reset value until it
is written. A register write is registered and reaches its table at the end of
the cycle after ``reg_valid``. The write that can arrive during the fill (an SPI
write frame lasts 5.6 us) is kept from being overwritten.
SESSION_STATUS also holds, in bits [31:16], the number of duplicate messages
dropped for the session since reset (saturating at 65,535).

Market data packer
------------------

The packer takes level updates from the four lanes in round-robin order and
formats each as a REC_LEVEL record (byte 2 the side, bytes 8 and 9 the
instrument, 10 and 11 the price, 12 to 15 the level total) with the link's
sequence number, which starts at 1 after a reset and advances by one per record.
It holds one update at a time and takes the next only when the MAC has room,
so updates wait in the lanes, where they stay conflated.

The lane clears a level's dirty bit when it reads the level's total, so the
packer keeps every update that it takes until it is known to be on the wire.
Each update is written to a ring of 128 updates (57 bits each, 2 EBR) and
offered to the MAC from there, in the third cycle after it is taken. Three
pointers divide the ring: updates confirmed, updates handed to the MAC, and
updates taken. The packer counts ``tx_rec_taken`` pulses of link 4 and, at each
frame sent event (``frame_event[3]`` of link 4), confirms as many updates as the
frame's records, because the events of one frame arrive in order (MAC,
Transmit). A frame holds at most 64 records, and the MAC's record register, the
packer's output register and the ring one more each, so in normal operation no
more than 67 updates are unconfirmed and the ring never fills. If it did, the
packer would take no update until a frame is confirmed.

While the MAC's clk_core half of the transmit reset is asserted (``tx_running``
low), the packer takes nothing and drops the record that it holds. When the
reset ends, it moves the send pointer back to the oldest unconfirmed update
and sends the ring from there, with new sequence numbers, before it takes an
update from a lane again. The update read from the ring before the reset is
not sent in the cycle in which the pointer moves back, so each update of the
ring leaves once, in the ring's order. Every update of a frame that was cut, or that never
reached a frame, is therefore sent after the reset, ahead of any newer update,
and the numbers that the cut frames carried are skipped. An update that was
sent in full before the reset is not sent again, because its frame's sent
event crosses under the core reset alone and has arrived before the reset ends.

Resets
------

A core reset clears every session to logged out with no kill reason, empties
the queues and the ring, and restarts sequence numbers at 1. No message, record
or request is taken while the reset is asserted. A register access in the first
cycle after the reset is answered. The report unit fills its table of next
sequence numbers in the 17 cycles after a reset and takes no record until the
fill is done. No record can be waiting then, because no message is taken until
the multiplier copy is filled.

A reset of a MAC's clk_tx domain keeps ``tx_rec_ready`` low and leaves the port
running. The report unit keeps offering its best waiting record, which the MAC
takes in the first cycle after the reset in which ``tx_rec_ready`` is high.
Records taken by the MAC before the reset and lost in its FIFO stay in the ring
and can be replayed. The market data packer sends again the updates that the
reset lost (see Market data packer).

Area
----

One port of variant B synthesized alone (``synth_ecp5 -nowidelut``) has 4,816
logic cells, counted as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4, with 2,035
TRELLIS_FF, 7 DP16KD and 3 MULT18X18D. Its 261 TRELLIS_DPR16X4 take 1,566
TRELLIS_COMB after packing. In variant B the risk unit's table of 64
multipliers is distributed RAM (16 TRELLIS_DPR16X4), so the port's block RAM
is its replay ring alone. With the hierarchy kept the units have the cells below (lane
specification, Area).

.. list-table:: One port of variant B, hierarchy kept
   :header-rows: 1

   * - Unit
     - Logic cells
     - TRELLIS_DPR16X4
   * - session unit and decoder
     - 2,245
     - 61
   * - report unit
     - 1,280
     - 95
   * - replay ring and engine
     - 597
     - 9
   * - dispatcher with its four queues
     - 492
     - 80
   * - risk check
     - 300
     - 16

The walk cancel block was measured over the whole design with the hierarchy
kept (the same count, with 6 TRELLIS_COMB for each TRELLIS_DPR16X4), at
ed9f4c9 and with the block built at 375bd10. The units grow as below in both
variants, and nextpnr packs 75,702 and 77,061 TRELLIS_COMB for variant A and
90,036 and 91,450 for variant B (``make fit-A``, ``make fit-B``).

.. list-table:: Cost of the walk cancel block, one unit
   :header-rows: 1

   * - Unit
     - Before
     - With the block
   * - report unit (95 TRELLIS_DPR16X4 in both)
     - 1,467
     - 1,720
   * - replay ring and engine
     - 617 to 618
     - 649 to 650
   * - MAC transmitter, each of five
     - 357
     - 367

Most of the report unit's growth is the path of a block's second half into
the stamp register (about 120 LUT4) and the five registers of gathered order
IDs (160 TRELLIS_FF). The replay ring stays at seven EBR, because its words
grow from 116 to the 126 bits that seven EBR hold.

Verification
------------

The unit testbench (``tests/unit/port``) drives one port (port 1) under Icarus
with models of the four lanes, the walker handshake and a MAC that holds up to
four records and takes one every 12 cycles. The MAC model keeps the transfer
after a block's first half as its second half. The testbench checks every
record against the rules above, including its sequence number, and every lane
request, and compares each replayed record with its first sending.

.. list-table:: Unit testbench cases
   :header-rows: 1

   * - Case
     - Checked
   * - login with a wrong and a right token, duplicate, gap, every reject
       reason, notional limits with 48-bit products
     - records, reject details, SESSION_STATUS, lane requests
   * - records from every lane at every phase of the admission turn
     - at most 9 cycles from the lane's offer to the MAC's handshake
   * - records of three classes held at the MAC, then released
     - class order, a record offered in every cycle while the MAC is not
       ready and taken in the first cycle in which it is
   * - replay requests, one running to the newest record, one for the newest
       record alone, one for nothing
     - replayed records equal to the originals, nothing sent for the last
   * - heartbeat interval of 3 us, lapse kill
     - heartbeat timing and number, kill time, barrier markers with reason 5
   * - lane records of a session killed with reason 5 and with reason 4
     - records sent with consecutive sequence numbers
   * - walk end and login
     - logout record, login accepted record with the next number in bytes 4 to
       7 and 12 to 15, one journal read in every lane queue in one cycle,
       summaries sent and journal end records not, completion record with
       ``walk_cancelled`` and ``walk_traded`` only after the fourth journal end
   * - logout while the journal reads are out, walk end and login again
     - barrier markers at once, walk request only after the completion record,
       completion record of the second kill after four journal ends
   * - walker cancels with the MAC stopped, two, three, eight and seven of one
       session
     - one walk cancel record, one block of three, a block of six and a walk
       cancel record, a block of six and a cancel record, each with one
       sequence number and unused block fields zero
   * - one walker cancel alone
     - sent as a cancel record within 9 cycles of the lane's offer
   * - walker cancels of two sessions, and with a fill, a client cancel and a
       logout cancel between them
     - no pair or block across another session, another kind or another
       reason
   * - a fill offered after a block's first half, with the MAC slow to take
       the second
     - the second half before the fill
   * - an acknowledgement offered a cycle before the MAC has room for a
       waiting block
     - the acknowledgement first
   * - the MAC reset after a block's first half
     - no second half sent, and the block replayed whole at the next login
   * - kill command with orders queued and a lane holding its acknowledgement
     - barrier order, walk request only after four acknowledgements, second
       kill ignored
   * - login without a completion record held
     - no journal read
   * - login with a replay and a completion record held, then the ring
       overwritten by 1100 records of another session
     - journal reads after the replay request, replay (with the walk cancel
       records and blocks as sent) then summary then completion, reject 15 ahead of the
       held remainder with the number it goes on with
   * - lane records and a second request during a replay
     - nothing sent before the replayed record, new records sent by the replay
       in order, second request ignored
   * - 1100 records of a replaying session with the MAC stopped
     - ring writes wait, then every record sent in order without reject 15
   * - link down, market data, core reset in mid-traffic
     - reason 4 kills, level update records, every port closed in reset
   * - register read in the first cycle after a reset, register write during
       the table fill
     - reset value ahead of the fill, written value kept by the fill

``tests/unit/port/planted.py`` plants one fault at a time in a copy of the RTL
and fails unless the check named for it reports it. Names of checks given on
its command line restrict it to their faults. The testbench stops after 50
failures, because a broken design can leave it waiting on every record.
