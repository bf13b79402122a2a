Lane cancels, holds and the deep work queue
===========================================

Four faults of the matching lane were mended together, and each was run with
throwaway cases of its input (not committed; the committed cases came from the
fault texts afterwards) on the top-level testbench built before and after.
All runs start from the SRAM model's arbitrary power-up words.

.. list-table::
   :header-rows: 1

   * - Input
     - 8e8baad
     - after the mend
   * - cancel of an aggressor filled in full, and of an immediate-or-cancel
       order cancelled on entry
     - ECC_UNCORRECTABLE 1, the lane's engine stopped
     - reject 8 with the order ID, lane goes on
   * - cancel right behind its order's insert, chase of 8 ahead
     - ECC_UNCORRECTABLE 1, the lane's engine stopped
     - cancel record of 10 lots, reason 1
   * - cancels naming another lane's order through lanes 0 to 3
     - reject 8 in three of four
     - reject 9 in all four
   * - cancel and replace behind a chase of 30 (worst resting
       acknowledgement)
     - 16,208 ns
     - 756 ns
   * - 32-level sweep with other ports' resting orders behind (variant A)
     - 2,967 ns
     - 752 ns
   * - four ports at line rate on one level, 200 orders each
     - 21,079 ns
     - 782 ns

The cause of the first two was one: the node engine stopped on every
uncorrectable read response, and a cancel's admission hint could read a node
before the insert or retire queued ahead of it had written the node (a node
from the bump pointer has never been written, and a retire wrote only word
1). A retire now writes both words, a client cancel's hint waits for the
inserts and retires admitted before it, and a bad word stops the engine only
when an item computes with it, a client cancel's own bad word rejecting the
cancel.

The last three had a held crossing order, which took no node and sent no
acknowledgement until its hold cleared while its port waited, and a work queue
of 32 items, which stopped the commit behind the node engine. A crossing order
that meets a hold is now acknowledged at its first pass and waits in a
16-order waiting queue while its port goes on with resting orders, and the
work queue takes 512 items in the block RAMs that held 32.

A first design of the waiting queue woke each order by an item in the work
queue and ignored the holds taken after it. In ``walker_meets`` it leaked six
nodes (FREE_COUNT 1,048,531 against 1,048,537 to 1,048,553), because a walker
cancel committed after the order's first pass was applied ahead of the woken
order's chase. The built design issues the oldest waiting order only while its
instrument's hold count is zero and pauses walker cancels while the queue is
not empty. With it ``walker_meets`` passes (worst resting acknowledgement
843 ns, 8,331 ns before), as does every case of both variants and the lane
unit testbench.

The deep queue lets the engine fall behind the commit. ``r20_sweep`` then sent
nothing for about 100 us between the last acknowledgement and the sweep's
first fill, while the engine applied the inserts queued ahead of the chase, and
its ``quiet`` of 5 us ended the case early (1,073 records missing). The case
now waits with ``quiet 150us``, as does ``full_r20_sweep``.

Four ports at line rate on one level of variant A for 1,200 orders each show
the engine's rate. The acknowledgement stays within 1.5 us to about the 800th
order of each port (p0_800 1,438 ns, p0_801 1,766 ns) and then grows by about
0.13 us an order (p0_1000 27,230 ns, p0_1199 52,630 ns), because the engine
applies about 5.0 M inserts a second against 5.95 M offered.

Not run: the full-size fit and place and route with these changes, the
full-load kill runs, and variant B of the 1,200-order load.

Engine rate under four ports at line rate
-----------------------------------------

The deep queue only delays the point where the commit waits, so the insert
itself was made faster in two further steps. With one posted chain tail update
open, an insert took 18 clk_core cycles at the top level: a session's next
insert goes to another of its four chains, whose tail word has left the cache,
so every insert's chain tail read missed and the next insert waited for it. A
second open update took that wait out. Inserts spread over a lane's levels
also found their queue tails cold, so the queue tail's word 1 is now posted in
the same way, and three updates can be open.

.. list-table:: Four ports at line rate, 1,200 orders each (variant A)
   :header-rows: 1

   * - Engine
     - One level: first order over 1.5 us, worst
     - Spread over one lane: first order over 1.5 us, worst
   * - one update open (f0500a6)
     - p0_801 (1,766 ns), 52,630 ns
     - not run
   * - two, chain tails only (8b7115f)
     - none, 822 ns
     - p0_273 (1,537 ns), sequence gap at p0's 813th message
   * - two, queue tails too
     - none, 822 ns
     - p0_813 (1,815 ns), 51,927 ns
   * - three, queue tails too
     - none, 822 ns
     - none, 822 ns

The last row is built and is the case ``four_ports_long`` (both variants, the
two loads one after the other), which fails on the engine of f0500a6 with a
sequence gap of port 3. Three open updates cost about 72 LUT4 a lane against
two in variant B (the lane's node engine synthesized alone, 4,375 against
4,303).
