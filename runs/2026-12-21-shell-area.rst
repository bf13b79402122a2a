Shell and shared core units, area
=================================

Variant B did not fit the device (90,058 of 83,640 TRELLIS_COMB at 1bdf774)
and variant A at 90.5% did not place and route. This record keeps the cuts
made in the shell (MACs apart from the transmit framer, register unit, SRAM
controller, clocks, link monitor) and in the core's walkers, free list,
market data packer and core glue, measured against main at ed9f4c9.

Every area figure is from synthesis with the hierarchy kept
(``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut -noflatten``,
then ``stat``), with logic cells counted as LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4, which is what nextpnr packs. The device figures are from
``make fit-A`` and ``make fit-B`` (nextpnr's packing).

Cause
-----

Four things took most of the shell's share:

* Each MAC crossed its records into clk_tx through a four-place FIFO of 128
  bits in distributed RAM (32 DPR16X4, 210 cells a link), although the held
  count already allowed only one record in it at a time.
* Each MAC kept four 32-bit saturating frame counters with a clear, about 75
  cells each, 1,500 cells for the 20 counters, and the register unit read
  them through an 8-to-1 multiplexer of 32 bits per link.
* Every frame event crossed as a 4-bit Gray count with a catch-up counter (18
  cells), although only bad frames can come faster than the crossing.
* The walker searched its 16 chains in round robin by rotating the ready
  vector, and kept 32-bit walk counts for at most 2^20 nodes.

Fix
---

* The MAC's record crossing is a 128-bit register on clk_core flagged to
  clk_tx by a toggle, held still until the transmitter's take has crossed
  back (held data in the crossing table).
* The 20 frame counters moved into the register unit as one block RAM
  (``mce_counters``), brought up to date one a cycle in turn. Events gather
  between turns in a flag, or in a 5-bit count for bad frames. A read waits
  for its counter's turn, 7 to 26 cycles, and a write clears in its own
  cycle. The MACs give one pulse per counted frame instead of four counters.
* Good, overflow, sent and taken events cross as toggles (``mce_mac_event``
  with one bit), bad frames keep the 4-bit count.
* The walker picks the first ready chain at or after its pointer from a mask
  of the ready vector, and counts in 21 bits.
* The receive framer forms its frame end events and message flags without
  the SFD compare, which is known false at a frame end. This took back the
  receive clock's loss on seed 1 after the event change (213.3 to 216.6 MHz).

Two cuts were taken back. A chain read of the walker that left the node and
tag fields as they came (about 256 cells) broke the request format, which gives
zeros for a chain read. A free list request FIFO kept only its live fields
(48 cells) and lost 1.3 MHz of the free list's out-of-context clock (125.25 to
123.98 MHz on seed 1).

Results
-------

.. list-table:: Hierarchy kept, TRELLIS_COMB, ed9f4c9 against fa9afe3
   :header-rows: 1

   * - Instances
     - A before
     - A after
     - B before
     - B after
   * - MAC wrappers (5)
     - 1,685
     - 195
     - 1,685
     - 195
   * - MAC record FIFOs (5), then record synchronizers
     - 1,050
     - 5
     - 1,050
     - 5
   * - MAC event crossings (25)
     - 450
     - 190
     - 450
     - 190
   * - MAC receive (5)
     - 1,035
     - 1,052
     - 1,035
     - 1,052
   * - register unit with its counter bank
     - 1,365
     - 1,230
     - 1,348
     - 1,263
   * - walkers (2)
     - 2,994
     - 2,751
     - 2,962
     - 2,753
   * - whole design
     - 76,183
     - 73,176
     - 93,377
     - 90,262

The free list, SRAM controller, link monitor, clocks, market data packer and
core glue were not changed and moved by 3 cells or fewer. Lanes, ports and
sessions, which were not changed either, moved by +159 cells in variant A and
-33 in variant B in total, which is the noise of synthesis between two runs,
so the changed units gave back 3,166 cells in variant A and 3,082 in variant
B.

.. list-table:: Device fit after packing (``make fit-A``, ``make fit-B``)
   :header-rows: 1

   * - Variant
     - TRELLIS_COMB before (1bdf774, the same RTL as ed9f4c9)
     - TRELLIS_COMB after (fa9afe3)
     - DP16KD before
     - DP16KD after
   * - A
     - 75,658 (90.5%)
     - 72,538 (86.7%)
     - 196
     - 197
   * - B
     - 90,058 (107.7%)
     - 86,841 (103.8%)
     - 180
     - 181

The counter bank takes one block RAM. Variant B is still over the device by
3,201 cells.

.. list-table:: MAC out of context (``tests/unit/mac/timing.sh``), MHz
   :header-rows: 1

   * - Seed
     - receive clock before
     - after
     - clk_tx before
     - after
     - clk_core before
     - after
   * - 1
     - 217.77
     - 216.59
     - 220.17
     - 241.90
     - 172.59
     - 170.62
   * - 2
     - 210.70
     - 211.77
     - 221.34
     - 230.10
     - 189.11
     - 172.50
   * - 3
     - 210.57
     - 219.49
     - 238.27
     - 236.97
     - 180.80
     - 183.05

The lowest receive clock of the three seeds rose from 210.57 to 211.77 MHz
and the lowest clk_tx from 220.17 to 230.10 MHz. Single seeds fell: the
receive clock on seed 1 by 1.2 MHz and clk_tx on seed 3 by 1.3 MHz, in paths
that the change left alone (the framer's byte compares from the IDDRX1F
outputs, and the frame builder). clk_core fell on seeds 1 and 2 to 170.6 and
172.5 MHz against its 120 MHz constraint. Its worst path on every seed, before
and after, is the message buffer's block RAM output (4.26 ns clock-to-out)
into ``rx_msg_data``, which the change did not touch, so the loss is in the
routing of that path (1.02 ns before, 1.53 ns after on seed 2).

The SRAM controller and the free list are unchanged, and ``tests/unit/sram/
timing.sh`` gave the same figures on seed 1 (clk_sram 186.53 MHz, clk_core
172.35 MHz).

Checks
------

Unchecked: the crossing report of a routed run (``make crossings``) was not
made, so the new held-data row of the record register and the toggled event
rows are checked against the crossing table only by reading.
