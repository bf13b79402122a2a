Rates and budgets
=================

Figures marked *assumed* are not yet shown by a simulation or a data sheet
that the design is held to. The SRAM round trip is 15 clk_core cycles (173 ns) from a read request to its data on an idle controller, as the controller's unit testbench measures it, and 16 cycles (178 ns) is used below to leave room for the node engine's own stages.

SRAM accesses per operation
---------------------------

One access is one 72-bit word read or written. A link update is a
read-modify-write of one word, two accesses, unless the node cache holds the
word. A node that is cancelled or filled in full has its word 1 written with
state 0, so that a stale cancel of it is rejected. A node whose order never
rests has both words written when it is retired, word 0 with its level and
tag, because a cancel of its order ID reads both.

.. list-table::
   :header-rows: 1

   * - Operation
     - Accesses
     - Count
   * - insert
     - write both words of the new node, read-modify-write the queue tail's
       word 1 and the chain tail's word 0, one free queue read to allocate
     - 7
   * - live cancel
     - read both words, read-modify-write both queue neighbours' word 1 and
       both chain neighbours' word 0, write word 1, one free queue write
     - 12
   * - chase step, node filled in full
     - read word 1, read-modify-write the next node's word 1, read word 0,
       read-modify-write both chain neighbours' word 0, write word 1, one
       free queue write
     - 10
   * - chase step, node filled in part
     - read-modify-write word 1
     - 2
   * - walker cancel, nodes apart
     - the walker reads word 0, the lane reads word 1, read-modify-writes both
       queue neighbours' word 1 and writes word 1, one free queue write
     - 8
   * - walker cancel, one level in queue order
     - the walker reads word 0, the lane reads the next node's word 1 (which
       is also the next cancel's own word) and writes it, writes word 1, one
       free queue write
     - 5

These counts include the write of the node's word 1, which the lane's table
of accesses per item has and which the counts of 11, 9 and 7 used here before
left out.

Walker share
------------

A port carries at most 1.488 M messages a second (one message per 84-byte
minimum frame, preamble and gap included). The SRAM gives 150 M accesses a
second at 100% and 120 M at the 80% efficiency that the specification
requires of the controller. The controller leaves one idle slot at each change
between reads and writes, because with the assumed driver timing the FPGA and
SRAM drivers would otherwise overlap by up to 1 ns. Its unit testbench measures 92.7% under a read-modify-write mix and 90.7% under random reads and writes, so the 80% figure holds for the controller alone. It is not yet shown
for the whole design under full load.

.. list-table::
   :header-rows: 1

   * - Case
     - Live load
     - Walker share
     - Walk, one level
     - Walk, nodes apart
     - Limit
   * - 64K-order session, three ports inserting
     - 3 x 1.488 M x 7 = 31.3 M/s
     - 88.7 M/s
     - 3.7 ms
     - 5.9 ms
     - 10 ms
   * - 64K-order session, three ports cancelling
     - 3 x 1.488 M x 12 = 53.6 M/s
     - 66.4 M/s
     - 4.9 ms
     - 7.9 ms
     - 10 ms
   * - 64K-order session, four ports cancelling
     - 4 x 1.488 M x 12 = 71.4 M/s
     - 48.6 M/s
     - 6.7 ms
     - **10.8 ms**
     - 10 ms
   * - lost port with 512K orders, three ports inserting
     - 31.3 M/s
     - 88.7 M/s
     - 29.6 ms
     - 47.3 ms
     - 60 ms
   * - lost port with 512K orders, three ports cancelling
     - 53.6 M/s
     - 66.4 M/s
     - 39.5 ms
     - **63.2 ms**
     - 60 ms

A walk time is the number of orders times 5 or 8 accesses over the walker
share. The requirements load the other three ports. Four ports are loaded only
when a session is killed by command on a port that stays up, and that walk is
set by its own link anyway (Report capacity). The lost port with every message
a cancel and every order of the port apart from the next misses 60 ms at 80%
efficiency. At the controller's measured 92.7% (139 M/s) the same case takes
524,288 x 8 / 85.5 M = 49.1 ms and the four-port case 7.8 ms, but that
efficiency is not shown for the whole design.

