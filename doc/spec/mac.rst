RGMII MACs
==========

Each of the five links has one ``mce_mac``. Links 0 to 3 are order links
(``ORDER_PORT = 1``) and deliver one message per good frame to their port. Link
4 carries market data out (``ORDER_PORT = 0``). Its receiver checks and counts
frames like the others but keeps no buffer and never offers a message. The
receiver runs on the link's own receive clock, the transmitter on clk_tx, and
the message, record and frame event ports on clk_core. The frame counters
themselves are kept by the register unit (Register unit, Frame counters).

.. list-table:: MAC modules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``mce_mac``
     - all
     - I/O cells, reset synchronizers, record register, receive clock monitor,
       frame event crossings
   * - ``mce_mac_rx``
     - receive clock, clk_core
     - framer, frame checks, link status filter, message buffer
   * - ``mce_mac_tx``
     - clk_tx
     - frame builder and FCS
   * - ``mce_mac_event``
     - any two
     - event crossing, a Gray count of ``BITS`` bits (4 for bad frames, 1, a
       toggle, for the others)
   * - ``mce_crc32``
     - none
     - one byte of the IEEE 802.3 CRC, reflected form

.. list-table:: Ports of ``mce_mac``
   :header-rows: 1

   * - Signal
     - Direction
     - Clock
     - Meaning
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - receive clock
     - RGMII receive, clock centred in the data by the PHY
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - clk_tx
     - RGMII transmit, clock edge-aligned with the data
   * - ``clk_tx``, ``tx_rst_n``
     - in
     - clk_tx
     - transmit clock and its reset, released on clk_tx
   * - ``rx_rst_n``
     - in
     - none
     - receive reset request, asserted and released at any time
   * - ``clk_core``, ``core_rst_n``
     - in
     - clk_core
     - core clock and reset
   * - ``rx_msg_valid``, ``rx_msg_ready``, ``rx_msg_data[255:0]``
     - out, in, out
     - clk_core
     - first 32 payload bytes of a good frame, byte 0 in [255:248]
   * - ``tx_rec_valid``, ``tx_rec_ready``, ``tx_rec_data[127:0]``
     - in, out, in
     - clk_core
     - one 16-byte record, byte 0 in [127:120]
   * - ``tx_rec_taken``
     - out
     - clk_core
     - one pulse per record that the transmitter took into a frame
   * - ``tx_running``
     - out
     - clk_core
     - the clk_core half of the transmit reset is released (see Resets)
   * - ``mac_source[47:0]``, ``mac_peer[47:0]``
     - in
     - clk_core
     - source and destination address, address byte 0 in [47:40]
   * - ``link_up``, ``rx_clock_alive``
     - out
     - clk_core
     - link status (see Link status)
   * - ``frame_event[3:0]``
     - out
     - clk_core
     - one pulse per frame counted: good (bit 0), bad, overflow, sent (bit 3)
       (see Frame events)

Receive
-------

Each of RX_CTL and RXD[3:0] passes through a DELAYG and is captured by an
IDDRX1F on the receive clock, which enters on a clock-capable pin. The cell
gives the rising-edge sample and the falling-edge sample of one clock together,
which form one byte (rising-edge nibble in bits [3:0]), RX_DV (RX_CTL at the
rising edge) and RX_ER (the XOR of the two RX_CTL samples). The framer takes
these outputs directly, one byte per receive clock.

A frame starts when RX_DV rises. Any number of 0x55 bytes, including none, may
precede the SFD (0xD5). Any other byte before the SFD, or RX_ER, makes the
frame bad. The bytes from the destination address to the end of the FCS are
the frame, and its length is their count. The frame ends when RX_DV falls. After
a receive reset the framer waits for RX_DV low before it looks for a frame,
so a frame cut by the reset is not counted.

.. list-table:: Frame checks, applied when RX_DV falls
   :header-rows: 1

   * - Condition
     - Result
   * - RX_ER in any byte, or a byte other than 0x55 or 0xD5 before the SFD
     - bad
   * - RX_DV falls before the SFD
     - bad
   * - CRC over the frame, FCS included, is not the residue 0xC704DD7B
     - bad
   * - length below 64 or above 1522 bytes
     - bad
   * - bytes 12 and 13 are not 0x88, 0xB5
     - bad
   * - none of the above, and a buffer slot was free at the SFD
     - good, message stored
   * - none of the above, and no slot was free at the SFD
     - overflow, message dropped

