Full-size layout after the area and clock work
==============================================

Both variants were placed from the netlists of ``make synth-A`` and ``make
synth-B`` at fcc61e3 with ``flow/pnr.sh`` (the committed LPF, the
floorplan with the MAC boxes, the static placer and router2), seeds 1 and 2
each, side by side. Variant A packs 81,165 TRELLIS_COMB (97.0%) and variant B
83,289 (99.6%). For comparison, variant A at b952eb5 (82,882, 99.1%) was
placed with seed 1 earlier the same day.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed
     - Cells legalised
     - Outcome
   * - A, b952eb5
     - 1
     - 84,674
     - strict legalisation started 5 minutes into the placer and made no
       progress for 101 minutes, stopped
   * - A, fcc61e3
     - 1, 2
     - 83,788
     - strict legalisation started 7 minutes into the placer and made no
       progress for 75 minutes, stopped
   * - B, fcc61e3
     - 1, 2
     - 88,161
     - the same

Before strict legalisation the static placer reported, for seeds 1 and 2,
a wirelength of 551,884 and 528,555 in variant A and 566,799 and 542,931 in
variant B, with COMB overlaps of 13.3% and 12.4% to 12.7%. The legaliser
prints nothing while it works, so the stall is judged from the log not
growing.

The runs decided that the area work alone does not make either variant
placeable with the committed floorplan. Variant A legalised at 87.3% only
without the MAC boxes or with boxes that nothing else may enter
(runs/2026-12-21-legalisation-a.rst), and at 97.0% it has far less room than
then. No placement picture exists, because no placement finished, and so no
crossing report and no bitstream were made. The last finished layouts remain
those listed in the README: variant A placed at 726c9a3 with the RTL of
c106e45, variant B placed at ec1af17, the last routed run at 78bce80 and the
last bitstream at 428fb56.

Not run: seeds 3 and 4, the floorplan without the MAC boxes, and router1.