Live traffic has priority, so these figures hold only while live traffic stays
within 12 accesses a message on average. An aggressor that sweeps a book built
up earlier costs 10 accesses for each order it fills in full, and a sustained
stream of such sweeps can take the whole SRAM for as long as the book lasts.
The walk is then delayed by exactly the accesses that the sweeps use, and no
other bound is given. A walker cancel also waits in its slot while a chase of
its instrument is unapplied, so a sustained stream of crossing orders on one
instrument holds the walk of that instrument's orders, and of the lane's walker
cancels behind them, for as long as it lasts. A chase parked for report room
holds them in the same way, up to about 425 us for an aggressor that fills
3,200 orders, and once all six slots of the lane hold walker cancels of that
instrument the lane's walk waits with them.

Walker latency
--------------

The walker follows a chain one read round trip per node. With ``C`` chains
chased at once, it can issue ``C`` node reads per round trip, which is
``C / 178 ns``. A session spread over four lanes has 16 chains (90 M nodes a
second) and one held in one lane has 4 (22.5 M nodes a second).

Each lane's replacement node engine gives 17.4 M walker cancels a second in a
walk of one level in queue order and 9.5 M with nodes apart, with three ports'
cancels in that lane's share (Matching lane implementation, Engine rate).
These figures are derived, not measured. All walker-class responses, the
lanes' walker port included, leave through return buffer 2 at 90 M a second.
Each walker cancel puts there the walker's read, and the lane's 1 or 3 reads
and 2 or 3 writes, so the buffer carries 22.5 M or 12.9 M walker cancels a
second. The live buffers carry no walker traffic apart from the free list's
one write for each freed node, which they have room for.

.. list-table:: Walker cancels a second, three ports cancelling
   :header-rows: 1

   * - Orders of the walk
     - Walker chase
     - Lane engines
     - Return buffer 2
     - SRAM share (80 %)
     - Set by
   * - in one lane, one level
     - 22.5 M
     - 17.4 M
     - 22.5 M
     - 13.3 M
     - SRAM share
   * - in one lane, nodes apart
     - 22.5 M
     - 9.5 M
     - 12.9 M
     - 8.3 M
     - SRAM share
   * - over four lanes, one level each
     - 90 M
     - 69.6 M
     - 22.5 M
     - 13.3 M
     - SRAM share
   * - over four lanes, nodes apart
     - 90 M
     - 38 M
     - 12.9 M
     - 8.3 M
     - SRAM share

.. list-table:: Walk times against the limits
   :header-rows: 1

   * - Case
     - Rate
     - Time
     - Limit
   * - 64K-order session, three ports cancelling, nodes apart
     - 8.3 M/s
     - 7.9 ms
     - 10 ms
   * - 64K-order session, three ports cancelling, one level
     - 13.3 M/s
     - 4.9 ms
     - 10 ms
   * - lost port, 512K orders, three ports inserting, in one lane and nodes
       apart
     - 9.5 M/s (lane engine)
     - 55.2 ms
     - 60 ms
   * - lost port, 512K orders, three ports inserting, over four lanes
     - 11.1 M/s (SRAM share)
     - 47.3 ms
     - 60 ms
   * - lost port, 512K orders, three ports cancelling, nodes apart
     - 8.3 M/s (SRAM share)
     - **63.2 ms**
     - 60 ms

The lost port with the other three ports cancelling at line rate misses 60 ms
at the 80 % efficiency that the controller is required to reach, whatever the
engine does. It needs 69.9 M walker accesses a second beside 53.6 M live ones,
123.5 M of 150 M, so it is met at 82.3 % efficiency or more. The controller
measures 92.7 % alone under a read-modify-write mix, where the same case is
set by the lane engine for a port held in one lane (55.2 ms) and by the SRAM
share otherwise (49.1 ms). That efficiency is not shown for the whole design.

The lane engine's 9.5 M/s with nodes apart rests on a walker-port read round
trip of 20 cycles under load and a grant seen 12 cycles after a write, both
assumed. With a 24-cycle read round trip it is 8.5 M/s (61.7 ms for the lost
port held in one lane, behind three ports inserting), and with 32 cycles
6.9 M/s, which then sets the 64K-order session too (9.5 ms).

