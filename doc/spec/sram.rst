SRAM controller
===============

The controller turns the requests of eight requesters in clk_core, and of its
own register host, into one access per clk_sram cycle on the 72-bit NoBL
bank. Each requester has a queue of 16 requests that crosses into clk_sram.
An arbiter in clk_sram grants one queue head a cycle. The granted access is
encoded, put on the pins, and its read data is captured, checked and
corrected. Every response, write or read, returns through one of three
buffers in block RAM that cross back into clk_core, and is delivered to its
requester in grant order.

The description below is of the controller for the replacement node engine
(Matching lane implementation, Node engine). The RTL has seven requesters and
two return buffers, without the lanes' walker port and the grant counts.

.. list-table:: Blocks
   :header-rows: 1

   * - Block
     - Clock
     - Contents
   * - request queue, one per requester
     - clk_core to clk_sram
     - 16 entries of address and write data in distributed RAM, write and
       class flags, Gray write pointer, outstanding count
   * - arbiter
     - clk_sram
     - class, bus direction and round robin
   * - access pipeline
     - clk_sram
     - payload select, check bits, I/O registers, landing register, syndrome,
       correction, error flags
   * - return buffer, two for the live class and one for the walker class
     - clk_sram to clk_core
     - 64 responses in two block RAMs, Gray write pointer
   * - grant count, requesters 0 to 3 and 8
     - clk_sram to clk_core
     - the queue's Gray read pointer, synchronized and counted
   * - lane walker port
     - clk_core
     - round robin over the four lanes, lane order of the requests queued
   * - registers
     - clk_core, clk_sram
     - error counters and last error address, host access to SRAM words

Requests and responses
----------------------

A queue takes a request while its requester has fewer than 16 requests
outstanding. A request stays outstanding until its response has been
delivered, so ``req_ready`` falls at the sixteenth and rises in the cycle
after the next response. Because the requests in a queue and the responses
in a return buffer are outstanding requests, neither can overflow, and
neither checks for space.

Responses leave in grant order. A requester's requests are granted in its
own order, so its responses arrive in request order. A write's response is
sent in the same pipeline slot as a read's data would be, after the write
has been granted and put on the bus. Any request granted after it, from any
requester, sees the written word, because the SRAM executes accesses in grant
order.

Responses return by class, so that a live response never waits behind a
walker response.

.. list-table:: Return buffers
   :header-rows: 1

   * - Buffer
     - Requesters
     - Responses outstanding at most
   * - 0, live
     - 0 and 2 (lanes 0 and 2)
     - 32
   * - 1, live
     - 1, 3 and 4 (lanes 1 and 3, free list)
     - 48
   * - 2, walker
     - 5 and 6 (walkers), 7 (register host), 8 (lane walker port)
     - 49

Each buffer holds 64 responses, more than its requesters can have
outstanding, so none needs a space check. Each delivers one response per
clk_core cycle, 90 M responses a second. The ``rsp_rdata``, ``rsp_write`` and
ECC flags of all requesters of one buffer are the same wires, and only
``rsp_valid`` is their own.

The four lanes share requester 8 for the reads of their walker slots and the
writes of their walker spans. A round robin in clk_core takes one lane's
request a cycle while the queue has room, and records the lane of each request
in a 16-entry FIFO. Responses and grants of requester 8 are handed to the lane
at the head of that FIFO. A walker span whose write finds the queue full
defers it (Matching lane implementation, Node cache), so no place needs to be
kept for it. The lanes' walker traffic needs no fairness between lanes,
because it is all of the walker class.

The grant counts let a lane release a cache entry, free a node and
acknowledge a barrier once the writes are granted, without waiting for their
responses. The read pointer of the queue is Gray coded in clk_sram when the
arbiter pops it, passes two flip-flops into clk_core and is converted, and
``req_granted`` gives the difference from the cycle before (at most 2,
because clk_sram is at most twice clk_core). On an idle controller a grant is
seen about 8 clk_core cycles after ``req_valid`` (1 clk_core cycle to queue, 6
clk_sram cycles to synchronize, offer and grant, 3 clk_core cycles back),
derived from the stages and not yet measured.

