Reference model
===============

The reference model is a C++17 library in ``model/ref/`` that predicts every
record the engine sends for a given stimulus. It is written from this
specification, not from the RTL. It has three parts: the book model
(``mce::BookModel``), which holds the sessions, the four lanes' books and the
expected records, the record checker (``mce::Checker``), which compares the
design's records with the model's, and the integrity walk
(``mce::integrity_walk``), which checks the node lists in an SRAM image against
the lanes' level tables. The library needs no other library and builds with
``g++ -std=c++17 -O2``.

Driving the model
-----------------

The design may order operations of different ports in one lane as it likes, and
the walker's cancels against live traffic as well. The model takes that order
from the testbench instead of choosing one. The session unit and decoder work of
a message is done at once, when the testbench hands the message over, and the
resulting lane work is queued per port and lane (lane ``instrument mod 4``, and
all four lanes for a barrier marker). The book changes only when the
testbench reports that a lane admitted the head of one of these queues.

.. list-table:: Calls made by the testbench
   :header-rows: 1

   * - Call
     - When
   * - ``message(port, bytes)``
     - a 32-byte message is taken by the port, in each port's arrival order
   * - ``lane_admitted(lane, port)``
     - the lane admits an operation from the port's queue (``trace_admit_valid``,
       ``trace_admit_port``), barrier markers and journal reads included
   * - ``walker_admitted(lane, order_id)``
     - the lane admits a walker cancel (``wc_valid`` and ``wc_ready``), with
       ``{node, tag}``
   * - ``walk_done(session, cancelled, traded)``
     - the walker reports the end of a session's walk
   * - ``reg_write(address, data)``
     - a register write reaches the core
   * - ``kill(session, reason)``
     - a kill by command (3) or heartbeat lapse (5) is raised
   * - ``port_down(port)``
     - an order port is declared down
   * - ``core_reset()``
     - the core reset is asserted
   * - ``Checker::record(port, bytes)``
     - a record of an order port is sent, in transfer order
   * - ``Checker::market_data(bytes)``
     - a record is sent on link 4
   * - ``Checker::finish()``
     - the design is idle at the end of a test

Register writes are applied when they are called. A write to BAND_FLOOR or
ENABLE must therefore not race with orders of the same instrument, and a band
move must not be refused in the design for a pending level update (status 2),
which the model cannot see. A write to RESET with bit 0 or 1 set resets the
model as ``core_reset()`` does, and the checker follows.

The model can also be asked for a level's total and queue, a band floor and its
status, a session's state, expected sequence number, duplicate count and the
counts of a walk in progress.

A message taken before a kill is handled before it, as the session unit does.
The testbench must call ``lane_admitted`` and ``walker_admitted`` for a cycle
before it passes the records of that cycle to the checker, so that the model
has produced every record the design can have sent.

Book rules
----------

A new order that passes the decoder is queued for its lane. At admission it is
checked in this order: instrument enabled (reject 4), price inside the band
(reject 5), a node free (reject 11), and, for an order that is not immediate or
cancel, its full quantity fitting the total of its own level (reject 17). A
rejected order has no other effect. Every accepted order is acknowledged before
its fills, including one that trades in full and an immediate-or-cancel order
that does not trade.

The order then takes opposite levels from the best price inwards while its
remaining quantity is non-zero and the level price is inside its limit. On each
level the fill is the smaller of the remaining quantity and the level total,
and the level's orders share it by the variant's rule. Every passive order
that receives a fill gets a fill record (byte 2 zero) at the level price, and
the aggressor gets one of the same quantity and price (byte 2 bit 0 set). A
remainder rests at the tail of its level, or is cancelled with reason 2 for an
immediate-or-cancel order.

Variant A fills the level's orders in queue order. Variant B fills every order
in full when the level's fill equals its total. Otherwise, with fill ``Q`` and
total ``T``, order ``i`` of remaining quantity ``q_i`` first receives
``floor(Q * q_i / T)``, and the ``R`` lots left over go one each to the first
``R`` orders in queue order. No order can be filled beyond its quantity, since
every first share is below ``q_i`` and ``R`` is below the number of orders.
Each pass gives its own fill records, first pass first. For example, a buy of 5
against 3, 3 and 4 gives 1, 1 and 2, then 1 more to the first order, and a buy
of 3 against 1, 1, 1 and 7 gives 2 to the last order and then 1 to the first.

A cancel is resolved through the order ID binding (see Order IDs). It is
rejected with reason 8 when the node is 0, when the ID names no resting order,
or when the order is filled and waits for the walker, and with reason 9 when
the order belongs to another session or instrument. Otherwise the order leaves
its level and a cancel record with reason 1 carries its remaining quantity.
Both rejects carry the order ID in the detail field.

