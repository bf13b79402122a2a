Protocol models
===============

Three Murphi models in ``model/murphi`` check the protocols on which the book's
integrity depends. ``ownership.m`` follows the kill barrier, the walker, the
lanes' node work and the free list as messages. ``pipeline.m`` follows one
lane cycle by cycle, from admission through the commit stages and the node
engine to the SRAM. ``link.m`` follows one session's sequence numbers and
replays over its gateway link. ``make model`` runs ``model/murphi/run.sh``,
which translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and explores the whole state space. A model passes when the
exploration ends without an error in under five minutes. Each model also
carries planted bugs, selected by its ``BUG`` constant, and the script fails
unless every one of them is reported with the expected message. Counterexample
traces are written to ``build/murphi``.

Every model clears idle fields with ``undefine``, so that a FIFO slot, a cache
entry or a node that holds nothing has one encoding and does not multiply the
states.

Ownership model
---------------

The model has two lanes, two sessions on ports 0 and 1, two walkers and four
nodes. Each lane holds one instrument with one price on each side, so every
order either rests or crosses the opposite level. Session 0 sells and session
1 buys. The book starts with node 3 (session 0, lane 0, 2 lots) and node 4
(session 1, lane 1, 1 lot) resting, and nodes 1 and 2 free. The gateways may
send two new orders and one client cancel between them. Session 0 can be
killed twice by the register, a link down or a heartbeat lapse, and can log in
once again.

A lane admits one operation at a time from its port queues (two deep), its
walker queue (one deep) and its adjustment queue, and commits it at once. The
node engine (two items) applies items in admission order against the lane's
own image of each node. An item's SRAM writes leave as one batch, and batches
are granted in order per lane but in any order between lanes, so the walker
reads a chain word only once the batch that wrote it has been granted.

A walker that takes a session sends a chain read to each lane through the
lane's walker queue. The node engine answers it with the session's chain entry
in that lane and leaves the entry empty, so from then on the rest of the chain
belongs to the walker. The walker reads the chain word of its cursor from the
SRAM, sends a walker cancel naming the node, its tag and its side, and moves
the cursor to the word's next link, one read at a time per chain. A walker
cancel never changes a chain. The engine answers it with cancelled (a resting
node, which is freed), journal (a node that has traded since the barrier) or
fault, and the walker counts the first two. Every walker request carries its
walker's number, and the answer goes to that walker.

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ownership
     - every node is on exactly one of: its price queue and its session chain,
       its session chain alone (filled), a journal, the free list, waiting for
       its writes before it is freed, or queued for its insert. After the
       chain read a node's chain place is the part of the chain that its
       walker has still to read, or the walker cancel that names it
   * - chains doubly linked
     - every session chain is doubly linked through word 0 and ends at the
       chain table's tail, and the part that a walker has still to read runs
       from its cursor to the tail of the chain entry that it was given
   * - level totals
     - the total equals the sum of its queue's quantities plus the quantities
       of queued inserts, less the quantities of queued chases, plus pending
       adjustments
   * - no orphaned node
     - no node rests or waits on a chain for a session that is logged out
   * - order
     - no fill after a node's cancel, no node freed twice, no SRAM write
       granted to a node that its lane no longer holds, no chain word read by
       the walker that differs from the node's links or disagrees with the
       chain entry's tail
   * - messages
     - a barrier acknowledgement, walk end or journal read that the session
       does not expect, and a chain entry or walker answer that the walker does
       not expect, are errors, and so is every fault answer
   * - walk end
     - no node of the session is left resting, filled or queued for its insert,
       every chain entry of the session is empty, and the walker's traded
       count equals the nodes on the session's journals
   * - deadlock
     - every state other than a quiet one (all queues empty, no session
       killing or logging in) has a successor

Lane pipeline model
-------------------

