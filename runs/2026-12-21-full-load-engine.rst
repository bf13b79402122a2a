Walkers at full load with the faster node engine
================================================

The full-load kill runs of variant A were made again at ec1af17, with the
testbench built at that commit, through ``tb/fullload.py`` (the harness of
``make fullload VARIANT=A``), at full scale, each beside its paired run. The
RTL differs from the earlier runs (Walkers at full load) in the node engine
and the port. A walker cancel skips the table read, its lookups run beside
the item ahead, and its record and total adjustment leave as soon as its node
is checked, so with one walker cancel unresolved in a lane the next one issues
while this one writes. The lane unit testbench gives 24.1 clk_core cycles a
walker cancel in queue order, against 33.3 in the earlier runs (Matching lane
implementation, Engine rate).

Each run built the killed session's 65,536 resting orders at the pins, kept
ports 0, 2 and 3 at line rate with minimum-size frames (89,317 frames each,
93,781 in ``lapse``), and ended with the reference model agreeing record for
record and the integrity walk over every node (333,509 nodes, 346,901 in
``lapse``) finding no fault. Every walk cancelled all 65,536 orders (none had
traded). Each pair took about 90 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Book
     - Walk, earlier engine
     - Walk, this engine (limit 10 ms)
     - Worst resting acknowledgement (1.5 us)
     - Delay of other sessions (1 us)
   * - ``kill_spread``
     - 64 instruments, all four lanes
     - 11.34 ms
     - 6.697 ms
     - 1.073 us
     - 0.016 us
   * - ``kill_lane``
     - 64 instruments of one lane
     - 50.96 ms
     - **29.878 ms**
     - 1.073 us
     - 0.256 us
   * - ``kill_level``
     - one price level
     - 32.77 ms
     - **21.982 ms**
     - 1.073 us
     - 0.016 us
   * - ``lapse``
     - 64 instruments, all four lanes, heartbeat lapse
     - 11.15 ms
     - 6.566 ms
     - 1.073 us
     - 0.016 us

The walk is timed from the end of the KILL write (from the lapse in
``lapse``) to the last bit of the logout record, and the delay of other
sessions is taken against the paired run as the specification's Delay of
other sessions defines it. Excerpt of ``kill_lane``::

    MEASURE walk session=16 start=44258607016 kill_write=44258550000 done=74135763664 cancelled=65536 traded=0
    RESULT PASS event acks 333484 latency_max 1074 ns (l0_54174) resting 1074 ns (l0_54174) records 794546
    walk from the end of the KILL write to the last bit of the logout record  29.878 ms  10.000 ms  FAIL
    delay of other sessions (133384 messages)                                 0.256 us   1 us       pass

A session spread over the four lanes and the heartbeat lapse now meet 10 ms.
A session held in one lane does not: 29.9 ms is 0.456 us, 41 clk_core cycles
at 90 MHz, a walker cancel, against 24.1 in the unit testbench. Two causes
are likely, and neither was measured in these runs: the loaded ports' inserts
into that lane take about a fifth of its engine (a quarter of 4.46 M inserts a
second at 14.3 cycles each), and walker cancels over 64 instruments miss the
node cache on more of their neighbour words than the unit testbench's stream
of one level, so more of them wait for SRAM round trips. The cancels of one level (``kill_level``) share more words and go
faster, at 0.335 us each. The engine still completes one walker cancel at a
time in a lane, so reaching 10 ms in one lane needs several in flight, which
the replacement node engine of the specification provides (review rows R24 to
R32) and which is not built.

The killed session's own port loaded too
-----------------------------------------

``kill_own`` keeps port 1, which holds the killed session, at line rate too
(session 1/1's new orders), beside the other three. At full scale its walk
did not end: the testbench reported no logout record within 60 ms of the
kill, and the harness could not count the walk's cancels. The paired run
passed. The same case with 4,096 orders, written by hand from the full-scale
case with the load cut to 20,000 frames a port, ended in 0.567 ms (0.138 us an
order) with the model and the integrity walk agreeing::

    RESULT FAIL event line 22: walk of session 16 did not end within 60000000 ns of its kill
    MEASURE walk session=16 start=2969304136 kill_write=2969250000 done=3536149480 cancelled=4096 traded=0

A run of 16,384 orders (30,000 frames a port) ended in 2.243 ms, 0.137 us an
order, and passed as well. A run of 32,768 orders (45,000 frames a port) did
not end within 30 ms of its kill, against about 4.5 ms at that rate::

    [22237.590 us] kill of session 16
    [52237.650 us] FAIL walk of session 16 did not end within 30000000 ns of its kill

So the walk stops, or nearly stops, once the killed session holds somewhere
between 4,096 and 8,192 orders in each lane (16,384 and 32,768 in all) while
its own port carries another session at line rate. The same books walk in
6.7 ms when that port is otherwise idle (``kill_spread``). The cause was not
found: the runs record no count of the cancels sent before the stop.

Short runs
----------

The short scale (``FULLLOAD_SCALE=short``, 256 orders for a kill and 512 for a
lost port, the same loads) ran every case at the same commit. Every run agreed
with the model and passed the integrity walk, and each lost port was declared
down 1.462 us after its receive clock stopped (10 us).

.. list-table::
   :header-rows: 1

   * - Run
     - Walk (limit)
     - Worst resting acknowledgement (1.5 us)
     - Delay of other sessions (1 us)
   * - ``kill_spread``
     - 0.027 ms (10 ms)
     - 0.781 us
     - 0.008 us
   * - ``kill_lane``
     - 0.118 ms (10 ms)
     - 0.786 us
     - 0.000 us
   * - ``kill_level``
     - 0.088 ms (10 ms)
     - 0.785 us
     - 0.000 us
   * - ``kill_own`` (the killed session's own port loaded too)
     - 0.034 ms (10 ms)
     - 0.956 us
     - 0.176 us
   * - ``lapse``
     - 0.030 ms (10 ms)
     - 0.788 us
     - 0.000 us
   * - ``lost_new``
     - 0.063 ms (60 ms)
     - 0.778 us
     - 0.008 us
   * - ``lost_cancel``
     - 0.079 ms (60 ms)
     - 1.129 us
     - 0.864 us

``lost_cancel``, the cancel-heavy load during a lost port's walk, now keeps
other sessions within 1 us (6.0 us with the earlier engine), because a lane
lets only one walker cancel be unresolved at a time, so a client cancel waits
behind at most one.

Not run
-------

The lost-port runs at full scale (512K orders, 60 ms), because building their
book at the pins takes about 350 ms of simulated time, about seven hours a
pair at the 22 us a second that these runs reached.
