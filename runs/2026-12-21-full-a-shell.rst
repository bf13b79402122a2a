Variant A with the shell paths fixed
====================================

At commit 17fd721 the worst clk_core paths of the routed design were in the
register unit, clk_sram was limited by the SRAM arbiter's grant and clk_tx by
each MAC's taken event (see the run record Variant A routed). This record
keeps the runs that fixed those paths at their cause, the crossing report and
the bitstream of the routed design, and the cause of variant B's stalled
placement. Every run used nextpnr-ecp5 0.11.1 through ``make pnr-A SEED=n``
(``flow/pnr.sh``, the static placer and router2, without
``--timing-allow-fail``), four seeds side by side on one core each, while
other jobs ran on the machine. Times are wall-clock.

Causes and fixes
----------------

The register unit answered a read in one cycle from its address register
through the selection of 40 link words and the global registers. The link
counters sit in the five MACs on both sides of the die, and the placer spread
the multiplexer between them, so the path crossed the die twice (17.0 and
14.9 ns at 17fd721, the second named after nets of the clock unit but running
through the same multiplexer). A read now takes two register stages, each
link's word by offset and then the word by link, which adds one clk_core
cycle to a register access (see the specification, Register unit). The
floorplan gives the register unit, the SPI slave, the clock unit and the link
monitor a control region in the top middle.

More than half of the MACs' logic on the PHY clocks was outside the MAC
regions. A cell is named after a net that it drives, and the record register,
the record FIFO's read side, the logic of the taken event and much of the
receivers drive nets named after the FIFO, the event or the MAC's ports, so
the name prefixes of the floorplan covered only 3,124 of the 7,239 flip-flops
and LUTs of the five links on those clocks. The floorplan now boxes every
flip-flop of a link on its receive clock or clk_tx, and every LUT of the link
whose sinks are all such cells. The taken event is registered at its
source before it is counted, so that the logic that forms it shares no LUT with
the count on its way to the core. Boxing the event by name, which took its
clk_core side and the port logic named after it, had made router2 diverge on
all four seeds at 00435a9.

The arbiter's search is written as the offer select, the round robin terms,
two partial sums and the winner, but synthesis built the select from the OR
of the two grant registers that the queues and the controller also use, and
the phase from the controller's OR of the grant flags, so the path took six
or seven LUT levels. The search now has its own copies of those registers as
FD1S3DX cells, because synthesis merged copies written as ordinary flip-flops
with the originals (the first runs below still had them merged). The
single-error test of the ECC check stage is written as two LUT levels, a table
of the low syndrome nibble for each high nibble and the pair chosen by bit 4,
with the tables kept from being shared with the bit flips. It is not among the
worst paths of any run below.

Runs at fd37bca
---------------

.. list-table::
   :header-rows: 1

   * - Seed
     - Routing
     - clk_core MHz
     - clk_sram MHz
     - clk_tx MHz
     - Receive clocks MHz
   * - 1
     - routed, 138 iterations, 10.2 min of routing, 33.2 min in all
     - 72.3
     - 145.6
     - 111.5
     - 146.3, 135.9, 163.0, 144.7, 169.5
   * - 2
     - routed, 86 iterations, 7.3 min of routing, 29.5 min in all
     - 71.9
     - 142.3
     - 135.2
     - 122.9, 137.7, 129.3, 170.8, 157.7
   * - 3
     - routed, 120 iterations, 8.2 min of routing, 29.3 min in all
     - 68.5
     - 142.3
     - 127.4
     - 132.9, 160.0, 133.7, 133.4, 181.7
   * - 4
     - 1 overused wire at iteration 109, 2,695 at 304, stopped after 44.9
       min
     -
     -
     -
     -

