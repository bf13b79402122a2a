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
   * - ``tb/walk_records.h``, ``tb/walk_records.cpp``
     - the walk cancel records as the checker sees them (see Start and end
       of a case)
   * - ``tb/fullload.py``
     - writes and runs the full-load cases of the walkers, and judges their
       figures (see Full-load runs)
   * - ``tb/tb.mk``
     - build and run targets
   * - ``tb/selftest/``
     - a loopback stand-in for the design and two cases that exercise the
       PHY models and the transmit checks without the design, the script
       that plants faults in a copy of the design, the injection case and
       the test of the walk cancel records
   * - ``tests/cases/*.case``
     - the cases
   * - ``tests/cases/known_misses.txt``
     - cases that the design is known to fail, each with the one check that
       may fail, its figure and its reason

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
   * - ``u_core.g_lane[k].u_lane.trace_admit_valid``, ``trace_admit_port``,
       ``trace_admit_held``
     - ``lane_admitted(k, port)`` on the reference model, every clk_core cycle
       in which it is set, or ``lane_held(k, port)`` when the operation enters
       the lane's waiting queue, its overflow or the barrier list.
   * - ``u_core.g_lane[k].u_lane.trace_resume_valid``,
       ``trace_resume_parked``, ``trace_resume_port``
     - ``lane_resumed(k)``, when the oldest operation of the waiting queue is
       applied, or ``lane_unparked(k, port)`` when the port's oldest parked
       barrier marker is. The model checks that no earlier operation of the
       port still waits, and that no operation of a port passes the port's
       parked marker.
   * - ``u_core.g_lane[k].u_lane.trace_walker_valid``, ``trace_walker_order``
     - ``walker_admitted(k, node << 12 | tag)`` in the cycle in which the
       lane commits a walker cancel (stage 2)
   * - ``u_core.g_walker[w].u_walker.quarantine``, ``quarantine_node``
     - ``quarantined(node)`` on the model, when a walker leaves a node after
       an uncorrectable chain word
   * - ``u_core.g_port[p].u_port.walk_done_valid`` and its session and counts
     - ``walk_done`` on the model, and the end of a walk for ``walk``
   * - ``u_core.kill_valid``, ``kill_session``
     - ``kill(session, 3)`` on the model
   * - ``u_core.port_down``
     - ``port_down(p)`` on the model at each rising edge, the time for
       ``expect down``, and the ports that take no message
   * - ``u_core.killing``
     - a session that starts killing without a kill command or a link down
       is taken as a heartbeat lapse (``kill(session, 5)``)
   * - ``u_core.core_rst_n``
     - ``core_reset`` on the model and the checker when it is asserted
   * - ``u_sram.sram_rst_n``, ``g_link[n].u_mac.tx_rst_n``, ``rx_rst_n``
     - reset edges for the log and for ``expect first-access``
   * - ``commit_table``, ``queue_table`` of each lane (or of its ``u_tables``)
     - level tables for the integrity walk
   * - ``u_core.u_freelist.bump``, ``free_count``
     - forced together for one clk_core cycle by ``freelist jump``
   * - ``u_core.md_valid``, ``md_ready``, ``md_data``
     - the level updates that the market data packer takes from the lanes,
       in the order taken, for the check of link 4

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
clock period of 7.9 to 8.1 ns while it is sent. A core or transmit domain
reset reaches the pins only at the next transmit clock edge, so a frame that a
reset meets is judged by what was sent. It is received whole when its last
FCS byte was sampled and the FCS is good, and is otherwise discarded and
counted as cut.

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
   * - level updates on link 4
     - an update that the packer took from a lane has not been sent in a
       frame received whole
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
     - is above 1,048,575 less the nodes held and QUARANTINED, or more than
       16 below it, the nodes that the lanes' allocation FIFOs can hold. The
       nodes held are the model's live orders, the journal nodes that no
       login has read yet (the walks' traded counts less the execution
       summaries received) and the nodes skipped by ``freelist jump``. The
       check is skipped while a walk has not ended.
   * - latency bounds
     - a resting order is acknowledged later than its bound (see below)
   * - expectations of the case
     - any is not met

The checks from ECC_UNCORRECTABLE to FREE_COUNT are made in the order of the
table and stop at the first failure, because each relies on those before it.
The latency bounds and the expectations are judged after such a failure too,
and every failure among them is reported. A failure during the case, such as
a record that the checker refuses, a frame check or a time-out, ends the case
at once.

Each latency line and each expectation is one check, named by its
``check=NAME`` option or else by ``line`` and its line number (``line12``).
After the last check the log gives a ``CHECK FAIL NAME FIGURE TEXT`` line for
each failed check, in the order found, and then the ``RESULT`` line. The
figure of a latency bound is the largest latency over it (``8547ns``), that of
``expect blocks-deferred`` the number of frames seen, that of ``expect
rejects`` the number of rejects, that of ``expect completion`` the time up to
the completion record, and that of any other check ``-``. A failure outside
the named checks is named ``run`` when it ends the case early and ``end`` when
an end-of-case check finds it.

Throughout the case, every record on links 0 to 3 goes through the checker in
wire order, and every record on link 4 through its market data check. The
testbench also checks on its own that each frame's addresses and EtherType
are right, that it holds 1 to 64 record places (a walk cancel block of 32
bytes takes two, and no block is cut by the frame's end) and zero padding up
to 46 payload bytes, that a block carries three to six order IDs from its
first field with the rest zero, that byte 3 of a record is zero, that a record's session belongs to
its port, that sequence numbers of each session are contiguous from 1 after a
core reset (heartbeats carry the next number), and that a heartbeat record
follows one heartbeat interval without records, within -2 us and +5 us. A
session that starts killing for a heartbeat lapse must have been silent for
three intervals, within the same tolerance.

Every level update that the market data packer takes from a lane must reach
link 4 in a frame received whole, exactly once and in the order taken. The
testbench keeps the updates taken and not yet seen on the link, oldest first,
and each record on link 4 must equal the oldest of them. A record that equals a
later one (an update sent ahead of older ones), one already sent, or none
fails the case, and so does an update still waiting at the end of the case.
A core reset empties the list, as it empties the packer.

The packer sends the updates of a frame that a transmit reset cut again under
new numbers, so the numbers that the cut frame carried are never received.
The first update after a transmit reset may therefore skip up to 65 sequence
numbers (a frame of 64 records and the record that the MAC holds). The
testbench hands that update and every later one to the checker with the skip
taken off, so the check of each level's last total at the end of the case
still applies. A larger skip, or one without a transmit reset, fails.

A message whose frame ends while its order port is declared down
(``port_down`` at the core) is not given to the model, because the port takes
no message then. The port decides about 0.1 us after the testbench, so a
case keeps its frames clear of the moment at which the port is declared up.

A walk cancel record (0x8A) consumes one sequence number but carries two
cancels, and a walk cancel block (0x8B) one for three to six, while the
checker knows one record per number. The testbench therefore passes either to
the checker as cancel records (0x84) with consecutive numbers, one per order
ID in field order, each with the order's quantity less the fills reported for
it, and moves every later number of the session up by one less than the
number of orders, in records as well as in the login and replay requests that
name outbound numbers. A replayed record is split in the same way. A core
reset clears the shift.

The model knows no quarantine. An order whose node received an injected
error counts as quarantined once a walk of its session has ended after the
error without a cancel of the order. For such an order the model's report
that the walk left it unwalked is accepted, and the integrity walk sees the
broken word as it was before the error, with its chain links cleared,
because the walk leaves the node on its price queue and on no chain. An
injected node that no walk quarantined is read as it is, so the integrity
walk reports its error.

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
   * - ``latency T [check=NAME]`` or ``latency off``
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
   * - ``orders P S COUNT PREFIX INSTR SIDE PRICE QTY [step=D] [ispread=N] [istride=D] [ioc]``
     - ``COUNT`` orders named ``PREFIX0`` upwards, the price rising by
       ``D``. With ``ispread``, order ``k`` goes to instrument ``INSTR +
       istride * (k mod N)``.
   * - ``mix P S COUNT PREFIX INSTR SIDE PRICE QTY pool=POOL [cancels=R] [ispread=N] [istride=D]``
     - ``COUNT`` frames back to back: ``R`` cancels of the orders
       ``POOL0`` upwards, then one new order, and new orders only once the
       pool is used up. A cancel takes its order ID from the acknowledgement
       when its frame starts, so the frames keep their times whatever the
       design answers.
   * - ``rounds SEED COUNT PREFIX INSTR LOW HIGH MAXQTY sessions=P:S,... [messages=M] [cancels=C] [foreign=F] [ioc=I] [within=T]``
     - ``COUNT`` rounds of random messages on instrument ``INSTR``. In each
       round every listed session sends ``M`` messages (default 1) back to
       back, and the next round starts once every new order of the round has
       its first record, which fails after ``T`` (default 200 us). A message
       is a cancel with a chance of ``C`` percent, and otherwise a new order
       of either side at a price from ``LOW`` to ``HIGH`` for 1 to ``MAXQTY``
       lots, immediate-or-cancel with a chance of ``I`` percent. A cancel
       names an order of an earlier round that no cancel has named yet, of
       another listed session with a chance of ``F`` percent or when its own
       session has none left, and carries zero when that order was not
       acknowledged. A cancel with no order to name is sent as a new order.
       The messages depend on ``SEED`` alone (splitmix64), and message ``k``
       of the ``n``-th listed session in round ``r`` is named
       ``PREFIXr_n_k``. The chances default to zero.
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

A block of lines between ``repeat N`` and ``end`` is read ``N`` times, with
``$i`` replaced by 0 to ``N - 1``. Blocks do not nest.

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
   * - ``reg write A D``, ``reg read A [expect=V] [node=NAME] [mask=M]``
     - SPI access. ``node`` expects the node number of the order's ID.
   * - ``tx-frames P``
     - reads PORT_TX_FRAMES of link ``P``, which must equal the frames that
       the transmit check received whole on the link since the last core
       reset or write of the counter. The link must be idle.
   * - ``kill G``
     - KILL register write for global session ``G``
   * - ``reset core|sram|tx T``, ``reset rx N T``
     - sets the domain's RESET bit, waits ``T`` and clears it
   * - ``reset board T``
     - holds ``reset_n`` low for ``T``
   * - ``clock P stop|start``, ``link P down|up``
     - stops or starts link ``P``'s receive clock, or sets its in-band status
   * - ``answered NAME [within=T]``
     - waits until the order or cancel has its first record (an
       acknowledgement, a reject or a cancel record of a client cancel), and
       fails when that takes longer than ``T`` (default 200 us)
   * - ``walk P S [within=T]``
     - waits until every kill of the session has its walk ended
       (``walk_done``), and fails when that takes longer than ``T`` from
       the kill, or from the command while the session has not been killed
   * - ``inject NAME [word=W] [bits=A,B]``
     - waits up to 200 us for the order's acknowledgement, then inverts data
       bits ``A`` and ``B`` (default 3 and 40) of word ``W`` (default 0) of
       its node in the SRAM model, a double-bit error
   * - ``freelist jump N``
     - moves the free list's bump pointer to node ``N`` and lowers its free
       count by the nodes skipped, so that a short case reaches the recycle
       FIFO. The book must be idle, because a free or an allocation in that
       cycle would be lost.

.. list-table:: Expectations (checked at the end of the case)
   :header-rows: 1

   * - Command
     - Met when
   * - ``expect ack NAME``
     - the order was acknowledged
   * - ``expect reject NAME R [detail=ORDER]``
     - it was rejected with reason ``R``, with the order ID from the
       acknowledgement of ``ORDER`` in the detail field when ``detail`` is
       given
   * - ``expect rejects R MIN [MAX]``
     - ``MIN`` to ``MAX`` (default ``MIN``) orders and cancels of the case
       were rejected with reason ``R``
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
   * - ``expect walks P S N``
     - the session was killed ``N`` times and ``N`` walks ended
   * - ``expect completion P S N [within=T] [from=NAME]``
     - the session's completion record arrived after its last login, with
       ``N`` execution summaries between the two, and within ``T`` of the
       last nibble of the login message, or with ``from`` of the first
       record that answered ``NAME``
   * - ``expect walk-pairs P S N``
     - the session received at least ``N`` walk cancel records (0x8A) or
       blocks (0x8B)
   * - ``expect walk-blocks P S N [ids=K] [replayed]``
     - the session received at least ``N`` walk cancel blocks (0x8B), of
       ``K`` order IDs when ``ids`` is given; with ``replayed``, blocks sent
       again by a replay, which the first count leaves out
   * - ``expect blocks-deferred P N``
     - at least ``N`` frames of link ``P`` ended at 63 record places and the
       next frame began with a walk cancel block after the minimum gap (12
       bytes of gap and 8 of preamble, with a byte of slack)
   * - ``expect tx-cut P N``
     - at least ``N`` frames of link ``P`` were cut by a reset
   * - ``expect md-resent N``
     - a transmit reset of link 4 ended, and at least ``N`` level updates
       taken from the lanes before the last such reset ended were sent after
       it
   * - ``expect reused NAME``
     - a later order was acknowledged with the node of ``NAME`` and another
       tag
   * - ``expect quarantined NAME``
     - an error was injected into the order's node, and a walk of its
       session ended after it without a cancel of the order
   * - ``expect first-access core|sram``, ``expect first-access tx N|rx N``
     - at every release of that reset, a transfer was offered in the first
       cycle: ``rx_msg_valid`` for the core, ``req_valid`` for clk_sram,
       ``tx_rec_valid`` for a transmitter, a frame on the wire for a
       receiver

A ``latency`` line or an expectation can carry ``check=NAME``, which names
its check for the list of known misses. A name is given once in a case. An
expectation can also carry ``variant=A`` or ``variant=B``, and is then read
only in that variant, for a figure such as the room of the lane's waiting
queue.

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
   * - ``cancel_never_rested``
     - A, B
     - client cancels of an order that traded in full on entry and of an
       immediate-or-cancel order cancelled on entry, both rejected with
       reason 8 and the order ID, with later cancels in both lanes answered
   * - ``cancel_other_lane``
     - A, B
     - cancels of a lane 0 order and of a lane 1 order sent through
       instruments of the other lanes, each rejected with reason 9 and the
       order ID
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
   * - ``four_ports_one_level``
     - A, B
     - four ports inserting 200 orders each on one level at line rate, every
       acknowledgement within 1.5 us
   * - ``r4_join_sweep``
     - A
     - resting orders joining a level while a 50-order sweep runs on it,
       acknowledged within 1.5 us and left unfilled
   * - ``r4_prorata``
     - B
     - the same during a pro-rata pass over 200 orders
   * - ``sweep_32_behind``
     - A
     - one buy sweeping the 32 ask levels of an instrument, with twelve
       resting orders of two other ports on other instruments of its lane
       behind it acknowledged within 1.5 us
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
   * - ``cancel_behind_insert``
     - A, B
     - a bid on one instrument right behind an 8-step chase on another of its
       lane, cancelled as soon as it is acknowledged: a cancel record of 10
       lots with reason 1, and the lane's later cancel answered
   * - ``cancel_behind_insert_late``
     - A, B
     - the same behind a 32-step chase, with the cancel sent 10 us after the
       acknowledgement
   * - ``cancel_replace_hold``
     - A, B
     - a cancel of a bid, a sell that crosses it and meets the cancel's hold,
       and a bid on a third instrument, right behind a 30-step chase in their
       lane: the sell and the bid acknowledged within 1.5 us
   * - ``hold_cancel_behind``
     - A, B
     - a cancel, a sell that crosses the cancelled bid and meets its hold, a
       cancel on a third instrument and a bid there, right behind a 30-step
       chase in their lane: the bid behind the second cancel acknowledged
       within 1.5 us
   * - ``hold_queue_full``
     - A, B
     - a cancel and 17 sells that meet its hold, then a bid on another
       instrument, behind a 60-step chase:
       every sell and the bid acknowledged within 1.5 us, and a buy of one
       lot after the cancel filling the first sell
   * - ``hold_level_order``
     - A, B
     - a buy that waits for a hold and a later buy of the same port on its
       level that rests while the hold lasts, then a sell of one lot filling
       the first buy
   * - ``hold_queue_overflow``
     - A, B
     - 600 one-lot sells from four ports on an instrument held by a cancel
       behind a 440-step chase: the sells and cancels beyond the waiting
       queue's room continue in its overflow and none is rejected, two
       cancels of ports with sells waiting cancel their orders and the same
       cancels sent again are rejected with reason 8. The resting bids sent
       behind the sells on every port are acknowledged within 1.5 us, and the
       sells that waited trade and rest in the order sent.
   * - ``hold_barrier_behind``
     - A, B
     - kills of two sessions of port 0 while a sell of one of them waits on a
       hold behind a 600-step chase and ports 1 to 3 have filled the waiting
       queue and its overflow with 540 sells, none rejected: the bids that
       port 0 sends after the kills acknowledged within
       1.5 us, the sell trading two lots and resting once the hold ends, then
       cancelled with reason 3 by its session's walk, and both walks ending
   * - ``hold_journal_login``
     - A, B
     - a lost port's session whose orders in lane 0 trade during its walk,
       logging in again while 40 sells of its port and of another port wait
       on a hold in that lane behind a 150-step chase: four execution
       summaries and the completion record within 5 us of the cancel that
       ends the hold, because the journal reads do not wait behind the sells
   * - ``hold_busy_instrument``, ``hold_busy_instrument_b``
     - A, B
     - 72 one-lot sells from four ports (variant B 520) that cross a bid
       whose cancel waits behind a 60-step chase (300) on another instrument
       of the lane: no reject 18, every sell acknowledged within 1.5 us, and
       a buy of 72 lots (520) after the cancel filling every sell
   * - ``hold_random_instrument``
     - A, B
     - four ports trading one instrument in 16 rounds of four messages a
       port for each of three seeds (prices 10 to 12, 1 to 6 lots, a third
       of the messages cancels, some of them of another session's order, and
       some immediate-or-cancel orders): no reject 18, and every resting
       order acknowledged within 1.5 us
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
   * - ``reset_tx_market``
     - A, B
     - a silent walk of 64 one-lot orders on 64 levels, whose updates are held
       by one transmit reset and leave in one frame that a second reset cuts,
       the updates of that frame sent again once each and in order, and every
       level's last update on link 4 showing it empty
   * - ``reset_tx_count``
     - A, B
     - 80 rejects in frames of their own, each ending 10 ns earlier against
       a RESET write (490 ns after to 300 ns before its last rising SCK
       edge), and PORT_TX_FRAMES read after each equal to the frames received
       whole, cut frames left out
   * - ``link_down``
     - A, B
     - a stopped receive clock and an in-band link down each declared within
       10 us, and the ports' orders gone when trading resumes
   * - ``login_port_down``
     - A, B
     - a login and an order that arrive while the port is still declared
       down after its clock returned, not taken: SESSION_STATUS reads logged
       out after the clock stops again and the order does not rest, and the
       session logs in once the port is up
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
   * - ``kill_other_session``
     - A, B
     - a kill by command while a 60-step chase is in the node engine, and a
       bid of another session of the killed session's port 1 us after the
       write acknowledged within 1.5 us
   * - ``line_rate``
     - A, B
     - four ports at line rate over four lanes with clocks at the ppm limits
   * - ``full_insert``
     - A, B
     - four ports sending new orders at line rate for 201.6 us (300 frames
       each) on 40 instruments, each port moving to the next lane every 30
       orders, every acknowledgement within 1.5 us and none missing
   * - ``engine_fanin_one_lane``
     - A, B
     - port 0 selling 3 lots at a time at line rate on four instruments of
       one lane and, from 10 us on, ports 1 to 3 buying one lot at a time
       from those sells at line rate, for 150 us: every resting sell
       acknowledged within 1.5 us and no reject 2
   * - ``engine_half_crossing_one_lane``
     - A, B
     - four ports at line rate for 150 us on eight instruments of one lane
       in turn, every second order resting (bids at 2 to 9, asks at 20 to
       27, 1 to 20 lots) and every other one crossing the best level (a buy
       at 21 or a sell at 8, 1 to 3 lots): every resting order acknowledged
       within 1.5 us
   * - ``r5_lost_port``
     - A, B
     - a port whose receive clock stops while port 0 fills its session's
       orders on 16 instruments, then the session's login with a replay from
       record 1, its execution summaries and its completion record
   * - ``r8_uneven_chains``
     - A, B
     - 48 rounds of four inserts and three cancels in one lane, then a kill
       by command, the walk within 100 us and each order left cancelled
   * - ``r10_three_kills``
     - A, B
     - a kill command, an in-band link down and a heartbeat lapse of one
       session within about 3 us, one walk, and the order it cancelled not
       filled afterwards
   * - ``r12_chain_ecc``
     - A, B
     - a double-bit error in word 0 of the middle node of a five-node chain,
       then a kill: every other node cancelled, the node quarantined,
       WALK_FAULTS 0, WALK_QUARANTINED 1 and WALK_LAST_FAULT the node
   * - ``r14_stale_cancel``
     - A, B
     - the bump pointer moved to eight nodes before its end, a cancelled
       node reused by a newer order of the same session, and the stale
       cancel of the old order ID rejected with reason 8
   * - ``r19_lapse_live``
     - A, B
     - a heartbeat lapse while the session's port carries another session,
       fills from two ports during the walk, no cancel record sent, and the
       login with its summaries and completion record
   * - ``r20_sweep``
     - A, B
     - four ports resting 1,000 one-lot orders on one level, one buy
       sweeping them, and a later order acknowledged within 1.5 us
   * - ``walk_pairs``
     - A, B
     - a kill by command of 64 orders over 16 instruments while another
       session of the port sends new orders at line rate, at least one walk
       cancel record, and every order cancelled once
   * - ``walk_blocks``
     - A, B
     - a kill by command of 240 orders while three sweeps send two fills a
       step to the killed session's link, at least one walk cancel block of
       six order IDs, and every order cancelled once
   * - ``walk_blocks_frame``
     - A, B
     - ``walk_blocks`` with 1,500 orders and sweeps of 700 orders, for about
       550 us of full frames on link 1, and at least one frame ended at 63
       places before a block
   * - ``walk_blocks_own_link``
     - A, B
     - a kill by command of 1,500 orders over 16 instruments with nothing
       else on the link, so the walk fills its frames with records and blocks
       of every size, and at least one frame ended at 63 places before a
       block
   * - ``walk_blocks_replay``
     - A, B
     - a walk of 120 orders in blocks under sweeps, then a login asking for
       the walk's records and a replay request, each sending the blocks
       again whole with six order IDs
   * - ``walker_meets``
     - A, B
     - two sessions alternating on four levels of lane 0, and a one-lot
       fill about every 1.6 us on each level from two ports across the kill
       of one of them
   * - ``full_r20_sweep``
     - A, B
     - ``r20_sweep`` with 10,000 orders (release only)

The integrity walk and the record checks of the previous section run on every
case. Stalls are modelled as idle time on the receive wires (``pause``, and
the gaps between the steps of a case) and as congestion of the report path
(``r6_fanin``), because RGMII has no flow control at the pins.
``r2_neighbours`` is for variant A only, because its fills of single orders
assume price-time allocation. The walk cases, ``walker_meets`` among them,
fill one lot at a time, fill one-lot orders or fill single orders on a level,
where pro-rata gives the same fills. Reject reasons 11 (book full) and 17
(level total overflow) need more than a million orders or 65,538 orders on one
level, and reasons 13 and 15 depend on the timing of a walk and on the replay
ring's depth, so no short case reaches them.

Running
=======

.. code-block:: sh

   make tb-build VARIANT=A
   make tb-run VARIANT=A                       # every case for variant A
   make tb-run VARIANT=A CASES="smoke r3_four_ports"
   make tb-selftest                            # models against the loopback
   make tb-planted VARIANT=A                   # faults the smoke case must catch
   make tb-inject VARIANT=A                    # an error that no walk quarantines
   make tb-records                             # walk cancel records and blocks against the checker
   make tb-fullload-judge                      # full-load figures on made-up runs

``tb-run`` prints one line per case and ends with ``N passed, N failed``,
followed by ``N known misses`` when it runs the full set. It exits non-zero
when any case fails. The full set leaves out the full-load cases
(``full_*.case``), which the release flow runs by name.

``tests/cases/known_misses.txt`` holds one line per case that the design is
known to fail: the case name, the variant (``A``, ``B`` or ``both``), the one
check that may fail (by its ``check=NAME``), its figure and the reason. A
listed time is the most that the check's figure may reach (``8.6us``), and a
listed count the least (``0``). In a full-set run a listed case is reported as
``KNOWN`` and counted apart only when that check is the one check of the case
that failed, within its figure. It is a failure when it passes, when any
other check fails, when the listed check's figure is beyond the listed one,
or when the case ends without its ``CHECK`` lines (a crash or a time-out), so
the list is kept exact. A line that cannot be read, that names no case or no
check of the case, or that lists a variant in which the case does not run, is
a failure too. Cases named in ``CASES`` are judged without the list. The
binary and the log of each case are in ``build/tb_A/`` (``build/tb_B/`` for
variant B). One case can also be run directly:

.. code-block:: sh

   build/tb_A/obj/Vtb_top +case=tests/cases/smoke.case

The log gives the time of every reset, kill and link event, the register
values read at the end, the integrity walk's result and a final ``RESULT``
line with the number of acknowledgements measured and the largest latencies.
The same figures are noted when the end-of-case checks are judged, so they
can be read also from a case that fails there.
``+verbose`` adds every inbound message and outbound record with its time, and
the latency of every acknowledgement.

Full-load runs
==============

The full-load runs show the walkers' rates at the pins in variant A. Each
run is a case written by ``tb/fullload.py`` and run twice, once with the
event that starts the walk and once without it, with the same frames at the
same times on every link. The killed session is session 1/0 (global 16) and
the lost port is port 1. Ports 0, 2 and 3 carry minimum-size frames back to
back from session 1 of each port, new orders that rest as one-lot bids over
instruments 0 to 127 (in ``kill_own`` port 1 too, from session 1/1), from
20 us before the event for twice the walk's limit
(1.5 times for a lost port, whose load would otherwise fill the nodes). A
walk that has not ended by then fails the run.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Book at the event
     - Event
     - Load on ports 0, 2 and 3
     - Limit
   * - ``kill_spread``
     - 65,536 one-lot orders on instruments 0 to 63 (all four lanes)
     - KILL write
     - new orders
     - 10 ms
   * - ``kill_lane``
     - 65,536 orders on the 64 instruments of lane 0
     - KILL write
     - new orders
     - 10 ms
   * - ``kill_level``
     - 65,536 orders on one level of instrument 0
     - KILL write
     - new orders
     - 10 ms
   * - ``kill_own``
     - as ``kill_spread``
     - KILL write
     - new orders, and on port 1 as well
     - 10 ms
   * - ``lapse``
     - as ``kill_spread``, HEARTBEAT 1,000 us
     - heartbeat lapse on a live link
     - new orders
     - 10 ms
   * - ``lost_new``
     - 524,288 orders, 32,768 on each of port 1's 16 sessions
     - port 1's receive clock stops
     - new orders
     - 60 ms
   * - ``lost_cancel``
     - as ``lost_new``, and a pool of resting orders on each loaded port
     - port 1's receive clock stops
     - seven cancels of pool orders to one new order
     - 60 ms

Every order is sent at the pins, at line rate on the killed session's own
port, so the book of ``kill_*`` takes 44 ms of simulated time to build and
that of ``lost_*`` 352 ms. The testbench runs at about 32 to 36 us of
simulated time a second (``smoke``, ``full_insert`` and the short full-load
runs), so a ``kill_*`` run with its paired run takes about an hour (63
minutes for ``kill_spread``), a ``lost_*`` pair about 8 hours, and the whole
set about 11 hours with two runs at a time. Loading the SRAM model and the lane tables from the model's state
instead is not built.

The paired run of ``lapse`` keeps the session alive with a heartbeat every
half interval on its own port, which carries no other session, and the
paired runs of ``lost_*`` leave the clock running. HEARTBEAT is 0 in every
other run, so that no idle session lapses. The pool of ``lost_cancel`` is
sized for the 60 ms limit and built on the loaded ports while port 1 builds
its book; once it is used up the load sends new orders only.

.. list-table:: Figures of a run (``result.txt``)
   :header-rows: 1

   * - Figure
     - Limit
   * - both runs pass the checker, the model and the integrity walk
     - pass
   * - orders of the book acknowledged
     - all
   * - end of the KILL write (the rise of CS_N), the lapse (``killing`` at
       the core) or the clock stop, to the last bit of the logout record of
       the killed session (the last of the 16 for a lost port)
     - 10 ms, 60 ms
   * - ``port_down`` at the core after the clock stop, the end of a STATUS
       read started at the stop that shows the link down, and
       LINK_DOWN_COUNT read before and after it (lost port)
     - 10 us, 10 us, one more
   * - frames a second on each loaded port during the walk, and the load
       lasting to the walk's end
     - 1.473 M/s (99% of line rate)
   * - worst latency of an acknowledgement of a resting order received
       during the walk
     - 1.5 us
   * - delay of other sessions as the specification's Delay of other
       sessions defines it, over every new order and cancel of another
       session received during the walk, paired by name with the run
       without the event
     - 1 us

The walk is taken from the first kill of the run to the last walk end, or,
when a walk does not end, to the end of the load, and the figures are then
given for that span but the run fails. A message without a first record in
either run fails the delay figure. The testbench writes its per-message
table with ``+delays=FILE`` (order or cancel name, session, inbound number,
last bit in, last bit of the first record out, resting acknowledgement) and
prints ``MEASURE`` lines for walks, logout records and port-down events,
which the script reads. A line it cannot read fails the run.

.. code-block:: sh

   make fullload VARIANT=A                         # every run, build/fullload_A/
   make fullload VARIANT=A FULLLOAD_RUNS=lapse     # one run
   make fullload VARIANT=A FULLLOAD_SCALE=short    # 256 and 512 orders, build/fullload_A_short/

Each run has its folder with both cases, logs and tables and
``result.txt``. ``summary.txt`` lists the runs, and the target fails when
any figure misses or any run cannot complete. The short scale builds books
of 256 orders (512 for a lost port) and waits 150 us (300 us) for the walk,
which tests the script in about a minute a run.

Checks of the testbench
=======================

``tb-selftest`` builds the testbench around a stand-in for ``mce_top`` that
sends every received frame back on its transmit pins. ``loopback_good`` must
pass, which shows that every frame queued on the five PHYs with drifting
clocks comes back intact, and ``loopback_bad`` must fail on the FCS of its
bad frame. The stand-in holds every signal that ``tb_top`` reads inside the
design at an inactive value, so a hook added to ``tb_top`` must be added to
the stand-in as well.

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

``tb-inject`` runs ``tb/selftest/inject_unwalked.case``, which injects a
double-bit error into a resting order that is never killed. It must fail on
the integrity walk's ECC fault, which shows that an injected word is hidden
from the walk only after a walk has quarantined it.

``tb-records`` builds ``tb/selftest/walk_records_test.cpp`` with the
reference model and runs seven cases against its checker. A walk cancel
record of two orders after a kill, then the logout record and a login that
replays both, must pass, and so must the same with a walk cancel block of
three orders. The record and the block handed to the checker without the
split must pass too, because the checker takes both whole. A record and a
block with a wrong open quantity, and a later record whose number was not
moved, must be refused.

It then runs ``tests/cases/records_block/run.sh``, which builds
``block_check.cpp`` with the same checker and hands it each stream of walk
cancel blocks in that folder: the ``good_`` streams must be taken whole and
every ``bad_`` stream must be refused: a block of two order IDs, a block
that carries another session's orders, an ID after a zero field, a wrong
reason, a block split over two frames, a frame of 65 places, and a replay
that differs from its original in the second half.

``tb-fullload-judge`` hands ``tb/fullload.py`` made-up results of a kill
run and its paired run, one within every limit and five that must fail: a
walk of 11 ms, other sessions delayed by 1.2 us, an acknowledgement after
1.6 us, a load of 1.429 M frames a second, and a message without its first
record.

Lane unit testbench
===================

``tests/unit/lane/tb_lane.cpp`` drives ``mce_lane`` alone in Verilator. It
plays the four ports, the walker, the allocator and an SRAM with random
latency, and keeps a reference book that predicts every record from the
lane's admission hooks. ``sh tests/unit/lane/run.sh`` builds and runs every
test for both variants. After a build, ``LANE_WAITING=1
build/lane/tb_A/tb_lane`` (``tb_B`` for variant B) runs the tests of the
waiting queue, its overflow and the barrier list alone, and
``LANE_OVERFLOW_FAULT=<entries>`` runs only the uncorrectable overflow read
with that many entries in the overflow. Every test ends with the record
comparison against the book and the integrity walk. An assertion of the RTL,
or an arrival and an overflow entry pushed into the waiting queue in one
cycle, fails the test in progress, and the run goes on to its summary.

The testbench follows the waiting queue's overflow through the lane's SRAM
port. A request granted while ``spill_req_valid`` is asserted belongs to the
overflow, and its words are checked against the entry layout of Matching lane
implementation, Waiting queue overflow:

- an arrival that joins the overflow (``spill_push``) is written word 0 then
  word 1, into the node that the entry before it links, and holds exactly
  the fields of the admitted operation, with the order's own ID for a new
  order;
- bits [15:0] of word 1 are zero, and its link names a node that the
  overflow has taken and that holds no entry, with the tag that the
  allocator gave it;
- the oldest entry is read word 1 then word 0, and the entry given back to
  the queue (``spill_out_valid``) is that entry;
- the node engine writes no node while it holds an entry, and no node is
  freed while it holds one.

Every departure from the waiting queue must be of the port of the book's
oldest waiting operation. The node set that a barrier acknowledgement
checks leaves out the overflow's nodes and the nodes of orders that still
wait behind the marker, because those are written only when they leave. The
allocation model moves a node that the overflow takes (``spill_take``) from
the lane's spare nodes to ``overflow_nodes``. At the end of every test the
integrity walk requires ``overflow_nodes`` to be empty, so every node that the
overflow took has been freed again, and the queue's and the overflow's counts
to be zero.

Tests that hold an instrument on purpose make a client cancel follow a chase
while the SRAM grants nothing (``hold_until``). The tests that fill the
overflow then grant its requests and none of the node engine's
(``hold_passes_overflow``), so the hold lasts while the overflow fills.

Two more hooks of the SRAM model serve the overflow. ``gate_word`` holds back
the response to the overflow's read of one word until ``gate_open`` holds,
and the responses after it wait behind it, as the SRAM's order requires.
``overflow_read_bad`` answers the overflow's next read as uncorrectable.
From that read on, the nodes that the overflow holds, less those of entries
already given back, belong to the stopped overflow. A free or a write of any
of them, by the overflow or by the node engine, fails the test, and so does
any entry given back after the read. The integrity walk then expects exactly
these nodes at the overflow and its count unchanged, and leaves out the
unwritten nodes of orders that wait behind it. A port whose operation is sent
back keeps it in its holding register for good, so the idle check leaves that
port out.

A node that the engine has freed can be taken by the overflow, whose writes
pass the node cache by. The check of the cache against the SRAM therefore
skips a node whose last write was the overflow's, and requires only that a
cached word 1 of such a node reads free, because a stale cancel that finds it
is then rejected as the SRAM's word would have it.

.. list-table:: Tests of the waiting queue, its overflow and the barrier list
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Checks
   * - ``waiting queue and overflow, 96 buys`` (variant A), ``768 buys``
       (variant B)
     - A crossing buy meets the hold, and buys of the four ports on that
       instrument, one and a half times the queue's depth, wait behind it.
       The queue then holds its depth, or one less, and the overflow the
       rest. Every held order must be acknowledged while the hold lasts, no
       later after its admission than an idle lane's acknowledgement after
       the handshake. A further buy and a sell on the instrument, and a
       cancel of a port with buys waiting, must wait with no reject. A
       resting order on another instrument from a port with buys waiting
       must be acknowledged at most 3 cycles later than on an idle lane,
       which the round robin of the other three ports can add. After the
       hold the buys trade and rest in their order of admission, less any
       that the cancel removes.
   * - ``parked barrier, killed session's order waits``, ``parked barrier,
       other session's order waits``
     - A crossing buy of port 2 waits on a hold, from the session that is
       then killed or from another session of the port, and the session's
       barrier marker follows it into the lane's barrier list. The port's
       later order on another instrument and journal reads from port 2 and
       port 3 are admitted at once. The marker is applied after the buy has
       left the queue, and the barrier is acknowledged once, after the
       marker, with the buy's node written and every write granted. The
       walker's chain read then finds the killed session's orders, the buy
       among them when it is the session's own.
   * - ``second marker behind a due parked marker``
     - A crossing buy of port 2 waits on a hold, and the marker of another
       session of the port parks behind it. The marker falls due when the
       buy leaves the queue. A marker of a third session of the port is sent
       then, together with 30 crossing immediate-or-cancel orders from each
       of ports 0, 1 and 3 on another instrument, which issue ahead of
       parked markers. The second marker must reach stage 2 after the buy
       has left and before the first marker is applied, and must park. The
       markers must be applied in the port's order, both by the barrier
       list's departures and by the kill marks of the node engine, and each
       of the port's two barrier acknowledgements must follow the markers it
       counts. The test fails on the RTL of 077c819, where the second marker
       commits at once.
   * - ``full waiting queue, sell of a port with nothing waiting``
     - Buys of ports 0 to 2 fill the waiting queue behind a hold and 8 of
       them wait in the overflow. A sell of port 3 on the held instrument,
       priced above every bid, must be acknowledged at most 3 cycles later
       than on an idle lane, with its quantity on its level at that moment.
       The same sell from port 0, which has buys waiting on the instrument,
       must be acknowledged and wait. After the hold the ask level holds the
       sell of port 3 and then that of port 0. The test fails on the RTL of
       077c819, which keeps every port's order on an instrument with a
       waiting entry in line.
   * - ``overflow, 224 operations in one hold`` (variant A), ``1792
       operations`` (variant B)
     - Three and a half times the queue's depth of operations wait during
       one hold, from all four ports. Twice the depth are crossing buys and
       buys below the asks, and then buys are mixed with cancels of each
       port's own orders: buys waiting in the overflow, buys waiting in the
       queue and orders resting on another instrument. A barrier marker of
       port 1, of a session with no orders, parks after the queue has filled,
       so that overflow entries lie ahead of it. Every held order must be
       acknowledged at its first pass as above. After the hold, exactly the
       operations queued ahead of the marker must have left when it is
       applied, and its barrier must be acknowledged after that.
   * - ``stale cancels of an overflow node``
     - Buys of ports 1 to 3 wait in the queue and 40 of them in the
       overflow. Session 0, on port 0 with nothing waiting, then cancels two
       order IDs that name the node of the newest entry, which is below the
       highest node that the lane has committed. Word 1 of an overflow node
       reads as a free node of session 0, and word 0 gives the entry's low
       bits as the tag and the level address. One cancel therefore takes its
       tag and instrument from word 0, so that it meets every check but the
       state, and the other takes the node's allocation tag. The node engine
       must read word 1 of the node while the node holds its entry, and both
       cancels must be rejected with reason 8.
   * - ``overflow without its nodes, arrivals sent back``
     - The allocator stops offering nodes while cancels of port 2 fill the
       queue behind the hold, so the overflow has one node at hand where an
       arrival needs two. The next cancel of port 2 and a buy of port 1 on
       the held instrument must be sent back (``send_back``) with no
       admission and no record, and the queue must hold no more than its
       depth. Once nodes are offered again both must wait in the overflow,
       the buy acknowledged at its admission. After the hold the cancels of
       port 2 must be recorded in the order they were sent.
   * - ``waiting queue pass rate, new orders, floor 0``, ``new orders, floor
       1000``, ``cancels, floor 0``
     - The queue holds four operations less than its depth (60 in variant
       A, 508 in variant B) behind a hold. These are crossing buys of ports
       0 to 2 behind one of port 2, the first of which trade against resting
       asks and the rest of which rest, or cancels of port 2 behind its
       crossing buy. No port sends once the hold has ended. The mean spacing
       of the departures (``trace_resume_valid``) must not exceed the figures
       of Matching lane implementation, Holds: 10 cycles for new orders that
       take one level or none, and for cancels the stated figure plus one (5
       in variant A, 6 in variant B). The held
       instrument's floor is set to 0 or to 1000 (index 8 in variant A, 104
       in variant B), because a walk that finds no candidate above the
       floor's index wraps once, at the cost of a cycle. A test listed in
       ``tests/known_misses.txt`` as ``unit/lane/waiting_rate_new_orders_floor_1000``
       (or the name of another of the three) reports its failure as a known
       miss and fails if it passes.
   * - ``overflow hands back its last entry, cancel arrives``, ``new order
       arrives``
     - A cancel and then a buy of port 1, priced below the asks, wait in the
       overflow behind a queue of cancels of port 2. The response to the read
       of the buy's word 0 is held until an operation of port 1 that must
       wait is in stage 1, so that the buy reaches the queue in the cycle in
       which the operation is decided in stage 2. The operation is a cancel
       of that buy, or a second buy of port 1 at the same price. The testbench
       checks that the timing was met. The operation must join the overflow
       or be sent back, never be pushed beside the entry. The cancel must be
       answered with the buy's cancel record, and the second buy must be
       acknowledged and rest behind the first. Afterwards every port and
       instrument count must read zero, the queue's arrival and departure
       counts must be equal, and a barrier marker of port 1 must be
       acknowledged within 20,000 cycles.
   * - ``overflow refill at SRAM latency 13``, ``latency 51``
     - A buy of every port waits on a hold, with cancels of the four ports
       behind them that name no order, so that the queue is full and 64
       entries wait in the overflow. The hold then ends, and the SRAM grants
       every request and answers each after exactly the latency. The mean
       spacing of the entries given back (``spill_out_valid``), leaving out
       the first four, must not exceed 15.13 cycles, which is 5.95 M entries
       a second at 90 MHz. The cycles in which the overflow had an entry to
       read but the queue had fewer than eight places are printed, because
       they show where the queue's own pass rate set the pace.
   * - ``overflow under cancels at four ports' line rate``
     - The set-up of the refill test at latency 51. From the first entry
       given back on, the four ports send 2,000 cancels in turn, one every 15
       cycles, each of which must wait. The overflow must never hold more
       than 8 entries above its count when the cancels began, and must end
       with no more than that count. Once the cancels stop,
       ``waiting_empty`` must be asserted within 15.13 cycles for each entry
       still in the overflow, 6 for each in the queue (the pass rate of
       cancels in Matching lane implementation, Holds, plus one), and two
       round trips of 55 cycles and 16 cycles for the last reads and the last
       decision.
   * - ``overflow writes ungranted for 1000 cycles``
     - Buys of the four ports fill the queue and the overflow. The SRAM then
       grants nothing for 1,000 cycles while port 1 sends two more buys on the
       held instrument and a resting order on another. The first buy joins
       the overflow, and the second is sent back because the first one's
       writes are not granted. Neither the second buy nor the resting order
       may be admitted or answered while nothing is granted. The cycles from
       the first send-back to the admission of each are printed. No limit is
       specified for them, so they are not checked. All buys must then rest
       in their order of admission.
   * - ``uncorrectable overflow read, 13 entries``, ``4 entries``
     - Buys of ports 2 and 3 fill the queue and the overflow, and the
       overflow's first read is answered uncorrectable. No entry may be given
       back afterwards, and no node that the overflow held may be freed or
       written. A cancel of port 2 and a buy of port 3 on the held
       instrument must be sent back for 2,000 cycles, with no admission and
       no record. A resting order of port 0, which has nothing waiting, must
       be acknowledged at most 3 cycles later than on the idle lane, and a
       cancel of port 1 must be applied. The case of 13 entries keeps entries
       beyond the four reads in flight. In the case of 4 entries every entry
       is in flight when the fault comes. Each case stops the overflow until
       a core reset, so the default run starts the first in a copy of the
       process (``fork``) and runs the second itself, after the kill tests,
       where it compares the records with the book but not the book itself.

The whole run was made on the RTL of d8588b1, with the limits of Holds and
Waiting queue overflow. Both variants pass. ``LANE_WAITING=1`` starts these
tests from another book and gives other cycle counts.

.. list-table:: Results of ``run.sh`` on the RTL of d8588b1
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - resting order acknowledged with the queue full and the overflow in
       use, cycles after its handshake (on an idle lane)
     - 10 (10)
     - 10 (10)
   * - held orders acknowledged at their first pass, most cycles after
       admission
     - 6
     - 6
   * - operations waiting at most in the test of 1.5 depths, of them through
       the overflow
     - 99, 35
     - 771, 259
   * - waiting buys that traded when the hold ended
     - 3
     - 6
   * - marker applied after the buy left the queue, cycles
     - 9, 9
     - 9, 9
   * - barrier acknowledged after the marker was applied, cycles
     - 78, 68
     - 398, 372
   * - second marker in stage 2, then first and second marker applied,
       cycles after the buy left
     - 819, 820, 824
     - 819, 820, 824
   * - barrier acknowledgements after the second marker was applied, cycles
     - 1,971, 1,972
     - 2,237, 2,238
   * - queue and overflow when the sells of ports 3 and 0 came
     - 64 and 8
     - 511 and 9
   * - sell of port 3 acknowledged, cycles after its handshake (on an idle
       lane)
     - 10 (10)
     - 10 (10)
   * - overflow test: operations in the overflow, cancels naming overflow
       entries, queue entries and resting orders
     - 160, 24, 24, 24
     - 1,280, 192, 192, 32
   * - overflow test: operations ahead of the marker, departures before it
       was applied, acknowledgement after it, cycles
     - 171, 171, 298
     - 1,530, 1,530, 188
   * - stale cancels rejected with reason 8
     - 00535014, 0053500c
     - 009b0008, 009b0008
   * - cycles with an arrival sent back, of 400 without allocations
     - 200
     - 200
   * - new orders at floor 0, mean cycles between departures (widest gap)
     - 7.39 (9)
     - 7.59 (215)
   * - new orders at floor 1000, mean cycles between departures (widest
       gap)
     - 8.39 (10)
     - 8.05 (10)
   * - cancels, mean cycles between departures (widest gap)
     - 4.05 (5)
     - 5.02 (6)
   * - arrivals through the overflow in the whole run, most entries held
     - 1,361, 512
     - 1,962, 1,280
   * - cycles with an arrival sent back in the whole run
     - 2,165
     - 3,733
   * - parked barrier markers in the whole run
     - 5
     - 5

In variant A the tests with random traffic fill the queue too, and the
overflow held up to 512 entries at once in them. The run on the RTL of
47c9eb0 rejected 1,070 operations with reason 18 in variant A, almost all of
them in those tests. In variant B the allocation tag of the stale cancel's node equals the tag field
of its word 0, so the two cancels name the same order ID.

In the sent-back test half of the 400 cycles carry an arrival sent back,
from the two ports in turn.

The tests of the overflow's hand-back, refill, sustained load, ungranted
writes and uncorrectable read were run on the RTL of 72412a8. Both variants
pass them all except ``uncorrectable overflow read, 4 entries``. The figures
are these.

.. list-table:: Results of the overflow tests on the RTL of 72412a8
   :header-rows: 1

   * - Figure
     - Variant A
     - Variant B
   * - arrival of port 1 in the cycle after the last entry's response, cancel
       and new order
     - joins the overflow, both
     - joins the overflow, both
   * - refill at latency 13, cycles an entry (M a second), cycles waiting
       for queue room
     - 3.83 (23.5), 743
     - 4.95 (18.2), 863
   * - refill at latency 51, cycles an entry (M a second), cycles waiting
       for queue room
     - 12.44 (7.23), 1,324
     - 12.44 (7.23), 1,600
   * - sustained cancels, overflow when they began, at most, after 2,000
     - 63, 64, 3
     - 63, 64, 3
   * - sustained cancels, cycles to ``waiting_empty`` after the last (bound)
     - 51 (171)
     - 53 (171)
   * - port 1 held by a sent-back buy with nothing granted for 1,000 cycles,
       cycles to its admission and to that of the resting order behind it
     - 1,003, 1,008
     - 1,003, 1,008
   * - uncorrectable read with 13 entries, entries kept, nodes held, cycles
       with an arrival sent back in 2,000
     - 9, 18, about 1,060
     - 9, 18, about 1,840
   * - resting order of port 0 behind the stopped overflow, cycles after its
       handshake (idle)
     - 11 (10)
     - 11 (10)

At latency 13 the queue, not the overflow, sets the refill rate: the cancels
leave it every 4 cycles in variant A and every 5 in variant B, and the
overflow waits for room. At latency 51 the four reads in flight set it, at
one entry every 12.44 cycles, in line with the 7 M a second that Waiting
queue overflow derives for a 51-cycle round trip. Under the sustained cancels
the overflow gave back about 2,060 entries in 30,000 cycles, one every 14.6
cycles, because every arrival's two writes go ahead of the reads. That is
only just above four ports at line rate, the overflow shrank by 60 entries
in that time, and ``waiting_empty`` was never asserted while the cancels
came.

``uncorrectable overflow read, 4 entries`` fails in both variants. All four
entries are read when the fault comes. Their responses bring ``count`` and
the reads in flight to zero (variant A, ``LANE_OVERFLOW_FAULT=4``: fault at
cycle 5635, ``count`` 0 and ``spill_busy`` low from cycle 5643 with
``spill_fault`` set). The idle overflow then gives back its five strand nodes
(nodes 93, 79, 87, 89 and 91 freed at cycles 5784 to 5793), and a cancel of
port 2 and a buy of port 3 that must wait are pushed into the on-chip queue
at cycles 6203 and 6204 instead of being sent back. The four lost entries
stay in the per-port counts (port 2 counts 2), the later departures no
longer match the book's oldest waiting operation, and the cancel is
rejected with reason 8. Because ``run.sh`` stops at the first variant that
fails, variant B is run with ``LANE_VARIANT=B`` until this is resolved.

The second marker reaches stage 2 only after the 90 crossing orders. A
crossing order squashes the port operations behind it, and the round robin
has already moved past them, so the crossing port wins again after its
walk. With ``LANE_EVENTS=1`` in variant A the lane was seen to admit the 30
orders of port 3, then those of port 0, then those of port 1, and only then
the marker of port 2.

The widest gap of variant B at floor 0 is the work queue without room for
275 cycles, because the node engine's backlog of inserts reached the queue's
limit.

New orders at floor 1000 leave less often than at floor 0, because every walk
that finds no candidate above the floor's index wraps once.

``tests/unit/lane/plant.sh`` plants faults into copies of the RTL and
requires each run to fail. The faults of the overflow and the first failure
each gave are these (``PLANT_ONLY=<name>``).

.. list-table:: Planted faults of the overflow
   :header-rows: 1
   :widths: 30 10 60

   * - Fault
     - Variant
     - First failure
   * - ``overflow_link_to_tail``: the link in word 1 names the tail node
       instead of the next node
     - A
     - overflow entry links its own node, which is not the overflow's next
       node
   * - ``overflow_words_read_swapped``: word 0 of the head is read first
     - A
     - overflow read word 0 of a node before its word 1
   * - ``overflow_entry_resting``: word 1 bits [15:0] written as 1, a
       resting node of session 0
     - A
     - word 1 bits [15:0] not zero
   * - ``overflow_nodes_kept``: the nodes at hand are never freed
     - A
     - nodes still held by the waiting queue's overflow at the end of a test
   * - ``overflow_one_read``: a read starts only with none in flight, so one
       entry is read a round trip
     - A
     - overflow gave back an entry every 53.00 cycles at SRAM latency 51
   * - ``overflow_handover_unguarded``: ``busy`` falls while the last entry is
       pushed into the queue
     - A
     - waiting queue pushed twice in one cycle, in the hand-back test with a
       cancel
   * - ``overflow_fault_gives_back``: entries still come back after an
       uncorrectable read
     - A
     - overflow gave back an entry after its uncorrectable read, 13 entries

The first four are first seen in ``random traffic, seed 11`` of variant A,
the last three in the tests named. The
link fault was also planted in variant B, where it had printed 202 failures
when the run was stopped after three minutes. The self-linked overflow gives
back entries without end there, so every test runs to the settle limit of
2,000,000 cycles, and the fault is planted in variant A only.
Without the check of word 1 bits [15:0], the resting-state fault is caught
by the stale cancel test alone: the cancel passes every check, the node
engine cancels the overflow node and frees it, and the entry given back
differs from the one written.

Limits
======

Walker cancels are given to the model in the cycle in which the lane commits
them, which is their place in the lane's order. They were once given at the
walker handshake, and ``walker_meets`` then failed as soon as its orders were
priced inside variant A's band, with a fill that the design committed between
a walker cancel's handshake and its commit ordered after the cancel by the
model.

A core reset empties the MACs' receive buffers, so no message can be waiting
in the first clk_core cycle after it. The core and sram reset cases keep every
link busy across the release and log whether a message was offered in that
cycle, but cannot require it.

A heartbeat lapse is taken from the design's ``killing`` output and then
checked against the silence before it, or against the time since a
HEARTBEAT write when that is later, because a write can make a lapse due at
once. The silence is timed from the last bit of the session's last frame,
while the session unit counts from the cycle in which it takes the message.
When a lane holds up its port, the two differ by the receive backlog (14.5 us
was seen with four ports at line rate into one lane), which the tolerance of
+5 us does not cover, so cases that load one lane that heavily turn
heartbeats off.

Whether a fill meets a walker cancel before or after it on a node is decided
inside the lane, so ``walker_meets`` spreads its fills over the walk but
cannot force either order. The model checks the outcome of whichever order
the design took.

Walk cancel records and blocks reach the checker through the testbench's
split into cancel records. The design sends blocks in ``kill`` and
``r10_three_kills`` in both variants and in ``walk_pairs`` in variant B, which
ran through the split and the checker at the commit that added the block.

Records for sessions declared ``unchecked`` are checked only for framing.