Arbitration
-----------

The arbiter looks at the head of every queue, and at the entry behind it for
a queue that it granted in the cycle before. It grants at most one of them a
cycle, in this order of rules:

1. When any offered request is live, only live requests are considered.
2. The bus is in a read phase or a write phase, and only requests of the
   phase's direction are considered.
3. Among those, the first one after the class's last grant in round robin
   order is granted.

A phase ends after a cycle in which its class offers nothing of its
direction, and that cycle is the idle slot that the pin timing requires
before the other direction. A phase also ends when the other direction of its
class waits after 16 grants in a row, and the next cycle is then left idle. A
phase therefore lasts at most 17 grants while the other direction waits. The
round-robin pointer follows the grant one cycle late, so a queue can be
granted twice in a row before the pointer moves past it.

The grant is registered inside the arbiter and pops the queue in the next
cycle. The phase, run length and hold of a cycle are formed from registers
that hold the previous cycle's grant, so they stay off the search.

The walker class has four queues (5 to 8), and its candidate is picked one
cycle ahead by the same rules and registered. The search of a cycle then
covers the five live queues and that one candidate, six in all, fewer than
the eight of the seven-requester controller, so it keeps its four LUT levels:
the head or second entry of each queue, the candidates with their round-robin
terms, two partial sums, and the winner with class and hold. A registered
candidate whose queue was granted in the cycle before, or whose direction no
longer matches the phase, is dropped and picked again, so a walker request
can wait one cycle more than with a search over every queue. Live requests
are not affected.

The class of a walker request is fixed when it is queued. A walker that needs
live priority for a word that a live operation waits on sends the request
with ``req_live`` set.

Access pipeline
---------------

An access occupies one slot of every stage. Cycle ``n`` is the cycle in
which the arbiter grants it.

.. list-table::
   :header-rows: 1

   * - clk_sram edge
     - Stage
   * - end of ``n``
     - grant registered
   * - end of ``n + 1``
     - the granted queue registers its entry, the other queues register zero
   * - end of ``n + 2`` (address edge ``k``)
     - address, CE# and WE# in the I/O registers, write data registered
   * - ``k + 1``
     - check bits
   * - ``k + 2``
     - write data and output enable in the I/O registers
   * - ``k + 3``
     - read data in the input registers
   * - ``k + 4``
     - read data in the landing register
   * - ``k + 5``
     - partial syndromes of bits 0 to 35 and of bits 36 to 71
   * - ``k + 6``
     - syndrome
   * - ``k + 7``
     - corrected data, partial sums of the single-error test
   * - ``k + 8``
     - error flags
   * - ``k + 9``
     - response in the return buffer

The input registers sit in the I/O cells of banks 6, 4 and 3, so the landing
register gives the read word a whole cycle to reach the check logic, with no
logic in that cycle. Bits 0 to 35 come from the west bank and bits 36 to 71,
with the check bits, from the east bank, so each half is reduced to an 8-bit
partial syndrome on its own side and only the two partial syndromes cross the
die. With the syndrome taken from the whole word in one cycle, the routing
from the west landing registers to the east took 5.4 to 6.0 ns of the 6.67 ns
cycle in the routed runs of variant A.

The forwarded clocks ``sram_clk[1:0]`` come from ODDRX1F cells that drive
low while clk_sram is high, so they rise on the falling edge of clk_sram.
ADV/LD#, BW#, CKE# and ZZ are tied to load, all bytes, enabled and awake.
OE# is held low after reset, because the SRAM releases the bus by itself in
write slots.

Pin timing
----------