clk_reg (148.6 to 179.7 MHz against 50) and clk_ref (248.3 to 280.7 against
25) met their targets, and nextpnr printed no hold violation on the routed
seeds. No path of the register unit or the clock unit is among the worst of
any clock. The worst paths and the changes they led to:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst routed path
     - Change
   * - clk_core
     - Inside the core: the core's register bus into port 1's session
       registers, 13.83 ns with 8 LUTs (seed 1). Port 2's report unit into
       lane 0's report queue, 13.9 and 14.6 ns with 10 LUTs (seeds 2 and 3)
     - none, the paths are in the core
   * - clk_sram
     - The ECC stage into the return buffer's block RAM at the east end of
       the lowest row, 6.87 ns with one LUT (seed 1). The SRAM side's reset
       synchronizer to the return buffer's write pointer at x 120, 7.03 ns
       (seed 2)
     - The return buffers take the block RAM sites that lane 2 leaves,
       beside the controller
   * - clk_sram
     - The arbiter, 7.03 ns with six LUTs (seed 3), the select copy merged
       with the grant register and the select built from the controller's
       OR again
     - The copies are FD1S3DX cells
   * - clk_tx
     - Link 0's transmitter, the FIFO's empty test through the record load
       to the 128 record flip-flops, 8.97 ns with 7.85 ns of routing across
       the west MAC region (seed 1)
     - The transmitter takes a record on the FIFO test registered a cycle
       earlier
   * - rgmii_rxc[0]
     - One net from link 0's receive unit to the address of its receive
       buffer, 7.54 ns of routing over six columns (seed 2)
     - none

Runs at 428fb56
---------------

Commit 428fb56 has the changes above and the return buffers beside the
controller. All four seeds routed, where seeds 3 and 4 had diverged at
17fd721 and seed 4 at fd37bca. Seeds 1 and 4 meet every clock of the shell.
clk_core misses on every seed, on paths of the core.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clk_core
     - 90
     - 69.2
     - 65.2
     - 65.8
     - 76.9
   * - clk_sram
     - 150
     - 151.2
     - 143.2
     - 150.7
     - 155.5
   * - clk_tx
     - 125
     - 128.0
     - 118.3
     - 117.8
     - 134.5
   * - clk_reg
     - 50
     - 184.3
     - 202.8
     - 190.4
     - 161.8
   * - clk_ref
     - 25
     - 225.5
     - 208.6
     - 264.3
     - 259.5
   * - rgmii_rxc[0]
     - 125
     - 162.8
     - 140.1
     - 130.8
     - 159.4
   * - rgmii_rxc[1]
     - 125
     - 134.4
     - 114.9
     - 147.0
     - 145.2
   * - rgmii_rxc[2]
     - 125
     - 135.9
     - 141.0
     - 125.00, reported as failing (8.00 ns)
     - 129.4
   * - rgmii_rxc[3]
     - 125
     - 153.0
     - 150.2
     - 147.1
     - 150.6
   * - rgmii_rxc[4]
     - 125
     - 160.4
     - 155.5
     - 165.1
     - 160.1
   * - hold
     -
     - no violation
     - no violation
     - no violation
     - no violation
   * - routing
     -
     - 95 iterations, 11.5 min
     - 107 iterations, 10.1 min
     - 72 iterations, 10.4 min
     - 141 iterations, 10.2 min
   * - in all
     -
     - 32.0 min
     - 34.2 min
     - 30.8 min
     - 35.2 min

The summary lines of seed 1, from ``python3 flow/pnr_summary.py``:

