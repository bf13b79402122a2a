Protocol model runs
===================

The models were run with ``sh model/murphi/run.sh build/murphi``, the command
that ``make model`` calls, and then once more with ``make model`` itself
(28 minutes 31 seconds of wall time, every model passed and every planted bug
was caught). After the posted chain tail update was added to the lane pipeline
model, ``make model`` was run again at commit f3b16a0 (32 minutes 7 seconds of
wall time on a loaded machine): every model passed and all 19 planted bugs were
caught, the pipeline model in 140 s with 3,417,273 states. The script generates each verifier
with rumur v2025.02.02 (Debian package 2025.02.02-1) using two threads,
compiles it with gcc 12 as ``cc -O2 -mcx16``, and stops a verifier after
300 s.

Run with the walkers and the node engine replacement
----------------------------------------------------

``make model`` was run again at commit d632208, after the ownership model
took the walkers' chain read, answers and walker cancels that leave chains
alone, and the lane pipeline model took the node engine replacement with its
quarantine and parked-chase settings. It took 67 minutes of wall time on a
machine running four place and route jobs and eight full-load simulations
beside it. Every model passed and all 33 planted bugs were caught (7 of the
ownership model, 20 of the lane pipeline model, 6 of the link model). To keep
each run under five minutes the lane pipeline model no longer lets the
arbiter refuse the lane's requests (Lane pipeline model, What the models
leave out).

.. list-table:: Models as specified, commit d632208
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ownership
     - 1,393,484
     - 5,952,193
     - 95 s
   * - ownership, killing mark taken at commit
     - 1,480,309
     - 6,238,146
     - 100 s
   * - lane pipeline
     - 1,192,385
     - 2,835,259
     - 56 s
   * - lane pipeline, quarantine
     - 2,368,068
     - 5,537,140
     - 108 s
   * - lane pipeline, parked chase
     - 2,438,534
     - 5,932,357
     - 99 s
   * - link
     - 19,067,526
     - 67,501,901
     - 88 s

The sections below are the earlier runs.

Final run
---------

The final run passed every check. It took 32 minutes of wall time, most of it compiling the nine ownership verifiers (about 2.5 minutes
each for 6.4 MB of C).

.. list-table:: Models as specified
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
   * - ownership
     - 106 bytes
     - 983,386
     - 4,099,158
     - 51 s
   * - ownership, killing mark taken at commit
     - 106 bytes
     - 1,069,958
     - 4,384,479
     - 53 s
   * - lane pipeline, with the posted chain tail update
     - 105 bytes
     - 3,417,273
     - 10,964,230
     - 145 s
   * - link
     - 15 bytes
     - 19,067,526
     - 67,501,901
     - 79 s

.. list-table:: Planted bugs
   :header-rows: 1

   * - Model and bug
     - Reported
     - States to the error
   * - ownership 1, second kill not ignored
     - barrier acknowledgement the session does not expect
     - 5,184
   * - ownership 2, node freed before its writes are granted
     - write granted to a node the lane does not hold
     - 629
   * - ownership 3, barrier acknowledged before older writes are granted
     - walker read a stale chain word
     - 38,690
   * - ownership 4, crossing order admitted during a hold
     - level total negative
     - 3,314
   * - ownership 5, login accepted while the walk runs
     - barrier acknowledgement the session does not expect
     - 2,221
   * - ownership 6, killing session's filled node freed
     - walker read a stale chain word
     - 58,133
   * - ownership 7, hold kept by a rejected or filled-node cancel
     - deadlock
     - 815,988
   * - pipeline 1, no forwarding
     - chase past the end of its price queue
     - 4,167
   * - pipeline 2, read response for a written entry kept
     - stale image used
     - 405,030
   * - pipeline 3, cancel adjusts at commit
     - level total negative
     - 2,582
   * - pipeline 4, entry released with a read in flight
     - stale image used
     - 820,741
   * - pipeline 5, lookup of a posted chain tail word takes the read without
       the link
     - invariant "cache holds the latest image" failed
     - 814,782
   * - pipeline 6, posted link not merged
     - invariant "sram image" failed
     - 824,818
   * - link 1, records stamped during a replay sent directly
     - record delivered out of order
     - 584,018
   * - link 2, counted cancel stamped
     - invariant "replay ring holds no counted cancel" failed
     - 161
   * - link 3, no reject 15 before a short replay
     - replay skipped records that are no longer held
     - 114,728
   * - link 4, inbound duplicate processed
     - inbound message processed twice
     - 704
   * - link 5, login accepted takes a sequence number
     - record delivered out of order
     - 1,133
   * - link 6, stamping over the replay's next record
     - replay read a record the ring no longer holds
     - 20,086