All figures below are assumed. Those of the SRAM are typical of a 200 MHz
pipelined NoBL part, and those of the FPGA and the board are estimates that
a data sheet and a board layout must replace.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value
   * - tCO
     - SRAM clock to read data valid, max
     - 3.0 ns
   * - tDOH
     - SRAM read data hold after clock, min
     - 1.3 ns
   * - tCLZ
     - SRAM clock to output low impedance, min
     - 1.3 ns
   * - tCHZ
     - SRAM clock to output high impedance, max
     - 3.0 ns
   * - tS
     - SRAM setup of address, control and write data, min
     - 1.4 ns
   * - tH
     - SRAM hold of address, control and write data, min
     - 0.4 ns
   * - tOUT
     - clk_sram edge to pad, output register and ODDRX1F alike
     - 4.0 ns (3.5 to 4.5)
   * - tSKEW
     - spread between outputs of the bus and the forwarded clock
     - 0.3 ns
   * - tIN
     - instant after the clk_sram edge at which the input register samples
       its pad
     - 0.6 ns
   * - tSU, tHD
     - input register setup and hold about that instant
     - 0.5 ns, 0.5 ns
   * - tFL
     - board flight time each way, traces matched
     - 1.0 ns

With ``P`` = 6.667 ns, an output launched at edge ``T`` reaches the SRAM at
``T + tOUT + tFL`` and the SRAM clock rises there at ``T + P/2 + tOUT +
tFL``. The clock and the data share the same kind of output cell and equal
traces, so only ``P/2`` and the skew remain.

.. list-table:: Writes, address and control
   :header-rows: 1

   * - Check
     - Available
     - Required
     - Margin
   * - setup at the SRAM
     - P/2 - tSKEW = 3.03 ns
     - tS = 1.4 ns
     - 1.63 ns
   * - hold at the SRAM
     - P/2 - tSKEW = 3.03 ns
     - tH = 0.4 ns
     - 2.63 ns

Read data of the address launched at edge ``T`` is driven after the next SRAM
edge and held past the one after it. At the FPGA pads it is valid from
``T + 1.5P + tOUT + 2 tFL + tCO`` to ``T + 2.5P + tOUT + 2 tFL + tDOH``,
which is 19.0 ns to 23.97 ns after ``T`` with the nominal tOUT. The input
registers sample the pads at edge ``k + 3``, 20.6 ns after ``T``. Edge ``k +
2`` (13.9 ns) comes before the window and edge ``k + 4`` (27.3 ns) after it.

.. list-table:: Read capture at edge k + 3
   :header-rows: 1

   * - tOUT
     - Window at the pads, less skew
     - Setup margin
     - Hold margin
   * - 3.5 ns
     - 18.8 to 23.17 ns
     - 1.3 ns
     - 2.07 ns
   * - 4.0 ns
     - 19.3 to 23.67 ns
     - 0.8 ns
     - 2.57 ns
   * - 4.5 ns
     - 19.8 to 24.17 ns
     - 0.3 ns
     - 3.07 ns

The setup margin shrinks one for one as the output path slows, because the
whole round trip moves against a fixed clk_sram edge. The capture edge is
the parameter ``CAPTURE`` (3) of mce_sram_ctrl, counted from the address
edge. The unit testbench places its SRAM model behind the nominal delays of
this table and checks the SRAM's setup and hold on every edge.

A direction change needs an idle slot. Without it, the two drivers of the
data bus overlap. The overlap is measured between the instants at which
each driver turns on or off, and is independent of tOUT.

.. list-table:: Bus turnaround
   :header-rows: 1

   * - Sequence
     - FPGA driver
     - SRAM driver
     - Without idle slot
     - With idle slot
   * - write, then read
     - off at the edge after the write slot, plus tOUT
     - on tCLZ after its edge, P/2 + tOUT + tFL after the FPGA's
     - 1.03 ns overlap
     - 5.63 ns apart
   * - read, then write
     - on at the edge of the write slot, plus tOUT
     - off tCHZ after its edge
     - 0.67 ns overlap
     - 6.00 ns apart

Round trip
----------

.. list-table:: Idle round trip of a read, from req_valid to rsp_valid
   :header-rows: 1

   * - Step
     - clk_core
     - clk_sram
   * - request written into the queue, Gray pointer updated
     - 1
     -
   * - pointer synchronized, converted and offered to the arbiter
     -
     - 4
   * - grant, payload, address edge
     -
     - 3
   * - capture at ``k + 3``, landing, partial syndromes, syndrome,
       correction, flags, buffer write
     -
     - 9
   * - buffer pointer synchronized and converted, block RAM read, output
       register
     - 5
     -
   * - total
     - 6
     - 16

