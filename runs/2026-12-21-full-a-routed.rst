Variant A routed
================

The whole of variant A places and routes on the device once every block RAM
has a fixed site (the block RAM plan of the release flow's floorplan). Timing
is not met. This record keeps the runs that found the cause, the routed runs
and the changes that followed them. Every run used nextpnr-ecp5 0.11.1 with
``--85k --package CABGA756 --speed 8``, the committed LPF, ``--placer static``
and ``--router router2`` unless noted. Runs made with ``make pnr-A SEED=n``
(``flow/pnr.sh``, without ``--timing-allow-fail``) are marked make; the others
were started by hand with the same options plus ``--timing-allow-fail`` and
are experiments. Times are wall-clock on a machine running four to seven
such jobs at once.

Cause
-----

Router2 was run on the netlist of commit 92bb0ed (the netlist of the run
record Variant A after the area cuts) with ``--router2-heatmap``. After seven
iterations, with 12,645 wires still overused, the overuse per net summed by
the net's name put the lanes' own nets first (lane 0 17.4%, lane 1 16.5%,
lanes 2 and 3 about 10% each) and the ports' next (6.7 to 8.6% each). The
single largest groups were the write bus of the ports' dispatcher queues (8%
of the overuse), the read word of the lanes' report queues (5%) and the
dispatcher queues' pointers (5%), the nets that the earlier records took to
be the whole cause.

A dump of the same placement (the placed cells and their tiles, taken with a
``--pre-route`` script) showed why the lanes' nets were long. The device has
four rows of 52 DP16KD (y 22, 46, 70 and 82) and variant A uses 196 of the
208. The placer had spread each lane's blocks over the whole width of the die:
lane 1's commit table lay from x 17 to x 120, lane 0's queue table from x 55
to x 120, and the logic of lanes 2 and 3 followed them (10th to 90th
percentile from x 6 to 111 and from x 18 to 117). Every lane's pipeline
therefore reached its own tables across the middle of the die, where the
overuse peaked.

.. image:: 2026-12-21-full-a-before.png

The placement of 92bb0ed on seed 1 before the block RAM plan, one colour a
unit (``flow/unit_map.py``): lanes 0 to 3 dark blue, cyan, green and light
green, ports 0 to 3 orange, red, light orange and pink, the MACs purple, the
SRAM controller brown, the free list black, the rest grey.