Checks not reached by a planted bug were each seen to fail once on a changed
copy of a model, outside ``make model``: ``ownership`` (a freed node left off
the free list), ``chains doubly linked`` (an unlink that leaves the next
node's previous link), ``level totals`` (a resting order not added to its
total), the walk-end chain check (a walker that skips lane 1), ``sram image``
(an SRAM that drops writes) and the record contents check (a replay that sends
the wrong record). ``run.sh`` was seen to fail when rumur is not on the path,
when a planted bug is not caught (link bug 2 with its code removed, on a
three-record copy of the link model) and when the model as specified reports
an error.

Two threads make the search order vary, so a planted bug can be reported with
another of its consequences. An earlier run of the same script reported
pipeline bug 1 as ``invariant "queues, chains and totals" failed`` and failed
because only that message was accepted. The script now accepts each listed
consequence.

Cutting the models down
-----------------------

The first configuration of the ownership model had four free nodes, four new
orders, two client cancels, three kills of either session, one login, engine
and write queues three deep, and SRAM writes granted word by word. It was
stopped after 900 s with 9.9 M states explored and 3.6 M still queued. The
cuts that followed, each run for up to 300 s:

.. list-table:: Ownership model
   :header-rows: 1

   * - Configuration
     - States
     - Result
   * - four free nodes, 4 orders, 2 cancels, 3 kills of either session
     - 9.9 M at 900 s
     - stopped
   * - two nodes resting at the start, 3 orders, 1 cancel, 2 kills, sides
       fixed per session
     - 5.6 M at 300 s
     - stopped
   * - writes of one item granted as one batch, markers sent with the kill
     - 4.2 M at 240 s
     - stopped
   * - only session 0 killed, engine two items deep
     - 5.7 M at 300 s
     - stopped
   * - 2 orders
     - 983,386 in 43 s
     - no error

The link model first had five sequenced records, three inbound messages,
three-deep wires and a free choice of the first number of a replay request. It
was stopped at 300 s with 59.9 M states explored. Limiting the gateway to one
resent message, two-deep wires and a replay from its expected number or from 1
still left 31.1 M states unexplored at 120 s. Three records and two messages
gave 2,847,131 states in 12 s, and four records with two messages 19,067,526
states in 88 s, which is the configuration kept.

The lane pipeline model stopped twice on its own assertions before it ran
through. With a request queue of 6 entries it reported ``sram request queue
overflow`` after 1,351 states, because a cancel entering the engine issues two
reads in the same cycle in which the oldest item issues its writes, and the
arbiter could refuse the lane indefinitely. The queue was made 10 deep, the
oldest item computes only when five entries are free, a lookup that finds the
queue full is made again by the oldest item, and the arbiter is allowed to
refuse the lane in no two cycles running. With an engine of 4 and then 6
items it reported ``node engine overflow``, because every operation of the
scenario can be in the engine at once. Eight items hold all of them. The model
then explored 3,127,345 states in 124 s without an error.

Posted chain tail update
------------------------