The residue is given in the normal bit order. The reflected register that the
design keeps holds 0xDEBB20E3. The destination address is not filtered and
payload bytes after the 32nd are not kept. RX_DV low with RX_ER high (false
carrier or carrier extension) is not a frame and is not counted.

Message buffer
~~~~~~~~~~~~~~

Payload bytes 0 to 31 (frame bytes 14 to 45) are written into the slot at the
write pointer as they arrive, as two 128-bit words. The write pointer advances
only when the frame is good, so a bad frame leaves nothing behind and its slot
is reused by the next frame. This is store and forward: no byte of a frame is
offered to the core before its FCS has been checked.

The buffer is a dual-clock block RAM of 512 words of 128 bits (4 EBR), holding
256 messages, written on the receive clock and read on clk_core. Together with
the output register the link holds 257 messages before a good frame is dropped
as overflow. The free-slot check uses the read pointer as it was a few receive
clocks before the SFD, so it can report full while a slot is being freed,
never the opposite. The write and read pointers cross as 9-bit Gray codes
through two flip-flops.

On clk_core the reader takes a committed slot in three cycles (two word reads
and the load of ``rx_msg_data``) and holds ``rx_msg_valid`` until
``rx_msg_ready``. It starts the next slot while the current message is taken,
so a message can be delivered every third cycle.

Link status
-----------

During the inter-frame gap an RGMII 2.0 PHY sends its status on RXD: bit 0 link
up, bits 2 and 1 the clock speed (10 for 125 MHz), bit 3 full duplex. A status
byte is a byte with RX_DV and RX_ER low whose two nibbles are equal. The link
is taken as up when RXD[0] is 1 and RXD[2:1] is 10, so a healthy gigabit link
sends 0xDD. The filter changes its state only after 16 consecutive status bytes
that disagree with it (128 ns). Frames and other bytes do not break the count,
and a status byte that agrees with the current state clears it.

A 3-bit Gray counter advances on every receive clock. It is reset by the core
reset alone, never by the receive reset, because that reset is held while the
clock is lost and the counter must show it returning. clk_core samples it
through two flip-flops and counts the cycles since it last changed.
``rx_clock_alive`` is low once 128 cycles (1.42 us) pass without a change and
rises on the next change. ``link_up`` is the filtered status, synchronized to
clk_core, and ``rx_clock_alive``. Both are low after a core reset until the
link shows activity.

.. list-table:: Link status timing
   :header-rows: 1

   * - Event
     - Output
     - Delay
   * - receive clock stops
     - ``rx_clock_alive`` and ``link_up`` fall
     - 1.44 to 1.47 us
   * - receive clock returns
     - ``rx_clock_alive`` rises
     - at most 5 clk_core cycles
   * - status reports link down
     - ``link_up`` falls
     - 16 status bytes and 2 to 3 clk_core cycles
   * - status reports link up
     - ``link_up`` rises
     - 16 status bytes and 2 to 3 clk_core cycles

Transmit
--------

The MAC holds at most one record waiting behind the one on the wire, because
every record held delays the port's acknowledgements by its 128 ns on the
wire. The record is written into a 128-bit register on clk_core and a toggle
flags it to clk_tx through two flip-flops. A flag on clk_core is set with
each record written and cleared when the transmitter's take crosses back
(``mce_mac_event`` with one bit). The take is registered in clk_tx before it
toggles, so that the logic that forms it ends in the transmitter and shares no
LUT with the crossing, and the flag therefore clears one clk_tx cycle later.
``tx_rec_ready`` is high only while the flag is clear, so the register holds
still from the cycle that the transmitter sees its toggle until the
transmitter has loaded it, and is read in clk_tx as held data. The take itself
is decided a cycle ahead from the toggle compare and registered, because it
alone selects the load of the 128-bit record register of the transmitter,
which shifts in every other cycle. A frame starts when a record is waiting and the previous
frame's 12-byte gap has passed. It carries seven 0x55 bytes, 0xD5, the
destination (``mac_peer``), the source (``mac_source``), EtherType 0x88B5 and
the records back to back, byte 0 first. At the end of each record the next
record is appended if one is waiting and the frame holds fewer than 64 record
places, or fewer than 63 when the next record is the first half of a walk
cancel block (type 0x8B), which takes two places and is never split between
frames. The transfer after a block's first half is its second half, whatever
its first byte. Otherwise
the payload is padded with zero bytes to 46 bytes when it is shorter, and the
FCS follows. A record is taken whole at the start of its first byte, so the
transmitter never runs dry inside a record. TX_ER is never used.

