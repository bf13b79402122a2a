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
     - a 64K-order session on one level of one lane killed at full load; a
       lost port's 512K orders on a few levels
     - walk within 10 ms and 60 ms (full-load, release)
   * - R4
     - a resting order joins a level while a 50-order sweep (variant A) or a
       200-order pro-rata pass (variant B) runs on it
     - acknowledgement within 1.5 us
   * - R5
     - lost port with fills during the walk, then login
     - every execution reconstructed from the records
   * - R6
     - three ports filling port 0's orders at line rate
     - every acknowledgement within 1.5 us, no record lost
   * - R6
     - kill by command of a session whose port stays up, at full load
     - walk within 10 ms, no record lost
   * - R7
     - band move with resting orders; move refused because a leaving level is
       not empty
     - band status, prices of later fills
   * - R8
     - kill of a session that cancels three of every four inserts
     - walk within 10 ms
   * - R9
     - receive clock stops, port goes down, clock returns, port comes up
     - down within 10 us, up again
   * - R10
     - kill raised by register, link down and heartbeat lapse at once
     - one walk, no double free
   * - R11
     - reset of each clock domain alone in mid-traffic, then an access in the
       first cycle after the reset ends
     - the specification's reset outcomes, integrity walk
   * - R12
     - double-bit error injected in a chain word during a walk
     - chain finished backwards, node quarantined
   * - R14
     - stale cancel after the node has been reused
     - reject 8
   * - R15
     - every case with market data
     - last update of every level equals its final total
   * - R18
     - level X 100 then Y 100; buy 60; cancel X; buy 140
     - the second buy gets exactly 100 and the cancel reports 40
   * - R19
     - heartbeat lapse kill of a 64K-order session on a live link
     - cancels counted, walk not stalled, fills in the summary at login
   * - R20
     - 10,000 one-lot orders on one level swept by one order of 10,000 lots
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
     - cancel-only load on four ports at line rate during a walk
     - walk within 10 ms and 60 ms (full-load, release)
