Rates and budgets
=================

Figures marked *assumed* are not yet shown by a simulation or a data sheet
that the design is held to. The SRAM round trip is 15 clk_core cycles (173 ns) from a read request to its data on an idle controller, as the controller's unit testbench measures it, and 16 cycles (178 ns) is used below to leave room for the node engine's own stages.

SRAM accesses per operation
---------------------------

One access is one 72-bit word read or written. A link update is a
read-modify-write of one word, two accesses, unless the node cache holds the
word.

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
       both chain neighbours' word 0, one free queue write
     - 11
   * - chase step, node filled in full
     - read word 1, read-modify-write the next node's word 1, read word 0,
       read-modify-write both chain neighbours' word 0, one free queue write
     - 9
   * - chase step, node filled in part
     - read-modify-write word 1
     - 2
   * - walker cancel
     - the walker reads word 0; the lane reads word 1, read-modify-writes
       both queue neighbours' word 1 and writes the free queue
     - 7

The node cache removes the reads of words that an older item has just
written. Cancels of neighbouring nodes on one level in a row, as a walk of a
session on one level makes them, share a neighbour word each, so a walker
cancel there costs 5 accesses.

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
     - Walk time
     - Limit
   * - 64K-order session, four ports inserting
     - 4 x 1.488 M x 7 = 41.7 M/s
     - 78.3 M/s
     - 65,536 x 7 / 78.3 M = 5.9 ms
     - 10 ms
   * - 64K-order session, four ports cancelling
     - 4 x 1.488 M x 11 = 65.5 M/s
     - 54.5 M/s
     - 65,536 x 7 / 54.5 M = 8.4 ms
     - 10 ms
   * - lost port with 512K orders, three ports inserting
     - 3 x 1.488 M x 7 = 31.3 M/s
     - 88.7 M/s
     - 524,288 x 7 / 88.7 M = 41.4 ms
     - 60 ms
   * - lost port with 512K orders, three ports cancelling
     - 3 x 1.488 M x 11 = 49.1 M/s
     - 70.9 M/s
     - 524,288 x 7 / 70.9 M = 51.8 ms
     - 60 ms

At the requirements' 70% (105 M/s) the cancelling cases take 11.6 ms and
65.7 ms and miss both limits, which is why the specification requires 80%.

Live traffic has priority, so these figures hold only while live traffic stays
within 11 accesses a message on average. An aggressor that sweeps a book built
up earlier costs 9 accesses for each order it fills in full, and a sustained
stream of such sweeps can take the whole SRAM for as long as the book lasts.
The walk is then delayed by exactly the accesses that the sweeps use, and no
other bound is given.

Walker latency
--------------

The walker follows a chain one read round trip per node. With ``C`` chains
chased at once, it can issue ``C`` node reads per round trip, which is
``C / 178 ns``. A session spread over four lanes has 16 chains (90 M nodes a
second) and one held in one lane has 4 (22.5 M nodes a second), both above the
7.8 M walker cancels a second that the access share allows in the worst case
above. The lane admits at most four unresolved walker cancels at once, and a
walker cancel is resolved after one round trip and a few cycles of the node
engine (about 20 cycles), which would give 4 / 222 ns = 18 M walker cancels a
second per lane. The node engine as built takes 38.2 cycles per walker cancel
(Matching lane implementation, Engine rate), or 2.36 M a second per lane. A
session held in one lane is therefore bound by its engine and takes about
27.8 ms for 64K orders, against 10 ms. Spread over four lanes the engines
give 9.4 M a second, and the access share is the bound.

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
it 544 ns, so the margin is 126 ns. The testbench measures at most 724 ns at
the pins for a resting order with four ports at line rate spread over the
lanes (``line_rate``, variant A) and 748 ns with four ports on one level
(``r3_four_ports``).

An order that would cross an instrument with an unresolved cancel waits for
that cancel (see Holds). The wait is the node engine's backlog ahead of the
cancel plus one round trip. With at most four walker cancels and the live
cancels of four ports ahead of it, this is about 8 items, 28 cycles with
overlapped reads, or 311 ns, which the 126 ns margin does not cover. A
crossing order behind a cancel can therefore miss 1.5 us; the requirement
names resting orders, which never wait on a hold. The node engine as built
takes about 40 cycles per cancel (41.9 for a client cancel, 38.2 for a walker
cancel), so the same wait is 8 x 40 = 320 cycles, about 3.6 us. The testbench
measures the path at the pins.

Fairness
--------

A mass cancel can delay another session's operation only through the walker
cancel being admitted in that cycle (11 ns), a hold on the same instrument
(311 ns, above), one walker access already granted at the SRAM (7 ns), and one
cancel record on the wire ahead of an acknowledgement on a shared port
(128 ns). The sum, 457 ns, is under the 1 us fairness limit for an 8-item
backlog of 28 cycles. With the node engine as built, the hold alone can last
about 3.6 us, so the fairness limit is not met for a crossing order on an
instrument that the walk is cancelling.

Report capacity
---------------

A record is 16 bytes. A frame of 64 records takes 1,024 payload bytes and 38
bytes of preamble, header, FCS and gap, so a busy port carries 125 MB/s /
16.6 B = 7.53 M records a second. The fan-in case, three ports filling port
0's orders at line rate while port 0 sends new orders, needs 3 x 1.488 M
passive fills and 1.488 M acknowledgements, 5.95 M records a second, which
fits. The frames grow only while records wait, so at low load a frame holds
one record and the port carries records with 84 bytes each, which is enough at
that load.

A session killed by command on a port that stays up has its cancels sent on
its own port. At the 7.8 M cancels a second of the worst access share the port
cannot keep up (7.53 M records a second, less its acknowledgements), so the
walker is held by report credit. Its cancels then wait in the cancel class and
leave two to a walk cancel record, and a 64K-order walk takes 32,768 / 7.53 M
= 4.4 ms, or 5.4 ms beside a full order load (Order ports, Killed session's
own port), inside the 10 ms limit.

Variant B sweeps
----------------

A sweep over ``n`` levels takes ``n`` commit cycles, one level a cycle. In
variant A, ``n`` is at most 32 (356 ns), which the acknowledgement budget of a
resting order behind it absorbs. In variant B, ``n`` is up to 128 (1.42 us),
which it does not. Variant B therefore keeps, beside the level totals, a total
for each group of 16 levels of an instrument and side. An aggressor that takes
a whole group inside its limit empties it in one cycle: the group total and
the group's bitmap bits are cleared, the group is marked cleared, the
group's level totals are zeroed behind the commit in idle cycles, and a level
of a cleared group reads as zero until then. The chase of such a level takes
every node on it. A sweep then costs at most 8 group cycles plus 16 level
cycles in each of the two partial groups, 40 cycles (444 ns).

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