The gap is exactly 12 byte times when records keep waiting. One waiting record
keeps frames full: the transmitter takes the next record at the start of its
first byte, the flag clears within 2 to 3 clk_core cycles, and the next record
crosses in 2 to 3 clk_tx cycles, well within the 128 ns of the record on the
wire. A frame of 64
records is 1042 bytes long, 1050 bytes on the wire with its preamble. The
addresses are
quasi-static. Each bit is synchronized to clk_tx alone and the header is
loaded from them in the preamble, so a change of ``mac_source`` or
``mac_peer`` must be made while the link is idle. A frame started within a few
clk_tx cycles of a change can carry a mix of the two values.

``tx_rec_taken`` is the take as it arrives on clk_core, and bit 3 of
``frame_event`` marks the end of each frame. Because a frame's first record is
taken at least 33 byte times after the previous frame's last FCS byte and its
last record at least 19 byte times before its own, the events of a frame
reach clk_core in the order in which they happened, so a unit on clk_core can
count the records of each frame sent in full. The market data packer does so
(Order ports, Market data packer).

Frame events
------------

Each frame that the link counts gives one pulse of ``frame_event`` on
clk_core, and the register unit counts the pulses. Good, overflow and sent
events are at least a minimum frame (72 byte times, 576 ns) apart and cross
as a toggle through two flip-flops. A bad frame can end every second receive
clock (RX_DV high for one byte before the SFD), so bad events cross as a
4-bit Gray count, and clk_core gives one pulse per cycle until it has caught
up. No event is lost, and events of one kind are at least 50 clk_core cycles
apart at ``frame_event`` except those of bad frames.

The sent event is raised while ``tx_data`` holds the last FCS byte, so the
event register and the ODDRX1F cells take the event and the byte at the same
clk_tx edge. A transmit reset cuts a frame whose last byte has not been taken
and leaves the event of one whose last byte has, because the sent and taken
crossings are reset by the core reset alone (see Resets). A frame is therefore
counted exactly when its last FCS byte leaves the pins.

.. list-table:: Frame events
   :header-rows: 1

   * - Bit, counter
     - Counts
   * - 0, ``rx_good``
     - good frames whose message was stored, and on link 4 every good frame
   * - 1, ``rx_bad``
     - frames that fail a check in the frame check table
   * - 2, ``rx_overflow``
     - good frames dropped because no buffer slot was free, zero on link 4
   * - 3, ``tx_frames``
     - frames whose last FCS byte was sent

Resets
------

The receive and transmit resets each have a clk_core half, which resets the
MAC's clk_core logic. The request (``rx_rst_n`` or ``tx_rst_n``) passes through
a two-stage synchronizer of clk_core whose flip-flops only the core reset
clears, and the half is the synchronizer's output. It is therefore asserted and
released on clk_core edges, one to three cycles after the request, so
``rx_msg_valid``, ``rx_msg_data``, ``tx_rec_ready``, ``tx_rec_taken`` and
``frame_event`` change only on clk_core edges and a unit on clk_core takes a
transfer whole or not at all. ``tx_running`` comes from a twin of the transmit
synchronizer, so that no net is both a reset and data.

The far sides are reset through ``mce_reset_sync`` of their own clock. The
receiver's reset is the clk_core half, so the receiver enters reset with it
and leaves it three receive clocks after it. The transmitter's reset is
asserted by the request at once and released only after the clk_core half,
because a transmitter running while the clk_core half is in reset would see
the record toggle fall and take the held record again. In both directions the
two sides of each crossing are in reset together before either is released, so
the pointers and toggles restart together, and a core reset resets both far
sides through the clk_core halves. A far side whose clock is stopped stays in
reset until the clock returns, and its crossing reads empty to clk_core
meanwhile.

