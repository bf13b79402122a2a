=========
Test plan
=========

Every test is self-checking. The top-level testbench drives mce_top at its
pins, sends every inbound message and every outbound record through the
reference model and its checker, and runs the integrity walk over the SRAM
model and the lanes' level tables at the end of every case. Unit testbenches
check one unit against its own models. The protocol models check the
ownership protocol, the lane pipeline and the link sequence rules exhaustively
at small sizes.

.. list-table:: Levels of test
   :header-rows: 1

   * - Level
     - Where
     - Run by
   * - protocol models
     - model/murphi
     - ``make model`` (outside CI)
   * - reference model self-test
     - model/ref
     - ``make refmodel``
   * - unit testbenches
     - tests/unit/<unit>
     - ``make unit``
   * - top-level cases
     - tests/cases
     - ``make tb-A``, ``make tb-B``
   * - pin plan
     - constraints/mce.lpf against the device database
     - ``make pins``
   * - planted faults
     - tests/mutants.tsv
     - ``make mutants``
   * - planted faults of the lane and port unit testbenches
     - tests/unit/lane/plant.sh, tests/unit/port/planted.py
     - by hand (outside CI, about 20 minutes for the lane)
   * - full-load runs of the walkers
     - tb/fullload.py, build/fullload_A
     - ``make fullload VARIANT=A`` (outside CI)
   * - full-size runs
     - place and route, full-load simulation
     - ``make release`` (outside CI)

Cases that the plan requires
============================

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Row
     - Case
     - Check
   * - R1
     - every case
     - integrity walk: node bit map, links, totals
   * - R2
     - back-to-back cancels and fills of session chain neighbours and price
       queue neighbours in one lane
     - integrity walk and checker
   * - R3
     - four ports inserting on one level at once
     - every acknowledgement within 1.5 us at the pins
   * - R3
     - a 64K-order session killed at full load, spread over the lanes, in
       one lane and on one level (``kill_spread``, ``kill_lane``,
       ``kill_level``); a lost port's 512K orders (``lost_new``)
     - walk within 10 ms and 60 ms (full-load runs)
   * - R4
     - a resting order joins a level while a 50-order sweep (variant A) or a
       200-order pro-rata pass (variant B) runs on it
     - acknowledgement within 1.5 us
   * - R4
     - variant B: a client cancel admitted before a pro-rata aggressor and
       two admitted behind it, while its pass runs
     - the aggressor's shares exact, each cancel carries what the pass left
   * - R4
     - variant B: a kill whose walker cancels reach nodes of a pro-rata
       pass's snapshot
     - fills and cancels of the snapshot's nodes as the model orders them,
       execution summaries at login
   * - R5
     - lost port with fills during the walk, then login (``r5_lost_port``)
     - replay, an execution summary per journal node and the completion
       record, all checked by the model
   * - R6
     - three ports filling port 0's orders at line rate
     - every acknowledgement within 1.5 us, no record lost
   * - R6
     - kill by command of a session whose port stays up, with every port at
       full load (``kill_own``)
     - walk within 10 ms, no record lost (full-load runs)
   * - R7
     - band move with resting orders; move refused because a leaving level is
       not empty
     - band status, prices of later fills
   * - R7
     - BAND_FLOOR written again while a band move of the same or of another
       instrument runs, 0 to 24 cycles after the first write
     - no write lost and the last write wins, read back from BAND_FLOOR and
       BAND_STATUS
   * - R8
     - kill of a session that cancels three of every four inserts
       (``r8_uneven_chains``)
     - walk within 100 us for 48 orders left, each cancelled
   * - R9
     - receive clock stops, port goes down, clock returns, port comes up
     - down within 10 us, up again
   * - R10
     - kill raised by register, link down and heartbeat lapse within about
       3 us (``r10_three_kills``)
     - one walk, FREE_COUNT after it (no double free)
   * - R11
     - reset of each clock domain alone in mid-traffic, then an access in the
       first cycle after the reset ends
     - the specification's reset outcomes, integrity walk
   * - R12
     - double-bit error injected in word 0 of a chain's middle node, then
       the kill (``r12_chain_ecc``)
     - chain finished backwards, node quarantined, WALK_QUARANTINED and
       WALK_LAST_FAULT
   * - R14
     - stale cancel after the node has been reused by the same session
       (``r14_stale_cancel``)
     - reject 8, the newer order kept
   * - R15
     - every case with market data
     - last update of every level equals its final total
   * - R18
     - level X 100 then Y 100; buy 60; cancel X; buy 140
     - the second buy gets exactly 100 and the cancel reports 40
   * - R19
     - heartbeat lapse kill on a live link with fills during the walk
       (``r19_lapse_live``); a 64K-order session at full load (``lapse``)
     - no cancel record sent, fills in the summaries at login; walk within
       10 ms
   * - R20
     - 1,000 one-lot orders on one level swept by one order (``r20_sweep``),
       and 10,000 (``full_r20_sweep``, release)
     - the lane completes, integrity walk
   * - R21
     - last order at the band floor cancelled, then the floor moved past it
       before its update is sent
     - move refused with band status 2, the zero update is sent
   * - R22
     - variant B: one lot on each of 128 sell levels, a buy of 128 lots, then
       a resting sell
     - the resting sell acknowledged within 1.5 us
   * - R23
     - cancel-heavy load (seven cancels to a new order) on the other three
       ports during a lost port's walk (``lost_cancel``)
     - walk within 60 ms (full-load runs)