The model has one lane, one level and one session chain. Nodes 1, 2 and 3 (A,
B and C, with 1, 2 and 1 lots) rest on the level's queue in that order. A and
C belong to one session and are on the chain. B belongs to a killed session
whose chains the walker has already read, so B is on no chain here and gets no
client cancel, and one walker cancel of B can arrive in any cycle. Node 4 is
held by another lane at the start, so a new order can only take a node that
this lane has freed. Every cycle the model may offer one operation to
admission: a cancel of A or C (each once, with the original tag), a buy of 1
or 2 lots (twice) that crosses the level, or one sell of 1 lot that rests. A
cancel of a node that has been freed and taken again carries the old tag and
must be rejected. The arbiter grants one of the lane's requests in every
cycle in which one waits.

The commit stage has three cycles. Stage 1 reads the total before the write of
the same cycle, stage 2 decides, and stage 3 writes and hands the node work to
the engine. Stage 2 takes the total from the operation in stage 3 if that one
writes the level, otherwise from the operation that wrote in the previous
cycle, otherwise from its own read. A cancel writes nothing at commit, and a
walker cancel subtracts its quantity as a buy's take does. The engine's total
adjustment is admitted ahead of every other operation and decrements the hold
count at admission, and the walker cancel is admitted in a cycle that no other
operation takes.

The lane as built reads its memories earlier than the model and keeps three
results for forwarding. It selects the two older ones in stage 1 and the
newest in stage 2 (Matching lane implementation, Commit loop and forwarding),
which gives the same rule as the model's: the newest write of the level wins.
The occupied bit follows the total through the same forwarding, so the model
has no bitmap of its own.

The node engine, the node cache, the walker slot and the SRAM follow the Node
engine section of the lane. The lane has a live request queue, for the live
items' reads and writes, and a walker queue for the walker slot's reads and
the walker span's writes. In a granted cycle the SRAM executes the head of
either queue, so that every order that the arbiter and the two clock
crossings can give is covered, and returns a read in the following cycle. A
write of a word with a write waiting in the other queue, and a walker write
that finds the walker queue full, is deferred and queued once that is no
longer so. An entry is released only once its writes have been granted and
none is deferred. The cache holds up to all eight words of the four nodes.
The live item in progress issues its queue table read in the cycle after it
becomes the oldest, when the read samples the table, loads its copy in the
cycle after that, and computes from the copy. One span runs in a cycle, the live item's first, and
it computes and writes in that cycle. The walker slot gathers B's word 1 and
then its neighbours' word 1, issues while no take is unapplied and no buy is
in the commit stages, and reads B's quantity as it issues. A killed node that
a chase fills in full leaves its queue and waits for the walker, and one that
has traded goes to the journal at its walker span. An insert whose chain tail
word misses posts its update as the Posted chain tail update section of the
lane describes: the read is issued, the new link is held, and the merged word
is written when the read returns. One update can be open at a time, and a
lookup of the posted word waits for the read. Once in a run, in any cycle,
the engine may look up a hint of any word, as the engine as built does for
the items behind the one in progress (Matching lane implementation,
Engine as built). A hint reads the word into a new entry that no item names
when the word has no entry, and does nothing when it has one.

Two settings change the inputs, and each must pass as well. With
``QUARANTINE`` set, B's word 0 is uncorrectable in the SRAM, and the walker
sends a quarantine of B instead of a walker cancel. The slot gathers B's word
1 and its span marks it. Once the walk is over, B's session logs in again,
and from then on B can be cancelled by its session and filled like any other
node. A span that computes with an uncorrectable word is an error. With
``PARK`` set, the chase in progress can find its report queue full once, in
any cycle, and is parked. An insert at the head of the engine passes it, and
any other item, or an empty engine, brings it back as the item in progress.

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - stale image
     - every word that a span computes with, and every valid cache entry,
       equals the newest image written
   * - SRAM image
     - a word with no write pending in the SRAM equals the newest image
   * - queues, chains and totals
     - whenever the lane is quiet, the queue and the chain are doubly linked,
       hold the same nodes apart from the killed one, exclude every free node
       and the journal's node, and the level total equals the sum of the
       queue's quantities
   * - order
     - no fill after a node's cancel (a walker cancel counts from its commit),
       no chase past the end of the queue, no level total below zero, no read
       response for an entry that did not ask for it, no walker span while the
       live item in progress can compute, no span that uses an uncorrectable
       word
   * - deadlock
     - no more than three granted cycles in a row pass without progress while
       work is pending

