Variant B back in the device, and the lane's clock
==================================================

The waiting queue's overflow took variant B over the device (86,452 of
83,640 TRELLIS_COMB at b952eb5) and the lane out of context from about
92 MHz to 77.45 (A) and 71.64 MHz (B) on seed 1. Both were worked on without
changing what the design does at the lane's ports: every lane change below
keeps the lane unit testbench's port trace hash, and the top-level cases give
the figures they gave before, known misses included.

Area
----

The node engine lost the most. Its own words now load through the one
multiplexer that the hints already used, the free takes its node and tag
from the item or word 0, the kill table has one read port, several adders
and compares were folded, and the pro-rata pass's states joined the
sequencer's case instead of a second case after it, which synthesis had
built as a second multiplexer rank. Outside the lanes, the register unit
reads the link address registers back from a distributed-RAM copy instead of
a select over five links' flip-flops, and the report unit's class queues keep
only the type and reason bits that their class uses.

.. list-table:: Logic cells of single units (LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, synthesized alone)
   :header-rows: 1

   * - Unit
     - b952eb5
     - after (engine cf137c9, units 91d158a)
   * - node engine, variant A
     - 4,400
     - 4,118
   * - node engine, variant B
     - 5,493
     - 4,853
   * - register unit, hierarchy kept, variant B
     - 961
     - 659
   * - four report units, hierarchy kept, variant B
     - 6,882
     - 6,583

.. list-table:: ``make fit-A`` and ``make fit-B``, TRELLIS_COMB of 83,640
   :header-rows: 1

   * - Variant
     - b952eb5
     - f6353e6
     - fcc61e3
     - a8b4679
   * - A
     - 82,882 (99.1%)
     - 80,990 (96.8%)
     - 81,165 (97.0%)
     - 81,142 (97.0%)
   * - B
     - 86,452 (103.4%)
     - 83,018 (99.3%)
     - 83,289 (99.6%)
     - 83,459 (99.8%)

DP16KD stays at 203 of 208 in both. ``fit-B`` leaves the known misses. The
last three commits differ only in a few registers of the lane, and the
synthesis is repeatable (a8b4679 gave 83,459 in the clean-checkout CI run,
in a second checkout at another path and in the work tree), so the spread
is the mapping's response to small changes, and variant B has 181 cells to
spare.

Tried and dropped: a walker whose chain read entered each lane's request
queue as a marked entry lost 84 cells alone but grew the whole design (fit-B
86,171 to 86,356); synthesis with wide LUTs gave one lane of variant B 14,592
TRELLIS_COMB against 14,235, and ABC's area mode in the second mapping round
13,503 against 13,550 (a third round 13,678), so the flow's synthesis was
left as it is. Mapping noise is about 40 cells in the engine alone and 100 in
a lane, so changes below that were not taken on their own figure.

Lane clock
----------

Stage 2's decision steered each arrival into the waiting queue or the
overflow and fed the waiting counts' forwarding into stage 1, their adders
and enables, and the overflow's own write state. The counts are now written a
cycle later from stage 3 registers, stage 2 only selects, the overflow
registers its arrival, and its busy and ready outputs, the response owner's
head and full flags and the barrier list's flags are flip-flops loaded from
their next state. The queue's arrival count takes a push from stage 3 too,
and a marker adds that push to the count it parks with. Last, a node that
the overflow takes to fill its lists enters them a cycle later from a
register, so the lane's node offer no longer drives the lists' pointers.

.. list-table:: ``tests/unit/lane/timing.sh``, MHz after routing out of context
   :header-rows: 1

   * - RTL
     - A, seeds 1, 2, 3
     - B, seeds 1, 2, 3
   * - c01de7f (before the overflow)
     - 92.37, 91.01, not run
     - 92.79, 83.70, not run
   * - b952eb5
     - 77.45, 84.41, 85.83
     - 71.64, 78.93, 80.30
   * - f6353e6
     - 94.70, 97.14, stopped
     - 90.97, 96.39, 97.28
   * - fcc61e3
     - not routed, 87.98, not routed
     - 91.70, 95.20, 87.87
   * - 7da5196
     - 95.82, 81.49, 95.35
     - 101.98, 96.85, 100.08

The figures of b952eb5 for seeds 2 and 3 are those of 3dbb4bd, whose lane is
the same. f6353e6 is fcc61e3 without the arrival count's register stage. Its
seed 3 of variant A was stopped unfinished to free a core. At fcc61e3 router1
took about 50 minutes for variant B's seed 1, and had not finished variant
A's seeds 1 and 3 after an hour, oscillating around 400 overused wires, when
they were stopped (variant A seed 1 was estimated at 83.27 MHz after
placement). Between
netlists that differ in a few cells the same seed moved by 5 to 10 MHz
(variant A seed 2 gave 97.14 MHz at f6353e6 and 87.98 at fcc61e3), so a
single seed decides little.

::

    B, seed 1, f6353e6 (10.99 ns, 8.98 ns of it routing)
      nonzero_new -> crossing -> hold_next_busy -> spill_push -> do_ack
      -> queue_push -> waiting_pushes (clock enable)
    B, seeds 1 and 3, fcc61e3
      nonzero_new -> crossing -> hold_next_busy -> do_ack -> u_spill.node_valid
      -> want_fill -> u_spill.u_heads.wr_ptr (clock enable)
    A, seed 2, fcc61e3
      u_nodes.node_kill -> adj_walker -> release_tag -> rep_sel

The first of these ended at f6353e6, and fcc61e3 takes the arrival count's
enable from a register. The second ended at fcc61e3, and 7da5196 puts the
filled node into the lists a cycle later. The overflow's node take itself
still follows the decision within the cycle, because the lane offers a node
only while its allocation FIFO holds two and stage 2 takes none, and an
attempt to offer it only while no new order is in stage 2 left the lane
unsettled after 100,000 cycles in one random traffic seed of the lane unit
testbench (variant A, seed 12), and was reverted. At 7da5196 variant A's
seed 2 ends on the overflow's request into the lane's SRAM port and the
response owner's write pointer (12.27 ns, 9.50 ns of it routing).

Checks
------

The lane unit testbench prints the same lines as at b952eb5 in both variants
and the port trace hashes d4643a3f4ff28b12 (A, 370,018 cycles) and
4f6d9322eb65b01c (B, 1,391,155 cycles), with the trace leaving out the
don't-care write data of read requests. ``tests/unit/lane/plant.sh`` detects
all 59 planted lane faults and the corrupted image at 7a6f538, after three
overflow plants were moved to the overflow's new busy and release lines.
``make tb-A`` gives 53 passed and 3 known misses, ``make tb-B`` 56 and 4,
with the listed figures (15,726, 42,054, 253,789 and 2,145 ns). The register
unit's copy is filled in 16 cycles after its reset, and an access in that
time waits up to 178 ns, within the host port's 840 ns (Clocks and resets,
SPI host port). The shell testbench reads every link address register after
reset and after a write.

The port out of context (``tests/unit/port/timing.sh A``) reached 94.53,
93.78 and 90.72 MHz on seeds 1 to 3 at b952eb5 and 94.25, 89.29 and 88.74
after the report unit's change, against 120, with its worst path from the
replay ring's write pointer to the report unit's pick, which was not changed.
Not run: the lane pipeline model, and the port on the final commit.
