Clocks and resets
=================

Two PLLs derive every fabric clock from the 25 MHz board oscillator. PLL A
gives the core, SRAM and register clocks from one VCO, and PLL B gives the
transmit clock of all five links. The five receive clocks come from the PHYs
and are used only by the receive halves of the MACs.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - clk_ref
     - 25 MHz
     - board oscillator, ball B3 (PLL input of bank 0)
     - PLL reference, lock filter, output activity check, PHY reset timer
   * - clk_core
     - 90 MHz
     - PLL A CLKOP
     - core, MAC core sides, SRAM controller request side, register unit,
       link monitor, MDIO master
   * - clk_sram
     - 150 MHz
     - PLL A CLKOS
     - SRAM controller and its I/O registers
   * - clk_reg
     - 50 MHz
     - PLL A CLKOS2
     - SPI slave
   * - clk_tx
     - 125 MHz
     - PLL B CLKOP
     - RGMII transmitters of links 0 to 4
   * - rx_clk[n]
     - 125 MHz +/- 100 ppm
     - rgmii_rxc[n] from PHY n
     - RGMII receiver of link n

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Input divider
     - PFD
     - Feedback
     - VCO
     - Output dividers
   * - A
     - 5
     - 5 MHz
     - CLKOP, divide 18
     - 450 MHz
     - CLKOP 5, CLKOS 3, CLKOS2 9
   * - B
     - 1
     - 25 MHz
     - CLKOP, divide 5
     - 625 MHz
     - CLKOP 5

Both PFD frequencies lie within the 3.125 MHz to 400 MHz range and both VCO
frequencies within the 400 MHz to 800 MHz range of the ECP5 and ECP5-5G Family
Data Sheet (sysCLOCK PLL timing). The output phases are zero (CPHASE equal to
the divider less one). PLL A is placed at the upper left corner, whose
dedicated input is ball B3, and PLL B at the upper right corner, which takes
the reference over the primary clock network.

Resets
------

Every domain reset is asserted asynchronously and released by a three-stage
synchronizer in its own clock. The exceptions are the clk_core halves of the
receive and transmit resets in each MAC, which are asserted and released on
clk_core edges, so that the clk_core units that sample a MAC's handshake see it
change only on their own clock (see MAC, Resets). A PLL counts as locked when its LOCK output
has been high for 1024 clk_ref cycles (41 us) and each of its outputs has
toggled within the last 64 clk_ref cycles (2.6 us). The locked state is one
clk_ref register per PLL. LOCK going low also clears that register
asynchronously, through a reset synchronizer, so the resets that depend on it are asserted at once, without
waiting for clk_ref, because a lost reference also stops the lock filter. The
domain resets, STATUS bits 0 and 1 and the LEDs all take this register and
nothing else, so no synchronizer samples logic of two clocks.

The output activity check counts each PLL output with a 4-bit counter in
that output's clock. The counters are reset by the board reset alone,
because a domain reset that stopped them would hide the clock it waits for.
Each counter's reset is released by its own three-stage synchronizer.

.. list-table:: Reset sources
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Logic
   * - control
     - clk_core
     - board reset, PLL A not locked
     - register unit, link monitor, MDIO master, SPI request crossing
   * - reg
     - clk_reg
     - board reset, PLL A not locked
     - SPI slave
   * - sram
     - clk_sram
     - control reset, RESET bit 1
     - SRAM controller
   * - core
     - clk_core
     - control reset, RESET bit 0, sram reset
     - core, MAC core sides, SRAM controller request side
   * - tx
     - clk_tx, clk_core
     - control reset, PLL B not locked, RESET bit 7
     - MAC transmitters, and the MACs' clk_core logic of the transmit path
       through a synchronizer (released by the MAC)
   * - rx[n]
     - rx_clk[n], clk_core
     - control reset, RESET bit 2 + n, link monitor
     - MAC n receiver and its message buffer (released by the MAC)
   * - PHY
     - clk_ref
     - board reset, then held for 2^18 clk_ref cycles (10.5 ms)
     - phy_reset_n[4:0]

After the board reset is released, each PLL locks, its lock filter runs for
41 us, and the domains that depend on it are released three cycles of their
own clock later, the core three clk_core cycles after the SRAM domain. The
links start down and come up 110 us after their receive clocks run (see Link
monitor). The PHY reset is released 10.5 ms after the board reset, which
gives the PHYs their own power-up time, and the receive clocks start only
after that.