This comes to about 173 ns. The unit testbench measures 15 clk_core
cycles on an idle controller; the phase of the two clocks can move it by one.
Under load the arbiter's
waiting adds to it.

Efficiency
----------

Efficiency is the share of clk_sram cycles that carry an access while
requests are waiting. Only the idle slots of direction changes are lost. The
unit testbench measures it with all seven ports of the built controller
saturated. The lanes' walker port and the registered walker candidate are not
measured yet.

.. list-table::
   :header-rows: 1

   * - Mix
     - Accesses
     - clk_sram cycles
     - Efficiency
   * - read-modify-write (each read answered by a write of the same word)
     - 6,177
     - 6,666
     - 0.927
   * - random, half writes
     - 4,232
     - 4,666
     - 0.907

Under the read-modify-write mix a request waits 51 clk_core cycles on average
from ``req_valid`` to ``rsp_valid`` and 96 at most.

Error checking
--------------

Check bits are formed on every write from ``req_wdata``. On every read the
syndrome is formed and a single error corrected as the Memory formats section
states. The flags of a write response are zero. The counters count reads
only, saturate and clear when written.

The counters and the last error address live in clk_sram. A register access
to 0x0080 to 0x0082 toggles a request across, the clk_sram side takes a
snapshot of all three (and clears a counter on a write), and toggles an
answer back. The access is answered from the snapshot within 8 clk_core
cycles of ``reg_valid`` (6 in the unit testbench).

Host access
-----------

SRAM_ADDRESS, SRAM_DATA_LO and SRAM_DATA_HI are plain registers. A write of
a command to SRAM_COMMAND while bit 31 reads zero copies them into a request
of the register host, sets bit 31 and sends the request. Bit 31 clears when
the response arrives, and a read response replaces SRAM_DATA_LO and
SRAM_DATA_HI with the corrected data. A command written while bit 31 is set,
or a command of zero, is ignored. The register host is in the walker class
and has one request outstanding at most. Its request is offered to the
arbiter one clk_sram cycle after its toggle has passed the synchronizer.

Resets
------

Either reset input clears both sides of the controller, its queues, return
buffers, pipeline and registers, because a request or response caught in a
crossing belongs to a requester that is being reset. ``req_ready`` stays low
until both sides are out of reset. A write whose data slot falls after the
reset is asserted leaves an undefined word in the SRAM, which the empty book
never reads.

The output enables of the data pins come from two FD1S3AY registers, one for
each bank (bits 0 to 35 west, 36 to 71 east), loaded one cycle before the I/O
registers take them from a flip-flop of the controller (``off_next``, set
when the next slot does not write), so that no single net has to reach the output enables of
both sides in one cycle. They are cells rather than inferred flip-flops
because synthesis merges identical flip-flops.

The I/O registers of the address, control and data pins have no reset input,
so that no reset net has to reach the pins of three banks within one clk_sram
cycle. Configuration sets CE#, WE#, OE# and the data output enables high (the
bus is not driven) and the other I/O registers low, and from the first clock
edge each follows the controller register in front of it, which a reset
clears, one cycle later. During a reset the bus therefore stops being driven
and the SRAM is deselected one cycle after the controller's registers clear,
rather than at once.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - clk_core
     - clk_sram
     - request queue write pointer
     - Gray code, two flip-flops
   * - clk_core
     - clk_sram
     - queue entries and flags
     - distributed RAM, read only after the pointer has crossed
   * - clk_sram
     - clk_core
     - return buffer write pointer
     - Gray code, two flip-flops
   * - clk_core
     - clk_sram
     - host request toggle, and its address, data, check mask and direction
     - toggle through two flip-flops, the data held still while busy
   * - clk_core
     - clk_sram
     - error register request toggle and command
     - toggle through two flip-flops, command held still while waiting
   * - clk_sram
     - clk_core
     - error register answer toggle and snapshot
     - toggle through two flip-flops, snapshot held still until the next
       request
   * - both
     - both
     - reset of the other side
     - reset synchronizers

