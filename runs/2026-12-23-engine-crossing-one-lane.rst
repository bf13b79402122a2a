Crossing orders at line rate into one lane
==========================================

Four ports at line rate into one lane are acknowledged in time while their
orders rest, because an insert costs the node engine 14.2 cycles against the
15.1 cycles an order that four ports leave it. When the orders cross, each
take queues a chase item and the order's end a retire, and the engine applies
both one item at a time. The work queue then fills, the commit waits for the
engine, and every port's acknowledgements wait with it. Two top-level cases
now load one lane this way, and the lane unit testbench measures what a
crossing order costs the engine. The engine was not changed, so both cases
are known misses of their latency checks.

.. list-table:: Lane unit testbench, ``LANE_RATES=1`` at b1257e2, both variants alike
   :header-rows: 1

   * - Stream
     - Cycles an order
   * - one-lot buys against three-lot sells (chase step in part, every third
       in full, retire)
     - 48.8
   * - one-lot buys against one-lot sells (chase step in full, retire)
     - 72.5
   * - immediate-or-cancel buys that cross nothing (retire with its record)
     - 12.5
   * - inserts at one level
     - 14.2
   * - client cancels of one level
     - 40.8

The engine's state, printed every cycle on an idle lane from a copy of the
testbench that is not committed, gives 16 cycles for a chase step that fills
in part (queue entry 2, the two word lookups 6, two fill records 4, the word
write 3 and the decision), 29 for one that fills in full (the seven-step
session chain table read and three more writes) and 12 for a retire (two
write-only lookups, two writes and the free). The rest of the streams is SRAM
round trips for words that were not cached.

.. list-table:: Top-level cases (``make tb-A``, ``make tb-B``)
   :header-rows: 1

   * - Case
     - Variant
     - Worst resting acknowledgement
   * - ``engine_fanin_one_lane``: port 0 sells three lots at line rate on
       four instruments of one lane, ports 1 to 3 buy one lot each at line
       rate from 10 us, 150 us
     - A, B
     - 15,726 ns; within 1,035 ns for the first 80 us, 15.2 to 15.7 us for
       every sell from about 110 us
   * - ``engine_half_crossing_one_lane``: four ports at line rate on eight
       instruments of one lane, half of the orders resting and half taking
       one to three lots, 150 us
     - A
     - 42,054 ns, the first over 1.5 us about 117 us into the load
   * - ``engine_half_crossing_one_lane``
     - B
     - 253,789 ns, the first over 1.5 us about 89 us into the load

The fan-in load offers one insert and three crossing orders every 60.5 cycles,
and the engine needs about 160 for them, so a fix must let the engine keep
several items in flight, a chase step's words and records overlapping the
items behind it, rather than shave cycles off one sequence. That is the node
engine replacement's territory and was not started. Not run: the same loads
with client cancels in the mix (40.8 cycles each), and any load at full size.