The core reset follows the sram reset in both directions. It is asserted
with it and released at least three clk_core cycles after it, so no SRAM
request meets a controller in reset. A RESET bit holds its domain in reset
for as long as it is set.

No port accepts a transfer while the logic behind it is in reset. The MACs
deliver no message while their receive side or the core is in reset and hold
``tx_rec_ready`` low while the clk_core half of the transmit reset is
asserted, which covers the time that the transmitter is in reset. The register unit
forwards no access to the core or the SRAM controller while the core is in
reset (see Register unit).

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Book
     - Sessions
     - Links and other ports
   * - core (RESET bit 0)
     - emptied without writing the SRAM, tags restart at zero
     - every session logged out, sequence numbers restart at 1, replay rings
       emptied
     - messages in the MACs' receive buffers and records in their transmit
       FIFOs are dropped, and the MAC counters restart at zero. The links stay
       declared up and LINK_DOWN_COUNT does not change. Register accesses
       outside the register unit answer 0xDEAD0000 plus the address.
   * - sram (RESET bit 1)
     - as for a core reset, and the SRAM controller drops every queued and
       in-flight access
     - as for a core reset, because writes in flight are lost
     - as for a core reset. The SRAM contents are left as they were and are
       unreachable, because the book is empty.
   * - tx (RESET bit 7)
     - unchanged, matching goes on until back-pressure stops it
     - unchanged, but no record leaves while the bit is set
     - frames being sent are cut short and records wait in the report units.
       A long hold fills them and stalls the lanes. Receiving goes on. After
       the reset, link 4 first sends again every level update of the frames
       that were not sent in full, in their order and under new sequence
       numbers, and then the newer updates. The numbers of the cut frames are
       not sent.
   * - rx of link n (RESET bit 2 + n)
     - unchanged
     - for an order port, its sessions are killed with reason 4 (link down)
     - messages buffered on link n are dropped and the link is declared down
       at once. The other links are not affected.
   * - rx of link n (link monitor)
     - unchanged
     - as for the RESET bit
     - as for the RESET bit, after the link is declared down
   * - control, reg
     - only with a board reset or loss of PLL A, which reset every domain
     -
     -

A reset of clk_reg alone cannot occur. Loss of PLL B resets the transmitters
as RESET bit 7 does, and loss of PLL A resets every domain.

Clock domain crossings
----------------------

The SRAM controller's own crossings are described in its section, and the
MAC's in the MAC section. The table below covers every crossing of the
design at the level of its units, and the routed design is checked against
it (see the flow chapter, Clock crossings).

Every signal that crosses between clocks goes through one of the following.
A synchronizer is two flip-flops marked ``async_reg``. A Gray-coded pointer
or count changes at most once per cycle of its own clock, so the skew between
its bits must stay under one period of the faster of the two clocks. Held
data, and data in a FIFO's storage, are written before their toggle or
pointer and captured only after that has passed a synchronizer, so their
routed delay must stay under two periods of the capturing clock. A reset is
asserted asynchronously and released through a reset synchronizer of the
receiving clock, and its routed delay has no bound.