Runs
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan and options
     - Seed
     - Routing
     - clk_core MHz
     - clk_sram MHz
     - clk_tx MHz
   * - 92bb0ed
     - logic regions of the shell only (the floorplan of the area-cut
       record), heatmap
     - 1
     - 11,110 overused wires at iteration 8, stopped
     -
     -
     -
   * - 92bb0ed
     - same, ``--router2-alt-weights``
     - 2
     - 13,260 at iteration 14, stopped
     -
     -
     -
   * - 92bb0ed
     - same
     - 3
     - 8,462 at iteration 17, 9,186 at 18, stopped
     -
     -
     -
   * - 92bb0ed
     - same, ``--router router1``
     - 1
     - 305,224 arcs still queued after 63,000 router1 iterations, stopped
     -
     -
     -
   * - 92bb0ed
     - each lane's block RAMs confined to a region of its own (a quarter of
       the lower rows), with and without the lane's logic also confined
     - 1, 2
     - the static placer's strict legalisation of 561 cells did not end
       within 10 minutes in any of three runs, stopped
     -
     -
     -
   * - 92bb0ed
     - block RAM plan (every block bound to a site)
     - 1
     - routed, 97 iterations, 6.1 min of routing
     - 57.9
     - 103.9
     - 110.8
   * - 80374a5 (narrower crossbar, local SRAM I/O and transmit resets)
     - logic regions of the shell only
     - 1
     - 9,120 at iteration 8, stopped
     -
     -
     -
   * - 80374a5
     - block RAM plan
     - 1
     - 23 at iteration 145, then rising to 3,699 at 227, stopped
     -
     -
     -
   * - 80374a5
     - block RAM plan and each lane's logic in its quarter's columns
     - 1
     - 192 at iteration 50, 5,764 at 84, stopped
     -
     -
     -
   * - 80374a5, make at 7503cd2
     - block RAM plan
     - 1
     - the same placement as the run above it (equal wirelength), 176 at
       iteration 199, stopped
     -
     -
     -
   * - 80374a5, make at 7503cd2
     - block RAM plan
     - 2
     - routed, 64 iterations, 4.8 min of routing, 17.9 min in all
     - 46.2
     - 119.8
     - 120.9
   * - 80374a5, make at 7503cd2
     - block RAM plan
     - 3
     - routed, 91 iterations, 6.5 min of routing, 17.7 min in all
     - 58.5
     - 106.7
     - 116.6
   * - 80374a5, make at 7503cd2
     - block RAM plan
     - 4
     - routed, 49 iterations, 4.9 min of routing, 18.3 min in all
     - 42.7
     - 116.2
     - 121.3
   * - ee3e20e (register bus through a register per unit), make
     - block RAM plan
     - 1
     - routed, 78 iterations, 5.2 min of routing, 16.0 min in all
     - 62.3
     - 123.9
     - 123.1
   * - ee3e20e, make
     - block RAM plan
     - 2
     - routed, 60 iterations, 4.3 min of routing, 17.8 min in all
     - 62.7
     - 107.5
     - 123.4
   * - 960c8f6 (partial syndromes, output enable a bank), make
     - block RAM plan, reset synchronizers boxed
     - 3
     - routed, 61 iterations, 5.7 min of routing, 25.2 min in all
     - 64.1
     - 140.2
     - 106.8
   * - 5b0bf2a (report refill without ``rep_ready``), make
     - as above
     - 1
     - routed, 98 iterations, 5.4 min of routing, 22.4 min in all
     - 67.3
     - 133.9
     - 122.4
   * - 5b0bf2a, make
     - as above
     - 2
     - routed, 78 iterations, 5.5 min of routing, 17.8 min in all
     - 64.7
     - 119.7
     - 117.5
   * - 5b0bf2a, make
     - as above
     - 4
     - routed, 53 iterations, 4.5 min of routing, 20.1 min in all
     - 62.4
     - 129.2
     - 126.1
   * - 5b0bf2a netlist, make at 2923c0e
     - as above, transmit address synchronizers boxed
     - 3
     - routed, 81 iterations, 5.0 min of routing, 17.6 min in all
     - 66.7
     - 129.7
     - 112.8
   * - 00435a9 (SRAM register bus through a register), make
     - as above, plus the two SRAM half regions, the top row's east half
       filled from the east end, and each MAC's taken event boxed
     - 1 to 4
     - came down to 298, 30, 170 and 615 overused wires (iterations 28, 89,
       32 and 24), then rose to 3,020 to 4,772; stopped
     -
     -
     -
   * - 00435a9
     - as above without the taken event boxed
     - 1
     - routed, 210 iterations, 8.9 min of routing, 18.5 min in all
     - 58.9
     - 131.5
     - 118.5
   * - 00435a9
     - as above without the taken event boxed
     - 2
     - routed, 116 iterations, 6.4 min of routing, 17.7 min in all
     - 67.2
     - 147.3
     - 119.2
   * - 00435a9
     - as above, and the top row's east half in its former order
     - 1, 2
     - 542 and 57 overused wires at best (iterations 23 and 82), 1,971 and
       350 when stopped at iterations 47 and 120
     -
     -
     -

The block RAM plan is what makes the design route: the 92bb0ed netlist, which
did not route on any seed or floorplan before, routed on its first seed with
it, and the narrower crossbar alone left about 9,000 overused wires. With
the plan, three of four seeds routed the 80374a5 netlist in 49 to 91
iterations. On seed 1 router2 came down to 23 overused wires and then
diverged, in both runs of that placement. Confining each lane's logic to its
quarter as well did not help. The placer's wirelength after refinement fell
from 537,059 (92bb0ed, seed 1, before the plan) to 502,618 (80374a5, seed 2,
with it).

The receive clocks met their 125 MHz target in every routed run up to
960c8f6 (the slowest 130.8 MHz). Two later runs missed it by a little:
rgmii_rxc[3] at 123.8 MHz on seed 1 at 5b0bf2a, where link 3's receive
buffers had been given sites 40 columns from its pins, and rgmii_rxc[2] at
116.6 MHz on seed 3 at 2923c0e, a 4.5 ns net between two cells of link 2's
receive unit inside the east MAC region. clk_reg (157 to 201 MHz) and the
25 MHz reference met theirs in every run. nextpnr printed no hold violation
in any routed run.

