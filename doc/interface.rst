=========
Interface
=========

The engine is seen at its pins, its registers and the frames on its five
links. The frame and record formats, the register map and the limits are those
of the specification (Frames, Register map, Limits). This document gives the
pins and the outcome wherever two requests can meet on one address or
resource.

Pins
====

.. include:: pins.rst

Clocks and resets
=================

The clock and reset plan, with every crossing and the effect of a reset of each
domain alone, is in the specification under Clocks and resets. No port accepts
a transfer while the logic behind it is in reset. A frame that arrives on a
link whose receive domain is in reset is lost and not counted. A register
access that reaches the core while the core is in reset reads as 0xDEAD0000
plus the address and writes nothing.

Requests that meet
==================

Operations of one port reach a lane in that port's order. The one exception is
a crossing order that meets a cancel's hold: it is acknowledged and waits in
the lane. Every later new order of the port on its instrument is
acknowledged and waits behind it, and so do the port's later cancels. The
port's later barrier markers are applied once the port's operations ahead of
them have left the lane's waiting queue. The port's later orders on other
instruments and its journal reads are admitted ahead of them. An order that
could share a level with a waiting order, or trade with it, is on its
instrument and waits behind it, so price and time priority within the port are
kept. Another port's order on the instrument is admitted at once unless it
would cross while the hold lasts, and can rest ahead of the waiting order on
its level or trade with it when it issues. The order between
ports, and between a port and the walker, is chosen by the lane's admission and
is free: the reference model accepts any admission order and checks every
outcome against it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Orders from several ports on one level
     - Admitted one a cycle in round robin order. Each is acknowledged at its
       commit, and the price queue holds them in admission order, which is
       their time priority.
   * - A cancel and an aggressor on the same node
     - In admission order. A cancel admitted first cancels the whole
       remaining quantity, and the aggressor, if it would cross that
       instrument, is admitted only after the cancel's total adjustment. An
       aggressor admitted first fills the node first, and the cancel then
       cancels what remains, or is rejected with reason 8 if the node was
       filled in full.
   * - A cancel and a pro-rata pass on the same node (variant B)
     - In admission order, as above, for a client cancel and a walker cancel
       alike. A cancel admitted first removes the order before the aggressor
       commits, so the level total of the pass leaves it out and it receives
       no share. A cancel admitted after the aggressor is applied after both
       passes. It cancels what the order has left, or a client cancel is
       rejected with reason 8 and a walker cancel retires the node when the
       pass filled the order in full. An order that joins the level during
       the pass takes no part in it.
   * - Cancels of neighbouring nodes (price queue or session chain), in
       consecutive cycles
     - Applied in admission order, each to the other's result. The outcome is
       the same as with the cancels far apart.
   * - A new order and a cancel of another order on the same level
     - A resting order is admitted at once. A crossing order waits for the
       cancel's total adjustment.
   * - A new order or cancel that must wait, with the lane's waiting queue
       full (512 operations in variant B, 64 in variant A)
     - Waits in the queue's overflow in SRAM, in arrival order with the
       queue. A new order is acknowledged at its first pass. No operation is
       refused for room.
   * - A cancel from another session of an order that waits in the lane's
       waiting queue
     - Waits behind that order when it names the order's instrument, and is
       then rejected with reason 9, as for a resting order of another
       session.
   * - Two orders of one session
     - In the session's message order, on one port. Each new node is appended
       to the shortest of the session's four chains in its lane.
   * - A walker cancel and a fill of the same node
     - In admission order. A fill admitted first is reported to the owner (or
       kept on the journal if the session's port is down), and the walker
       cancel then cancels the rest or retires a node filled in full. A walker
       cancel admitted first cancels the node, and no later fill sees it.
   * - Two kills of one session (register, link down, heartbeat lapse)
     - The first starts the barrier and the walk. Every later kill of the
       session is ignored until its walk has ended.
   * - A login during the session's walk
     - Rejected with reason 13.
   * - Walker cancel records of one session at the session's port
     - When the oldest record of the cancel class is a walker cancel and
       ``k`` records of that class from the oldest are walker cancels of the
       same session, gathered behind it as the record is picked (Order ports,
       Report unit), they leave as one walk cancel block (0x8B) with the
       first ``min(k, 6)`` order IDs when ``k`` is 3 or more, as one walk
       cancel record (0x8A) when ``k`` is 2, and as the cancel record itself
       when ``k`` is 1. Either carries its order IDs in the order in which
       the lanes sent the cancels and consumes one sequence number. No record
       waits for a partner. A record of another session or another kind ends
       the run. The cancelled quantity of each order is its quantity less the
       fills already reported to the session.
   * - The logout record at a walk's end and the walk's last walker cancel
       records
     - Free. The walk ends when the lanes have answered every walker cancel,
       and a cancel record can then still wait in a lane's report queue. The
       logout record can leave before such records, which follow it with
       later sequence numbers and are counted in the completion record.
   * - A walk cancel block and another record of the port
     - The block's two halves leave back to back, and no record goes between
       them. A block that is ready while an acknowledgement or reject is on
       its way from a lane or the session unit waits for it.
   * - A login after a walk and the journal reads it places
     - The journal reads enter the lane queues before any request of the
       session's later messages. The execution summaries are sent in the
       order the lanes send them, and the completion record after all of
       them.
   * - A kill of a session whose login journal reads are still out
     - The barrier markers are placed behind the journal reads at once. The
       walk starts only after the completion record of that login has been
       queued.
   * - Messages of a session queued when it is killed
     - Messages already dispatched to a lane are applied before the barrier.
       Messages decoded after the kill are rejected with reason 10.
   * - A band move and orders on the instrument
     - In the lane's admission order. An order admitted before the move is
       checked against the old band, one after it against the new band.
   * - A band move and a BAND_FLOOR write
     - Every write is executed as a move of its own, one move at a time. A
       write of an instrument whose move has not yet been loaded replaces the
       requested floor. A write that arrives while a move of the same or
       another instrument is pending or executing runs after that move,
       against the floor that it left. BAND_STATUS reads 3 from the write
       until the move of the instrument's last write has finished.
   * - A MULTIPLIER, LIMIT or TOKEN write and traffic
     - The decoder uses the new value for messages that it decodes after the
       write reaches it. The order relative to messages in flight is free.
       A TOKEN write affects only later logins.
   * - An ENABLE write and traffic
     - Checked by the lane at commit, in admission order. Orders already
       resting stay on the book and can be cancelled or filled.
   * - A node freed by one lane and allocated by another
     - The node is freed only after every write of the first lane to it has
       been granted, so every write of the second lane follows them.
   * - A register SRAM access and traffic
     - The access is granted as a walker-class request and reads the word as
       it is at its grant. A register write to a word of a live node corrupts
       the book, so writes are for test only.
   * - A replay request and new records of the same session
     - The replayed records are sent in order, and new records of the session
       follow them.
