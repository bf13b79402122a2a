Free list
=========

The free list unit hands nodes and their tags to the four lanes and takes
back the nodes that they free. It holds the free nodes in three places: the
bump pointer for nodes never used since reset, a recycle FIFO of 4096 entries
in block RAM, and a linked free queue in word 0 of the free nodes in SRAM.
Nodes are handed out in the order in which they were freed, after every
never-used node, and each hand-out moves the node's tag on by one.

.. list-table:: Blocks
   :header-rows: 1

   * - Block
     - Contents
   * - free input
     - one free a cycle, round robin over the lanes
   * - recycle FIFO
     - 4096 entries of node and tag (32 bits) in eight DP16KD
   * - free queue
     - two linked strands in SRAM word 0, head and tail registers of each
   * - allocation stage
     - one node and its new tag, pushed to a lane with room
   * - prefetch FIFOs
     - four entries per lane, offered on ``alloc_valid``
   * - SRAM port
     - requester 4, live class, a request FIFO of eight

Allocation
----------

The allocation stage takes one node a cycle from the first source that has
one:

1. the bump pointer, nodes 1 to 1,048,575 in turn, each with allocation count 1;
2. the free queue, whose oldest node leaves with its allocation count plus one;
3. the recycle FIFO, whose oldest entry leaves with its allocation count plus one, only while the free queue is empty.

The stage pushes its node into the prefetch FIFO of the next lane in round
robin order that has room. Each lane takes nodes from its prefetch FIFO with
``alloc_ready`` into a FIFO of two nodes of its own, and allocates from that
FIFO at commit. Once a lane has cleared its tables after reset, it keeps two
nodes ahead of commit as long as its prefetch FIFO can refill them. The allocation count is the tag's ten high bits. It counts modulo 1024 and restarts at zero at reset, so the first count of a node after reset is 1. The tag's two low bits are set to the lane's number as the node enters that lane's prefetch FIFO.

Frees
-----

A freed node and the tag of its last allocation enter the recycle FIFO. While
the FIFO holds more than 2048 entries, its oldest entry moves to the tail of
the free queue, one a cycle as long as the SRAM port has room. ``free_ready``
is low while the FIFO is full, which needs more than 2048 frees faster than
the SRAM takes spill writes.

The free queue is two strands, each a singly linked list through word 0.
Nodes join the strands in turn and leave them in turn, so the strand that
holds the oldest node alternates and the order of the whole queue is the
order of joining. Two strands let two head reads be in flight.

.. list-table:: Word 0 of a node in the free queue
   :header-rows: 1

   * - Bits
     - Field
   * - [63:44]
     - zero
   * - [43:24]
     - next node of the same strand
   * - [23:12]
     - zero
   * - [11:0]
     - tag of the node's last allocation

The last node of a strand has no successor yet, and its word 0 is not
written. Its tag is kept in a register. When a node joins a strand, one SRAM
write fills in word 0 of the strand's previous tail, with the new node as its
successor and the tail's own tag. A node that joins an empty strand costs no
write. A node leaves a strand either as its last node, with the tag from the
register, or after a read of its word 0, which gives its tag and the next
head. The unit reads the head of each strand ahead, as soon as the strand
holds two nodes, so a hand-out from the queue does not wait for the SRAM.

A lane frees a node only after every write that it made to the node has been
granted, and the unit's own requests are granted in order. A head read
therefore always returns the word written when the node's successor joined.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Source
     - Hand-outs
     - At 90 MHz
   * - bump pointer
     - one a cycle
     - 90 M/s
   * - recycle FIFO
     - one every three cycles (a read of the block RAM and its output
       register)
     - 30 M/s
   * - free queue
     - two per SRAM round trip, 8.5 cycles a node with a 13-cycle round
       trip in the unit testbench
     - 10.6 M/s

Four order ports rest at most 4 x 1.488 M = 5.95 M orders a second, each
taking one node. The free queue, the slowest source, keeps up with that rate
at its round trip, and the 17 nodes in the prefetch FIFOs and the stage cover
a burst of them.

Tag repeat
----------

An order ID (node and tag) can repeat only when its node has been handed out 1024 times since, because the allocation count in the tag's ten high bits must wrap. Because hand-outs follow the order of frees, a node is handed out
again only after every node that was free when it was freed. With ``F`` other
nodes free and the four lanes allocating at their largest rate ``R``, a tag
repeats after at least ``1024 (F + 1) / R``.

The shortest time comes when the book is full but for one node, which then
circulates alone (``F = 0``). Each circulation needs a new order that rests on
it, so ``R`` is at most the order rate of four ports:

.. math::

   t_{repeat} \ge \frac{1024}{4 \times 1.488\ \mathrm{M/s}} = 0.17\ \mathrm{ms}

Each circulation also needs a cancel or a fill to free the node, which the
bound leaves out. With the recycle FIFO alone holding 2048 free nodes the
bound is 0.35 s, and with half the book free it is about 25 hours.

A stale cancel carries an order ID whose order has gone. It finds the node
free (rejected with reason 8), or reused with another tag (reason 8), or
reused with the same tag by another session or instrument (reason 9). Only a cancel that arrives at least 0.17 ms after the order was freed, from the same
session and for the same instrument, can meet the same tag, and then it
cancels the newer order. A gateway that cancels only orders it has not seen
leave stays far below that time.

Errors
------

A corrected head read is used as corrected. An uncorrectable head read loses
the link to the rest of its strand, and with it the order of both strands, so
the unit gives up the whole free queue. The given-up nodes are counted in
QUARANTINED and leave FREE_COUNT. The recycle FIFO, the stage and the
prefetch FIFOs keep their nodes, and new spills start a new queue. A head
read still in flight for the other strand is dropped when it returns.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Value
   * - 0x0090
     - FREE_COUNT
     - nodes not held by a lane: bump pointer, free queue, recycle FIFO,
       stage and prefetch FIFOs
   * - 0x0091
     - BUMP_POINTER
     - the next never-used node, 1,048,576 once all have been used
   * - 0x0092
     - QUARANTINED
     - nodes given up after uncorrectable head reads

FREE_COUNT does not count the two nodes that each lane holds. With an empty
book, once the lanes hold theirs, FREE_COUNT reads 1,048,567 and
BUMP_POINTER 26, because nodes 1 to 25 sit in the lanes (8), the prefetch
FIFOs (16) and the stage (1). Writes to these addresses are acknowledged and
ignored. The counts follow a quarantine one cycle late.

Reset
-----

A core reset clears every register and pointer of the unit without touching
the SRAM. The bump pointer restarts at node 1 and every tag at zero. No port
of the unit accepts a transfer while it is in reset.

Implementation figures
----------------------

Synthesis with ``synth_ecp5 -nowidelut`` and out-of-context place and route
with nextpnr-ecp5 (``--85k --package CABGA756 --speed 8``, seeds 1 to 3), run
by tests/unit/sram/timing.sh.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4, carry cells (CCU2C), distributed RAM (TRELLIS_DPR16X4)
     - 1,012, 125, 49
   * - logic cells placed (TRELLIS_COMB)
     - 1,614
   * - flip-flops
     - 595
   * - DP16KD
     - 8
   * - clk maximum frequency, seeds 1, 2, 3
     - 131.1, 133.3, 122.2 MHz (constraint 120 MHz, met)

The recycle FIFO needs 4096 x 32 bits, eight blocks of 16 Kbit, which is more
than the six block RAMs that the requirements give the registers, free list
and clock monitors together. The two blocks beyond them come from the spare
block RAMs.
