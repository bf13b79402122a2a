Waiting queue overflow in SRAM nodes
====================================

The lane rejected a new order or cancel that had to wait while its waiting
queue was full with reason 18, and the queue filled under ordinary traffic on
one busy instrument: 72 sells behind a cancel that waited for a 60-step chase
in variant A, 520 behind 300 steps in variant B, and random cancels and
crossing orders of four ports on one instrument in most seeds tried. A hold
lasts as long as the node engine's backlog ahead of its cancel, so no depth is
enough. The queue now continues in SRAM nodes taken from the lane's allocation
FIFO (``mce_lane_spill``), and reason 18 is gone.

The change was worked through as a design review after its first RTL (rows
R39 to R45). The first version read one entry a round trip, 5.2 M entries a
second at a 13-cycle SRAM latency and 1.6 M at 51, below the 5.95 M messages a
second of four ports at line rate, so sustained must-wait arrivals grew it
without bound and kept the lane's walker cancels out (R42). Its last entry
could also return to the queue in the cycle in which an arrival was pushed
there, and the arrival was lost while every count included it (R41). Entries
now go to four strands in turn with one head read of each in flight, and the
overflow reads as busy until its last entry is in the queue. A second version
kept each strand's tail, next node and head in indexed registers and cost
1,451 LUT4 alone (stock synthesis of the unit); entry i linking entry i + 4
lets the tails and heads be two four-node lists in entry order, 403 LUT4.

``hold_random_instrument`` then failed only on uncorrectable words: a cancel
from another port named an order still waiting in the queue and read its node
before the node had ever been written. A cancel now also waits while its
instrument has a new order or cancel in the queue (R40).

.. list-table:: Top-level cases
   :header-rows: 1

   * - Case
     - Before (RTL of 47c9eb0)
     - Now, both variants
   * - ``hold_busy_instrument`` (A), ``hold_busy_instrument_b`` (B)
     - 8 rejects 18 each, the last buy filled 64 of 72 (512 of 520)
     - no reject 18, every sell rested and filled, worst acknowledgement
       1,130 ns (A) and 1,126 ns (B)
   * - ``hold_random_instrument``
     - A: 157 rejects 18 and 2 uncorrectable words; B: 4 uncorrectable
       words
     - pass, worst acknowledgement 1,266 ns (A) and 1,191 ns (B)
   * - ``hold_queue_overflow``
     - 538 (A) and 90 (B) rejects 18
     - none, the cancels that waited applied, 989 ns
   * - ``hold_barrier_behind``
     - 477 (A) and 29 (B) rejects 18
     - none, both walks ended, 1,040 ns

``make tb-A`` gives 53 passes and 3 known misses (``walk_blocks_frame`` and the
two engine cases of the run record of crossing orders in one lane), ``make
tb-B`` 56 and 4 (also ``r22_sweep_b``). The lane unit testbench checks every
overflow write and read against the entry layout, the strand links and the
order of entries, fills the queue and overflow with 224 operations (1,792 in
variant B) during one hold, sends back arrivals with the allocation stopped,
and names overflow nodes in stale cancels. Four planted faults (link to the
tail, words read in the wrong order, word 1 marked resting, nodes never given
back) were each caught by ``PLANT_ONLY=<name> sh tests/unit/lane/plant.sh``.
The reference model's test of a refusal with room in the queue went with
reason 18.

.. list-table:: One lane of variant A, stock ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
   * - before (c01de7f)
     - 8,547
     - 600
     - 291
     - 5,094
   * - overflow with indexed strands
     - 10,404
     - 700
     - 333
     - 6,020

The cost is the overflow itself, the multiplexers that share the lane's SRAM
port, free port and queue input with it, and counts of 21 bits instead of 7 to
10. ``make fit-A`` and ``make fit-B`` give the figures in the README, and
variant B no longer packs into the device: in CI at 3b84004 variant A packs
82,709 TRELLIS_COMB (98.9%) and variant B 86,507 (103.4%), against 77,795 and
82,473 before.

Out of context (``tests/unit/lane/timing.sh``, stock synthesis) the lane of
variant A first reached 72.66 MHz (seed 1) against 92.37 at c01de7f. The
barrier list's due compare, now 21 bits, followed the list's distributed RAM
read into issue. The head marker became a register and each port's non-empty
flag a flip-flop, and then the list went into a block RAM whose output
register took the head's place (78.22 MHz), so the FIFO memories are now
marked distributed (94.39 MHz). Variant B then fell to 77.21 MHz on a path
from stage 2's decision through the waiting counts' one adder into the
per-instrument RAM, and the adder now takes its sign from ``s2.waiting``.

.. list-table:: Lane out of context, MHz after routing (target 120)
   :header-rows: 1

   * - RTL
     - A, seeds 1 / 2 / 3
     - B, seeds 1 / 2 / 3
   * - c01de7f
     - 92.37 / 91.01 / not run
     - 92.79 / 83.70 / not run
   * - 3dbb4bd
     - 77.45 / 84.41 / 85.83
     - 71.64 / 78.93 / 80.30

The remaining loss is on stage 2's decision, which now also steers the
arrival into the queue or the overflow and feeds the counts' forwarding into
stage 1 (variant B, seed 1: crossing test, ``spill_push``, ``queue_push``, the
counts' enables) and, in variant A seed 1, on the waiting queue's count into
issue. It was not worked further. The gate-level smoke (``flow/release.py --only gate`` on
variant A's netlist of the same RTL) passes without the ``trace_admit_busy``
hook. The lane unit testbench measures the refill of four strands at 12.44
cycles an entry at a fixed SRAM latency of 51 cycles, and the first version's
single reads, planted back as ``overflow_one_read``, at 53. Not run: place and
route, lane timing out of context, the lane pipeline model, which has neither
the waiting queue nor its overflow, and any refill rate at the pins.