.. code-block:: text

   | $glbnet$clk_sram | 151.2 | 150.0 | PASS |
   | $glbnet$clk_tx | 128.0 | 125.0 | PASS |
   | $glbnet$clk_sram | 6.61 | 1.30 | 5 | u_sram.u_arbiter.live_LUT4_Z_1_B_TRELLIS_FF_Q_1 | u_sram.u_arbiter.g_offer[4].u_walker_select |
   | $glbnet$clk_tx | 7.81 | 0.94 | 3 | g_link[4].u_mac.rec_valid_LUT4_D_Z_LUT4_B_Z_LUT4_D_Z_TRELLIS | g_link[4].u_mac.u_rec_fifo.mem.0.4_DO_TRELLIS_FF_Q |

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst routed path
     - Change
   * - clk_core
     - Port 2's report unit into lane 0's report fetch, 14.46 ns with 11
       LUTs (seed 1). The core's register bus into port 1's session
       registers, 15.33 ns (seed 2). Port 2's replay pointer into its pick,
       15.20 ns (seed 3). Lane 1's commit stage into the node engine's kill,
       13.01 ns (seed 4)
     - none in the shell
   * - clk_sram
     - The arbiter, 6.61 and 6.98 ns with five LUTs (seeds 1 and 2). The SRAM
       side's reset through the inverter that synthesis puts in front of
       every active-low reset, to the arbiter's registers, 6.64 and 6.43 ns
       (seeds 3 and 4)
     - none (see What failed)
   * - clk_tx
     - Link 0's record load, the take through one LUT to the select net of
       the 128 record multiplexers, 8.45 ns with 4.94 ns on that net (seed 2).
       Link 4's transmit reset through its inverter to the FIFO's read side,
       8.49 ns with 6.36 ns on the reset net (seed 3)
     - The take is registered and alone selects the record load, the record
       shifting in every other cycle
   * - rgmii_rxc[1], rgmii_rxc[2]
     - Link 1's read pointer from Gray code into the buffer space, eight LUT
       levels in a chain, 8.70 ns (seed 2). Link 2's frame checks, 8.00 ns
       (seed 3)
     - Gray code is converted with one XOR tree a bit (also in the SRAM
       return buffers)

Runs at 78bce80
---------------