The lane's share above is a quarter of the three ports' messages. If all of
them name instruments of the walked lane, the lane's cache write port, which
takes a read response or a span write one at a time, is left 40.9 M words a
second by 4.46 M live cancels of 11 words, 6.8 M walker cancels with nodes
apart. A 64K-order session in that lane then takes 9.6 ms, and a lost port's
512K orders held in that lane 77 ms, which misses 60 ms. No change to the
engine short of a second cache write port removes this limit, and it is
recorded as not met for that load.

The engine as built (Matching lane implementation, Engine as built) takes
14.0 cycles of its own for a walker cancel of one level in queue order and
13.6 with nodes apart, measured in the lane unit testbench at commit 310ec33
with four walker cancels allowed unresolved (Engine rate). The lane lets one
walker cancel be unresolved since commit 3e17b02, because more break the
fairness limit (Fairness), and the walk then waits for each walker cancel's
issue, commit, application and total adjustment in turn, 36.7 cycles a walker
cancel in the same testbench. The short full-load runs (``make fullload
VARIANT=A FULLLOAD_SCALE=short``, 256 orders for a kill and 512 for a lost
port, the other three ports at line rate) measured these walks, from the kill
to the last bit of the logout record.

.. list-table:: Short full-load walks with the engine as built
   :header-rows: 1

   * - Run
     - ed9f4c9, four unresolved
     - 948f7b0, four unresolved
     - 310ec33, two unresolved
     - 3e17b02, one unresolved
   * - ``kill_spread``
     - 0.039 ms
     - 0.020 ms
     - 0.024 ms
     - 0.041 ms
   * - ``kill_lane``
     - 0.178 ms
     - 0.055 ms
     - 0.093 ms
     - 0.182 ms
   * - ``kill_level``
     - 0.130 ms
     - 0.048 ms
     - 0.084 ms
     - 0.141 ms
   * - ``kill_own``
     - 0.049 ms
     - 0.026 ms
     - 0.028 ms
     - 0.050 ms
   * - ``lapse``
     - 0.044 ms
     - 0.022 ms
     - 0.026 ms
     - 0.046 ms
   * - ``lost_new``
     - 0.094 ms
     - 0.046 ms
     - 0.055 ms
     - 0.093 ms
   * - ``lost_cancel``
     - 0.192 ms
     - 0.154 ms
     - 0.075 ms
     - 0.112 ms

Commit 948f7b0 has the engine without the hints of a cancel's word 0, which
310ec33 added, and the same walker cancel. With one walker cancel unresolved
the kill walks take 2 to 9 % longer than at ed9f4c9, whose full-size runs
took 11.34 ms spread over four lanes and 11.15 ms for a heartbeat lapse
(runs/2026-12-21-full-load-kill.rst), so those walks still miss 10 ms. With
two unresolved the same short walks take 0.52 to 0.65 times as long as at
ed9f4c9, which would put the spread and lapse walks near 7 ms, but that limit
breaks the fairness limit. These scalings are derived from the short runs. No
full-size run was made.

Acknowledgement path
--------------------

.. list-table::
   :header-rows: 1

   * - Step (resting order)
     - Budget
   * - FCS checked, frame released, crossing into clk_core
     - 100 ns
   * - session, decoder and risk check
     - 150 ns
   * - dispatch, lane queue and commit, four ports on one level
     - 300 ns
   * - report, packer and crossing into clk_tx
     - 150 ns
   * - the frame on the wire ended (padding, FCS, gap) and the next one
       started (preamble, header), or one record on the wire and the one
       the MAC holds
     - 544 ns
   * - the acknowledgement record itself (16 bytes)
     - 130 ns
   * - margin
     - 126 ns
   * - last bit of the order in to last bit of its acknowledgement out
     - 1.5 us

A lane offers the acknowledgement of a resting order on an idle lane 9 cycles
(100 ns) after its issue cycle (Matching lane implementation, New orders),
two cycles more than before the commit stage's record and the report queue's
read address were registered. The 300 ns step for dispatch, lane queue and
commit keeps its figure, because the commit itself still falls in the third
cycle after issue.

