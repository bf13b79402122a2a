Variant B's group totals, built and left out
============================================

Review row R22 asks for group totals in variant B, so that a resting order
behind a sweep of 128 levels is acknowledged within 1.5 us. They were built on
a branch from ed9f4c9 as the specification gives them (Matching lane
implementation, Group totals): a total of 36 bits for each group of 16 levels
of a side, group takes in the aggressor's walk, a cleared mask with zero
operations that rewrite the cleared levels, and a group chase in the node
engine. This record keeps what that build showed and why it is not on main.

What it gained
--------------

* A lane pipeline model of the group totals (one side of one instrument
  whose two levels form one group, four one-lot nodes, two sells and two buys)
  passed in 11,838 states and caught each of its five planted bugs, among them
  a total read past the occupied bit and a zero operation that drops an
  insert.
* The lane unit testbench's group cases passed, and a 128-level sweep's walk
  was busy for 13 cycles instead of about 400.
* ``r22_sweep_b`` passed at the pins, with its worst resting acknowledgement
  at 753 ns against 1.5 us (68 us without the group totals).

What it cost
------------

Synthesis with the hierarchy kept (``read_slang --keep-hierarchy``,
``synth_ecp5 -nowidelut -noflatten``, logic cells counted as LUT4 + 2 CCU2C +
6 TRELLIS_DPR16X4) of variant B against ed9f4c9 gave 7,167 logic cells more:
2,892 in the four group units, 3,661 more in the four lanes' commit stages
(the group totals forwarded like the level totals, the group take and the
cleared mask) and 449 more in the node engines.

Variant B packs 81,885 of 83,640 TRELLIS_COMB after the area work that is now
on main (``make fit-B`` at ec1af17). The group totals would take it to about
89,000, over the device, so they were not merged, and ``r22_sweep_b`` stays a
listed known miss in variant B.

The branch also conflicted with the single-bit forwarding of variant B's
bitmap that is on main, because its group take reads the opposite side's word
in the form that main no longer has.

What would let it in
--------------------

The group totals' commit-stage share is most of the cost: each group total is
forwarded as a 36-bit word through stages 1 and 2, as the level totals are. A
group total read and written in block RAM beside the level totals (variant B
has block RAMs spare), with only the group take's compare in the commit stage,
is the next thing to try; it has not been designed or measured.