A band move is made when no level that leaves the band holds an order on
either side, and refused otherwise (status 1). Levels are kept by index, so an
order keeps its price across a move.

Sessions and kills
------------------

The session rules are those of the Order ports section. A kill is ignored for a
session that is not logged in. A kill marks the session killing and queues a
barrier marker behind its port's queued work in every lane. When a lane admits
the marker, the session's orders in that lane become walk candidates, and a
fill against one of them from then on marks it as traded after the barrier. An
order of a killing session that is filled in full stays bound to its ID until
the walker retires it.

A walker cancel of a resting order removes it from its level and gives a cancel
record with the kill's reason. A walker cancel of an order that traded after
the barrier also puts it on the session's journal, which gives an execution
summary with the remaining quantity at the walk (zero for an order filled in
full) at the next login. That login queues a journal read behind its other
work in each of its port's four lane queues, and each read gives the summaries
of the lane's journal orders when its lane admits it. The completion record is
expected once the fourth has been admitted. It carries the kill's reason, the
number of walker cancels of resting orders and the number of journal orders.
A login with no completion record to deliver queues no journal read. ``walk_done`` is checked against both counts and against every
order of the session having been walked. The logout record of a kill is sent
when the walk ends.

A kill with reason 4 or 5 silences the session lane by lane. Records that a
lane makes for the session before it admits the session's barrier are expected
as usual, because they are sequenced and can be replayed. From the barrier on,
until the session's next login, that lane's records for the session are not
expected: its fills reach the journal and its walker cancels are counted.
Records of the session unit are always expected.

Order IDs
---------

The design chooses node and tag. The model names its orders by its own order
numbers and binds each to the design's order ID when the checker matches the
order's acknowledgement. At that point the checker refuses an ID that another
order still resting (or filled and waiting for the walker) holds, and an ID of
node 0 for an order that rests. Fills, cancels and summaries are compared
through the binding, and a cancel message's ID is resolved through it when its
lane admits it. The testbench must therefore name only IDs that it has
received in acknowledgements, or IDs meant to be unknown.

The checker binds an acknowledgement to the oldest expected acknowledgement of
the session with the same client reference, so client references should be
unique within a session's pending orders. When a link-down kill has dropped an
acknowledgement, a walker cancel binds the order if it is the only unbound
candidate of a walking session in the lane. This happens when the
acknowledgement is still on its way to the gateway as the walker reaches the
order, and the acknowledgement is then matched to the bound order ID.

The tag's two low bits must name the lane of the order's instrument, and the
checker refuses an acknowledgement whose order ID does not. A cancel whose
order ID names another lane is rejected with reason 9 before the node is
looked up, and one with node 0 with reason 8.

Record checker
--------------

The checker follows each session's records in sequence number order and checks
the following.

* Sequence numbers start at 1 and advance by one per record. A heartbeat
  carries the next number without consuming it and has a zero body.
* The login accepted record carries the next sequence number without
  consuming it, both in bytes 4 to 7 and as the next outbound number in bytes
  12 to 15, and the login's sequence number plus one as the next inbound
  number.
* A record with a lower number is a replay. It must continue an open replay
  window and equal the record first sent with that number. A login opens a
  window from its next outbound number, a replay request from its first number
  (a count of 0 opens none), and a window runs up to the newest record. A
  request that arrives while a window is open is ignored, as the design
  ignores it.
* A reject 15 with a zero client reference whose number lies inside an open
  window marks where the replay starts, and consumes no number.
* While a window is open, a new record (one with the next number) fails,
  because records stamped during a replay are sent only by the replay, after
  the older ones. Once the replay has reached the newest record, the next new
  record closes the window.
* Every other record matches one expected record of its session in every
  field, order IDs through the binding. The session's records may otherwise
  come in any order.
* The acknowledgement of an order comes before its fills and cancel, its fills
  come in the model's order, and nothing follows its last fill or its cancel.
  Execution summaries are exempt from the last rule.
* A walk cancel record (0x8A) must carry reason 3 or 7. It stands for two
  cancel records of walker cancels of its session, the order in bytes 8 to 11
  first and the one in bytes 12 to 15 second. Each must match an expected
  walker cancel of that order with the record's reason, under the rules above,
  and its quantity is not compared. A walk cancel record that names an order
  with no walker cancel expected (one not walked, or cancelled by its client)
  fails.
* A walk cancel block (0x8B, 32 bytes) must carry reason 3 or 7 and three to
  six order IDs in its six fields from bytes 8 to 31, filled from the first,
  with every field after the first zero field zero. It stands for the walker
  cancels of its orders in field order, each checked as for a walk cancel
  record. A block with fewer than three order IDs or with an order ID after a
  zero field fails. A replayed block must equal the original in all 32
  bytes.