Worst paths and what followed
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst routed path
     - Change
   * - clk_core
     - The register bus: from the register unit's address register through
       decode logic that synthesis shared between units (a LUT named in
       lane 1 or port 2 feeding port 1's or port 0's session table read) to
       a port's read-data register, 21.65 ns with 19.27 ns of routing on
       seed 2 and 17.1 and 23.4 ns on seeds 3 and 4.
     - Each port, lane and the free list takes the bus through a register of
       its own, loaded only for its addresses (commit ee3e20e).
   * - clk_sram
     - The syndrome: a landing register of the west data pins (x 9) to the
       check logic on the east side (x 119), 5.43 ns of routing and four LUTs,
       8.35 ns on seed 2 (and 9.62 ns in the 92bb0ed run).
     - Each half of the word is reduced on its own side, and only two 8-bit
       partial syndromes cross, one clk_sram cycle later (commit 2042ca4).
   * - clk_sram
     - The output enable: one LUT beside the controller drove the 72
       output-enable I/O registers of both banks, 9.38 ns with 5.67 ns of
       routing to the east pins on seed 3 (8.6 ns on seed 4).
     - One FD1S3AY register a bank, loaded a cycle earlier (commit 960c8f6).
   * - clk_tx
     - Link 4's transmit reset synchronizer, placed at x 61 between the
       MACs, to link 4's record FIFO at the west edge, 8.27 ns on seed 2;
       link 2's at x 78 on seed 4.
     - The floorplan boxes the receive and transmit reset synchronizers with
       their MAC's units (commit 2042ca4).
   * - clk_core
     - After the register bus: a port's report unit (class queue pop, take,
       ``rep_ready``) into a lane's report fetch arbitration and block RAM
       address, across the die, 16.0 ns (ee3e20e, seeds 1 and 2) and 15.6 ns
       (960c8f6, seed 3).
     - The report queues refill a port's register only when it is empty
       (commit 5b0bf2a).
   * - clk_sram
     - After the syndrome and the output enable: the single-error test of the
       check stage, syndrome register to the registered partial sums, 7.13 ns
       with five LUTs on the east side (960c8f6, seed 3).
     - None yet; another stage would add a clk_sram cycle to every read.
   * - clk_tx
     - Link 3's transmit reset to its address synchronizers, which the placer
       put in the middle of the die beside the register unit, 9.37 ns with
       6.66 ns of routing (960c8f6, seed 3).
     - The floorplan boxes them with the transmitter (commit 2923c0e).
   * - clk_core
     - After the report refill: the register bus into the SRAM controller's
       register decode, 14.85 ns (5b0bf2a, seed 1); inside lane 0's commit
       stage, from stage 2 through the forwarded total's carry chain, the
       decision and the work and dirty-row updates into a forwarding
       register, 16.0 ns with 11 logic levels (5b0bf2a, seed 4).
     - The SRAM controller takes the bus through a register of its own
       (commit 00435a9). The lane's commit stage needs pipelining, which is
       not done.
   * - clk_sram
     - After the two halves: the placer put the west half's partial
       syndrome logic (seed 4 at 5b0bf2a, seed 3 at 2923c0e) or its output
       enable register (seed 1 at 5b0bf2a) on the east side, 7.5 to 7.7 ns
       with 5.2 to 7.0 ns of routing from the west pins.
     - The output enable registers load from a controller flip-flop, and
       two half regions of the floorplan keep each half's logic by its bank
       (commit 00435a9).
   * - rgmii_rxc[3]
     - Link 3's receive unit into its receive buffer 40 columns from the
       pins, 8.08 ns (5b0bf2a, seed 1).
     - The east half of the top block RAM row fills from the east end, the
       receive buffers first (commit 00435a9).
   * - clk_tx
     - Within a MAC: the record FIFO's empty test through the taken event to
       its flip-flops, 8.1 to 8.6 ns with five LUTs (80374a5 seed 3,
       ee3e20e seed 1, 5b0bf2a seeds 2 and 4); at 2923c0e seed 3 one of
       those LUTs of link 3 was placed at x 77, 8.87 ns.
     - The taken event is boxed with its MAC (commit 00435a9); the five
       LUTs remain.

Runs at 17fd721
---------------

Commit 17fd721 holds the floorplan of 00435a9 without the taken event boxed,
and its RTL is that of 00435a9, so ``make pnr-A`` reused the 00435a9 netlist.
Seeds 1 and 2 reproduced the two routed runs above exactly (the same
wirelength, iterations and frequencies).

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing
     - clk_core MHz
     - clk_sram MHz
     - clk_tx MHz
   * - 1
     - routed, 210 iterations, 9.2 min of routing, 18.4 min in all
     - 58.9
     - 131.5
     - 118.5
   * - 2
     - routed, 116 iterations, 6.1 min of routing, 17.2 min in all
     - 67.2
     - 147.3
     - 119.2
   * - 3
     - 225 overused wires at iteration 42, 2,895 at 80, stopped
     -
     -
     -
   * - 4
     - 59 overused wires at iteration 87, 2,014 at 207, stopped
     -
     -
     -