The architecture's 320 ns for what is on the wire ahead of an acknowledgement
left out the padding of a short frame and the next frame's header, which make
it 544 ns, so the margin is 126 ns. When the record held by the MAC is the
first half of a walk cancel block, its second half adds 128 ns on the wire.
The report unit hands a block to the MAC only while no acknowledgement is on
its way, so the report step then passes while the MAC sends the block, and
the margin becomes 148 ns (Order ports, Acknowledgement latency, derives
1,439 ns from the port's own figures). The testbench measures at most 724 ns at
the pins for a resting order with four ports at line rate spread over the
lanes (``line_rate``, variant A) and 748 ns with four ports on one level
(``r3_four_ports``).

A crossing order whose remainder rests counts as a resting order. It is
acknowledged at its first pass through the commit stage even when it meets a
client cancel's hold, and then waits in the lane's waiting queue (Matching
lane implementation, Holds), so it takes the same path. Every operation that
waits behind it is acknowledged at its first pass too, or is not a new order,
so no resting order of any port is delayed by the hold. Beyond the waiting
queue's 512 operations in one lane of variant B (64 in variant A) the
operations that would wait continue in SRAM nodes (Matching lane
implementation, Waiting queue overflow), and a barrier marker waits in the
lane's barrier list, so the port goes on and no operation waits unanswered in a
port queue for the hold, however long it lasts.

The commit stops only when the node engine stops or falls 506 items behind,
because the work queue takes 512. Four ports at line rate whose orders rest
never bring it that far behind, but when a large share of them cross in one
lane the engine applies their chases and retires more slowly than they come
(Matching lane implementation, Engine rate), the work queue fills within about
100 us, and the budget above then does not hold. This is not met
(``engine_fanin_one_lane``, ``engine_half_crossing_one_lane``).
A chase whose port's report queue is full is parked, and inserts and the
items of other instruments pass it (Matching lane implementation, Chase
waiting for report room). An aggressor that fills 3,200 one-lot orders keeps
its chase waiting about 425 us, set by its own link, and resting orders of
the other ports keep the budget above meanwhile. The budget does not hold
while an item that cannot pass is at the head of the engine: a cancel or a
crossing order on the parked chase's instrument, or any item with a record
for the full queue. From the time such an item is admitted, the lane admits
at most the 506 items that the work queue takes, and then stops until the
parked chase has sent its fills. With ports 2 and 3 sending resting orders at
line rate into that lane, that is 506 / 2.98 M = 170 us, after which their
acknowledgements wait for the chase. The acknowledgement latency is bounded
only while no such item follows a chase that waits for its port.

Fairness
--------

A walk can delay another session's message only in the ways below. Each row
gives the largest difference that the walk makes, as Delay of other sessions
in the Mass-cancel walkers section defines it.

.. list-table::
   :header-rows: 1

   * - Path
     - Largest delay
     - Reason
   * - admission
     - 0
     - walker cancels issue below the ports and send no total adjustment
   * - holds
     - 0
     - walker cancels take no hold, and a crossing order that meets a client
       cancel's hold is acknowledged at once
   * - barrier markers
     - 22 ns
     - the kill's marker takes one cycle of its session unit's lane request
       register and one issue cycle in each lane, and the port's later
       operations are admitted behind it without waiting for its
       acknowledgement. ``kill_other_session`` acknowledges another session's
       resting order of the port after 730 ns, and after 698 ns in the same
       run without the kill, a difference that includes the phase of the
       receive clock
   * - compute unit
     - 56 ns
     - one walker span of at most 5 cycles already running when a live item
       becomes ready. A live item that is ready when a span ends goes first.
   * - chase waiting for walker cancels
     - 167 ns
     - at most three walker spans, for a live item behind a chase that waits
       for the committed walker cancels of its instrument. A span never waits
       for a port, because a write that finds the walker port full is deferred.
   * - SRAM reads, any lane
     - 13 ns a read
     - one walker access already granted, and one idle slot when the read
       finds the bus in a write phase of walker writes, which ends in the
       first cycle in which the live class offers no write
   * - SRAM reads of a walked lane
     - 33 ns a read more
     - one deferred live write ahead of the read, which the walk delayed past
       its span, granted in one round-robin turn of the live requesters
       (5 clk_sram cycles)
   * - return buffers
     - 0
     - live responses return through buffers 0 and 1, which carry no walker
       response
   * - reports
     - 312 ns
     - one walker cancel record in the lane's report queue ahead (one turn of
       the report unit, 56 ns) and one walk cancel block on the wire (256 ns)