The model explores 1,192,385 states in 53 s, 2,368,068 in 107 s with
``QUARANTINE`` set and 2,438,534 in 104 s with ``PARK`` set, each with two
threads. The arbiter's refusals were cut to stay under five minutes (see What
the models leave out). The ownership model still applies a walker cancel in
admission order, with a hold and a total adjustment, as the engine did before
the walker slots.

Link model
----------

The model has one session, a replay ring of two records and up to four
sequenced records. The lanes hand records of three classes to the report unit,
and the gateway sends up to two sequenced messages, may resend one, and may
ask for a replay from its expected number or from number 1. One inbound frame
can be lost, the link can go down once, and the session can be killed once by
a heartbeat lapse on a live link. After the walk the gateway logs in with its
expected number.

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - in sequence
     - once the gateway has its login accepted record, every sequenced record
       reaches it with exactly the number it expects, or with a lower number
       (a duplicate), and with the contents stamped for that number
   * - no silent gap
     - a replay never starts above the gateway's number unless an unsequenced
       reject 15 has announced where it starts
   * - ring
     - the replay ring never holds a cancel of a session killed by a link down
       or a heartbeat lapse, and a replay never reads a record that the ring
       no longer holds
   * - inbound
     - every inbound message is processed once, in sequence
   * - deadlock
     - every state other than a quiet one has a successor

Rules decided with the models
-----------------------------

The specification leaves the following open. The models check the rules as
stated here.

Lane and walker:

- The lane may apply the killing rules to a session from the commit of its
  barrier marker or from the cycle in which the marker reaches the head of the
  node engine. The ownership model passes with either (constant
  ``MARK_AT_COMMIT``). With the mark taken at commit, items admitted before the
  marker already follow the killing rules, and a client cancel among them that
  finds its node in state 2 or 3 is rejected with reason 8 and releases its
  hold.
- Word 1 state 3 marks a killing session's node that has traded since the
  barrier. Such a node stays on its price queue while it has quantity left. A
  node filled in full gets state 2 and leaves its queue. A walker cancel
  cancels and frees a node in state 1, cancels the rest of a node in state 3
  and puts it on the journal, and puts a node in state 2 on the journal. A node
  on a journal keeps state 3.
- Every cancel releases its hold. A rejected client cancel, and a walker cancel
  of a filled node, send a total adjustment of zero.
- The walker takes each chain from the lane by a chain read, admitted after
  the barrier acknowledgement and applied by the node engine in item order,
  which empties the chain entry. A walker cancel never changes a chain, so the
  walker's cancels of one chain need not reach the lane in chain order. The
  model's walker still sends them in the order its reads return, which is
  chain order with one read at a time per chain. The walk ends when every
  chain entry has been answered, every chain has been read to its tail and
  every walker cancel has been answered.
- The journal read that a login places in each port queue clears the
  session's killing mark in that lane.

Node engine:

- A cancel touches six words (the node's two, the word 1 of its two queue
  neighbours and the word 0 of its two chain neighbours), so it cannot be one
  item of at most four words. The model splits it: the cancel uses the node's
  two words and the word 1 of its queue neighbours, and is followed at the head
  of the engine by a free step, which uses the node's word 0 and the word 0 of
  its two chain neighbours. A chase step that empties a node is followed by a free step
  in the same way (or, for a killing session, by nothing), and the rest of the
  chase continues after it. An insert uses the word 1 of the queue tail and the
  word 0 of the chain tail, and writes both words of the new node whole,
  without reading them.
