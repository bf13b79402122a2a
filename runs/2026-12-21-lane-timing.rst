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
     - 111.22 (108.10 on seed 2)
     - A seed 1: the band request pick, 8.44 ns. A seed 2: the node engine's
       sequencer, 8.76 ns. B: the stage 1 select of the own bit from the
       distributed bitmap's read, 8.99 and 9.25 ns
   * - 10
     - band request pick registered one-hot (A), B bitmap read in stage 0
       and registered with the word being written in its place (B)
     - 114.06 on seed 2
     - 114.21 (110.77 on seed 2)
     - A: the node engine's lookup pick, 8.77 ns. B seed 1: the walk pick
       into its position, 8.76 ns. B seed 2: the report queue push, 9.03 ns
   * - 11
     - the same logic written in the subset that Icarus reads (commit
       a5374de, the final netlist)
     - 115.66 (108.87 on seed 2)
     - 111.42 (110.30 on seed 2)
     - A seed 1: the node engine only (cache entries, sequencer, lookup
       pick), 8.65 ns. A seed 2: the node engine's sequencer through its
       kill table, 9.19 ns, with 2.61 ns on one net, then the walk and
       forwarding registers, 9.11 ns. B seed 1: the walk pick into its
       position, 8.98 ns. B seed 2: the node engine's cache entry state,
       9.07 ns, then the stage 1 crossing reduction, 8.80 ns

Result
------

.. list-table:: Before (b22b89a) and after (a5374de), 120 MHz constraint
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - MHz, seed 1
     - 104.94
     - 115.66
     - 92.15
     - 111.42
   * - MHz, seed 2
     - 101.14
     - 108.87
     - 92.66
     - 110.30
   * - logic cells
     - 8,098
     - 8,691
     - 10,016
     - 11,292
   * - TRELLIS_FF
     - 4,397
     - 4,698
     - 4,957
     - 5,660
   * - DP16KD
     - 34
     - 34
     - 31
     - 31
   * - acknowledgement, cycles after issue
     - 7
     - 9
     - 7
     - 9

The commit stage's own paths now end between 8.4 and 9.1 ns, against 9.5 to
10.9 ns before, and in variant A on seed 1 every failing endpoint is in the
node engine:

::

   variant A, seed 1, a5374de
   8.65 ns  5 endpoints  mce_lane_nodes.sv:601  node cache entry state
   8.59 ns 10 endpoints  mce_lane_nodes.sv:631  engine sequencer
   8.41 ns  1 endpoint   a distributed RAM write port
   8.40 ns  1 endpoint   mce_lane_nodes.sv:487  lookup slot and address

The same netlist moves by up to 7 MHz from seed to seed (variant A, 115.66
and 108.87), and the step 10 netlists, which differ only in how the RTL is
written, gave 114.06 (A, seed 2) and 114.21 (B, seed 1).

In the top-level testbench at a5374de the worst acknowledgement is 748 ns in
``r3_four_ports`` and 1,027 ns in ``r6_fanin`` in both variants, against 724
and 971 ns in variant A in the README's status (commit 92bb0ed). The
difference is about the two cycles that the acknowledgement now takes longer
and the report queue's extra cycle per record. ``make tb-A`` gave 19 passed, 0
failed and 2 known misses, ``make tb-B`` 16 passed, 0 failed and 4 known
misses, as before.

What failed or was not checked
------------------------------

The lane does not reach 120 MHz out of context in either variant on either
seed, so the third of margin is still missing. The remaining paths are of two
kinds. The node engine (``mce_lane_nodes``) was not changed here: its lookup
pick, its sequencer and its cache entry state fail by up to 0.9 ns, and on a
poor placement (variant A, seed 2) by 0.86 ns with one net of 2.6 ns. In the
commit pipeline the walk's pick into its encoded position, the issue
selection into stage 0, and the commit loop's total (8.9 ns on variant A,
seed 2 at step 7) are each within about 0.7 ns of the constraint. Splitting
the commit into two stages was not needed for the loop, and no forwarding or
stall was added, so the lane pipeline model was not changed or run.

The lane grew by 593 logic cells in variant A and 1,276 in variant B. At
a5374de ``make fit-A`` packs 69,665 of 83,640 TRELLIS_COMB (83.3%, against
80.5% at 00435a9) and ``make fit-B`` 80,741 (96.5%, against 90.8%). Both
checks pass, but variant B leaves 2,899 logic cells free, which is unlikely
to place and route; its lanes need the area back before a full-device run.
No full-device place and route was run. Hold was not
judged out of context. Step 4's variant A run was stopped by hand, and steps
8 and 10 were not run in variant A. The planted faults of the lane testbench
that name changed lines were moved to the new lines and run one by one
(``PLANT_ONLY=name sh tests/unit/lane/plant.sh``), together with two new
ones (a BAND_FLOOR write dropped while a move is pending, and the newest
result's bit not applied by its readers). All ten were caught. The fault
that ends a band move after the first ask row now first fails at index 64
rather than 32, because the move's result is applied a cycle later, so its
expected message was moved. The other planted faults of that script were
not run.

The new unit check of a BAND_FLOOR write that meets a move (a second write
1 to 14 cycles after the first, of the same and of another instrument) was
run on the RTL of b22b89a as well, where it failed 12 times: for another
instrument the first write was replaced (status 3 left behind), and a write
that met the executing move was lost.