The Bound column gives the skew bound of a crossing's synchronizers and the
data bound of its held data or storage, in ns. A crossing without a skew bound
carries a level that is quasi-static or changes at most once in many cycles.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - SPI pins
     - clk_reg
     - SCK, CS_N, MOSI
     - synchronizer, oversampled (SCK high and low times of at least 40 ns)
     - none
   * - clk_reg
     - clk_core
     - host request (write, address, data)
     - toggle through a synchronizer, held data
     - skew 11.1, data 22.2
   * - clk_core
     - clk_reg
     - host answer (read data)
     - toggle through a synchronizer, held data
     - skew 11.1, data 40.0
   * - clk_core
     - clk_sram, clk_tx, MAC receivers
     - RESET register bits, link monitor requests, core reset
     - asynchronous reset assertion, synchronized release
     - none
   * - clk_tx
     - clk_core
     - transmit reset into the MAC core sides
     - synchronizer of two FD1S3DX cells in each MAC, cleared by the core reset
       alone, whose output resets the MAC's clk_core logic and so is asserted
       and released on clk_core edges, and a twin synchronizer for use as data
     - none
   * - clk_core
     - clk_core
     - receive reset into the MAC core sides
     - synchronizer in each MAC, cleared by the core reset alone, whose output
       resets the MAC's clk_core logic and so is asserted and released on
       clk_core edges
     - none
   * - clk_core
     - clk_tx, MAC receivers
     - clk_core halves of the MAC resets into the transmitter and receiver
     - asynchronous assertion, synchronized release
     - none
   * - clk_sram
     - clk_core
     - sram reset into the core reset, STATUS bit 13
     - asynchronous assertion, synchronized release, synchronizer
     - none
   * - clk_ref
     - clk_core, clk_sram, clk_reg, clk_tx
     - PLL locked into the domain resets
     - asynchronous assertion, synchronized release
     - none
   * - board reset
     - clk_ref, clk_core, clk_sram, clk_reg, clk_tx
     - reference domain reset, reset of the output activity counters
     - asynchronous assertion, synchronized release
     - none
   * - PLL LOCK
     - clk_ref
     - clear of the PLL locked register
     - asynchronous assertion, synchronized release
     - none
   * - PLL LOCK, clk_core, clk_sram, clk_reg, clk_tx
     - clk_ref
     - LOCK, bit 3 of a free-running counter per output
     - synchronizer (each bit changes at most every 8 source cycles)
     - none
   * - clk_ref
     - clk_core
     - STATUS bits 0 and 1, from the PLL locked registers
     - synchronizer
     - none
   * - rx_clk[n]
     - clk_core and back
     - received messages
     - MAC receive buffer, asynchronous FIFO with Gray pointers
     - skew 8.0, data 22.2
   * - rx_clk[n]
     - clk_core
     - receive clock toggle counter (rx_clock_alive)
     - 3-bit Gray counter through a synchronizer
     - skew 8.0
   * - rx_clk[n]
     - clk_core
     - in-band link status, received frame events
     - synchronizer, Gray-coded count of bad frames and toggles of good and
       overflow frames through a synchronizer
     - skew 8.0
   * - clk_core
     - clk_tx
     - transmit records
     - MAC record register, one record waiting behind the one on the wire,
       held data flagged by a toggle through a synchronizer
     - skew 8.0, data 16.0
   * - clk_tx
     - clk_core
     - record taken and frame sent events
     - toggle through a synchronizer, both sides reset by the core reset alone
     - skew 8.0
   * - clk_core
     - clk_tx
     - PORT_MAC and PORT_PEER registers
     - quasi-static, written only while the link's transmitter is idle or in
       reset
     - none
   * - clk_core
     - clk_sram
     - SRAM requests, register accesses to SRAM words, error register
       commands
     - SRAM controller request queues with Gray pointers, toggles through a
       synchronizer, held data
     - skew 6.7, data 13.3
   * - clk_sram
     - clk_core
     - SRAM responses, error register answers
     - SRAM controller return buffers with Gray pointers, toggle through a
       synchronizer, held data
     - skew 6.7, data 22.2
   * - MDIO pins
     - clk_core
     - mdio[1:0] input
     - synchronizer
     - none
   * - MAC (clk_core)
     - link monitor (clk_core)
     - ``rx_clock_alive``, ``link_up``
     - same clock, sampled every cycle
     - none

Link monitor
------------

The link monitor runs in clk_core and declares each link up or down. A link
is declared down in the cycle after its MAC lowers ``rx_clock_alive``, after
its in-band link status has been down for 90 cycles (1.0 us) without a
break, or at once when its RESET receive bit is set. A shorter drop of the
in-band status is ignored. The MAC lowers ``rx_clock_alive`` after 128
clk_core cycles (1.42 us) without a receive clock edge, so a stopped receive
clock is declared down within 1.5 us. A link whose PHY reports loss of link
is declared down 1.0 us after its MAC sees the status change, which leaves
8.5 us of the 10 us limit for the PHY to report it (*assumed*).

While a link is down, its receive domain is held in reset until its receive
clock has run for 900 cycles (10 us) without a gap, and any gap restarts the
count. The link is declared up when its in-band status has then been up for
a further 9000 cycles (100 us) without a break, so a port returns 110 us
after its clock and link are back. Every link starts down after a reset.