- Only the words whose addresses are known when an item enters the engine (the
  two words of a cancel's node) are looked up at entry. Neighbour words are
  looked up by the oldest item once it has the words that name them. A lookup
  that finds the lane's request queue full is made again by the oldest item.
- The drop rule applies when the oldest item writes whole a word that a younger
  item has asked to read (a new node's words while a stale cancel of the
  node's earlier order is queued). The entry takes the new image at once, and
  the read response is dropped.
- The lane reads a walker cancel's quantity and its instrument's take count in
  stage 1, and sends the cancel back in stage 2 if the count was not zero. A
  walker cancel behind a crossing order is squashed. The model reads both as
  the cancel issues and keeps it from issuing while a buy is in the commit
  stages. Either way the read follows every take older than the cancel, and
  no younger take can be chased before the walker span.
- The take count falls when a chase's quantity is used up, before the free
  step of a node that it emptied, because that step changes no quantity.
- A walker span that finds a changed link ends without a write, and its slot
  gathers the new neighbour while it stays committed. A zero link needs no
  word, so a node that has become the head or the tail of its queue since its
  slot gathered goes on.
- A chase that has started goes on while a walker cancel commits. With the
  take count zero at the walker cancel's read this cannot happen, and planted
  bug 7 shows what it would do.
- The queue table read of the live item samples the table in one cycle and
  loads the copy in the next. A walker span starts in neither cycle. Forwarding
  the span's head or tail write into the landing read would serve as well, but
  the hold-off needs no comparison and costs the walker at most two cycles per
  live item.
- A deferred write carries the entry's image at the time it is queued, so
  writes of one word that are deferred one after another leave as one write.
- A quarantined node is marked in word 1 only. Every item reads word 1 before
  it uses word 0, a cancel of the node is rejected, and a chase that fills it
  in full unlinks it from its queue and neither frees it nor touches its chain.

Link:

- The login accepted record and a replay's reject 15 carry a sequence number
  without consuming it, like the heartbeat. Bytes 4 to 7 of the login accepted
  record hold the next number to be stamped, and those of the reject 15 the
  number at which the replay starts.
- A replay, at login or on request, runs from the first number asked for up to
  the newest record stamped, including records stamped while it runs. Those
  records are sent only by the replay.
- While a session's replay runs, stamping of its records waits whenever the
  next one would overwrite the record that the replay sends next.
- A replay whose first number is no longer held starts at the oldest held
  record, and is preceded by a reject 15 carrying that number.
- A replay request that arrives while the session's replay runs is taken in
  sequence and otherwise ignored, because the running replay reaches the
  newest record anyway.

One rule follows from the journal rule and is not checked by a model run,
because the ownership model has no reports. A fill that a lane applies before
it has marked the session killing does not put the node on the journal, and
the session unit marks the session killing some cycles before any lane does.
The report unit must therefore stamp a killing session's fill records and keep
them in the replay ring at least until all four lanes have acknowledged the
barrier. Only the cancel records with the kill's reason are counted and
dropped from the kill on.

Counterexamples
---------------

Each planted bug is a rule of the design broken on purpose. The scenario is
the trace that the model reported for it, written as a test. Because the
verifiers run two threads, a run can report another trace and another
message for the same bug, and ``run.sh`` accepts each of the listed
consequences.

.. list-table:: Ownership model
   :header-rows: 1

   * - Bug
     - Reported
     - Scenario
   * - 1, a kill of a killing session is not ignored
     - barrier acknowledgement the session does not expect
     - session 0 has a resting order in lane 0. Raise a register kill of
       session 0 and, before the barrier is acknowledged, a second kill (link
       down of port 0). The second barrier must not be sent, and one walk must
       run.
   * - 2, a node is freed before its writes are granted
     - write granted to a node the lane does not hold
     - lane 1 holds a bid of 1 lot from session 1. Session 0 sells 1 lot in
       lane 1. The filled node must reach the free list only after the SRAM
       grants of its chase step.
   * - 3, the barrier is acknowledged before older writes are granted
     - walker read a stale chain word
     - session 0 sells 1 lot in lane 0, behind its resting order there, and is
       killed at once. Hold the lane's SRAM grants until the barrier would be
       acknowledged. The walker must read the new node's chain link.
   * - 4, a crossing order is admitted while the hold count is non-zero
     - level total negative
     - lane 1 holds a bid of 1 lot (session 1). Session 1 cancels it, and in
       the next cycle session 0 sells 1 lot in lane 1. The sell must wait for
       the cancel's adjustment and then rest.
   * - 5, login is accepted while the walk runs
     - barrier acknowledgement the session does not expect
     - kill session 0 and send its login before all four barriers are
       acknowledged. The login must be refused with reject 13.
   * - 6, a fill that empties a killing session's node frees it
     - ownership (or, on another trace, walker read a stale chain word)
     - session 0 is killed, and after the walker's chain read of lane 0,
       session 1's buy of 2 lots in lane 0 fills session 0's resting 2 lots.
       The filled node must stay on the chain that the walker took, with state
       2, until the walker's cancel puts it on the journal.
   * - 7, a rejected cancel or a walker cancel of a filled node keeps its hold
     - deadlock
     - session 1 cancels an order that a fill has already removed (reject 8).
       A later crossing order on that instrument must still be admitted.

.. list-table:: Lane pipeline model (A, B and C rest with 1, 2 and 1 lots, B's session is killed)
   :header-rows: 1

   * - Bug
     - Reported
     - Scenario
   * - 1, no forwarding in the commit stage
     - queues, chains and totals (or, on another trace, chase past the end of
       its price queue)
     - cancel A. Two cycles after its adjustment is admitted (and, as a second
       test, one cycle after), admit a buy of 1 lot. The buy must fill 1 lot of
       B and leave a total of 2.
   * - 2, a read response for a written entry is not dropped
     - stale image used
     - buy 1 lot (it fills A and frees node 1), cancel C, then a sell of 1 lot
       (it takes node 1 again) and, in the next cycle, the stale cancel of A
       with its old tag. The cancel must be rejected and node 1 must keep the
       sell's links.
   * - 3, a cancel adjusts the total at commit without the hold
     - level total negative
     - cancel C, buy 1 lot, buy 2 lots and cancel A, one cycle apart. The buys
       must wait for the adjustment of C and then fill A and B, and the cancel
       of A must be rejected.
   * - 4, an entry is released while its read is in flight
     - read response for an entry not waiting for it
     - the walker cancel of B, buys of 2 lots and 1 lot, the cancel of A
       (rejected, A is filled), then a sell of 1 lot, which posts C's chain
       word. The entry of that word must stay until its read returns.
   * - 5, a lookup of a posted chain tail word takes the read without the
       new link
     - cache holds the latest image
     - cancel C, sell 1 lot (it posts A's chain word), then cancel A while
       that read is in flight. The cancel must see the sell's node as A's next
       node on the chain.
   * - 6, the posted link is not merged into the returned word
     - SRAM image (or cache holds the latest image)
     - buy 1 lot (A leaves the chain), then a sell of 1 lot, which posts C's
       chain word. The word written back must carry the new link.
   * - 7, a walker cancel issues while a chase of its instrument is unapplied
     - fill after the node's cancel (or level total negative)
     - buy 2 lots (it fills A and 1 lot of B) and cancel C, with the walker
       cancel of B arriving while the chase runs. The walker cancel must commit
       after the chase has ended, with the 1 lot left.
   * - 8, a walker cancel takes the quantity that its slot gathered
     - level total negative
     - buy 1 lot and buy 2 lots (they fill A and then B in full), with the
       walker cancel of B arriving before the second chase reaches B. It must
       commit 0 lots.
   * - 9, a chase starts while a committed walker cancel is unapplied
     - fill after the node's cancel
     - cancel A, buy 1 lot (it fills 1 lot of B), the walker cancel of B,
       cancel C, a sell of 1 lot, and a buy of 1 lot after the walker cancel
       has committed. That buy's chase must wait for the walker span and fill
       the sell's node.
   * - 10, a walker span unlinks by the neighbours that its slot gathered
     - queues, chains and totals (or fill after the node's cancel)
     - buy 1 lot, with the walker cancel of B arriving before the chase
       removes A. B must be unlinked as the head of the queue.
   * - 11, a walker span's queue table write misses the live item's copy
     - fill after the node's cancel
     - cancel A and C, the walker cancel of B, buy 1 lot, a sell of 1 lot
       that rests behind B, and a second buy of 1 lot. When the walker span
       removes B after the second buy's chase has read its queue entry, the
       chase must fill the sell's node.
   * - 12, a walker span is taken while the live item can compute
     - live item waited for a walker cancel
     - buy 1 lot, the walker cancel of B, then cancel C. In the cycle in which
       both could start, the cancel of C goes first.
   * - 13, a walker slot does not pin the words it has gathered
     - item computed with a word that is not in the cache
     - the walker cancel of B, then cancel A. B's word 1 must stay in the
       cache until the walker span.
   * - 14, an entry is released before its last write has been granted
     - cache holds the latest image (or stale image used)
     - cancel A, then the walker cancel of B while A's cancel's write of B's
       word 1 waits on the live port. The walker slot's read of B must return
       the written word, so B's entry must stay until that write is granted.
   * - 15, a walker span starts while the live item's queue table read is in
       flight
     - queues, chains and totals (or fill after the node's cancel)
     - buy 2 lots (it fills A and 1 lot of B), cancel A (rejected), the walker
       cancel of B, cancel C, then a sell of 1 lot. When the walker span
       removes B, the last node, in the cycle after the sell's insert has
       issued its queue table read, the insert must still find the queue
       empty and must not link its node behind B.
   * - 16, the quarantine span does not mark the node (``QUARANTINE`` set)
     - queues, chains and totals (or uncorrectable word used)
     - the quarantine of B, then B's session logs in. B must be marked, or it
       stays on its queue as a resting node on no chain, and a full fill or
       a cancel of it uses its uncorrectable word 0.
   * - 17, a write goes to its own port while the word has a write waiting on
       the other
     - SRAM image
     - the walker cancel of B, then a buy of 1 lot that fills A. The walker
       span writes C's word 1 (previous node A) on the walker queue, and the
       chase, which removes A, writes it again (previous node none) before
       that write is granted. The chase's write must be deferred until the
       walker's is granted, so that the SRAM ends with C as the head.
   * - 18, a parked chase resumes with the queue table copy it had when parked
       (``PARK`` set)
     - queues, chains and totals
     - the walker cancel of B and the cancel of A, then a buy of 1 lot, a sell
       of 1 lot and the cancel of C. The buy's chase is parked, the sell's
       insert passes it and becomes the tail, and the cancel of C brings the
       chase back. The chase must read its queue entry again, so that the
       sell's node stays the tail when C leaves.
   * - 19, a cancel uses its node's word 0 before it has looked at word 1
       (``QUARANTINE`` set)
     - uncorrectable word used
     - the quarantine of B, B's session logs in, and it cancels B. The cancel
       must be rejected on B's word 1, without word 0.
   * - 20, a chase frees a quarantined node that it fills in full
       (``QUARANTINE`` set)
     - uncorrectable word used
     - a buy of 1 lot (it fills A), the quarantine of B and a buy of 2 lots,
       with B's session logging in before that buy's chase reaches B. The
       chase fills B in full, and B must leave its queue only, keep its chain
       word untouched and stay allocated.
   * - 21, a hint of a word that has an entry reads it again into that entry
     - cache holds the latest image
     - the walker cancel of B, and a hint of B's word 1 while the span's write
       of that word waits in the walker queue. The hint's read through the
       live queue is granted first, and it must not replace the entry's image
       with the older one from the SRAM.

.. list-table:: Link model
   :header-rows: 1

   * - Bug
     - Reported
     - Scenario
   * - 1, records stamped during a replay are also sent directly
     - record delivered out of order
     - two acknowledgements are queued, the first is stamped as 1 and sent, and
       the link goes down and up before the gateway receives it. After the walk
       the gateway logs in expecting 1, and the second is stamped as 2 while the
       replay of 1 runs. The gateway must receive 1 before 2.
   * - 2, a heartbeat-lapse kill's cancels are stamped
     - replay ring holds no counted cancel
     - the session is killed by a heartbeat lapse on a live link and the walk
       cancels its order. No cancel record may be stamped or sent, and the
       completion record counts it.
   * - 3, no reject 15 before a replay from a number no longer held
     - replay skipped records that are no longer held
     - two acknowledgements and a fill are stamped as 1, 2 and 3, the link
       goes down before the gateway receives any of them (3 is stamped while
       it is down), and the gateway logs in expecting 1. With a ring of two
       records, a reject 15 naming 2 must precede the replay of 2 and 3.
   * - 4, an inbound duplicate is processed
     - inbound message processed twice
     - the gateway sends message 1 and then resends it. The second must be
       dropped and counted.
   * - 5, login accepted consumes a sequence number
     - record delivered out of order
     - one acknowledgement is stamped, the link drops before it is sent, and
       the gateway logs in expecting 1. The login accepted record must not
       carry a number above the replayed records.
   * - 6, stamping goes on while the replay's next record is the oldest held
     - replay read a record the ring no longer holds
     - three records wait, record 1 is stamped and sent, and the gateway asks
       for a replay from 1 before it has received it. With a ring of two
       records, records 2 and 3 must wait until the replay has sent record 1.

What the models leave out
-------------------------

The models were cut until each runs in under five minutes. They leave out:

- more than one instrument per lane, more than one level per side (ownership)
  or one level (pipeline), sweeps over several levels, immediate-or-cancel
  remainders and nodes taken by orders that do not rest;
- four chains per session (one chain per session and lane), the chain lengths
  and the shortest-chain choice;
- the walker's cancel queues, its read limit and several reads in flight per
  lane (one read at a time per chain and a walker queue of one), and the
  walk's counts beyond the traded count;
- band moves, market data and level updates, reports and their classes in the
  ownership and pipeline models, and the report credit of walker cancels;
- the free list's own SRAM writes, its recycle FIFO and tag wrap (each
  allocation gets a new tag);
- node cache capacity and replacement (the pipeline model's cache can hold
  every word), the reservations of the live item in progress, the pins of
  owners other than the walker slot, the response queue and the cache's one
  write port;
- in the pipeline model, spans of more than one cycle (a span computes and
  writes in its cycle, so no span can be cut into by another), the two-cycle
  gap between a walker span's table write and a queue table read, and more
  than one hint in a run;
- more than one walker cancel and walker slot in the pipeline model, so the
  limit of three walker cancels issued, the order of the slots, a slot whose
  neighbour is another slot's node (which the span's link check makes safe in
  any case) and the journal's links (a traded node ends on the journal, but no journal
  tail word is written or pinned);
- refusals by the arbiter, because with the table read's second cycle and the
  walker writes in the walker queue the model with one refusal allowed in
  any two cycles explored 5.5 M states in 343 s, over the five minutes;
- a walker queue that a span finds full: the deferral of such a write is in
  the model, but no planted bug shows that it is needed;
- the classes of the two request queues at the arbiter, which the model
  replaces by letting either queue's head go first, the grant counts (the
  model sees each grant in its cycle), the sharing of the walker port by four
  lanes and the limit of one deferred write waiting on the live port;
- the walker's two requesters at the SRAM arbiter and live priority, which
  affect only delay;
- uncorrectable errors other than B's word 0 with ``QUARANTINE`` set, so
  neither an uncorrectable word 1 nor two bad words on one chain, and the
  quarantine's answer to the walker;
- the acknowledgement of a crossing order that meets a hold, because the
  model sends no reports, and the parked chase's passing by items of other
  instruments, because it has one instrument. A cancel or a chase that passed
  a parked chase would change only which node is filled, which the model's
  checks do not see, so the rule that only inserts pass is not checked by a
  planted bug;
- replay requests with a record count (a replay always runs to the newest
  record), more than one session on a port, heartbeat records and the
  heartbeat timers;
- resets of any clock domain.

The ownership model grants an item's writes together. The walker reads only
chain words, which no item changes after the session's chain read, so this
hides no behaviour that the walker can see.