Commit 78bce80 registers the transmitter's take and converts Gray code with one
XOR tree a bit. All four seeds routed, every clock of the shell met on seeds 1
and 2, and clk_tx and all five receive clocks met on every seed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clk_core
     - 90
     - 70.9
     - 65.3
     - 71.9
     - 73.1
   * - clk_sram
     - 150
     - 155.5
     - 153.8
     - 147.5
     - 140.2
   * - clk_tx
     - 125
     - 130.4
     - 160.0
     - 142.2
     - 161.4
   * - clk_reg
     - 50
     - 180.2
     - 208.5
     - 208.8
     - 171.6
   * - clk_ref
     - 25
     - 215.8
     - 260.1
     - 246.8
     - 268.4
   * - rgmii_rxc[0]
     - 125
     - 153.5
     - 138.8
     - 144.3
     - 149.1
   * - rgmii_rxc[1]
     - 125
     - 170.7
     - 151.0
     - 168.9
     - 128.2
   * - rgmii_rxc[2]
     - 125
     - 137.7
     - 128.6
     - 133.0
     - 131.4
   * - rgmii_rxc[3]
     - 125
     - 163.5
     - 143.6
     - 145.8
     - 162.6
   * - rgmii_rxc[4]
     - 125
     - 180.4
     - 163.5
     - 182.9
     - 171.8
   * - hold
     -
     - no violation
     - no violation
     - no violation
     - no violation
   * - routing
     -
     - 95 iterations, 9.6 min
     - 143 iterations, 11.9 min
     - 181 iterations, 13.3 min
     - 93 iterations, 9.4 min
   * - in all
     -
     - 28.7 min
     - 33.9 min
     - 34.4 min
     - 30.9 min

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst routed path
     - Delay
   * - clk_core
     - Inside the lanes (lane 1's forwarded word into its dirty rows, lane 2's
       node engine, lane 2's report queue) and the core's register bus into
       port 1's session registers
     - 14.10, 15.31, 13.90, 13.68 ns
   * - clk_sram
     - The SRAM side's reset through its inverter (seed 1), the arbiter's
       search, five LUTs (seeds 2 and 4), and the grant OR into request queue
       1's offer registers, four LUTs with 5.66 ns of routing from x 90 to
       x 67 and back to x 76 (seed 3)
     - 6.43, 6.50, 6.78, 7.13 ns
   * - clk_tx
     - The record FIFO's read side (seeds 1 to 3) and link 4's transmit reset
       (seed 4), one to three LUTs
     - 7.67, 6.25, 7.03, 6.20 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 17fd721
     - 78bce80
   * - seeds routed of four
     - 2
     - 4
   * - clk_core MHz (target 90)
     - 58.9, 67.2
     - 70.9, 65.3, 71.9, 73.1
   * - worst clk_core path in the shell
     - 17.0, 14.9 ns (register unit)
     - none among the worst of any seed
   * - clk_sram MHz (target 150)
     - 131.5, 147.3
     - 155.5, 153.8, 147.5, 140.2
   * - clk_tx MHz (target 125)
     - 118.5, 119.2
     - 130.4, 160.0, 142.2, 161.4
   * - slowest receive clock MHz (target 125)
     - 138.5, 143.0
     - 137.7, 128.6, 133.0, 128.2
   * - TRELLIS_COMB
     - 67,344 (80.5%)
     - 67,464 (80.7%)
   * - hold violations
     - none
     - none

Out of context
--------------

``tests/unit/mac/timing.sh`` at 78bce80 puts one order link at 210.7 to 217.8
MHz on its receive clock, 220.2 and 221.3 MHz on clk_tx and 172.6 and 189.1
MHz on clk_core (seeds 1 and 2), against 166, 166 and 120 MHz.
``tests/unit/sram/timing.sh`` puts the SRAM controller's clk_sram at 186.5,
184.6, 183.9 and 172.3 MHz on seeds 1 to 4 against 200 MHz, so the target of
two seeds at 200 MHz is not met. At 428fb56 the same arbiter reached 196.1,
183.1 and 204.8 MHz on seeds 1 to 3. The search remains five LUT levels on most
seeds, because synthesis forms each requester's offer in the current phase
once for all of its terms, and routing takes 4 to 4.5 ns of the path.

Clock crossings
---------------

``make crossings VARIANT=A SEED=n`` passes on all four seeds at 78bce80, each
with 180 crossings (83 synchronizers, 70 reset synchronizers, 21 FIFO storage
rows and 6 of held data). The queues of the two walkers, which are not built
yet, have no crossings, so the list asks for at least the crossings of the
lanes' and the free list's queues. Lines of seed 1:

.. code-block:: text

   | rgmii_rxc[1] | clk_core | FIFO storage | g_link[1].u_mac.u_rx.g_buffer | mce_mac_rx.sv:240 | 140 | 9.22 | 22.2 | pass |
   | clk_core | clk_tx | synchronizer | g_link[0].u_mac.u_rec_fifo.sync_wr_ptr | mce_sync.sv:13 | 3 | 3.55 | 8.0 | pass |
   | clk_tx | clk_core | synchronizer | g_link[3].u_mac.event_taken.sync_count | mce_sync.sv:13 | 4 | 1.15 | 8.0 | pass |
   | clk_core | clk_tx | synchronizer | g_link[0].u_mac.sync_address | mce_sync.sv:13 | 96 | 4.57 | none | pass |

   Routed delays are summed from the SDF that nextpnr wrote for this run. Its 24
   cross-domain critical paths, summed the same way, differ from nextpnr's
   report by at most 0.000 ns.

   180 crossings, 0 failed

The largest share of a bound on any seed is 47% (10.45 of 22.2 ns, link 1's
receive buffer on seed 2). On seed 1 of fd37bca the check was run twice more
on bad inputs, and both failed as they must: with the transmit records' data
bound tightened to 1.0 ns in a copy of the specification, the five record
FIFOs failed (1.83 to 3.21 ns), and with the line of the address synchronizers
left out of a copy of the list, the five ``sync_address`` rows failed as not
listed. Given the timing report of seed 2 with the routed netlist and SDF of
seed 1 (at 78bce80), the script's own check of the SDF against nextpnr's
cross-domain paths failed, with differences of up to 2.646 ns. Before the list's counts were set for the missing walker queues, the
check failed on the whole design with ``not found: 10 of 14 rows``, which is
how a crossing that disappears is reported.

Bitstream
---------

``make pack VARIANT=A`` ran once at 428fb56, beside the four seeds. It places
and routes seed 1 with ``--timing-allow-fail`` and packs the configuration
with ``ecppack --compress``. Its routing equals that of ``make pnr-A SEED=1``
at the same commit (the same 95 iterations and clock figures, and ``cmp``
finds the two configurations identical), and ``ecppack`` wrote a bitstream of
1,811,390 bytes after 31.8 minutes in all. The bitstream was not loaded into
a device.

Variant B
---------

Variant B's netlist (commit fd37bca, 75,949 of 83,640 TRELLIS_COMB, 90.8%)
stalls in the placer's legalisation. ``flow/slice_fit.py`` puts its logic
LUTs at 89.3% of the LUT sites that its 1,981 distributed RAMs leave (77.6%
for variant A), and its flip-flops in 123 clock and set/reset groups, which
need 46.9% of the tiles. Neither figure is over the device.

.. list-table::
   :header-rows: 1

   * - Run (seed 1, time limit)
     - Result
   * - static placer, the floorplan as committed
     - the global solve ended at iteration 654 with 12.3% of the logic area
       overlapping, spread over the whole die, and the strict legalisation of
       71,403 cells had not ended 14 minutes later (25-minute limit)
   * - analytic placer (``--placer heap``, ``--placer-heap-beta 0.95``)
     - legalised its first spread in 74 s, then stayed in its second
       iteration for 34 minutes, stopped
   * - the same, at most 10,000 attempts a cell
       (``--placer-heap-cell-placement-timeout 1000000``)
     - stopped after 20 minutes: ``Unable to find legal placement for cell
       'g_link[0].u_mac.u_rx.word_TRELLIS_FF_Q_91' of type 'TRELLIS_FF'
       after 10001 attempts``
   * - static placer, the floorplan without its logic regions (the block RAM
       plan kept)
     - the global solve ended with 11.0% overlapping, and the strict
       legalisation of 71,403 cells ended in under two minutes (wirelength
       394,943 before, 659,704 after, 525,763 after refinement). The run used
       the default router and was stopped at its time limit while routing.

The cause is the shell's logic regions at this fill. The core's cells take
the tiles inside the MAC, SRAM and control regions, and each of those tiles
then holds flip-flops of one clock and set/reset net only. A region's cell can
go only into its region, and both legalisers rip up other cells only after
long searches, so they stall on the shell's cells, as the analytic placer
showed on a flip-flop of link 0's receiver boxed in mac_west. Without the
regions the same netlist legalises at once. The regions belong to the shell,
which the requirements keep identical for both variants, so the flow cannot
drop them for variant B, and ``make pnr-B`` was not run. Variant B
needs fewer logic cells, or regions that reserve their area and the core a
fill that its remaining area can take.

What failed or was not checked
------------------------------

clk_core misses its 90 MHz on every seed of every commit here (65.2 to 76.9
MHz). Its worst paths are now all in the core: the lanes' commit stage and
node engine, the ports' report units into the lanes' report queues, and the
core's register bus into the ports' session registers. The release rule of
seed 1 and one of seeds 2 to 4 meeting every clock is therefore not met.

clk_sram misses on seeds 3 and 4 of 78bce80 (147.5 and 140.2 MHz) through the
arbiter's search and the grant OR into a request queue, with 5.7 to 5.8 ns of
routing. Synthesis maps every active-low asynchronous reset through one LUT
inverter, after which a single net reaches several hundred set/reset pins, and
those nets took up to 3.8 ns in the SRAM controller and 6.4 ns in link 4's
transmitter (6.4 to 8.5 ns paths at 428fb56 and 78bce80). Neither was changed. The SRAM
controller does not reach 200 MHz out of context on two seeds.

Variant B was not placed or routed, and ``make pnr-B`` was not run (see
Variant B). The bitstream comes from 428fb56, one commit before the last RTL
change, and was not loaded into a device. The release flow, the four-state
run, the gate-level smoke test and the coverage build were not run. The
unit testbenches of the shell, the MAC and the SRAM controller and ``make
tb-A`` (19 passed, 2 known misses, as before) passed at 78bce80. Only
nextpnr's timing model stands behind the routed figures.

.. image:: 2026-12-21-full-a-shell.png

The placement of seed 1 at 78bce80, one colour a unit (``flow/unit_map.py``):
lanes 0 to 3 dark blue, cyan, green and light green, ports 0 to 3 orange, red,
light orange and pink, the MACs purple, the SRAM controller brown, the free
list black, the register, SPI and clock units gold, the rest grey. The control
units sit in the top middle, the MACs' PHY sides fill the upper ends of both
sides, and the return buffers sit with the SRAM controller in the lower middle.