The Gray pointers need a skew between their bits under one period of the
faster clock (6.7 ns), and the queue entries, held data and snapshots a
routed delay under two periods of the capturing clock (see Clock domain
crossings in the chapter on clocks and resets).

Implementation figures
----------------------

Synthesis with ``synth_ecp5 -nowidelut`` and out-of-context place and route
with nextpnr-ecp5 (``--85k --package CABGA756 --speed 8``, seeds 1 to 4), the
I/O registers as fabric flip-flops because such a run has no pads. The run is
tests/unit/sram/timing.sh.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4, carry cells (CCU2C), distributed RAM (TRELLIS_DPR16X4)
     - 2,020, 121, 175
   * - logic cells placed (TRELLIS_COMB, the three above together)
     - 3,430
   * - flip-flops
     - 2,935
   * - DP16KD
     - 4
   * - clk_sram maximum frequency, seeds 1, 2, 3, 4
     - 186.5, 184.6, 183.9, 172.3 MHz (constraint 200 MHz, not met)
   * - clk_core maximum frequency, seeds 1, 2, 3, 4
     - 172.4, 173.9, 161.5, 165.4 MHz (constraint 120 MHz, met)

The distributed RAM holds the request queues, 16 entries of 85 bits and three
copies of the flags for each of the seven queues. The clk_sram paths that
limit the frequency run from the search's copy of the grant through the offer
select, the round-robin terms and the partial sums to the next grant. The
copies of the grant registers and grant flags that the search uses are
FD1S3DX cells, because synthesis merged ordinary copies with the registers
that the queues and the controller use and then built the select and the
phase from their OR, which added a LUT level. The search is still five LUT
levels on most seeds, because synthesis forms each requester's offer in the
current phase once for all of its terms, and routing takes 4 to 4.5 ns of the
path. The same arbiter reached 196.1, 183.1 and 204.8 MHz on seeds 1 to 3 of
an earlier netlist, so placement alone moves the figure by up to 30 MHz. No
path of the read pipeline is the worst on any of these seeds.

The figures above are of the built controller. The replacement adds an
estimate, not synthesized, of about 420 logic cells and 2 DP16KD:

.. list-table:: Estimated change
   :header-rows: 1

   * - Part
     - LUT4
     - TRELLIS_DPR16X4
     - DP16KD
   * - request queue 8, as the other queues
     - 25
     - 25
     - 0
   * - lane walker port: 4-to-1 request select of 86 bits, round robin,
       lane FIFO (16 x 2)
     - 185
     - 1
     - 0
   * - return buffer 2 and the split of buffers 0 and 1
     - 25
     - 0
     - 2
   * - grant counts of five queues (Gray code, conversion, difference)
     - 40
     - 0
     - 0
   * - registered walker candidate
     - 40
     - 0
     - 0
   * - total
     - 315
     - 26
     - 2

In logic cells (LUT4 + 4 TRELLIS_DPR16X4) this is 419. The controller is part
of the shell, so its placement region must take the extra cells in both
variants.

Placed with the rest of the shell and a stand-in core on the device pins,
clk_sram reaches 157.0 MHz (seed 1) and 150.6 MHz (seed 2) against its
150 MHz. Its worst path is the arbiter's grant, six LUT levels there, because
synthesis of the whole design shares the grant OR with the phase. Before the
landing register and the arbiter's registered state were added, the same
placement reached 115.8 MHz (seed 1) and 110.3 MHz (seed 2), limited by the
path from the input register of ``sram_dq[44]`` through the syndrome, and
out of context 157.9, 162.1 and 154.3 MHz.

In the whole of variant A at commit 78bce80, clk_sram reaches 155.5, 153.8,
147.5 and 140.2 MHz on seeds 1 to 4 (see the run record Variant A with the
shell paths fixed). The worst paths of seeds 3 and 4 are the arbiter's search
and the grant OR into a request queue's offer registers, with 5.7 to 5.8 ns of
routing, because the controller's logic spreads along the 123 columns of the
SRAM region.