The record taken and frame sent crossings are reset by the core reset alone,
in clk_tx through a reset synchronizer of the core reset. An event that is in
such a crossing when a transmit reset comes therefore still arrives, and the
crossing never sees its count restart on one side only. A transmit reset lasts
far longer than the crossing, because RESET bit 7 is held for at least one SPI
frame and a PLL B that has lost lock is not taken as locked for 41 us.

The transmit reset request is one register bit for all five links, so the
synchronizers that take it in the five MACs (the transmitter's reset
synchronizer, the clk_core half and its twin) have the same inputs, as have the
clk_tx synchronizers of the core reset for the event crossings. Their stages
are FD1S3DX cells (``CELLS`` set in ``mce_reset_sync`` and ``mce_sync``),
because synthesis merges identical flip-flops into one, which would leave one
synchronizer driving the logic of MACs on both sides of the die. Each MAC
keeps its own.

.. list-table:: Reset effects
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rx_rst_n``
     - framer, link status and message buffer cleared, messages not yet taken
       are lost, ``rx_msg_valid`` low until released in both domains,
       transmitter unaffected
   * - ``tx_rst_n``
     - frame in progress cut, the held record lost, ``tx_rec_ready`` and
       ``tx_running`` low while the clk_core half is in reset, the events of
       records taken and frames sent before the reset still given, 12 idle
       bytes before the next frame, receiver unaffected
   * - ``core_rst_n``
     - everything above, ``rx_clock_alive`` and ``link_up`` low until
       activity is seen again (the register unit clears the counters)

Latency
-------

The figures were measured in the unit testbench over 30 frames and 20 records
at varying clock phases, with the I/O cell models, which have no pad or clock
network delay. The last column widens the spread to one full period of the
synchronizing clock and adds the clock network delay and, for transmit, the
ODDRX1F and output buffer delays of the timing budgets below.

.. list-table:: Latency
   :header-rows: 1

   * - Path
     - Simulated
     - With I/O delays
   * - last FCS bit at the pin to ``rx_msg_valid``
     - 76.0 to 86.6 ns
     - at most 90 ns
   * - ``tx_rec_valid`` to the first preamble bit at the pin, link idle
     - 55.3 to 62.9 ns
     - at most 70 ns

The receive figure is one rising edge for the IDDRX1F, one receive clock for
the last byte, one to see RX_DV low and update the write pointer, two to three
clk_core cycles for the pointer to cross and three for the read. A transmitter
that is busy adds the rest of its frame and the 12-byte gap. A record taken by
the MAC starts on the wire at most after the record being sent, the padding,
FCS, gap, preamble and header of a new frame, and the one record held ahead of
it (84 bytes, 672 ns). The acknowledgement bound built on this is in the order
port section.

Receive input timing
--------------------

The PHYs add the receive clock delay, so the clock arrives centred in the data
at the FPGA pins. Inside the FPGA the clock reaches the IDDRX1F through the
primary clock network, which delays it by more than the hold window. Each data
and RX_CTL input is therefore delayed by a DELAYG set to the same value on
every link (``RX_DELAY_TAPS`` in ``mce_mac``). nextpnr gives the primary clock
network no delay and does not time pin-to-IDDRX1F paths, so this budget is not
checked by the place-and-route run.

.. list-table:: Receive timing figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - data valid before and after RXC at the PHY pins
     - 1.2 ns each, minimum
     - assumed (PHY data sheet, RGMII 2.0 with internal delay)
   * - RXC to data mismatch on the board
     - 0.05 ns
     - assumed
   * - clock input buffer to IDDRX1F through the primary network
     - 1.4 ns fast, 2.4 ns slow
     - assumed
   * - clock and data input buffer mismatch (LVCMOS25, 0.83 to 0.88 ns)
     - 0.05 ns
     - Trellis speed 8 database
   * - IDDRX1F setup and hold
     - 0.305 ns, 0.197 ns
     - Trellis speed 8 database
   * - DELAYG base delay
     - 0.08 ns fast, 0.12 ns slow
     - assumed
   * - DELAYG step
     - 22.5 ps fast, 27.5 ps slow (25 ps nominal)
     - assumed
   * - clock jitter and on-chip variation
     - 0.10 ns
     - assumed

