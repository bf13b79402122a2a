Waiting queue full and barrier markers beside it
================================================

With the lane's waiting queue full, an operation that had to wait stayed at
the head of its port queue unacknowledged, and the port waited with it for as
long as the hold. The lane now rejects such a new order or cancel at once with
reason 18 (lane busy) and the port goes on. Barrier markers no longer enter
the queue. They wait in an ordered list of 64 per lane, each with the count of
its port's departures from the queue at which it falls due, and journal reads
never wait. Only a port that has an entry waiting keeps its later new orders
on an instrument with an entry in line, so the other ports' orders rest or
trade at once unless they cross during the hold.

The change was worked through as a design review after its first RTL (rows
R35 to R38). The first RTL parked a marker only while its port had entries in
the queue, so a port's second marker could commit ahead of its parked first
one and be acknowledged for it, and the port would then start the first
session's walk early (R35). It also kept every port's new orders on an
instrument with an entry waiting in line, so other ports' resting orders were
refused with reason 18 (R36). Both were changed before landing.

.. list-table:: Top-level cases, RTL of 05ae9c8 against f2e8071
   :header-rows: 1

   * - Case
     - 05ae9c8 (as run on the same RTL at 3efd305)
     - f2e8071, both variants
   * - ``hold_queue_overflow``: resting bids behind 600 sells on a held
       instrument
     - A 255.6 us, B 201.5 us, no reject 18
     - 889 ns worst acknowledgement, 538 (A) and 90 (B) rejects 18
   * - ``hold_barrier_behind``: bids of port 0 after kills of two of its
       sessions, with a sell of one waiting
     - A 263.6 us, B 264.3 us
     - 912 ns, both walks ended
   * - ``hold_journal_login``: completion record after the cancel that ends
       the hold, with 40 sells waiting
     - 32.8 us
     - 1.3 us

The lane unit testbench fills the queue exactly (64 in variant A, 512 in B),
checks each refusal against the queue's count of the cycle before, and parks
markers of the killed session and of another session of the port. Planted
faults in copies of the RTL (a refusal turned into a push, room judged at
depth less two, a marker due at once or never parked, a journal read queued,
a port stalled behind its marker) were each caught. ``make tb-A`` gives 51
passes and 1 known miss, ``make tb-B`` 54 and 2.

Holds first gave the queue's pass rate as one operation every four or five
cycles, and then, from one run of the review, about seven cycles for new
orders. The lane unit testbench's pass-rate test, written to that figure with
a limit of eight, failed with the floor at index 1000 (8.39 cycles in
variant A, 8.05 in B), because every walk there wraps once. Holds now gives
seven cycles for an order that rests without a take, one more for the wrap
and two more for a take of one level, and the test checks the bound of ten.
The same test showed a port held back by another port's crossing orders,
which README known issues now list.

.. list-table:: One lane of variant B, stock ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
   * - 05ae9c8
     - 9,568
     - 798
     - 188
     - 5,996
   * - 0b1394d, a due count per port
     - 9,920
     - 835
     - 208
     - 6,030
   * - due from the queue's own counts
     - 9,772
     - 820
     - 208
     - 6,030

The first RTL (0b1394d) took a marker's due count from a departure counter
per port and added the port's count of waiting entries to it, and it packed
at 83,010 TRELLIS_COMB in variant B (99.2%, ``make fit-B`` in CI) against
80,966 at 05ae9c8. A marker now takes the queue's count of arrivals and falls
due on the queue's count of departures, which waits for the other ports'
earlier entries too but drops four counters and three multiplexers of the
port number. The rest of the cost is the list's distributed RAM and its read
multiplexer, the order ID that a cancel's reject 18 carries, and the
forwarding of the port's count into stage 2. ``make fit-B`` in CI at d7e5462
(RTL of 47c9eb0) packs 82,473 TRELLIS_COMB (98.6%), and ``make fit-A`` 77,795
(93.0%). The gate-level smoke (``flow/release.py
--only gate`` on the CI netlist of variant A at d7e5462) passes, with the
three new lane hooks taken from kept nets. Not run: place and route, lane
timing out of context and the lane pipeline model, which has neither the
waiting queue nor the barrier list.
