=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run that
covers it. A test named as open does not exist yet or does not pass yet, and
the README's known issues list it.

The replacement node engine was reviewed in the same way before its RTL was
written, by working concrete cases through its specification and recomputing
its rates and bounds. Its rows start at R24.

The walk cancel block (0x8B) was worked through in the same way before its
RTL was written. Its rows start at R33.

The lane's answer to a full waiting queue (reject 18) and its barrier list
were worked through in the same way after their first RTL was written, and the
RTL was changed for rows R35 and R36. Their rows start at R35. Reject 18 has
since been replaced by the waiting queue's overflow into SRAM nodes, which was
worked through in the same way after its first RTL was written. Its rows start
at R39, and rows R36 and R37 now describe a design that is gone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 20-bit chain links, session, instrument, side, level index and a
       12-bit tag need 72 bits in node word 0, which holds 64.
     - serious
     - Session and state move to word 1, instrument, side and index become one
       12-bit level address, quantity is 16 bits. The node words are given bit
       for bit under Memory formats.
     - integrity walk after every case of ``make tb-A`` and ``make tb-B``
   * - R2
     - Cancels of A and C, chain neighbours of B, admitted a cycle apart, both
       rewrite an old image of B, so one unlink is lost and a freed node stays
       linked.
     - serious
     - One node engine per lane applies items in admission order through a
       node cache that forwards the latest word images.
     - lane pipeline model (``make model``), lane unit testbench, case
       ``r2_neighbours``
   * - R3
     - A per-level stall serializes a killed session's 64K cancels on one level
       (13 to 23 ms against 10 ms) and four inserts on one level miss 1.5 us.
     - serious
     - Every operation commits at admission with forwarding, no operation holds
       a level, walker operations that block a live one take live priority.
     - case ``r3_four_ports`` (passes in both variants, worst acknowledgement
       748 ns); full-load kill runs (run record Walkers at full load): every
       order cancelled and acknowledgements within 1.5 us, but 11.34 ms over
       four lanes, 50.96 ms in one lane and 32.77 ms on one level against 10
       ms, open until the node engine replacement is built; the 60 ms lost-port
       runs not made at full size
   * - R4
     - A 50-order sweep holds its level for about 4.3 us, and a 200-order
       pro-rata pass for about 17 us, so a resting order on that level waits.
     - serious
     - Fills are fixed per level at commit and the chase runs behind, a
       pro-rata pass pins only its snapshot.
     - cases ``r4_join_sweep`` and ``r4_prorata`` (both pass, the joining
       orders of the 200-order pass are acknowledged within 1.2 us); pro-rata
       pass bound in Rates and budgets (105 us for that pass, measured)
   * - R5
     - Fills against a down port's orders during its walk are sequenced and
       dropped, and the session can log in while the walk runs.
     - serious
     - Traded nodes of a killing session go to a journal, login waits for the
       walk, and the login sends the replay, a summary per journal node and a
       completion record.
     - ownership model (``make model``); case ``r5_lost_port`` (passes in
       variant A; a known miss in variant B, where the completion record
       arrives where the model expects none)
   * - R6
     - Three ports filling port 0's orders at line rate need 4.46 M fills and
       1.49 M acknowledgements a second against about 3.75 M records, and
       acknowledgements queue behind fills.
     - serious
     - Cut-through frames that grow while records wait, three record classes,
       and the capacity derived in Rates and budgets.
     - case ``r6_fanin``
   * - R7
     - A band floor move re-prices resting orders, so a buy fills a sell below
       its limit.
     - serious
     - The level index is the price modulo the levels per side, and the floor
       moves only past empty levels.
     - cases ``r7_band_a`` and ``r7_band_b``
   * - R8
     - A session that cancels three of every four inserts ends with one long
       chain, so its kill chases one node per round trip.
     - lesser
     - Append to the shortest of the session's four chains.
     - case ``r8_uneven_chains`` (passes in both variants); a full-load kill of
       such a session against 10 ms has not been run
   * - R9
     - The receive clock toggle counter is reset with its port, so a returning
       clock is never seen.
     - lesser
     - The counter is kept out of the port's receive reset.
     - case ``link_down``; link monitor unit testbench
   * - R10
     - A link drop during a heartbeat kill starts a second walk that frees
       nodes twice.
     - lesser
     - A kill of a killing session is ignored.
     - ownership model (``make model``); case ``r10_three_kills`` (passes in
       both variants)
   * - R11
     - A clk_sram reset alone loses the writes of read-modify-writes in flight
       and tears lists.
     - lesser
     - A clk_sram reset resets the core too and every session is logged out
       with the reason.
     - cases ``reset_core``, ``reset_sram``, ``reset_rx`` and ``reset_tx``
   * - R12
     - A double-bit error in a chain word loses the next link and orphans the
       rest of the chain.
     - lesser
     - The walker finishes the chain backwards from the tail and quarantines
       the node.
     - walker unit testbench; case ``r12_chain_ecc`` (passes in both variants);
       a later fill or cancel of the quarantined node is row R25
   * - R13
     - Lane 0 frees a node whose write is still queued, and lane 1 writes the
       reused node first.
     - lesser
     - A node is freed only after every write to it has been granted.
     - ownership model (``make model``); integrity walk
   * - R14
     - A short recycle FIFO reuses a few nodes, so a stale cancel can match
       the same session's newer order.
     - lesser
     - The free list hands nodes out oldest first, and the shortest tag repeat
       time is derived.
     - free list unit testbench; case ``r14_stale_cancel`` (passes in both
       variants)
   * - R15
     - Both ports of the level RAM are used by the lane, so the market data
       packer has no way to read totals.
     - lesser
     - Dirty levels are read through an idle admission slot.
     - market data check of the testbench in every case
   * - R16
     - The clock tree's insertion delay moves the IDDRX1F capture window.
     - lesser
     - An input delay on receive data, set from the receive timing budget.
     - receive timing budget under Shell interfaces
   * - R17
     - Bitmaps and chain tables do not fit the 16 EBR per lane.
     - lesser
     - Distributed RAM, or spare EBR with the reason recorded.
     - utilisation in the run record Variant A routed (196 of 208 EBR, 80% of
       the logic cells, routed with every block RAM at a planned site); the
       lane's own count and reason are in its section of the specification
   * - R18
     - Level X (100) then Y (100), a buy of 60 is chasing X, a cancel of X is
       admitted, then a buy of 140. Subtracting X's stored 100 leaves 40 for
       the second buy, and waiting leaves its 140 fixed against 100 lots.
     - serious
     - A cancel holds crossing orders of its instrument until the node engine
       reaches it, when every older chase has been applied, and then adjusts
       the total. Resting orders go on.
     - lane unit testbench, lane pipeline model, cases ``cancel_chase``
       and ``cancel_chase_b``
   * - R19
     - A session killed by a heartbeat lapse on a live link sends its cancels
       into the replay ring, which either overwrites fills the gateway never
       read or runs out of report credit and stalls the walker.
     - serious
     - Cancels of a session killed by a heartbeat lapse are counted, as for a
       port that is down. Fills during the walk are kept on the journal and
       reach the session at login whatever the ring holds.
     - link sequence model (``make model``); case ``r19_lapse_live`` (passes in
       both variants); full-load run ``lapse`` (65,536 orders counted, not
       sent, in 11.15 ms against 10 ms)
   * - R20
     - A sweep of 10,000 one-lot orders keeps every word it touches in the
       node cache until it retires, so the cache fills and the lane hangs.
     - serious
     - A chase is applied as one item per node, and a cache entry is released
       when no queued item names it and its last write has been issued.
     - lane pipeline model; cases ``r20_sweep`` (1,000 orders, in CI) and
       ``full_r20_sweep`` (10,000 orders, in the release), both passing in both
       variants
   * - R21
     - A band move past an emptied level whose last update is still waiting
       makes the packer publish the new price's total, so the zero for the old
       price is never sent.
     - lesser
     - A band move is refused while a leaving level has an update waiting
       (band status 2).
     - lane unit testbench (band status 2)
   * - R22
     - In variant B a buy that sweeps 128 one-lot levels takes 128 commit
       cycles (1.42 us), so a resting order behind it misses 1.5 us.
     - serious
     - Variant B keeps group totals and empties whole groups in one cycle (see
       Rates and budgets).
     - case ``r22_sweep_b`` (a known miss: the group totals are specified, not
       built)
   * - R23
     - A live cancel costs 11 SRAM accesses, not 7, so with cancels at line
       rate the walks take 65.7 ms and 11.6 ms.
     - serious
     - Live cancels are budgeted at 11 accesses and the controller must reach
       80% efficiency, which the NoBL bus allows because it needs no
       turnaround.
     - SRAM controller efficiency in its unit testbench; full-load run
       ``lost_cancel`` at the short scale (walk in 0.19 ms, but other sessions
       delayed 6.0 us against 1 us); the full-size run not made
   * - R24
     - A, B and C rest with 1, 2 and 1 lots, B of a killed session. The walker
       cancel of B, a buy of 2, a cancel of A, a sell of 1 and a buy of 1: the
       sell's insert issues its queue table read (head B), the walker span
       writes head C in the next cycle before the register is loaded, and the
       insert writes B back as head, so the buy fills B after its cancel.
     - serious
     - A walker span does not start in the cycle of the live item's queue
       table read or in the cycle after (Matching lane implementation,
       Compute spans).
     - lane pipeline model with the one-cycle table read (``make model``,
       planted bug 15); that trace as a directed lane test (open, engine not
       built)
   * - R25
     - Session S has N1, N2 and N3 on a chain, and the walker's read of N2's
       word 0 is uncorrectable. N1 and N3 are cancelled, S logs in, and a full
       fill or a cancel of N2 reads its word 0: the lane stops, or after a
       transient error the free step links N1 to N3, both free, and a node is
       handed out twice.
     - serious
     - The walker sends a quarantine, and the lane writes state 2 into word 1.
       Every item reads word 1 first, a cancel rejects the node, a full fill
       unlinks it from its queue only, and it is never freed. An uncorrectable
       word 1 as well, or two bad words on one chain, still stop the lane
       (Mass-cancel walkers, Uncorrectable chain word).
     - lane pipeline model with ``QUARANTINE`` set (planted bugs 16, 19
       and 20); injected
       uncorrectable chain word, login, fill and cancel of that node, integrity
       walk (open)
   * - R26
     - Port 1 buys 3,200 lots against one level of 3,200 one-lot orders. Its
       chase waits for port 1's link (425 us), the work queue is full after
       26 inserts of ports 2 and 3 (5.8 us), and a resting order that arrives
       40 us in is acknowledged about 385 us later.
     - serious
     - A chase whose report queue is full is parked, and inserts and items of
       other instruments with room pass it. Not met while an item that cannot
       pass follows it (a cancel or crossing order of its instrument, or a
       record for the full port): the lane then stops after 26 more items
       until the chase has sent its fills (Rates and budgets, Acknowledgement
       path).
     - lane pipeline model with ``PARK`` set (planted bug 18); that case
       with acknowledgement latency at the pins (open)
   * - R27
     - A walk over four lanes has 48 walker reads granted back to back into
       return buffer 0, and a lane 0 client cancel's read granted next waits
       about 213 ns behind 19 of them. With its two dependent reads the walk
       delays the cancel by 1,044 ns, 1,069 ns behind a waiting chase.
     - serious
     - Responses return by class through three buffers, and walker reads and
       writes use a walker-class port that the four lanes share, with a write
       deferred while the word has one waiting on the other port (planted bug
       17 of the lane pipeline model). The
       fairness table has the terms (Rates and budgets, Fairness): the longest
       delay is 651 ns, 829 ns with one miss that the walk causes.
     - paired fairness runs with a walk over four lanes and a client cancel in
       a walked lane (open)
   * - R28
     - The controller has no requesters 8 to 11, and with two walker ports per
       half 96 responses can be outstanding against a 64-response buffer, so
       the 65th overwrites one after about 1 us under load. The arbiter's
       four-level search was laid out for eight queues.
     - serious
     - The four lanes share requester 8, the buffers hold 64 responses
       against at most 32, 48 and 49 outstanding, and the walker-class
       candidate is picked a cycle ahead, so the search covers six queues
       (SRAM controller, Requests and responses, Arbitration).
     - controller unit testbench with every requester at 16 outstanding
       (open)
   * - R29
     - A lost port's 512K orders in one lane, nodes apart: 4 walker writes
       waiting over a 16-cycle round trip give 7.5 M cancels a second, 69.9 ms.
       A kill by command with port 0 otherwise idle while the other three
       ports fill its other sessions leaves 3.07 M records a second, 10.7 ms
       with every cancel paired.
     - serious
     - Walker writes use the walker port and hold their entries only until
       the grant count shows them granted, with no limit of their own, so a
       lane gives 9.5 M/s with nodes apart (55.2 ms behind three ports
       inserting). Not met: with three ports cancelling at line rate the SRAM
       share at 80 % efficiency gives 63.2 ms (met from 82.3 %), and the kill
       by command under fan-in takes 10.7 ms, set by the link, which needs a
       denser cancel record in the port's format.
     - full-load runs of the lost port with all its orders in lane 0 and of a
       kill by command under the fan-in load (open)
   * - R30
     - The walker section allows four unresolved walker cancels a lane while
       the lane has eight slots, and four give 4 x 90 / 47 = 7.7 M/s with
       nodes apart.
     - lesser
     - The walker section states six, one per walker slot.
     - walker unit testbench (open)
   * - R31
     - A crossing order whose remainder rests waits 71 cycles (789 ns) behind
       the holds of four client cancels, so its acknowledgement takes about
       2.16 us.
     - serious
     - A crossing order that meets a hold is acknowledged at its first pass
       and waits for its takes in its holding register, and a band move waits
       for it (Matching lane implementation, New orders).
     - crossing order behind the cancels of four ports, acknowledgement
       latency at the pins (open)
   * - R32
     - The engine adds about 1,770 logic cells a lane, which puts variant B at
       about 99.7 % of the device.
     - serious
     - Six slots, one live item looking ahead, the quantity kept in the slot
       and, in variant B, two queues in block RAM: about 1,490 cells a lane in
       variant A and 1,340 in variant B. Not met: variant B would be at about
       97.7 %, and no smaller choice meets the walk limits, so its room must
       come from its other units (Matching lane implementation, Estimated
       cost).
     - ``make fit-B`` with the engine built (open)
   * - R33
     - A block's first half taken by the MAC just before an acknowledgement
       reaches the stamp stage puts the block's 32 bytes, not 16, ahead of
       it: 100 + 544 + 3 x 128 = 1,028 ns at the port and 1,539 ns in all,
       over 1.5 us.
     - serious
     - No block's first half is handed to the MAC while an acknowledgement
       or reject is on its way from a lane or the session unit, so the report
       unit's 100 ns pass behind the block: 928 ns at the port, 1,439 ns in
       all (Order ports, Acknowledgement latency).
     - port unit testbench, block behind an acknowledgement
   * - R34
     - A clk_tx reset after the MAC has taken a block's first half loses it
       with the FIFO, and the second half, offered until the MAC has room
       again, starts a frame on its own. Its first byte is that of an order
       ID and can read as any record type.
     - serious
     - The MAC has room for a second half within about 60 cycles unless its
       transmit side is in reset, which lasts microseconds, so a second half
       not taken within 127 cycles goes to the ring alone, and a replay sends
       the block whole (Order ports, Report unit).
     - port unit testbench, block abandoned
   * - R35
     - A port's second barrier marker reaches stage 2 while the port's first
       is parked and already due, with nothing of the port left in the
       waiting queue. It commits at once and is acknowledged first, so the
       port counts that acknowledgement for the first session and starts its
       walk before the lane has applied the first marker.
     - serious
     - Markers wait in one barrier list per lane and leave it in order, and a
       marker parks whenever the list is not empty (Matching lane
       implementation, Holds). The reference model faults a marker applied
       ahead of a parked marker of its port.
     - model test ``model catches a marker passing its port's parked
       marker``; lane unit testbench, parked barrier markers
   * - R36
     - With the queue full, a non-crossing order of another port on an
       instrument that has an entry waiting must wait, and is rejected with
       reason 18 although it could rest at once.
     - serious
     - Only a port that has an entry waiting, on an instrument that has one,
       keeps its later new orders there in line. Other ports' orders rest or
       trade at once unless they cross during the hold. With the overflow
       (R39) no order is rejected for room any more.
     - ``hold_queue_overflow``
   * - R37
     - A cancel rejected with reason 18 at commit can reach the client before
       the node engine's record of an earlier cancel of the same order.
     - minor
     - Interface, Requests that meet, allowed a reject 18 to precede every
       engine record of operations committed before it. Reject 18 is no longer
       sent.
     - no longer applies
   * - R38
     - Holds gave the waiting queue one operation every four or five cycles,
       but a resumed new order starts an aggressor walk, and new orders leave
       every seven to ten cycles.
     - minor
     - Holds gives the figure for new orders and for cancels apart, and the
       margin over four ports at line rate stays above 1.5.
     - lane unit testbench, full waiting queue
   * - R39
     - Rejecting with reason 18 when the waiting queue is full refuses orders
       that could rest, and a hold lasts as long as the node engine's backlog,
       which nothing bounds (72 sells behind a 60-step chase in variant A, 520
       behind 300 steps in B).
     - serious
     - The queue continues in SRAM nodes taken from the allocation FIFO
       (Matching lane implementation, Waiting queue overflow), and no
       operation is refused for room.
     - ``hold_busy_instrument``, ``hold_busy_instrument_b``,
       ``hold_queue_overflow``; lane unit testbench, waiting queue and
       overflow
   * - R40
     - Random cancels and crossing orders of four ports on one instrument:
       a cancel from another port names an order still waiting in the queue,
       and reads its node before the node has ever been written (an
       uncorrectable word in the testbench's SRAM).
     - serious
     - A cancel also waits while its instrument has a new order or cancel in
       the queue, so it is applied once the order has rested or traded. A
       cancel whose instrument field names another instrument can still read
       such a node, and is rejected with reason 8 (Client cancel validation).
     - ``hold_random_instrument``
   * - R41
     - The overflow's last entry returns to the queue in the cycle in which
       an arrival that must wait reaches stage 2. The overflow no longer
       reads as busy, so the arrival is pushed to the queue in the same cycle
       and lost, while every count includes it: the cancel is never answered,
       and the port's later barrier markers never fall due.
     - serious
     - The overflow reads as busy until its last entry has reached the
       queue. A simulation assertion checks that the queue is never pushed
       twice in one cycle.
     - lane unit testbench, overflow handover
   * - R42
     - Read one entry a round trip, the overflow refills the queue at 5.2 M
       entries a second at a 13-cycle SRAM latency and 1.6 M at 51, below
       the 5.95 M messages a second of four ports at line rate, so under
       sustained must-wait arrivals it grows until the nodes run out, and
       walker cancels, which wait for an empty queue, never issue.
     - serious
     - Entries go to four strands in turn, and one head read of each is in
       flight, about 7 M entries a second at a 51-cycle round trip.
     - lane unit testbench, overflow refill rate and sustained arrivals
   * - R43
     - An uncorrectable word read from the overflow leaves its entries
       waiting, so every port with an entry there has its next operation
       that must wait sent back for good, and the lane's walks stop.
     - serious
     - As for an uncorrectable word in the node engine, the lane stops until
       a core reset: the controller counts the error in ECC_UNCORRECTABLE.
       No entry is given back or lost silently.
     - lane unit testbench, uncorrectable overflow read
   * - R44
     - The counts of entries per port and per instrument were 20 bits, but
       512 entries in the queue and the rest of the nodes in the overflow
       exceed 2^20 - 1.
     - minor
     - The counts are 21 bits.
     - reading
   * - R45
     - An arrival that finds the overflow still writing the arrival before
       it, or without its fresh node, is sent back and blocks its port for as
       long as the overflow's writes wait for their grants.
     - minor
     - The overflow's writes go ahead of the node engine's requests on the
       lane's SRAM port, so the wait is the controller's, a few cycles when
       it has room. Waiting queue overflow says so.
     - lane unit testbench, sent-back arrivals (figure printed, no bound)
