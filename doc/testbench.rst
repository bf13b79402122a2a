=========
Testbench
=========

The top-level testbench runs ``mce_top`` in Verilator against models of the
board: a 25 MHz reference oscillator, five RGMII PHYs, the two NoBL SRAMs and
an SPI host. A scenario runner reads one case file, drives the models, and
passes every inbound message and every outbound record through the C++
reference book model and its checker. The testbench only sees the pins, plus a
few signals named at the agreed module boundaries (listed under Hooks).

Each case is one simulation process. A case passes when every check below
holds and every expectation written in the case is met. Anything the
testbench cannot evaluate, such as a missing file, an unparsed line, a
time-out or a crash, fails the case.

Structure
=========

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_top.sv``
     - top level: clocks, board reset, model instances, SPI host task,
       boundary monitors, the runner loop
   * - ``tb/tb_phy.sv``
     - one PHY: receive clock and data timing, transmit sampling
   * - ``tb/tb_sram.sv``
     - one 2M x 36 pipelined NoBL SRAM behind the board delays, storage in C++
   * - ``tb/bench.h``
     - declarations shared by the C++ files
   * - ``tb/bench_phy.cpp``
     - receive byte stream, in-band status, clock drift, transmit frame
       checks, CRC-32, SRAM storage
   * - ``tb/bench_run.cpp``
     - case parser, scenario steps, record bookkeeping, latency, end-of-case
       checks, calls into the reference model
   * - ``tb/run_cases.py``
     - runs cases in separate processes and prints the summary
   * - ``tb/tb.mk``
     - build and run targets
   * - ``tb/selftest/``
     - a loopback stand-in for the design and two cases that exercise the
       PHY models and the transmit checks without the design, and the script
       that plants faults in a copy of the design
   * - ``tests/cases/*.case``
     - the cases
   * - ``tests/cases/known_misses.txt``
     - cases that the design is known to fail, each with its reason

The runner is split between the two languages. ``tb_top`` calls ``tb_next``
for the next action and carries out only what takes simulated time (a wait, an
SPI access, the board reset pin). Frames are built in C++ and queued on a
PHY, so several ports can be loaded at once and each PHY then sends its queue
back to back at line rate.

Hooks
=====

.. list-table::
   :header-rows: 1

   * - Signal
     - Use
   * - ``u_core.g_lane[k].u_lane.trace_admit_valid``, ``trace_admit_port``
     - ``lane_admitted(k, port)`` on the reference model, every clk_core cycle
       in which it is set
   * - ``u_core.g_lane[k].u_lane.wc_valid``, ``wc_ready``, ``wc``
     - ``walker_admitted(k, node << 12 | tag)`` at each walker cancel handshake
   * - ``u_core.g_port[p].u_port.walk_done_valid`` and its session and counts
     - ``walk_done`` on the model
   * - ``u_core.kill_valid``, ``kill_session``
     - ``kill(session, 3)`` on the model
   * - ``u_core.port_down``
     - ``port_down(p)`` on the model at each rising edge, and the time for
       ``expect down``
   * - ``u_core.killing``
     - a session that starts killing without a kill command or a link down
       is taken as a heartbeat lapse (``kill(session, 5)``)
   * - ``u_core.core_rst_n``
     - ``core_reset`` on the model and the checker when it is asserted
   * - ``u_sram.sram_rst_n``, ``g_link[n].u_mac.tx_rst_n``, ``rx_rst_n``
     - reset edges for the log and for ``expect first-access``
   * - ``commit_table``, ``queue_table`` of each lane (or of its ``u_tables``)
     - level tables for the integrity walk

Register writes are passed to the model with ``reg_write`` when their SPI frame
ends, except RESET and KILL, which reach the model through the hooks above at
the moment the design acts on them.

Models
======

Clocks and PHYs
---------------

clk_ref is an exact 25 MHz square wave. The board reset holds ``reset_n`` low
for 1 us at the start of each case.

Each PHY runs its own receive clock at 125 MHz with a frequency offset that
drifts as a triangle wave around a centre value. The offset never exceeds
100 ppm. The half period is accumulated in real numbers and rounded to the
1 ps resolution, so the drift is exact on average.

.. list-table:: Default receive clocks
   :header-rows: 1

   * - Link
     - Centre (ppm)
     - Swing (ppm)
     - Drift period (us)
   * - 0
     - -60
     - 25
     - 30
   * - 1
     - +40
     - 25
     - 37
   * - 2
     - -20
     - 25
     - 44
   * - 3
     - +70
     - 25
     - 51
   * - 4
     - 0
     - 25
     - 58

The PHYs are modelled with internal delay on both paths. Receive data and
``rx_ctl`` change 2 ns ahead of every receive clock edge, the low nibble and
RX_DV ahead of the rising edge and the high nibble and RX_DV XOR RX_ER ahead
of the falling edge. A frame is sent as seven 0x55 bytes, 0xD5 and the frame,
followed by at least 12 idle bytes. Idle bytes carry the in-band status
nibble, 0xD (link up, 1000 Mb/s, full duplex) or 0x0 (link down). A PHY whose
``phy_reset_n`` is low stops its clock and cuts any frame in progress, and
starts its clock 1 us after the reset is released. Because the design holds
``phy_reset_n`` low for about 10 ms after power-up, which would dominate every
case, the PHYs follow it only when the binary is run with ``+phy_reset``. A stopped clock also cuts
the frame in progress. Frames queued on a link that is down wait until it is
up again. A frame counts as received when the falling edge that samples its
last nibble occurs.

The transmit side is sampled 2 ns after each ``rgmii_txc`` edge, as a PHY with
internal delay samples edge-aligned data. Every transmitted frame must have
exactly seven 0x55 bytes and 0xD5 ahead of it, a good FCS, a length of 64 to
1522 bytes, at least 12 idle clocks before it, TX_ER never asserted, and a
clock period of 7.9 to 8.1 ns while it is sent. A frame cut by a core or
transmit domain reset is discarded and counted.

SRAM
----

Each chip samples address, control, byte writes and write data on the rising
edge of its own ``sram_clk`` pin. A command accepted at edge ``k`` (``cke_n``
low, ``adv_ld_n`` low, ``ce_n`` low) takes its write data at edge ``k + 2``,
or drives its read data after edge ``k + 1`` until after edge ``k + 2``, while
``oe_n`` is low. A read that follows a write to the same address one cycle
later returns the written data. ``adv_ld_n`` high continues a burst with a
linear count that wraps in the two low address bits. An edge with ``cke_n``
high is ignored. A command or a pending access while ``sram_zz`` is high fails
the case. Byte write ``bw_n[b]`` of a chip covers its bits ``[9b+8:9b]``, which
are word bits ``[36c+9b+8:36c+9b]`` for chip ``c``.

The RTL's I/O cells switch at the clock edge, while the board adds the FPGA's
output delay and the flight time to the forwarded clock and to every other
output alike. The model therefore works on the edges of the clock pin and
places only its read data later, by the round trip. The figures are those
assumed in the specification's SRAM pin timing, except the output hold, which
is taken below the specification's tDOH to leave margin.

.. list-table:: SRAM model timing (all assumed)
   :header-rows: 1

   * - Figure
     - Value
     - Use
   * - tCO
     - 3.0 ns
     - clock to read data valid
   * - tOH
     - 1.0 ns
     - read data hold after the next clock
   * - tCLZ, tCHZ
     - 1.3 ns, 3.0 ns
     - clock to bus driven, clock to bus released
   * - tS, tH
     - 1.4 ns, 0.4 ns
     - setup and hold of address and control at the clock pin
   * - tOUT plus tFL
     - 5.0 ns
     - FPGA output and flight to the SRAM
   * - tFL less tIN
     - 0.4 ns
     - flight back, less the input register's sampling instant
   * - tSU, tHD
     - 0.5 ns, 0.5 ns
     - input register setup and hold

Read data is valid at the input registers from tCO + 5.9 ns after edge
``k + 1`` to tOH + 4.9 ns after edge ``k + 2`` (5.4 ns of round trip, less
the input setup and hold). For an address launched at a clk_sram edge ``T``,
that is 18.9 ns to 22.57 ns after ``T``, and the controller captures at
``T`` + 20.0 ns, three clk_sram periods later. The spread between outputs
(tSKEW) is not modelled.

Outside the window, from tCLZ to tCHZ, the model drives the complement of
the data, which the SECDED code reports as uncorrectable, so a capture on
another edge fails the case through ECC_UNCORRECTABLE or the records. An
address or control change less than tS before an access edge or less than tH
after it fails the case. The write data is not checked for setup and hold.

Storage is sparse, 36 bits per chip and address, and keeps the check bits as
written. A word that has never been written reads as a fixed pseudo-random
value of its address (as power-up contents would), or as zero after
``sram zero``.

SPI host
--------

The host runs SPI mode 0 at 10 MHz. MOSI changes 50 ns before each rising SCK
edge and MISO is sampled on the rising edge. A write frame is 56 bits
(command 0x01, address, four data bytes) and a read frame 64 bits (command
0x02, address, one turnaround byte, four data bytes). CS_N stays high for
100 ns between frames. One access takes about 6.6 us of simulated time.

Start and end of a case
=======================

Every case starts with the board reset, then reads STATUS every 5 us until
both PLLs are locked and all five links are up (600 us at most), then checks
ID against the variant.

After its last line, every case waits until every PHY queue is empty and no
frame has been transmitted for 10 us, and then checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - receive counters of each link that received frames
     - PORT_RX_GOOD or PORT_RX_BAD differs from the frames sent (compared
       only when no reset occurred and no frame was cut), or
       PORT_RX_OVERFLOW is not zero (unless ``allow overflow``)
   * - ECC_UNCORRECTABLE
     - not zero (unless ``allow ecc``)
   * - checker ``finish``
     - a record the model expects is missing, or a level's last market data
       update differs from the model's total
   * - model faults
     - the design's order of operations was not one the model can apply
   * - integrity walk and book comparison over nodes 1 to BUMP_POINTER - 1
     - any fault (a word not written since the last core reset reads as zero
       to the walk, because the reset empties the book without writing the
       SRAM)
   * - FREE_COUNT
     - is above 1,048,575 less the model's live orders and QUARANTINED, or
       more than 16 below it, the nodes that the lanes' allocation FIFOs can
       hold (skipped when a kill occurred)
   * - expectations of the case
     - any is not met

Throughout the case, every record on links 0 to 3 goes through the checker in
wire order, and every record on link 4 through its market data check. The
testbench also checks on its own that each frame's addresses and EtherType
are right, that it holds 1 to 64 records and zero padding up to 46 payload
bytes, that byte 3 of a record is zero, that a record's session belongs to
its port, that sequence numbers of each session are contiguous from 1 after a
core reset (heartbeats carry the next number), and that a heartbeat record
follows one heartbeat interval without records, within -2 us and +5 us. A
session that starts killing for a heartbeat lapse must have been silent for
three intervals, within the same tolerance.

The latency of an acknowledgement is measured from the receive clock edge that
samples the last nibble of the order's frame to the transmit sample of the
last nibble of the acknowledgement record. ``latency`` sets a bound for the
orders queued after it. The bound applies to resting orders, those that
received no aggressor fill, because an order that crosses may wait for a
cancel's hold on its instrument. It is checked at the end of the case. The
result line gives the largest latency of all acknowledgements and of those
of resting orders, each with the order that set it.

Case format
===========

A case file holds one command per line. ``#`` starts a comment. Ports are 0 to
3, sessions 0 to 15 within the port (global session ``16 * port + session``),
times carry a unit (``ps``, ``ns``, ``us``, ``ms``), and numbers may be
decimal or hexadecimal with ``0x``. Commands take no simulated time unless the
table says so. Frames queued by consecutive lines on different ports start at
the same time.

.. list-table:: Set-up
   :header-rows: 1

   * - Command
     - Effect
   * - ``variant A B``
     - variants the case is for. Without it the case is for both. Run for
       another variant, the case fails.
   * - ``timeout T``
     - limit of simulated time for the case (default 2 ms)
   * - ``latency T`` or ``latency off``
     - bound on the acknowledgement latency of orders queued from here on
   * - ``ppm P CENTRE [SWING]``
     - receive clock offset of link ``P``
   * - ``sram zero`` or ``sram random``
     - contents of never-written SRAM words
   * - ``allow overflow``, ``allow ecc``
     - accept receive overflows or uncorrectable ECC errors
   * - ``unchecked P S``
     - the session's messages and records bypass the model. It must stay
       logged out, so that its traffic never reaches a lane. Used to keep a
       link busy across a reset.

.. list-table:: Messages (queued on port ``P``)
   :header-rows: 1

   * - Command
     - Message
   * - ``login P S [token=T] [next=N]``
     - login, ``next`` defaulting to the next outbound number seen
   * - ``logout P S``, ``heartbeat P S``
     - logout, heartbeat
   * - ``order P S NAME INSTR buy|sell|N PRICE QTY [ioc]``
     - new order named ``NAME`` with its own client reference
   * - ``orders P S COUNT PREFIX INSTR SIDE PRICE QTY [step=D] [ioc]``
     - ``COUNT`` orders named ``PREFIX0`` upwards, the price rising by ``D``
   * - ``cancel P S NAME [CNAME] [instr=I] [id=X] [tagdelta=D]``
     - cancel of order ``NAME`` by the order ID from its acknowledgement,
       waiting up to 200 us for it. The cancel itself is named ``CNAME``
       (default ``NAME.cancel``).
   * - ``replay P S FIRST COUNT``
     - replay request
   * - ``raw P S TYPE [BYTE ...]``
     - any message type with body bytes from byte 8
   * - ``seq P S N``
     - next inbound sequence number of the session

Every message takes the session's next inbound sequence number unless it
carries ``seq=N``. A message line can also carry ``fcs=bad``, ``length=N``
(frame length with FCS, 19 to 2000) or ``ethertype=X``. A frame that the MAC
must drop (bad FCS, shorter than 64 or longer than 1522 bytes, or a foreign
EtherType) is not given to the model and does not use up its sequence number,
as a gateway would send it again.

.. list-table:: Time and events
   :header-rows: 1

   * - Command
     - Effect
   * - ``wait T``
     - advances time
   * - ``sync``
     - waits until every PHY queue is sent
   * - ``quiet [T]``
     - waits until every queue is sent and nothing has been transmitted for
       ``T`` (default 5 us)
   * - ``pause P T``
     - idle time on port ``P`` ahead of its next queued frame
   * - ``reg write A D``, ``reg read A [expect=V] [mask=M]``
     - SPI access
   * - ``kill G``
     - KILL register write for global session ``G``
   * - ``reset core|sram|tx T``, ``reset rx N T``
     - sets the domain's RESET bit, waits ``T`` and clears it
   * - ``reset board T``
     - holds ``reset_n`` low for ``T``
   * - ``clock P stop|start``, ``link P down|up``
     - stops or starts link ``P``'s receive clock, or sets its in-band status

.. list-table:: Expectations (checked at the end of the case)
   :header-rows: 1

   * - Command
     - Met when
   * - ``expect ack NAME``
     - the order was acknowledged
   * - ``expect reject NAME R``
     - it was rejected with reason ``R``
   * - ``expect silent NAME``
     - no record named it
   * - ``expect filled NAME Q``
     - its fills add up to ``Q``
   * - ``expect aggressor NAME Q``
     - its aggressor fills add up to ``Q``
   * - ``expect cancelled NAME Q [R]``
     - its cancel records add up to ``Q``, the last with reason ``R``
   * - ``expect logout P S R``
     - the session's last logout record has reason ``R``
   * - ``expect heartbeats P S N``
     - the session received at least ``N`` heartbeat records
   * - ``expect down P T``
     - ``port_down[P]`` rose within ``T`` of the last clock or link event
       on link ``P``
   * - ``expect ack-after-reset NAME T``
     - the order was acknowledged, the last nibble of its acknowledgement
       within ``T`` of the last release of the core reset
   * - ``expect first-access core|sram``, ``expect first-access tx N|rx N``
     - at every release of that reset, a transfer was offered in the first
       cycle: ``rx_msg_valid`` for the core, ``req_valid`` for clk_sram,
       ``tx_rec_valid`` for a transmitter, a frame on the wire for a
       receiver

Cases
=====

.. list-table::
   :header-rows: 1

   * - Case
     - Variants
     - Checks
   * - ``smoke``
     - A, B
     - login, one resting order, its cancel
   * - ``price_time``
     - A, B
     - crossing by price then time over several levels and ports, sweeps,
       remainders resting
   * - ``ioc``
     - A, B
     - immediate-or-cancel without a cross, with a partial cross and filled
       in full
   * - ``rejects``
     - A, B
     - reasons 1 to 9, 12, 14 and 16, a closed instrument and the notional
       limit, a stale tag (reason 8) and a tag of another lane (reason 9)
   * - ``sequence``
     - A, B
     - an inbound gap (reject 2, number not consumed) and a duplicate (dropped
       without a record)
   * - ``r2_neighbours``
     - A
     - cancels and fills of session chain neighbours and of price queue
       neighbours in one lane, arriving on several ports at once
   * - ``r3_four_ports``
     - A, B
     - four ports inserting 20 orders each on one level at line rate, every
       acknowledgement within 1.5 us, then one sweep of the level
   * - ``r4_join_sweep``
     - A
     - resting orders joining a level while a 50-order sweep runs on it,
       acknowledged within 1.5 us and left unfilled
   * - ``r4_prorata``
     - B
     - the same during a pro-rata pass over 200 orders
   * - ``r6_fanin``
     - A, B
     - three ports filling 60 of port 0's orders at line rate while port 0
       sends new orders, every acknowledgement within 1.5 us and every fill
       report present
   * - ``r7_band_a``, ``r7_band_b``
     - A, B
     - band moves up and down with resting orders whose prices hold, and a
       move refused because a leaving level holds an order
   * - ``cancel_chase``
     - A
     - level holds X 100 then Y 100, buy 60, cancel X, buy 140: X is
       cancelled with 40 and the second buy gets exactly 100
   * - ``cancel_chase_b``
     - B
     - the same under pro-rata: X and Y get 30 each, X is cancelled with 70
       and the second buy gets 70
   * - ``prorata_mixed_sizes``
     - B
     - pro-rata shares of orders of different sizes on both sides, 65,535-lot
       orders on levels above 2^16 lots, shares just below a whole lot and
       shares that divide exactly
   * - ``prorata_remainders``
     - B
     - the lots left over after the first pass given one at a time in queue
       order, across sessions and ports, and orders whose share is zero
   * - ``prorata_whole_level``
     - B
     - fills equal to the level total, every order filled in full
   * - ``prorata_cancel``
     - B
     - client cancels admitted before a pro-rata aggressor and behind it,
       carrying what the pass left
   * - ``prorata_kill``
     - B
     - a walk that meets a pro-rata pass on the nodes of its snapshot, then
       the login with its execution summaries
   * - ``r22_sweep_b``
     - B
     - one buy sweeping 128 one-lot levels, with resting orders of its lane
       behind it acknowledged within 1.5 us
   * - ``frame_errors``
     - A, B
     - bad FCS, runts of 60 and 63 bytes, a foreign EtherType and a 1600-byte
       frame dropped and counted, the good frames around them answered
   * - ``reset_core``, ``reset_sram``
     - A, B
     - reset of the domain alone while every link carries frames, the book
       and sessions starting afresh, the first order after the reset held
       while the lanes clear their tables and acknowledged within 47 us of the
       reset's end (45.5 us of clearing and 1.5 us), and later orders within
       1.5 us
   * - ``reset_rx``
     - A, B
     - receive reset of link 1 while it carries frames and the other ports
       trade
   * - ``reset_tx``
     - A, B
     - transmit reset while records flow, records waiting at the release
   * - ``link_down``
     - A, B
     - a stopped receive clock and an in-band link down each declared within
       10 us, and the ports' orders gone when trading resumes
   * - ``replay``
     - A, B
     - a replay request from record 1 while logged in, an order whose
       acknowledgement is stamped while the replay runs and must follow the
       replayed records, and an order after the replay within 1.5 us
   * - ``heartbeat``
     - A, B
     - heartbeat records to idle sessions and the kill of a silent session
   * - ``kill``
     - A, B
     - kill by command of a session with orders in four lanes, its cancels,
       and its next login
   * - ``line_rate``
     - A, B
     - four ports at line rate over four lanes with clocks at the ppm limits
   * - ``full_insert``
     - A, B
     - four ports sending new orders at line rate for 201.6 us (300 frames
       each) on 40 instruments, each port moving to the next lane every 30
       orders, every acknowledgement within 1.5 us and none missing

The integrity walk and the record checks of the previous section run on every
case. Stalls are modelled as idle time on the receive wires (``pause``, and
the gaps between the steps of a case) and as congestion of the report path
(``r6_fanin``), because RGMII has no flow control at the pins.
``r2_neighbours`` is for variant A only, because its fills of single orders
assume price-time allocation. Reject reasons 11 (book full) and 17 (level total overflow) need more
than a million orders or 65,538 orders on one level, and reasons 13 and 15
depend on the timing of a walk and on the replay ring's depth, so no short
case reaches them.

Running
=======

.. code-block:: sh

   make tb-build VARIANT=A
   make tb-run VARIANT=A                       # every case for variant A
   make tb-run VARIANT=A CASES="smoke r3_four_ports"
   make tb-selftest                            # models against the loopback
   make tb-planted VARIANT=A                   # faults the smoke case must catch

``tb-run`` prints one line per case and ends with ``N passed, N failed``,
followed by ``N known misses`` when it runs the full set. It exits non-zero
when any case fails. The full set leaves out the full-load cases
(``full_*.case``), which the release flow runs by name.

``tests/cases/known_misses.txt`` holds one line per case that the design is
known to fail: the case name, the variant (``A``, ``B`` or ``both``) and the
reason. In a full-set run a listed case that fails is reported as ``KNOWN``
with its reason and counted apart, and a listed case that passes is a
failure, so the list is kept exact. A line that cannot be read, or that names
no case, is a failure too. Cases named in ``CASES`` are judged without the
list. The binary and the log of each case are in
``build/tb_A/`` (``build/tb_B/`` for variant B). One case can also be run
directly:

.. code-block:: sh

   build/tb_A/obj/Vtb_top +case=tests/cases/smoke.case

The log gives the time of every reset, kill and link event, the register
values read at the end, the integrity walk's result and a final ``RESULT``
line with the number of acknowledgements measured and the largest latencies.
``+verbose`` adds every inbound message and outbound record with its time, and
the latency of every acknowledgement.

Checks of the testbench
=======================

``tb-selftest`` builds the testbench around a stand-in for ``mce_top`` that
sends every received frame back on its transmit pins. ``loopback_good`` must
pass, which shows that every frame queued on the five PHYs with drifting
clocks comes back intact, and ``loopback_bad`` must fail on the FCS of its
bad frame.

``tb-planted`` builds the design five times, each with one fault written
into a copy of ``mce_top``, where the core's records reach the MACs or where
the SRAM controller is instantiated, and requires the smoke case to fail on
each.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
   * - ``ack_field``
     - bit 0 of the client reference of every acknowledgement on port 0
       inverted
     - the checker: no acknowledgement with that reference is expected
   * - ``ack_drop``
     - the acknowledgement whose client reference ends in 0x01 dropped on
       port 0
     - the cancel that waits for it, and the checker
   * - ``level_total``
     - bit 2 of every market data record inverted
     - the checker: a level's last update differs from the model's total
   * - ``sram_capture_early``, ``sram_capture_late``
     - the controller's ``CAPTURE`` set to 2 or 4 instead of 3
     - the SRAM model's read window: node words read outside it come back
       uncorrectable, and the lane rejects the smoke case's cancel

Limits
======

Walker cancels are given to the model at the lane's walker handshake, because
the lane has no admission trace for them. A fill that meets a walker cancel in
the few cycles between the handshake and its admission can therefore be
ordered differently in the model than in the design.

A core reset empties the MACs' receive buffers, so no message can be waiting
in the first clk_core cycle after it. The core and sram reset cases keep every
link busy across the release and log whether a message was offered in that
cycle, but cannot require it.

A heartbeat lapse is taken from the design's ``killing`` output and then
checked against the silence before it. Records for sessions declared
``unchecked`` are checked only for framing.
