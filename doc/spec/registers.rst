Register map
------------

Addresses are word addresses of 32-bit registers. Unlisted bits read as zero
and are ignored on write. RW registers read back what was written. Counters
saturate at 2^32 - 1 and clear when written.

.. list-table:: Global registers (register unit)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4D434541 or 0x4D434542
     - "MCEA" or "MCEB"
   * - 0x0001
     - GEOMETRY
     - RO
     - variant
     - [15:0] instruments, [31:16] levels per side
   * - 0x0002
     - STATUS
     - RO
     - 0
     - [0] PLL A locked, [1] PLL B locked, [6:2] receive clock alive per link,
       [11:7] link declared up by the link monitor, [12] core in reset, [13]
       clk_sram domain in reset
   * - 0x0003
     - RESET
     - RW
     - 0
     - [0] core reset, [1] clk_sram domain reset, [6:2] receive domain reset
       per link, [7] transmit domain reset; each bit holds its reset while set
   * - 0x0004
     - KILL
     - WO
     - none
     - [5:0] session; a write raises a kill with reason 3
   * - 0x0005
     - KILLING_LO
     - RO
     - 0
     - sessions 0 to 31 killing or walking
   * - 0x0006
     - KILLING_HI
     - RO
     - 0
     - sessions 32 to 63 killing or walking
   * - 0x0008
     - HEARTBEAT
     - RW
     - 1000
     - [15:0] heartbeat interval in microseconds
   * - 0x0009
     - LINK_DOWN_COUNT
     - RO
     - 0
     - links (0 to 4) declared down since reset
   * - 0x000C
     - MDIO_COMMAND
     - RW
     - 0
     - [4:0] PHY register, [9:5] PHY address, [10] bus (0 left, 1 right),
       [11] read; a write starts a clause 22 frame, [31] busy; a write while
       busy is ignored
   * - 0x000D
     - MDIO_DATA
     - RW
     - 0
     - [15:0] data to write, or data read by the last read frame
   * - 0x0040 + 8n
     - PORT_MAC_HI
     - RW
     - 0x0200
     - [15:0] link n source address bytes 0 and 1
   * - 0x0041 + 8n
     - PORT_MAC_LO
     - RW
     - 0x00000000 + n
     - link n source address bytes 2 to 5
   * - 0x0042 + 8n
     - PORT_PEER_HI
     - RW
     - 0xFFFF
     - [15:0] destination address bytes 0 and 1
   * - 0x0043 + 8n
     - PORT_PEER_LO
     - RW
     - 0xFFFFFFFF
     - destination address bytes 2 to 5
   * - 0x0044 + 8n
     - PORT_RX_GOOD
     - counter
     - 0
     - frames accepted
   * - 0x0045 + 8n
     - PORT_RX_BAD
     - counter
     - 0
     - frames dropped for FCS, length or EtherType
   * - 0x0046 + 8n
     - PORT_RX_OVERFLOW
     - counter
     - 0
     - good frames dropped because the receive buffer was full
   * - 0x0047 + 8n
     - PORT_TX_FRAMES
     - counter
     - 0
     - frames sent

The four address registers of each link are read back from a copy in
distributed RAM, which the register unit fills with their reset values in the
16 clk_core cycles after its reset. An access that arrives during the fill
waits in the unit's select step until it ends, up to 178 ns (Clocks and
resets, SPI host port).

.. list-table:: SRAM controller and free list
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0080
     - ECC_CORRECTED
     - counter
     - 0
     - corrected single-bit errors
   * - 0x0081
     - ECC_UNCORRECTABLE
     - counter
     - 0
     - uncorrectable errors
   * - 0x0082
     - ECC_LAST_ADDRESS
     - RO
     - 0
     - [20:0] word address of the last error, [31] uncorrectable
   * - 0x0084
     - SRAM_ADDRESS
     - RW
     - 0
     - [20:0] word address for host access
   * - 0x0085
     - SRAM_DATA_LO
     - RW
     - 0
     - data bits [31:0]
   * - 0x0086
     - SRAM_DATA_HI
     - RW
     - 0
     - data bits [63:32]
   * - 0x0087
     - SRAM_COMMAND
     - RW
     - 0
     - write 1 to read, 2 to write, 3 to write with bit [15:8] XORed into the
       check byte (error injection); [31] busy
   * - 0x0090
     - FREE_COUNT
     - RO
     - 1048575
     - nodes free (bump, queue and FIFO)
   * - 0x0091
     - BUMP_POINTER
     - RO
     - 1
     - next never-used node
   * - 0x0092
     - QUARANTINED
     - RO
     - 0
     - nodes quarantined after an uncorrectable error

.. list-table:: Session registers, session s at 0x0100 + 4s (port s / 16)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - TOKEN
     - RW
     - 0
     - login token
   * - 1
     - LIMIT_LO
     - RW
     - 0xFFFFFFFF
     - notional limit bits [31:0]
   * - 2
     - LIMIT_HI
     - RW
     - 0xFFFF
     - [15:0] notional limit bits [47:32]
   * - 3
     - SESSION_STATUS
     - RO
     - 0
     - [1:0] state (0 logged out, 1 logged in, 2 killing), [15:8] last kill
       reason

.. list-table:: Instrument registers, instrument i at 0x1000 + 4i (lane i mod 4)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - BAND_FLOOR
     - RW
     - 0
     - [15:0] band floor; a write requests a band move
   * - 1
     - MULTIPLIER
     - RW
     - 1
     - [15:0] contract multiplier for the notional check
   * - 2
     - ENABLE
     - RW
     - 1
     - [0] instrument open for orders
   * - 3
     - BAND_STATUS
     - RO
     - 0
     - [1:0] last band move: 0 done, 1 refused because a leaving level is not
       empty, 2 refused because a leaving level has an update waiting, 3
       pending

The notional of a new order is price times quantity times the instrument's
multiplier, 48 bits, and must not exceed the session's limit. Each port's
decoder keeps its own copy of the multipliers from the register writes, and
the lane answers reads.