With ``S = H = 1.15 ns`` (PHY window less board mismatch), ``u = 0.15 ns``
(buffer mismatch and jitter), clock network delay ``C`` and data delay ``D``,
the margins at each corner are:

* setup margin = ``S + (C - D) - 0.305 - u``
* hold margin = ``H - (C - D) - 0.197 - u``

Both are positive at both corners for 54 to 89 taps. The setup margin at the
fast corner and the hold margin at the slow corner are equal at 70 taps, which
is the value used.

.. list-table:: Margins at 70 taps
   :header-rows: 1

   * - Corner
     - C
     - D
     - Setup margin
     - Hold margin
   * - fast
     - 1.40 ns
     - 1.655 ns
     - 0.44 ns
     - 1.06 ns
   * - slow
     - 2.40 ns
     - 2.045 ns
     - 1.05 ns
     - 0.45 ns

The falling-edge sample is covered by the same figures because the PHY's
window is given for each edge. Link 4's receive clock enters on a
general-routing clock pin, whose path into the clock network is longer, so
this budget does not cover it. Only its link status and frame counters depend
on that capture. If the clock network delay proves different,
the tap value moves by 1 tap for every 25 ps and the usable range by the same
amount.

The DELAYG simulation model delays its input by 25 ps a tap and the clock has
no network delay in simulation, so at 70 taps a testbench sees the data change
0.25 ns before each clock edge when its PHY model changes the data 2 ns before
the edge. A testbench PHY must keep the data centred for this reason.

Transmit output timing
----------------------

TXC comes from an ODDRX1F with D0 high and D1 low, and TXD and TX_CTL from
ODDRX1F cells on the same clock, so the clock leaves edge-aligned with the data
and the PHY adds the delay.

.. list-table:: Transmit timing figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ODDRX1F clock to output, TXC and data alike
     - 0.739 to 0.743 ns
     - Trellis speed 8 database
   * - LVCMOS25 output buffer, TXC and data alike
     - 1.736 to 1.766 ns
     - Trellis speed 8 database
   * - clk_tx skew between the I/O cells of one link
     - 0.10 ns
     - assumed
   * - board mismatch
     - 0.05 ns
     - assumed
   * - clk_tx high and low time
     - 4.0 ns, within 45% to 55%
     - assumed (PLL output)

The skew between TXC and any data pin at the PHY is at most
0.004 + 0.03 + 0.10 + 0.05 = 0.18 ns, against the 0.5 ns that RGMII 2.0 allows
a transmitter (TskewT). The margin is 0.32 ns.

Clock crossings
---------------

.. list-table:: Crossings of one MAC
   :header-rows: 1

   * - Signals
     - From
     - To
     - Method
   * - message write pointer (9 bits)
     - receive clock
     - clk_core
     - Gray code, two flip-flops
   * - message read pointer (9 bits)
     - clk_core
     - receive clock
     - Gray code, two flip-flops
   * - message words (128 bits)
     - receive clock
     - clk_core
     - dual-clock EBR, read only after the write pointer has crossed
   * - bad frame events (4 bits)
     - receive clock
     - clk_core
     - Gray count, two flip-flops
   * - good and overflow events (1 bit each)
     - receive clock
     - clk_core
     - toggle, two flip-flops
   * - clock monitor count (3 bits)
     - receive clock
     - clk_core
     - Gray count, two flip-flops
   * - link status (1 bit)
     - receive clock
     - clk_core
     - two flip-flops
   * - record flag (1 bit)
     - clk_core
     - clk_tx
     - toggle, two flip-flops
   * - record (128 bits)
     - clk_core
     - clk_tx
     - held register, read only after its toggle has crossed
   * - frames sent event (1 bit)
     - clk_tx
     - clk_core
     - toggle, two flip-flops
   * - records taken event (1 bit)
     - clk_tx
     - clk_core
     - toggle, two flip-flops
   * - addresses (96 bits)
     - clk_core
     - clk_tx
     - quasi-static, two flip-flops per bit
   * - transmit reset request (``tx_rst_n``)
     - clk_tx
     - clk_core
     - two FD1S3DX (``mce_sync`` with ``CELLS``), and a twin for
       ``tx_running``
   * - receive reset request (``rx_rst_n``)
     - clk_core
     - clk_core
     - two flip-flops (``mce_sync``)
   * - other reset requests, clk_core halves into the far sides
     - any
     - each domain
     - ``mce_reset_sync``

