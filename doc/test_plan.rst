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

Walker cases beyond the review rows
===================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Check
   * - ``walk_pairs``
     - a kill by command whose cancels queue at the port leaves at least one
       walk cancel record (0x8A), and every order is cancelled exactly once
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