* A completion record fails while an execution summary that the model
  expected before it has not arrived.
* ``finish()`` reports every expected record that has not arrived, and every
  stimulus that the model could not apply.

Market data records must carry sequence numbers from 1 without a gap, a zero
byte 1 and a side in byte 2. At ``finish()`` the last update seen for every
level whose total changed must equal the model's final total, and no update
may name a level that never changed.

The first mismatch is reported with the design's record and the session's
pending expected records.

Integrity walk
--------------

The walk reads both words of every node from 1 up to a limit (normally the bump
pointer), decodes the check bits, and follows every list.

.. list-table:: Inputs
   :header-rows: 1

   * - Input
     - Content
   * - ``read``
     - the 72-bit word at a 21-bit SRAM address
   * - ``lanes[k].commit_total``
     - lane ``k``'s 4096 level totals
   * - ``lanes[k].queue_entry``
     - lane ``k``'s 4096 queue entries, head in [39:20] and tail in [19:0]
   * - ``node_limit``
     - nodes at or above it are never read
   * - ``quarantined``
     - nodes allowed an uncorrectable word
   * - ``chains``
     - the session chain tables (head, tail, length), when given

.. list-table:: Checks
   :header-rows: 1

   * - Fault kind
     - Raised when
   * - ecc
     - a word is uncorrectable and its node is not quarantined
   * - ecc-corrected
     - a word has a single-bit error
   * - queue
     - a level's head and tail disagree on emptiness, a backward link does not
       name the node before, a node's level address differs from its level, a
       node's tag names another lane, a node has zero quantity, a node is
       reached twice, or the walk does not end at the tail
   * - total
     - a level total differs from the sum of its nodes' quantities
   * - state
     - a node on a price queue is neither resting nor traded since its
       session's barrier (state 3), a node on a session chain is not resting or
       filled, or a node on a journal is not in the journal state
   * - chain
     - a backward link does not name the node before, a node's session differs
       from the chain head's, a chain spans lanes, a session has more than four
       chains in a lane, or the chain table differs from the chains found
   * - journal
     - a journal's backward link or session is wrong
   * - orphan
     - a resting node is on no queue or no chain, a filled node on no chain, or
       a journal node on no journal

Chains and journals are found from their heads, the nodes whose backward link
is zero. ``compare_book`` also compares every level with the model: the commit
total with the model's total, and the queue, node by node, with the model's
orders in queue order (order ID through the binding, remaining quantity and
session).

Options
-------

Where the specification leaves a choice to the design, the model follows an
option. The defaults are the choices that the Order ports section and the lane's
node engine make.

.. list-table:: Options
   :header-rows: 1

   * - Option
     - Default
     - Effect when set
   * - ``aggressor_fill_per_level``
     - off
     - one aggressor fill per level instead of one per passive fill
   * - ``prorata_split_passes``
     - on
     - separate fill records for the two pro-rata passes
   * - ``barrier_traced``
     - on
     - barrier markers are admitted by ``lane_admitted``; when off, a marker
       takes effect as soon as it reaches the head of its queue
   * - ``port_down_kills_logged_out``
     - off
     - a link down also kills sessions that are logged out
   * - ``logout_record_on_kill``
     - on
     - a kill of a logged-in session gives a logout record with its reason
   * - ``logout_record_at_walk_end``
     - on
     - that record is sent when the walk ends rather than at the kill
   * - ``drop_records_while_link_killed``
     - on
     - lane records of a session killed with reason 4 or 5 are dropped from
       each lane's barrier until the session's next login
   * - ``logout_kills``
     - on
     - a logout message kills the session with reason 7
   * - ``journal_read_via_port_queue``
     - on
     - a login with a completion record to deliver queues a journal read to
       each lane, which ``lane_admitted`` takes, and the completion record
       follows the fourth; when off, the summaries and the completion record
       are given at the login
   * - ``tag_names_lane``
     - on
     - the tag's two low bits name the allocating lane, checked at every
       acknowledgement and cancel
   * - ``node_capacity``
     - 1,048,575
     - nodes that may be held at once

Limits of the model
-------------------

The model does not keep time, so heartbeat records are checked only for their
sequence number, and heartbeat lapses are taken from the testbench. It cannot
see which records the replay ring still holds, so a replay is checked against
the design's own earlier records and a reject 15 is accepted in any open
window. It frees a node when its order ends, earlier than the design, so book
full (reject 11) is exact only when the testbench leaves nodes to spare. It
does not model ECC errors, quarantine or walker faults. It does not model the
4096-cycle table clear after a core reset either, which only delays the lanes'
first admissions. The testbench checks that delay.

Unit tests
----------