Every Gray bus must arrive with a skew below one period of the faster clock
(8 ns). The out-of-context runs show at most 1.15 ns on any crossing path.

Out of context (``tests/unit/mac/timing.sh``, the receive clock and clk_tx
constrained to 166 MHz and clk_core to 120 MHz), one order link reaches the
following at commit 20c5b26, with the record register and the toggled events.
The worst clk_core path on every seed is the message buffer's block RAM
output (4.26 ns clock-to-out) into ``rx_msg_data``, and the worst receive
clock path runs from the IDDRX1F outputs through the framer's byte compares.

.. list-table::
   :header-rows: 1

   * - Seed
     - Receive clock MHz
     - clk_tx MHz
     - clk_core MHz
   * - 1
     - 216.6
     - 241.9
     - 170.6
   * - 2
     - 211.8
     - 230.1
     - 172.5
   * - 3
     - 219.5
     - 237.0
     - 183.1

Verification
------------

The unit testbench (``tests/unit/mac``) drives one order link and one market
data link from the same RGMII model, with the receive clock at +100 ppm and at
-100 ppm against clk_core and clk_tx under Icarus, and at 0 ppm under Verilator
with timing. Receive data changes 2 ns ahead of each receive clock edge. The
transmit side is sampled 2 ns after each TXC edge and every frame is checked
against a bit-serial CRC that shares no code with ``mce_crc32``. The
testbench counts the ``frame_event`` pulses into ``rx_good``, ``rx_bad``,
``rx_overflow`` and ``tx_frames`` as the register unit does, with a clear
input of its own.

.. list-table:: Unit testbench cases
   :header-rows: 1

   * - Case
     - Checked
   * - 30 good frames on an idle link, 40 more of 64 to 1522 bytes with the
       consumer ready 60% of the time
     - message contents and order, ``rx_good``, latency
   * - SFD after one 0x55 and with no preamble
     - accepted
   * - bad FCS, 63 and 1523 bytes, EtherType 0x0800 and 0x88B4, RX_ER in a
       frame
     - ``rx_bad``, nothing delivered
   * - 260 good frames with the consumer stopped
     - 257 delivered, ``rx_overflow`` of 3
   * - 40 records at random intervals, bursts of 1 to 6, a burst of 150
     - framing, addresses, record order and contents, padding, 64-record
       limit, 12-byte gap, FCS, ``tx_frames``, the burst in frames of 64, 64
       and 22 records, at most one record taken ahead of the one on the wire
   * - walk cancel blocks after 63 and 62 records, alone, and two after one
       record, each second half starting with 0x8B
     - frames of 63 and 12, 64 and 5, 2 and 5 places, no block split
   * - records and frames at the same time
     - all of the above
   * - counter clear, in-band link down and up, receive clock stopped and
       restarted
     - counters, ``link_up`` within 10 us, ``rx_clock_alive`` within 2 us
   * - receive reset with the clock stopped, the clock returning while it is
       held, and in mid-frame
     - buffer reads empty, clock seen, next frame received
   * - transmit reset in mid-frame with a record offered throughout
     - ``tx_rec_ready`` low in reset, record taken in the first cycle after it
   * - core reset with messages buffered
     - buffer emptied, counters cleared, traffic resumes

``make mutants`` plants 37 faults, one at a time, in copies of the RTL and the
I/O cell models (checks, constants, resets, crossings, the status filter, the
clock monitor, the frame builder, the held-record flag and both DDR models),
and fails unless the check meant for each one reports it. All 37 are caught. Counter
saturation and a clear during a stream of events are covered by the register
unit's testbench (``tests/unit/shell``). Not covered: an address change
during traffic, and the timing budgets above, which no simulation checks.
