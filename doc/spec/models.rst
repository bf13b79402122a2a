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

The model has one lane, one level and one session chain. Nodes 1, 2 and 3
(A, B and C, with 1, 2 and 1 lots) rest on the level's queue and on the chain
in that order. Node 4 is held by another lane at the start, so a new order can
only take a node that this lane has freed. Every cycle the model may offer one
operation to admission: a cancel of A, B or C (each once, with the original
tag), a buy of 1 or 2 lots (twice) that crosses the level, or one sell of 1 lot
that rests. A cancel of a node that has been freed and taken again carries the
old tag and must be rejected. The arbiter may refuse the lane's SRAM request in
any cycle, but never in two cycles running.

The commit stage has three cycles. Stage 1 reads the total before the write of
the same cycle, stage 2 decides, and stage 3 writes and hands the node work to
the engine. Stage 2 takes the total from the operation in stage 3 if that one
writes the level, otherwise from the operation that wrote in the previous
cycle, otherwise from its own read. A cancel writes nothing at commit. The
engine's total adjustment is admitted ahead of every other operation and
decrements the hold count at admission.

The lane as built reads its memories earlier than the model and keeps three
results for forwarding. It selects the two older ones in stage 1 and the
newest in stage 2 (Matching lane implementation, Commit loop and forwarding),
which gives the same rule as the model's: the newest write of the level wins.
The occupied bit follows the total through the same forwarding, so the model
has no bitmap of its own.

The node engine, the node cache and the SRAM follow the specification's Node
engine section. The SRAM executes the lane's requests in issue order, one in a
granted cycle, and returns a read in the following cycle. The cache holds up to
all eight words of the four nodes. An insert whose chain tail word misses posts
its update as the Posted chain tail update section of the lane describes: the
read is issued, the new link is held, and the merged word is written when the
read returns. One update can be open at a time, and a lookup of the posted word
waits for the read.

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - stale image
     - every word that the oldest item computes with, and every valid cache
       entry, equals the newest image written
   * - SRAM image
     - a word with no write pending in the SRAM equals the newest image
   * - queues, chains and totals
     - whenever the lane is quiet, the queue and the chain are doubly linked,
       hold the same nodes, exclude every free node, and the level total equals
       the sum of the queue's quantities
   * - order
     - no fill after a node's cancel, no chase past the end of the queue, no
       level total below zero, no read response for an entry that did not ask
       for it
   * - deadlock
     - no more than three granted cycles in a row pass without progress while
       work is pending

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

.. list-table:: Lane pipeline model (A, B and C rest with 1, 2 and 1 lots)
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
     - buy 1, buy 2, cancel A, cancel B, cancel C in the cycles that the model
       allows, then a sell of 1 lot (it takes node 1 again) and, in the next
       cycle, the stale cancel of A with its old tag. The cancel must be
       rejected and node 1 must keep the sell's links.
   * - 3, a cancel adjusts the total at commit without the hold
     - level total negative
     - cancel A, buy 2 lots, cancel B, one cycle apart. The buy must wait for
       the adjustment of A and then fill B, and the cancel of B must cancel
       nothing more than is left.
   * - 4, an entry is released while its read is in flight
     - stale image used
     - cancel A, B and C, sell 1 lot (node 1 again), the stale cancel of A in
       the next cycle, then a buy of 1 lot. The buy must fill the new node 1.
   * - 5, a lookup of a posted chain tail word takes the read without the
       new link
     - cache holds the latest image
     - cancel A and C, sell 1 lot (it posts B's chain word), then cancel B while
       that read is in flight. The cancel must see the sell's node as B's next
       node.
   * - 6, the posted link is not merged into the returned word
     - SRAM image
     - as for bug 5. The word written back must carry the new link.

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
  every word), and the reservation for the oldest item;
- the walker's two requesters at the SRAM arbiter and live priority, which
  affect only delay;
- uncorrectable ECC errors and quarantine;
- replay requests with a record count (a replay always runs to the newest
  record), more than one session on a port, heartbeat records and the
  heartbeat timers;
- resets of any clock domain.

The ownership model grants an item's writes together. The walker reads only
chain words, which no item changes after the session's chain read, so this
hides no behaviour that the walker can see.
