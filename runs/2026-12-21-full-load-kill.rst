Walkers at full load
====================

These runs drive variant A at its pins with the walkers in, through
``tb/fullload.py`` (``make fullload VARIANT=A``) as of commit 18f777b, with
the testbench built at d632208 (its RTL is that of a74ded2, and variant A's
RTL did not change after it).
Each run builds the killed session's book at the pins, keeps the other three
ports at line rate with minimum-size frames (a new order each, or seven
cancels to one new order in ``lost_cancel``), raises the kill, and ends with
the reference model agreeing record for record and the integrity walk over
every node. Each run has a paired run with the same stimulus and no kill,
from which the delay of other sessions is taken as the specification's
Delay of other sessions defines it.

First attempt
-------------

The first full-size runs of ``kill_spread``, ``kill_lane``, ``kill_level``
and ``lapse`` passed every figure, but their walks ended 1.4 us after the kill
with nothing cancelled. The killed session's 65,536 sells were priced at 40,
outside the band of 32 levels from floor 0, so every one was rejected, and
the harness counted a book as built from the first record of each order,
which a reject is as well. The sells now rest at 20, a book counts as built
only from resting acknowledgements, and a run fails unless the walk cancels
or trades every order of the book. The full-load judge's made-up runs gained
a walk that cancels nothing, which it fails. The kill runs also wait up to
60 ms instead of 20 ms, so that a walk over its limit is measured instead of
cut off.

Short runs
----------

The short scale builds 256 orders for a kill and 512 for a lost port, with
the same loads.

.. list-table::
   :header-rows: 1

   * - Run
     - Walk (limit)
     - Worst resting acknowledgement (1.5 us)
     - Delay of other sessions (1 us)
   * - ``kill_spread``
     - 0.039 ms (10 ms)
     - 0.750 us
     - 0.000 us
   * - ``kill_lane``
     - 0.178 ms (10 ms)
     - 0.750 us
     - 0.000 us
   * - ``kill_level``
     - 0.130 ms (10 ms)
     - 0.747 us
     - 0.008 us
   * - ``kill_own`` (the killed session's own port loaded too)
     - 0.049 ms (10 ms)
     - 0.892 us
     - 0.144 us
   * - ``lapse``
     - 0.044 ms (10 ms)
     - 0.757 us
     - 0.000 us
   * - ``lost_new``
     - 0.094 ms (60 ms), port down after 1.462 us (10 us)
     - 0.756 us
     - 0.008 us
   * - ``lost_cancel``
     - 0.192 ms (60 ms), port down after 1.462 us (10 us)
     - 1.067 us
     - **6.024 us**

Every short run agreed with the model and passed the integrity walk.
``lost_cancel`` misses the fairness limit. A client cancel's record comes
from the node engine, which applies the cancel behind every item admitted
before it, walker cancels included, at about 33 cycles a walker cancel in
the built engine, and a crossing order on its instrument waits for it too
(Holds). Rates and budgets derives about 3.6 us for such a backlog; the run
measured 6.0 us. The replacement node engine is meant to remove this wait. The short ``kill_lane`` walk
takes 0.69 us an order with the load, which would put 64K orders in one lane
at about 45 ms.

Full-size runs
--------------

The runs with the kill finished. Their paired runs, which give the delay of
other sessions, ran one after the other with them, so they would have ended
an hour later, and were stopped; the harness now runs the two side by side.
The delay of other sessions is therefore known only from the short runs. Each run built 65,536 resting orders of the killed session at the
pins, 89,317 to 93,781 orders were sent on each loaded port, and every
walk cancelled all 65,536 orders (none had traded). Every run agreed with the
model record for record, and the integrity walk over 333,509 nodes (346,901
for ``lapse``) found no fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Book
     - Walk, from the KILL write (or the lapse) to the last bit of the logout record
     - Limit
     - Worst resting acknowledgement during the run (1.5 us)
   * - ``kill_spread``
     - 64 instruments, all four lanes
     - **11.34 ms**
     - 10 ms
     - 1.040 us
   * - ``kill_lane``
     - 64 instruments of one lane
     - **50.96 ms**
     - 10 ms
     - 1.041 us
   * - ``kill_level``
     - one price level
     - **32.77 ms**
     - 10 ms
     - 1.041 us
   * - ``lapse``
     - 64 instruments, all four lanes
     - **11.15 ms**
     - 10 ms
     - 1.041 us

Excerpt of ``kill_lane``::

    MEASURE walk session=16 start=44258607016 kill_write=44258550000 done=95214316480 cancelled=65536 traded=0
    MEASURE logout session=16 at=95215138000
    RESULT PASS event acks 333484 latency_max 1041 ns (l0_63066) resting 1041 ns (l0_63066) records 794558

Every walk misses 10 ms. The node engine is the limit, not the SRAM share
or the walker. A walker cancel takes 33.3 cycles of a lane's engine when
nothing else runs, and the loaded ports' inserts in the same lane take their
share of it, so one lane cancels about 1.29 M orders a second under this
load (``kill_lane``), and four lanes about 5.8 M (``kill_spread``), against
the 6.5 M that 10 ms needs. Orders on one level (``kill_level``) go faster
than orders of one lane over its instruments, because neighbouring nodes
share words in the node cache. The replacement node engine (Matching lane
implementation, Node engine, review rows R24 to R32) is the fix; it is
specified and model-checked, not built. The acknowledgements of resting
orders stayed within 1.5 us throughout.

Not run
-------

The full-size lost-port runs (512K orders) were not made: each pair takes
about 8 hours at the pins. The R8 session with uneven chains has run only as
the CI case ``r8_uneven_chains``.