Every clock of seed 1 after routing, against its target (the targets are
the LPF frequencies and the PLL outputs):

.. list-table::
   :header-rows: 1

   * - Clock
     - MHz
     - Target MHz
     - Met
   * - clk_core
     - 58.9
     - 90
     - no
   * - clk_sram
     - 131.5
     - 150
     - no
   * - clk_tx
     - 118.5
     - 125
     - no
   * - clk_reg
     - 164.6
     - 50
     - yes
   * - clk_ref (25 MHz input)
     - 234.9
     - 25
     - yes
   * - rgmii_rxc[0] to rgmii_rxc[4]
     - 155.0, 164.4, 138.5, 146.9, 170.4
     - 125
     - yes

nextpnr printed no hold violation on seeds 1 and 2. Utilisation after
routing, seed 1, against the LFE5U-85F:

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Device
   * - TRELLIS_COMB (LUT4 45,501, CCU2C 4,265, DPR16X4 1,766 in synthesis)
     - 67,344 (80.5%)
     - 83,640
   * - TRELLIS_FF
     - 35,720 (42.7%)
     - 83,640
   * - TRELLIS_RAMW
     - 1,766 (16.9%)
     - 10,455
   * - DP16KD
     - 196 (94.2%)
     - 208
   * - MULT18X18D
     - 12 (7.7%)
     - 156
   * - EHXPLLL
     - 2
     - 4
   * - TRELLIS_IO
     - 188
     - 365
   * - IOLOGIC, SIOLOGIC
     - 130, 23
     - 224, 141
   * - DCCA (global clocks)
     - 10
     - 56

Worst paths of seeds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Path
     - Delay
   * - clk_core
     - Seed 1: the register unit's link status through its read
       multiplexer (cells from x 55 to 19), 17.0 ns with 15.5 ns of routing.
       Seed 2: the clock unit's PLL status into the register unit, 14.9 ns
       with 13.1 ns of routing. The lanes' commit stage (16.0 ns at 5b0bf2a)
       is next. Neither the register unit nor the clock unit is
       constrained, and both are spread between the MACs.
     - 17.0, 14.9 ns against 11.1
   * - clk_sram
     - The arbiter's live winner through the requester queues' flags,
       7.6 and 6.8 ns with 6.0 and 5.1 ns of routing.
     - 7.6, 6.8 ns against 6.67
   * - clk_tx
     - Seed 1: link 0's taken event, one of its LUTs placed at x 40, 8.44 ns.
       Seed 2: link 3's frame sent into its taken event, 8.39 ns.
     - 8.44, 8.39 ns against 8.0

.. image:: 2026-12-21-full-a-routed.png

The placement of seed 1 at 17fd721, in the colours of the picture above:
each lane sits in its quarter of the lower three block RAM rows (lanes 0 to 3
from west to east), the ports above them beside their MACs, the SRAM
controller and the free list in the lower middle.

Fixes that follow
-----------------

The lanes' commit stage needs pipelining before clk_core can reach 90 MHz;
it is already short of the third of margin out of context. The register
unit and the clock unit need regions of their own, or their status inputs
a register stage, and the SRAM arbiter's grant a stage of its own. The
transmit taken event needs a narrower constraint than its name prefix, which
pulled enough logic into the MAC regions that router2 diverged. Seeds 3 and 4 show
that router2's convergence still depends on the seed.


What was not checked
--------------------

The clock crossing report (``flow/crossings.py`` needs the routed netlist and
SDF, which ``make pnr-A`` does not write), the bitstream of the whole design
(nextpnr wrote its configuration, but ``ecppack`` was not run), the release
flow's rule of seed 1 and one of seeds 2 to 4, and the release flow itself
were not run. Variant B was not routed: one run of its ee3e20e netlist
with the block RAM plan (``make pnr-B SEED=1``, 180 DP16KD, 90.8% of the
logic cells) stayed in the static placer's strict legalisation of 71,181
cells for 21 minutes and was stopped. The congestion figures
come from one heatmap run and one placement dump, both of the 92bb0ed
netlist on seed 1.