For an order port, ``port_down`` to the core is the inverse of the declared
state. Its rising edge kills every logged-in session of the port with reason
4, and while it is high the session unit takes every message from the MAC and
drops it without a record, so no login is taken while the port is down. A
login already in the session unit when ``port_down`` rises can still be
accepted, and the session is then killed with reason 4 in the next cycle.
The MACs' clock monitors restart with the core, so the link monitor holds
every link as it is while the core is in reset and for 63 cycles after, and a
core reset alone never declares a link down.

A frame that arrives while its link is declared down and its receiver already
runs (after the 10 us of clock and before the 100 us of status) is received,
checked and counted by the MAC as usual (PORT_RX_GOOD) and its message is
discarded by the session unit.

Register unit
-------------

The register unit answers the global registers (0x0000 to 0x000D) and the
per-link registers (0x0040 to 0x0067) itself, two or three cycles after the
request, because a read selects each link's word by offset and then the word
by link in two register stages. A read of a frame counter takes up to 26
cycles (see Frame counters). Every other address is forwarded to the core and the SRAM
controller as ``reg_valid`` for one cycle. An answer that has not come 32
cycles after ``reg_valid`` is replaced by 0xDEAD0000 plus the address, and a
write to such an address has no effect. While the core is in reset, nothing
is forwarded and the same value is returned at once. Unlisted addresses
below 0x0010 read as 0xDEAD0000 plus the address.

Inside the core, each port, each lane and the free list takes the forwarded
request through a register of its own, loaded only for the addresses that the
unit decodes: a port its sessions' registers and every instrument register
(for its copy of the multipliers), a lane its instruments' registers, and the
free list 0x0090 to 0x0093. The SRAM controller likewise takes 0x0080 to
0x0087 through a register of its own. Each unit therefore sees a request one
cycle after ``reg_valid``, and the wires that cross the die to the ten units
have that cycle to themselves.

The following rules complete the register map.

* KILL reads as zero.
* A write of any value to a counter clears it.
* STATUS bits 11 to 7 show the link monitor's declared state, not the raw
  in-band status.
* LINK_DOWN_COUNT counts every declaration of a link down, the market data
  link included, and saturates. Every link starts down after a control
  reset, and that state is not counted, so only a link that goes down after
  it has been declared up adds one.
* The source address of link n is PORT_MAC_HI[15:0] followed by
  PORT_MAC_LO[31:0], PORT_MAC_HI[15:8] being byte 0 on the wire, and the
  destination address is formed in the same way from PORT_PEER_HI and
  PORT_PEER_LO.

Frame counters
~~~~~~~~~~~~~~

The register unit keeps the 20 frame counters of the five links (PORT_RX_GOOD
to PORT_TX_FRAMES) in one block RAM of 32-bit words and counts the MACs'
``frame_event`` pulses. The counters are brought up to date in turn, one a
cycle, so each once every 20 cycles. Between turns, the events of a bad frame
counter gather in a 5-bit count, which at one event a cycle cannot overflow.
The other counters keep a flag, because their events are at least a minimum
frame apart (Frame events). At its turn a counter's word is read, the pending
events are added with saturation at 2^32 - 1, and the word is written back
three cycles later.

A read of a counter waits for the counter's turn and returns the count that
the turn writes back, so it sees every event up to the cycle of its turn. It
is answered 7 to 26 cycles after it reaches the register unit, sooner than a
forwarded access that gets no answer, so the read timing below still holds. A write clears the counter in
its own cycle: the pending events are dropped, an event in that cycle is kept,
and the stored word counts as zero until the next turn. While the core is in
reset, every counter reads as zero, and the block RAM needs no clearing after
power-up for the same reason.

The host port testbench (``tests/unit/shell``) counts the events in a model
of its own and reads the counters over SPI: every counter after reset and
after a core reset, bad frame events on every cycle and the others a turn
apart, a read while events arrive, a clear in the middle of a stream of
events, and saturation from a count placed in the block RAM at its turn.

MDIO
----

Two clause 22 management buses of IEEE 802.3 set up the PHYs. Bus 0 (mdc[0],
mdio[0], bank 7) reaches the PHYs of links 0, 1 and 4, and bus 1 (mdc[1],
mdio[1], bank 2) those of links 2 and 3.

.. list-table:: MDIO registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000C
     - MDIO_COMMAND
     - RW
     - 0
     - [4:0] PHY register, [9:5] PHY address, [10] bus, [11] 1 to read, 0 to
       write, [31] busy (RO); a write starts a frame
   * - 0x000D
     - MDIO_DATA
     - RW
     - 0
     - [15:0] data to write, or the data read once busy has cleared

