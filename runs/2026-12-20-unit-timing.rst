Unit timing out of context
==========================

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context``, constrained about a third faster than its clock so that
the full device can take the margin back. The figures come from the units'
own timing scripts (tests/unit/<unit>/timing.sh where one exists) on the tree
of 2026-12-20 before commit 42988a2. Hold was not judged out of context.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock (constraint)
     - Seeds
     - Achieved MHz
     - Size (nextpnr)
     - Result
   * - MAC, one order link
     - rx and clk_tx (166 MHz), clk_core (120 MHz)
     - 1 to 4
     - rx 206.7 to 219.5, clk_tx 213.1 to 235.2, clk_core 173.0 to 191.0
     - 1,258 LUT4, 4 DP16KD
     - met
   * - SRAM controller
     - clk_sram (200 MHz), clk_core (120 MHz)
     - 1 to 3
     - clk_sram 154.3 to 162.1, clk_core 150.3 to 158.4
     - 3,055 logic cells, 4 DP16KD
     - clk_sram missed
   * - free list
     - clk_core (120 MHz)
     - 1 to 3
     - 122.2 to 133.3
     - 1,614 logic cells, 8 DP16KD
     - met
   * - lane, variant A
     - clk_core (120 MHz)
     - 1
     - 95.6 (92.3 to 99.4 over runs)
     - 13,744 COMB, 4,595 FF, 26 DP16KD
     - missed the margin, meets 90 MHz
   * - lane, variant B
     - clk_core (120 MHz)
     - 1
     - 76.7
     - 22,628 COMB, 6,171 FF, 23 DP16KD
     - missed, below 90 MHz
   * - port, variant A
     - clk_core (120 MHz)
     - 1, 2
     - 133.0, 127.0
     - 6,816 COMB, 2,590 FF, 9 DP16KD, 3 MULT18X18D
     - met
   * - SPI, registers and link monitor
     - clk_core (120 MHz), clk_reg (67 MHz)
     - 1, 2
     - clk_core 141.9, 133.8; clk_reg 212.5, 235.5
     - 2,133 logic cells
     - met

The MAC's out-of-context run replaces IDDRX1F, ODDRX1F and DELAYG with fabric
flip-flops on the same edges, because nextpnr does not place I/O cells out of
context, so the hop from the I/O cells into the fabric is timed only in a
full-chip run.

The lane's critical path in variant A is the registered SRAM response feeding
the node cache slot load, and in variant B the 256-bit bitmap word in the
commit stage. The SRAM controller's is the seven-level arbiter path out of
context and, placed with the shell, the read path from the data input register
into the ECC decoder (next record).

Size against the requirements' estimate
---------------------------------------

The lane is about three times its share of the estimate (4,000 LUTs a lane)
and the port about one and a half times (4,000 LUTs for session, decoder and
packer a port). Four lanes of variant A alone take about 55,000 of the
device's 83,640 LUTs, so the whole design does not fit (next record).

After the area and throughput changes
-------------------------------------

The lane, its node engine and the port were restructured to fit both variants
on the device and to let the node engine overlap its items. The figures below
were taken on the RTL of commit 92bb0ed with the units' own scripts
(``LANE_SEED=n sh tests/unit/lane/timing.sh A|B`` and ``SEEDS=1 sh
tests/unit/port/timing.sh A``), which synthesize with ``synth_ecp5
-nowidelut`` and run nextpnr out of context at a 120 MHz constraint. Logic
cells are LUT4 + 2 CCU2C + 4 DPR16X4 from synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells before
     - Logic cells after
     - Achieved MHz after, seeds 1, 2, 3
   * - lane, variant A
     - 8,905
     - 7,943 (34 DP16KD)
     - 99.9, 99.7, 101.2
   * - lane, variant B
     - 14,174
     - 9,941 (31 DP16KD)
     - 89.6, 87.1, 85.5
   * - node engine alone (in both lanes)
     - 4,206
     - 3,616
     - not run alone
   * - port, variant A
     - 5,745
     - 4,671 (8 DP16KD, 3 MULT18X18D)
     - 127.9 (seed 1 only)

The lane now misses the third of margin in both variants, and variant B's lane
is under the 90 MHz clock on every seed. Its critical paths are in the commit
stage (the forwarded total through the take and zero tests into the level's
bitmap bit) and in the report queues' pointers, not in the node engine. Seed
to seed the same netlist moves by 3 to 6 MHz. The port meets 120 MHz on seed
1; its four 16-deep dispatcher queues were kept (see the specification's
Dispatcher section), which costs about 570 logic cells against a version with
one register per lane that reached 4,107 cells and 124.9 to 134.4 MHz.
