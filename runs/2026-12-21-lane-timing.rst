Lane timing out of context
==========================

The routed run of variant A (Variant A routed) showed the lanes' commit stage
as a 16 ns path in clk_core: the forwarded total's carry chain, the decision,
and the work and dirty-row updates, 11 logic levels or more. Out of context
the lane then reached 101.1 to 104.9 MHz in variant A and 92.2 to 92.7 MHz in
variant B against a 120 MHz constraint. This record keeps the runs that
pipelined the commit stage and the changes that each led to.

Every run is ``LANE_SEED=n sh tests/unit/lane/timing.sh A|B``:
``synth_ecp5 -nowidelut`` of the lane alone, then nextpnr-ecp5 0.11.1
``--out-of-context`` at a 120 MHz constraint (8.33 ns). Logic cells are
LUT4 + 2 CCU2C + 4 DPR16X4 from synthesis. The worst path is nextpnr's
critical path report. The other failing endpoints were grouped by the source
line of their flip-flop, taken from the report's per-net endpoint arrival
(``--detailed-timing-report``) and the netlist's ``src`` attributes. The runs
shared the machine with several full-device place and route jobs, so their
wall time varied from 5 to 20 minutes.

Cause
-----

At the start (commit b22b89a) stage 2 selected the total, the bitmap word and
the dirty row among three forwarding registers and the block RAM, computed
the sum and difference, made the decision, and wrote the new word and row bit
by bit into the first forwarding register, all in one cycle. The decision
fanned out to every bit of the word (128 in variant B) and of the row.
Variant B also wrote its distributed bitmap in stage 2, so the new occupied
bit drove the write data of 128 RAM bits:

::

   variant B, seed 1, b22b89a
   u_tables.commit_rdata -> total_cur carry chain (16 CCU2C) -> 4 LUT4
     -> total_new -> nonzero_new (1.44 ns of routing) -> u_bitmap.wdata -> WD
   10.85 ns, 3.09 ns logic, 7.76 ns routing

Around the commit loop sat other long paths that the routed design had not
reached yet: variant B's walk picked its next candidate with one borrow chain
over 128 bits (456 failing endpoints), the price and band masks were made by
shifts of L bits (7 levels in variant B), the report queues ran their round
robin through a pointer multiplexer and an adder into the block RAM address,
and the issue cycle chained its source priority through the fields of the
operation.

Fix
---

The commit loop keeps its forwarding of three results, and no stall was
added. The two older results are already in forwarding registers while an
operation is in stage 1, so they are matched and selected there, and stage 2
chooses only between the newest result and one registered value. The newest
result keeps the bitmap word and the dirty row as they were read, with the
position of its level, its new occupied bit and whether its total changed,
and every reader applies that one bit. The kind of the operation is decoded
in stage 1 and picks the new total from the sum, the difference, zero or the
old total. Variant B writes its bitmap from the first forwarding register
like variant A, and reduces its crossing test in stage 1 from the forwarding
register and the memory apart. The full list is in the table of runs below,
and the specification describes the result (Matching lane implementation,
Commit pipeline, Commit loop and forwarding, New orders, Report queues, Band
moves).

Two changes cost cycles. The commit's record is registered before it enters
its report queue, and the queue's read address is registered before the
read, so a resting order's acknowledgement is offered 9 cycles after its
issue cycle instead of 7 (``LANE_ACK=1`` on the unit testbench, both
figures measured). The band move's result is applied one cycle later. The
commit loop itself still closes in stage 2, so no forwarding rule changed and
the lane pipeline model was left as it is.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - A, seed 1 (MHz)
     - B, seed 1 (MHz)
     - Worst path after it
   * - 0
     - b22b89a as found
     - 104.94 (101.14 on seed 2)
     - 92.15 (92.66 on seed 2)
     - A: the commit's record into the report queue push pointer, 9.53 ns.
       B: the bitmap write above, 10.85 ns
   * - 1
     - older results selected in stage 1, bit applied by the readers, kind
       decoded in stage 1, B bitmap written from the forwarding register,
       record registered ahead of its queue, segmented walk pick, node limit a
       cycle later
     - 103.54
     - 97.91
     - A: report queue round robin, pointer multiplexer and adder into
       ``rd_ptr``, 9.66 ns. B: s0 kind through the L-bit mask shifts, 10.21 ns
   * - 2
     - masks from decodes of the index, per-port read pointer increments,
       every BAND_FLOOR write kept per instrument
     - 80.17
     - 103.11
     - A: the new band request pick, a 64-deep priority loop that synthesis
       made a chain of 21 LUT4. B: stage 1 word match into the level's own
       bit, a 128-bit reduction in stage 2, into the work item, 9.70 ns
   * - 3
     - band pick by a carry chain, B own bit picked in stage 1
     - 108.05
     - 101.86
     - A: barrier state, port round robin and issue priority into s0, 9.26
       ns. B: walk pick, position encoder and wrap compare into s0, 9.82 ns
   * - 4
     - one-hot and-or of the issue sources, pick position and found flag
       registered, wrap from the lap
     - stopped, the router had not converged after 15 minutes on a loaded
       machine
     - 103.31
     - B: pick input, 32-bit chain, segment select and encoder, 9.68 ns
   * - 5
     - a pick leaves the candidates at once (a separate register of the
       remaining candidates was tried first, 400 cells more, and dropped)
     - 111.19
     - 101.66
     - A: report queue grant into the block RAM address, 8.82 ns. B: word
       match and 128-to-1 select of the own bit, 9.84 ns
   * - 6
     - one-hot port and report queue grants, level update room judged a cycle
       early, B own bit registered per source
     - 110.68
     - 97.97
     - A: issue priority into s0, 9.03 ns. B: stage 1 word match into the
       crossing reduction, 10.21 ns
   * - 7
     - B crossing reduced per source in stage 1, report read address
       registered, hold flag without the adder
     - 116.52 (111.89 on seed 2)
     - 110.11
     - A: the node engine's lookup pick (cache word, pick index, slot
       address), 8.58 ns, the only failing group. B: the band move's
       128-bit reduction in stage 2, 9.08 ns
   * - 8
     - band move reduced in two steps
     - not run
     - 109.10
     - B: the node engine's sequencer, 9.17 ns, then issue into s0, 9.08 ns
   * - 9
     - masks registered as two codes, combined in stage 1
     - 118.44 (114.19 on seed 2)
     - see the table below
     - A seed 1: the band request pick, 8.44 ns. A seed 2: the node engine's
       sequencer, 8.76 ns, then the commit's side effects, 8.72 ns

Result
------

FINAL_TABLE

What failed or was not checked
------------------------------

FINAL_MISSES