Variant B allocation
====================

The pro-rata allocation is checked exactly against the reference model in
every case through the record checker. The cases below also fix the queue
order of each level, by sending its orders from one session or with a wait
between sessions, so that each can state every order's fill in its
expectations. The comment beside each aggressor gives the fills that
price-time would give instead, which differ from the pro-rata fills in every
case except ``prorata_whole_level``.

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
     - Check
   * - ``prorata_mixed_sizes``
     - allocation rule
     - shares of orders of different sizes on both sides, a sweep that takes
       one level whole and shares the next, products of two 65,535-lot
       quantities with level totals above 2^16, a share just below a whole
       lot and shares that divide exactly
   * - ``prorata_remainders``
     - allocation rule
     - the lots left over given one at a time in queue order, also across
       sessions and ports, and orders whose share is zero
   * - ``prorata_whole_level``
     - allocation rule
     - a fill equal to the level total fills every order in full, also for an
       immediate-or-cancel order. The fills equal those of price-time, so the
       case passes before the allocation is built.
   * - ``prorata_cancel``
     - R4, R18
     - a cancel ahead of the aggressor takes the whole order out of the
       pass, and two cancels behind it carry 2 and 3 lots
   * - ``prorata_kill``
     - R4
     - the aggressor sent 2 us after the KILL write, so that the walk and
       the pass meet on the snapshot, the aggressor's 150 lots, the logout
       record and the summaries at the next login
   * - ``r22_sweep_b``
     - R22
     - 128 one-lot asks swept by one buy, and four resting orders of the same
       lane arriving 100 to 772 ns behind it, each acknowledged within
       1.5 us

Every case above except ``prorata_whole_level`` is a known miss until the
allocation, the group totals and the walker are built, with its reason in
``tests/cases/known_misses.txt``. Each was seen to fail for that reason. The
four pro-rata cases fail on their first fill at a shared level, where the
design gives price-time fills and the model pro-rata ones (``prorata_kill``
fails there before its walk can be judged). ``r22_sweep_b`` fails on the
acknowledgement of ``rest1`` after 68,313 ns. Its takes are issued only while
the work queue has room, so they follow the node engine's chase, which sends
one level's fills about every 530 ns against the testbench's SRAM (68.3 us for
128 levels), far above the lane's own figures for a 128-level sweep.

The testbench gives walker cancels to the model at the lane's handshake (see
the testbench's Limits), so ``prorata_kill`` can be ordered differently in the
model than in the design when the aggressor is admitted between a walker
cancel's handshake and its admission.

The lane unit testbench's band test writes BAND_FLOOR for one instrument and
then again for the same or another instrument after 0 to 24 cycles, which
places the second write before, during and after the first move in both
variants. Five pairs are run at each offset: both moves allowed, or one of
them refused because a resting order would leave the band, on one instrument
and on two. After each pair both floors are written back and read, and an
order that a wrong move has left outside the band is cancelled and placed
again, so every pair starts from the same book.

The test is listed in ``tests/known_misses.txt`` as
``unit/lane/band_write_during_move``. ``run.sh`` passes that list to the
testbench, which prints ``known miss`` with the reason and the first failure
of each kind of pair while the test fails, and fails once the test passes.
``make test`` fails the unit check when a listed part is not reported.