The unit tests build and run with these commands from the repository root.

.. code-block:: sh

   mkdir -p build/refmodel
   g++ -std=c++17 -O2 -Wall -Wextra -Imodel/ref model/ref/mce_model.cpp model/ref/mce_checker.cpp \
       model/ref/mce_integrity.cpp model/ref/test_model.cpp -o build/refmodel/test_model
   g++ -std=c++17 -O2 -Wall -Wextra -Imodel/ref model/ref/mce_model.cpp model/ref/mce_checker.cpp \
       model/ref/mce_integrity.cpp model/ref/test_integrity.cpp -o build/refmodel/test_integrity
   build/refmodel/test_model && build/refmodel/test_integrity

Each program prints one line per case and ends with ``N passed, N failed``, and
exits non-zero on a failure. ``test_model`` holds hand-worked cases: a sweep
over three levels with an immediate-or-cancel remainder, a sweep stopped by the
limit, a cancel after a partial fill (levels X 100 and Y 100, buy 60, cancel X,
buy 140, so the cancel carries 40 and the buy gets 100 and rests 40), the
pro-rata cases above, every decoder and lane reject, book and level full, a
sequence gap and duplicates, band moves, kills by command and by link down with
their summaries and completion records (a link-down kill with one fill before
and one after a lane's barrier, and an acknowledgement that arrives after the
walker took its order), replay at login and on request with an unconsumed
reject 15, a cancel naming another lane's tag, core reset, walker cancels
carried two to a walk cancel record and three to six to a walk cancel block
and replayed as sent, a completion record
that waits for the fourth journal read, and the checker's answer to a swapped
field, an out-of-order fill, a wrong order ID, a record after an order's
cancel, a fill before its acknowledgement, a sequence gap, a missing record, a
stale level total, a reused live order ID, a replayed record that differs from
the original, a new record ahead of the rest of a replay, a walk cancel record
naming an order that was not walked (one resting, one cancelled by its client),
a walk cancel block with two order IDs, with a zero field between order IDs,
naming an order that was not walked and replayed with one order ID changed,
and a completion record ahead of a summary. It also corrects every single-bit
error and detects every double-bit error of one word. Four runs of 20,000
random messages on five sessions (both variants, two of them with a kill, a
walk in random order against live fills and a login) drive a second model that
stands in for the design, swap records of different orders at random as the
report unit may (never moving a completion record), join runs of neighbouring
walker cancels into walk cancel records and blocks at random, and must pass
the checker. They
show that the checker accepts every legal order and that the model stays
consistent, not that its rules are right, which the hand-worked cases show.
``test_integrity`` builds small SRAM images and breaks them one way at a time,
including a tag that names another lane.

``model/ref/mutants.sh`` plants one bug at a time in a copy of the library and
expects the unit tests to fail. It exits non-zero if any bug is missed or any
planted change no longer applies.

.. list-table:: Planted bugs
   :header-rows: 1

   * - Bug
     - Caught by
   * - cancel carries the original quantity
     - cancel after a partial fill
   * - pro-rata remainder given from the back of the queue
     - pro-rata shares and remainders
   * - fills at the aggressor's limit price
     - price-time sweep
   * - gap reject carries the expected number plus one
     - sequence gap and duplicate
   * - band move made over a non-empty level
     - band moves
   * - immediate-or-cancel remainder rests
     - price-time sweep
   * - fill after a barrier not marked as traded
     - kill, walk and login summary
   * - checker ignores the order of an order's fills
     - checker catches an out-of-order fill
   * - checker ignores bytes 12 to 15
     - checker catches a swapped field
   * - walk ignores level totals
     - broken next link on a queue
   * - walk ignores backward queue links
     - broken previous link on a queue
   * - walk ignores backward chain links
     - broken chain link
   * - a link-down kill silences the session from the kill, not from each
       lane's barrier
     - link down counts cancels
   * - a cancel naming another lane's tag is not rejected with reason 9
     - lane rejects
   * - checker expects the login accepted record to consume its number
     - every case that logs in
   * - walk ignores a tag of another lane
     - tag of another lane
   * - completion record expected at the login instead of after the journal
       reads
     - completion record after the four journal reads
   * - checker lets a completion record pass a summary
     - checker catches a completion record ahead of a summary
   * - checker reads only the first order of a walk cancel record
     - walk cancel records
   * - checker takes any cancel for an order of a walk cancel record
     - checker catches a walk cancel record naming an order that was not
       walked
   * - checker leaves the last order of a walk cancel block unchecked
     - walk cancel blocks
   * - checker takes an order ID after a zero field of a block
     - checker catches a bad walk cancel block
   * - record decoding drops bytes 16 to 31 of a block
     - walk cancel blocks