A resting order is acknowledged at commit, and so is every crossing order, so
the walk delays either by at most 312 ns. A client cancel in the walked lane
sends its first record after two dependent reads (its words, then its
neighbours'). The live item in progress and the next one look up their words
together, so the walk's terms add once for each two live items ahead of the
cancel. With the cancels of the four ports ahead of it, the walk delays it by
at most 2 x (56 + 2 x 47) + 312 = 612 ns, or 779 ns when one of them is a
chase that waits for walker cancels. A message in another lane is delayed by
at most 2 x (2 x 13) + 312 = 364 ns. The longest, 779 ns, is under the 1 us
fairness limit. The report term is that of a kill by command, whose blocks
share the port with the delayed message. The return buffer delay that the design with walker reads in
the live buffers had (213 ns a read behind 19 queued walker responses) is gone,
because the classes return apart.

The bound rests on conditions that the fairness runs must confirm:

- Every word that a live item finds cached in the run without the walk is
  cached in the run with it. The walk's slots and writes can hold 22 of the 32
  entries, so a live read can miss where it would have hit. Each such miss
  adds a round trip, 178 ns. With one, the longest delay is 957 ns, and with
  two it would exceed the limit.
- Each two live items ahead in the walked lane add the terms once more. A
  backlog of more than four items, which line rate on four ports does not
  build while the engine keeps up, adds 150 ns for every two.
- The port's report unit takes a walker cancel record only while its class 2
  queue has room. Its intake register stops every source while a class queue
  is full, and the report unit as built has no such credit, so for a kill by
  command on a loaded port the report term is not bounded yet.

The engine as built bounds none of this. It applies every item in admission
order, so a client cancel waits for the walker cancels admitted before it, and
a crossing order on its instrument waits for the cancel (Holds). Under a
cancel-heavy load the engine is busy for much of the time without a walk, and
each walker cancel it takes adds to the queue of live items. The limit on
unresolved walker cancels at issue therefore sets the delay. The short
full-load runs measured it as Delay of other sessions defines it, over all
seven runs. Only ``lost_cancel`` (the other ports at seven cancels to one new
order) came near the limit, and ``kill_own`` (a kill by command with its own
port loaded) was next.

.. list-table:: Delay of other sessions, short full-load runs
   :header-rows: 1

   * - Commit, walker cancels unresolved
     - ``lost_cancel``
     - ``kill_own``
     - Worst resting acknowledgement in ``kill_own``
   * - ed9f4c9, four
     - **6.024 us**
     - 0.144 us
     - 0.892 us
   * - 948f7b0, four
     - **4.704 us**
     - 0.240 us
     - 0.988 us
   * - 948f7b0, two
     - **1.040 us**
     - 0.224 us
     - 0.972 us
   * - 948f7b0, one
     - 0.712 us
     - 0.176 us
     - 0.924 us
   * - 310ec33, two
     - **1.128 us**
     - 0.112 us
     - 0.860 us
   * - 3e17b02, one
     - 0.552 us
     - 0.176 us
     - 0.924 us

One unresolved walker cancel is the only limit that keeps the delay within
1 us, and the lane uses it from 3e17b02. Its cost is the walk rate above: the
walker cancel stream of the lane testbench takes 36.7 cycles a cancel against
14.0 with four and 23.2 with two, and the short kill walks take as long as
before the engine was changed. A limit of four while the work queue holds
only walker cancels and one otherwise was also run at 948f7b0. It measured
1.560 us in ``lost_cancel``, and in ``kill_own`` a resting acknowledgement
after 2.060 us, because four walker cancels at a time fill the killed port's
report queue ahead of the acknowledgements (see the report term above), so it
was not kept. These are short runs of 256 and 512 orders, and the full-size
paired runs have not been made.

Report capacity
---------------

A record place is 16 bytes. A frame of 64 places takes 1,024 payload bytes and
38 bytes of preamble, header, FCS and gap, so a busy port carries 125 MB/s /
16.6 B = 7.53 M record places a second. The fan-in case, three ports filling
port 0's orders at line rate while port 0 sends new orders, needs 3 x 1.488 M
passive fills and 1.488 M acknowledgements, 5.95 M records a second, which
fits. The lanes must also apply the fills: spread over the four lanes they do,
but one lane's node engine applies about a third of that load (Matching lane
implementation, Engine rate), so with every instrument of the case in one lane
the acknowledgements wait for it and the 1.5 us target is not met. The frames grow only while records wait, so at low load a frame holds
one record and the port carries records with 84 bytes each, which is enough at
that load.