.. list-table:: Band writes during a move, offsets in cycles that fail as built
   :header-rows: 1

   * - Pair
     - Variant A
     - Variant B
   * - same instrument, both allowed (second write lost)
     - 2 to 5
     - 8 to 11
   * - other instrument, both allowed (one write lost, status 3)
     - 0 to 5
     - 0 to 11
   * - same instrument, first refused (second write lost)
     - 1 to 5
     - 1 to 11
   * - other instrument, first refused (one write lost, status 3)
     - 0 to 5
     - 0 to 11
   * - same instrument, second refused (floor moved past the resting order)
     - 1
     - 2 to 7
   * - same instrument, second refused (second write lost)
     - 2 to 5
     - 8 to 11

Walker cases beyond the review rows
===================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Check
   * - ``walk_pairs``
     - a kill by command whose cancels queue at the port leaves at least one
       walk cancel record (0x8A) or block (0x8B), and every order is
       cancelled exactly once
   * - ``walk_blocks``, ``walk_blocks_replay``
     - a kill by command under a link held by another session's fills
       leaves walk cancel blocks (0x8B) of six order IDs, every order is
       cancelled exactly once, and a login asking for the walk's records and
       a replay request send the blocks again whole
   * - ``walk_blocks_frame``, ``walk_blocks_own_link``
     - a frame ends at 63 record places when the next record is a block's
       first half, and no block is split between frames (the testbench
       fails any frame that cuts one)
   * - ``tb-records`` (``tests/cases/records_block``)
     - walk cancel blocks through the testbench's splitter and the record
       checker: good streams taken whole, seven malformed ones refused
   * - ``walker_meets``
     - one-lot fills spread over a walk on four levels where the killed
       session's orders alternate with another session's, so fills meet
       walker cancels on a node, on its price queue neighbours and on its
       chain neighbours; the model checks the outcome of each admission order
   * - full-load runs, every run
     - every acknowledgement of a resting order received during the walk
       within 1.5 us, and the delay of other sessions within 1 us against
       the paired run without the event

The walk cases fail until the walkers exist, at the ``walk`` step that waits
for the walk's end, and are listed as known misses with that reason. The
cases of R5 and R19 also need the journal reads at login, which the port
does not place yet. The full-load runs have run at the short scale only
(256 and 512 orders), where every run fails at the walk for the same reason
and every other figure is measured. At full size ``kill_spread``,
``kill_lane`` and ``kill_level`` have run, in 63 to 64 minutes each for both
runs. In each, the 65,536 orders were built and acknowledged at the pins
(``kill_level`` puts them all on one price queue), the paired run passed the
model and the integrity walk over 89,400 nodes, the three loaded ports held
1.488 M frames a second, the worst acknowledgement of a resting order in the
20 ms after the kill was 1.010 us, and the run failed at the walk. The other
full-size runs have not been made.

Lane load cases beyond the review rows
======================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Check
   * - ``hold_busy_instrument``, ``hold_busy_instrument_b``
     - a hold that outlasts more crossing sells on its instrument than the
       waiting queue takes (72 against 64 in variant A, 520 against 512 in
       variant B): no reject 18, and every sell resting once the cancel has
       been applied, shown by one buy that fills them all
   * - ``hold_random_instrument``
     - cancels, crossing orders and resting orders of four ports on one
       instrument in rounds that each wait for the answers of the round
       before, from three fixed seeds: no reject 18, and every resting order
       acknowledged within 1.5 us
   * - ``engine_fanin_one_lane``
     - the fan-in of R6 held in one lane, so that the node engine applies
       every insert and every fill: every resting sell acknowledged within
       1.5 us, no receive overflow and no reject 2
   * - ``engine_half_crossing_one_lane``
     - four ports at line rate into one lane, half of the orders taking lots
       from the best level: every resting order acknowledged within 1.5 us

The hold cases pass in both variants, and the two engine cases are known
misses of their latency checks alone (tests/cases/known_misses.txt), because
the node engine applies crossing orders held in one lane more slowly than
four ports send them (Matching lane implementation, Engine rate). Their
figures and those of the RTL before the waiting queue's overflow are in the
run records of the overflow and of the engine's crossing rate.

.. list-table:: Results
   :header-rows: 1

   * - Case
     - Variant
     - Result
   * - ``hold_busy_instrument``, ``hold_busy_instrument_b``
     - A, B
     - pass, no reject 18, every sell rested and filled by the last buy
   * - ``hold_random_instrument``
     - A, B
     - pass, no reject 18 and no uncorrectable word
   * - ``engine_fanin_one_lane``
     - A, B
     - known miss, resting sells after up to 15,726 ns
   * - ``engine_half_crossing_one_lane``
     - A
     - known miss, resting orders after up to 42,054 ns
   * - ``engine_half_crossing_one_lane``
     - B
     - known miss, resting orders after up to 253,789 ns

