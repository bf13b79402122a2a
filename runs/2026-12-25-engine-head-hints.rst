Chase head hints
================

A chase step waits for its head node's two words when they are not cached.
In the lane unit testbench's stream of one-lot buys against three-lot sells
the engine spent 17.6 of its 48.8 cycles a buy in the state that waits for
the head's words, because the sells had rested long before the buys and their
words had left the cache of 16 entries. The same holds at the pins, where each
instrument's queue in ``engine_fanin_one_lane`` holds about four sells.

The attempt tried to hide that wait. While the item in progress ran, the
queue table's read port read the level of the chase item at the head of the
work queue in a cycle that no item used, and the head node found there was
looked up as a hint of both its words (Engine as built, hints). A head that
the item in progress changed would have cost only a read. The RTL was not
kept, and nothing of it was synthesized.

.. list-table:: Lane unit testbench, ``LANE_RATES=1``, variant A
   :header-rows: 1

   * - Stream
     - b952eb5 (cycles an order)
     - With head hints
   * - one-lot buys against three-lot sells
     - 48.8
     - 47.7
   * - one-lot buys against one-lot sells
     - 72.5
     - 61.1
   * - immediate-or-cancel retires
     - 12.5
     - 12.5

The engine's state printed every cycle showed why the gain was small. The
hint's reads were queued only once the retire in progress had made its own
lookups, about seven cycles before the chase needed the words, so the chase
still waited for most of a round trip. A chase item further back in the work
queue cannot be seen, because only the queue's head leaves its block RAM.

.. list-table:: Top-level cases, variant A, worst resting acknowledgement
   :header-rows: 1

   * - Case
     - b952eb5
     - With head hints
   * - ``engine_fanin_one_lane``
     - 15,726 ns
     - 30,894 ns
   * - ``engine_half_crossing_one_lane``
     - 42,054 ns
     - 31,447 ns

The fan-in case became worse, as the hints' reads and entries competed with
the items' own, and the half-crossing case stayed twenty times over its
bound. With every word cached the engine would still spend about 28 cycles an
order on this load (a chase step in part 16, in full 29, a retire 12 and an
insert 14, for one insert and three buys every 60.5 cycles), against 15.1. A
mend needs the node engine to keep several items in flight, as its
replacement is specified, and not a shorter wait for one item.

Variant B was not run with the hints. Its half-crossing load is bound by the
pro-rata passes rather than by the chase. The lane unit testbench gives a
first pass 23.9 to 27.4 cycles an order of the level and a second pass 24.8
to 47.9 cycles a lot, and every item behind a pass waits for it (Pro-rata
snapshot). The load was not traced in variant B. Estimated from the case's
orders, which rest more lots on the levels it takes than its crossing orders
remove, those levels hold five to eight orders late in the load, so a pass of
two or three lots costs about 200 cycles against the 30 cycles that a
crossing order and the resting order beside it leave.