A session killed by command on a port that stays up has its cancels sent on
its own port. While the link limits the walk, the walker is held by its
records, which wait in the lanes' walker record queues, and the port's class 2
queue is full of the session's walker cancels. They then leave six to a walk
cancel block of two places (Order ports, Killed session's own port), three
cancels to a place, and a 64K-order walk takes 10,923 blocks, 21,846 places.
That is 2.9 ms on an otherwise idle port and 3.6 ms beside a full order load of
its own.

When the other three ports at line rate fill orders of the port's other
sessions, their 4.46 M passive fills a second (class 1) go ahead of the
cancels, and 7.53 - 4.46 = 3.07 M places a second are left for the walk, 9.2 M
cancels a second in blocks of six. The walk's records then take
21,846 / 3.07 M = 7.1 ms, against the 10 ms limit, a margin of 2.9 ms. Blocks
fill because a walker cancel is gathered within seven cycles of entering the
queue while the MAC takes a record every 11.5 cycles at most. If the walker
and the lanes deliver fewer than 9.2 M cancels a second, no backlog forms and
they set the time of the walk instead (Walker latency). With walk cancel
records of two, the same case took 32,768 / 3.07 M = 10.7 ms, and with none
21.3 ms. A frame ended early by a block that finds one place left lowers the
place rate by less than 0.1%. The cancels of a second walk on the same port,
or heartbeats of other sessions in class 2, end blocks early, and with another
record between every two walker cancels the walk takes 21.3 ms as before.

Variant B sweeps
----------------

A sweep over ``n`` levels takes ``n`` commit cycles, one level a cycle, and
queues one chase item a level, which the work queue takes whole, so the commit
never waits for the node engine to apply them. In
variant A, ``n`` is at most 32 (356 ns), which the acknowledgement budget of a
resting order behind it absorbs. In variant B, ``n`` is up to 128 (1.42 us),
which it does not. Variant B's design therefore keeps, beside the level totals, a total
for each group of 16 levels of an instrument and side. An aggressor that takes
a whole group inside its limit empties it in one cycle: the group total and
the group's bitmap bits are cleared, the group is marked cleared, the
group's level totals are zeroed behind the commit in idle cycles, and a level
of a cleared group reads as zero until then. The chase of such a level takes
every node on it. A sweep then costs at most 8 group cycles plus 16 level
cycles in each of the two partial groups, 40 cycles (444 ns). The group totals
are not built, so in variant B a resting order right behind a 128-level sweep
waits for the walk, and ``r22_sweep_b`` measures 2,145 ns (a known issue).

Pro-rata pass
-------------

A pro-rata allocation over a snapshot of ``N`` orders reads every order once in
its first pass and at most ``N - 1`` of them again in its second. The address
of each order is in word 1 of the order before it, so the first pass costs one
SRAM round trip an order, measured at 24 to 27 cycles (Matching lane
implementation, Engine rate). A lot that empties its order in the second pass
adds the unlink of a chase step, 47 cycles an order. A pass over 200 one-lot
orders with a fill of 100 therefore takes about 9,500 cycles (105 us), and
sends no record in its first 53 us.

The pass runs behind the commit, so it delays fill reports, and an
acknowledgement only once the work queue is full behind it. One lane completes
about 90 M / (24 N) passes a second over ``N`` orders, 94,000 a second for
``N = 40``. Aggressors that arrive faster than that against deep levels fill
the work queue and then hold the lane's commit, so the acknowledgement bound
does not hold for variant B under such a stream. An aggressor of one lot is
chased, not passed, and costs one chase step.

Link down detection
-------------------

A port is declared down within 10 us of its receive clock stopping or its
in-band status reporting the link down. The receive clock monitor drops
``rx_clock_alive`` within 2 us, and the in-band status is filtered for 1 us.
The remaining time covers the synchronizers and the kill of the port's
sessions.
