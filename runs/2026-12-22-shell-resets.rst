Shell resets, link down and market data after a transmit reset
==============================================================

Four faults of the shell and port logic were mended together, because three
of them meet in the MAC's reset structure. The runs below decided the form of
the mends and measured their cost.

Causes
------

* The clk_core halves of the receive and transmit resets in each MAC were
  reset synchronizers, asserted asynchronously. A loss of PLL B or a write
  of RESET bit 7 could therefore drop ``tx_rec_ready`` at an instant unrelated
  to clk_core, while the report unit's take fans out to its class queues,
  sequence numbers and replay ring in the same cycle. The receive side did the
  same to ``rx_msg_valid`` and ``rx_msg_data``. Simulation has no arrival
  skew, so this was read from the RTL and not run.
* The frame sent crossing was cleared by the transmit reset, so the event of
  a frame that had just left was lost. The event was also raised one clk_tx
  edge before the ODDRX1F cells took the last FCS byte.
* The market data packer passed each update to the MAC and kept nothing,
  while the lane had already cleared the level's dirty bit. A frame cut by a
  transmit reset lost its updates for good.
* The session unit killed a port's sessions only on the rising edge of
  ``port_down`` and took messages while the port was down, so a login made
  after the receive domain was released and before the link was declared up
  survived the next loss of the link.
* ``mce_async_fifo`` offered ``wr_ready`` while its write side was in reset.

Fixes
-----

* Each MAC takes ``rx_rst_n`` and ``tx_rst_n`` through synchronizers of
  clk_core that only the core reset clears, and resets its clk_core logic
  from their outputs. The transmitter is released only after its clk_core
  half. The record taken and frame sent crossings are cleared by the core
  reset alone, and the sent event is raised while ``tx_data`` holds the last
  FCS byte.
* The packer writes every update to a ring of 128 (2 EBR), confirms the
  records of each frame at its sent event by counting the MAC's takes, and
  after a transmit reset sends the ring again from the oldest unconfirmed
  update, ahead of the lanes and under new sequence numbers.
* While ``port_down`` is high the session unit takes and drops every message,
  and every logged-in session of the port is killed with reason 4.
* ``wr_ready`` is gated with ``wr_rst_n``.

Trial runs
----------

The trials below were run outside the repository and are not kept. The cases
for the testbenches are written separately from the fault texts.

A unit bench of one MAC sent one record at a time and asserted ``tx_rst_n``
at 121 points, 0.7 ns apart, around the clk_tx edge that takes the last FCS
byte, and compared the frames that left whole with the sent events.

.. list-table:: Frames whole on the wire against sent events, 121 steps
   :header-rows: 1

   * - RTL
     - Whole
     - Cut
     - Mismatches
   * - before
     - 61
     - 60
     - 59 (whole, not counted)
   * - crossing kept, event not moved
     - 61
     - 60
     - 11 (71 bytes sent, counted)
   * - after
     - 61
     - 60
     - 0

In the top-level testbench (variant A), the input of the link down fault
read SESSION_STATUS of the late session as 0x00000001 before the mend and
0x00000000 after it, with the login frame counted in PORT_RX_GOOD. The
reference model still expected the login accepted record, because it does not
know that a port that is down drops its messages.

A session whose receive clock stopped while it rested one-lot asks on 32
levels was walked silently while a transmit reset cut a market data frame
(three placements of the reset). Before the mend the last update of a level
still read 1 lot where the model's total was 0. After it every level's last
update matched, in all nine variants of the case (one to three orders a
level). These runs used a copy of the checker that accepts a forward gap in
the market data sequence numbers, because the checker in the repository
requires them without a gap and fails at the first record after the reset.

Results
-------

.. list-table:: ``make fit-A`` and ``make fit-B``, nextpnr's packing
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - TRELLIS_COMB
     - 73,439
     - 73,553
     - 81,725
     - 81,860
   * - DP16KD
     - 201
     - 203
     - 189
     - 191
   * - TRELLIS_FF
     - 41,196
     - 41,238
     - 44,420
     - 44,466

Synthesized alone, the packer grows from 193 LUT4 and 16 CCU2C to 226 LUT4
and 28 CCU2C and each MAC by 2 to 5 LUT4. A first form of the ring without
``no_rw_check`` had yosys emulate read-during-write with 57 registers and a
bypass multiplexer (291 LUT4), and a per-frame record count with an adder
cost 4 CCU2C more than the pointer of records taken.

The cases reset_tx, reset_rx, link_down, smoke, replay, kill and heartbeat
pass in both variants, as do ``make lint``, ``make unit``, ``make
pack-shell`` and the port's 58 planted faults. The MAC's own planted faults
(``make -C tests/unit/mac mutants``) are caught in 37 of 39 cases. The two
left, a second record held and the held count taken from frames, are caught
by the record order check before the check that names them, and fail in the
same way on the tree before these mends.

Not checked
-----------

No simulation shows the asynchronous reset paths that were replaced, and the
crossing check of the flow does not yet list the new synchronizers. The
market data cases of the repository were not run with a gap allowed after a
transmit reset.