The node engine now lets an insert whose chain tail word misses the cache go
on without it. The read is issued, the new link waits in a register and is
merged into the word when the read returns, and the merged word is written in
that cycle. The lane pipeline model had no such bypass, so it was added with
the rules of the Posted chain tail update section of the lane implementation:
one update open at a time, a lookup of the word waits for the read in flight,
a chain tail word that is already pending is waited for, and one request
queue place is kept while the update is open. Cache capacity and victim order
are still left out, because every word of the model has its own entry.

The pipeline model and its planted bugs were run alone with
``MODELS=pipeline:off sh model/murphi/run.sh build/murphi``. The pipeline rows
above and the two new bugs are from that run, the other rows from the final
run. The run printed::

  PASS pipeline: 3417273 states, 10964230 rules fired in 145s, 145 s wall
  PASS pipeline bug 5 caught: invariant "cache holds the latest image" failed
  PASS pipeline bug 6 caught: invariant "sram image" failed
  run.sh: every model passed and every planted bug was caught

.. list-table:: Lane pipeline model before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - state size
     - 104 bytes
     - 105 bytes
   * - states
     - 3,127,345
     - 3,417,273
   * - rules fired
     - 10,116,040
     - 10,964,230
   * - time
     - 127 s
     - 145 s
   * - planted bugs
     - 4
     - 6

Bug 5 is found on cancel A, cancel C, a sell of 1 lot that takes node 1 again
and posts B's chain word, and a cancel of B while that read is in flight. A
third bug, no request queue place kept for the merged write, was tried and not
caught: the model explored 3,431,921 states in 146 s without an error, because
its request queue is 10 deep and an item computes only with five places free.
It was left out of the list, and the model does not show that the place is
needed.

A first run of the script stopped with ``o: not found`` after every check had
passed, because ``run.sh`` was edited while it ran. The run above is a fresh
one.

In the lane unit testbench, a planted fault that drops the merge is caught.
Three faults of the same bypass were tried and not caught, and were left out of
the list: a lookup that does not wait for the posted word, no request FIFO
place kept for the merged write, and a barrier item taken with an update open.

Run with the node engine's hints
--------------------------------

``make model`` was run at c106e45, after the lane pipeline model took the
built engine's hints (one hint of any word in any cycle) and planted bug 21,
on a machine running place and route jobs, eight full-load simulations and
the testbench beside it (load about 20 on 15 cores). The ownership model (113
s, and 179 s with the killing mark taken at commit) and the link model (99 s)
passed and caught all their planted bugs. The lane pipeline model ran out of
its 300 s on its own run, on its quarantine and parked-chase settings and on
planted bug 18; the other 20 of its planted bugs were caught.

Run alone with four threads and a limit of 2,400 s
(``MODELS="pipeline:off" MODEL_TIME_LIMIT=2400 MODEL_THREADS=4``), the lane
pipeline model passed::

    PASS pipeline: 10657863 states, 37159847 rules fired in 419s, 419 s wall

    PASS pipeline-QUARANTINE: 22879113 states, 76165491 rules fired in 912s, 913 s wall
    PASS pipeline-PARK: 21315874 states, 75647247 rules fired in 950s, 951 s wall

against 1,192,385 states in 56 s at d632208. The hint multiplies the states
by about nine, so the model no longer fits its five-minute budget even alone,
and it needs cutting (for example hints only in cycles in which no item is
taken) before ``make model`` can pass again. In that mode all 21 of its
planted bugs were caught, bug 18 among them, and the run ended with
``run.sh: every model passed and every planted bug was caught``.

Not run
-------

The models do not cover the parts listed under What the models leave out in
the Protocol models section of the specification. The rule there on keeping a
killing session's fill records in the replay ring until every barrier is
acknowledged is derived by hand and has no model run behind it. The same holds
for the rule that no barrier item is taken while a posted chain tail update is
open, because the ownership model, which has the barriers, does not contain
the update, and only the lane pipeline model was run again.
