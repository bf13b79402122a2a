Waiting queue, kill barriers and the market data resend
=======================================================

Three faults were mended together and run on the top-level testbench before
and after, with the cases ``hold_cancel_behind``, ``hold_queue_full``,
``hold_level_order``, ``kill_other_session`` and the link 4 order check that
``reset_tx_market`` carries. Each case was run on 92f6a88 first and failed
there in both variants with the same figures.

.. list-table::
   :header-rows: 1

   * - Case
     - 92f6a88
     - after the mend (both variants)
   * - ``hold_cancel_behind``: resting bid behind a cancel of its port, which
       stands behind a sell waiting for a hold
     - 13,161 ns
     - 756 ns worst resting acknowledgement of the case
   * - ``hold_queue_full``: 17th sell and the bid behind it
     - 18,810 and 19,346 ns, and the buy filled the 17th sell
     - 756 ns, the buy fills the first sell
   * - ``hold_level_order``: two buys of one port on one level across a hold
     - the sell filled the second buy
     - the sell fills the first buy
   * - ``kill_other_session``: another session of the killed session's port
       behind a 60-step chase
     - 23,290 ns (698 ns without the kill)
     - 730 ns
   * - ``reset_tx_market``: level updates sent again after a transmit reset
     - an update of price 18 sent ahead of 44 older ones
     - every update once, in the order taken

Waiting queue
-------------

A crossing order that met a hold waited in a 16-order queue, and its port was
then allowed only new orders. A cancel, barrier marker or journal read at the
head of the port queue stopped every later operation of the port for as long
as the hold, which is the cancel's place in the node engine behind up to 506
items. With the queue full, the order waited unacknowledged at the head of its
port queue. And a later order of the port that did not cross the book as it
stood rested at once, so it could take a level ahead of the waiting order once
the level that the waiting order crossed had gone.

The queue now takes every operation that could meet a waiting one: any new
order on an instrument with a new order or cancel in the queue, and the
cancels, barrier markers and journal reads of a port with an operation in the
queue. Every new order that enters is acknowledged at its first pass, and the
port's orders on other instruments go on. The lane counts the queue's new
orders and cancels per instrument and its operations per port.

The queue first held 512 operations in three block RAMs in both variants.
``make fit-A`` then needed 215 of the device's 208 DP16KD (TRELLIS_COMB
78,115, 93.4%), so variant A's queue holds 64 operations in distributed RAM,
and variant B's keeps the block RAMs (203 of 208).

A first build let the queue issue ahead of the ports, as before.
``walker_meets`` then failed in variant A with a resting acknowledgement of
1,763 ns: ten orders of port 1 that waited behind walker cancels' holds
drained one by one, each starting a walk that squashed the port 0 order behind
it. The ports now issue ahead of the queue, and ``walker_meets`` gives
1,075 ns (843 ns at 92f6a88, where fewer orders waited). A pending band move
held the ports while the queue was not empty, for as long as a hold, and now
holds them only once the queue has drained.

Kill barriers
-------------

A barrier marker blocked its port in every lane until the node engine had
retired every item before it and their writes had been granted, so every other
session of the port waited for the engine's backlog. The port now goes on
behind its marker. Each port keeps one barrier target, which a later marker of
the port moves to its own item, and the lane pulses ``barrier_ack`` once per
counted marker when the newest is done. The lane unit testbench now requires
the order behind the marker in its kill tests to be admitted before the
acknowledgement, and failed that on 92f6a88.

Market data resend
------------------

In the cycle in which the transmit reset ended, the packer loaded the update
at its old send pointer under a new number while the pointer moved back to the
oldest unconfirmed update, so that update left twice, the first time ahead of
older ones. The load now waits for the cycle after the pointer moves.

Unchecked
---------

The lane pipeline model has no waiting queue, so the queue's new rules are
checked by simulation only. The queue fills only when 512 operations on held
or waiting instruments of one lane arrive during one hold, and then the port
that must wait stops as before; no case fills it. No full-load run was made
with these changes.