Writes to either register while busy is set are ignored. A frame is 64 MDC
periods (32-bit preamble, start, opcode, addresses, turnaround and 16 data
bits) and takes 28.4 us.

MDC is clk_core divided by 40 (2.25 MHz, 444 ns), high and low for 222 ns.
MDIO changes together with the falling edge of MDC, so the PHY sees 222 ns of
setup and of hold around the rising edge at which it samples. Read data is
taken at the rising edge of MDC through a synchronizer, from the pin value 22
to 33 ns before that edge. This allows the PHY up to 400 ns from the previous
rising edge to drive the bit, against the 300 ns that clause 22 permits. The
idle bus keeps MDC low and MDIO released to its pull-up.

SPI host port
-------------

The SPI slave samples SCK, CS_N and MOSI every clk_reg cycle (20 ns) through
a synchronizer, so a rising edge of SCK is seen 40 to 60 ns after it occurs.
MOSI passes through the same synchronizer and is taken in the cycle in which
the rising edge is seen. It must therefore be stable from 20 ns before to 20
ns after the rising edge of SCK, which a mode 0 master that changes MOSI on
the falling edge meets with 30 ns to spare at 10 MHz.

Each MISO bit is driven after the rising edge at which the master takes the
bit before it, rather than on the falling edge, because a falling edge seen
through the synchronizer would leave too little setup at 10 MHz. MISO
changes 40 to 60 ns after the rising edge, plus the output delay, and is
stable until the next rising edge 100 ns later. MISO is driven only while
CS_N is low, and reads as zero until the first data bit.

.. list-table:: SPI host port timing
   :header-rows: 1

   * - Parameter
     - Value
   * - SCK frequency
     - 10 MHz at most
   * - SCK high time, low time
     - 40 ns at least
   * - CS_N low to first rising edge of SCK
     - 50 ns at least
   * - last rising edge of SCK to CS_N high
     - 50 ns at least
   * - CS_N high between frames
     - 100 ns at least
   * - MOSI setup and hold around the rising edge of SCK
     - 20 ns each
   * - MISO valid after the rising edge of SCK
     - 60 ns plus output delay

A frame carries one access. Bytes after it are ignored, a command byte other
than 0x01 or 0x02 ends the frame without an access, and a frame cut short by
CS_N makes no access. A read is requested when its second address byte is
complete and its data must be ready when the last bit of the turnaround byte
is seen. At 10 MHz this leaves 800 ns.

.. list-table:: Read timing at 10 MHz, worst case
   :header-rows: 1

   * - Step
     - Time
   * - last address bit seen and request toggled (3 clk_reg cycles after the
       rising edge)
     - 60 ns
   * - toggle crossing and ``host_valid`` (3 clk_core cycles, plus one
       clk_reg cycle of phase)
     - 53 ns
   * - decode and forward (3 clk_core cycles)
     - 33 ns
   * - no answer within 32 cycles, replaced on the 33rd
     - 367 ns
   * - ``host_ack``, answer toggled (2 clk_core cycles)
     - 22 ns
   * - toggle crossing and read data held (3 clk_reg cycles, plus one
       clk_core cycle of phase)
     - 71 ns
   * - total after the rising edge of the last address bit
     - 606 ns
   * - needed by (eight SCK periods, plus the 40 ns at which the last
       turnaround bit is seen at the earliest)
     - 840 ns
   * - margin
     - 234 ns

An access that reaches the register unit within 16 cycles of its reset also
waits for the link registers' read copy (Register map), up to 178 ns, so the
first read after that reset is answered 784 ns after the rising edge of its
last address bit, with 56 ns of margin.

The host port testbench reads an address that no unit answers at 10 MHz and
receives its no-answer value, so the answer is held in time. It measured the
answer held 550 ns after the rising edge of the last address bit before the
second register stage of the read was added, which adds 11 ns.

LEDs
----

The LEDs are driven high when lit.

.. list-table::
   :header-rows: 1

   * - LED
     - Lit while
   * - led[0]
     - PLL A locked
   * - led[1]
     - PLL B locked
   * - led[2]
     - every order port declared up
   * - led[3]
     - market data link declared up
