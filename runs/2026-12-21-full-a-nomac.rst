Variant A placed without the MAC boxes, routing diverged
========================================================

With the MAC boxes taken out of the floorplan (726c9a3, see the run record
Legalisation of variant A, regions and placers), variant A at ec1af17
legalised on all four seeds: seed 1 from ``make pack VARIANT=A`` and from the
same floorplan run alone, which routed identically iteration for iteration,
and seeds 2 to 4 from ``make pnr-A``. No seed finished routing.

.. list-table:: Estimates after placement (MHz) and routing
   :header-rows: 1

   * - Seed
     - clk_core (90)
     - clk_sram (150)
     - clk_tx (125)
     - worst rgmii_rxc (125)
     - Fewest overused wires (iteration)
     - Last iteration seen
   * - 1
     - 63.66
     - 131.23
     - 118.53
     - 109.08 (link 0)
     - 14,653 (11)
     - 30,420 (21)
   * - 2
     - 65.91
     - 136.80
     - 112.73
     - 133.44 (link 0)
     - 13,948 (11)
     - 15,138 (13)
   * - 3
     - 59.59
     - 141.60
     - 117.66
     - 112.76 (link 0)
     - 16,279 (10)
     - 18,078 (13)
   * - 4
     - 60.10
     - 131.23
     - 114.47
     - 131.10 (link 2)
     - 13,948 (10)
     - 24,249 (19)

router2 brought the overused wires from about 106,000 to about 14,000 in ten
or eleven iterations on every seed and then lost ground on every iteration
after, as variant B did at 97.9% (run record Variant B placed, routing
stopped). Each run was stopped after the count had grown for at least two
iterations in a row, seed 4 after nine. Excerpt of seed 1::

    Info:     iter=11 wires=... overused=14653
    Info:     iter=21 wires=1493931 ... overused=30420

Cause and what follows
----------------------

The static placer's strict legalisation moved cells far from where its global
solve put them, raising the wirelength from about 520,000 to about 700,000 on
every seed, and the routing demand that follows is more than the die's wires
give at 87% of its logic cells. The placements at 78bce80, before the
walkers, at 67,464 TRELLIS_COMB (80.7%) and with the MAC boxes, routed on all
four seeds. The
design therefore needs fewer cells again, or a placer whose legalisation
keeps the cells nearer their solved positions. clk_core is estimated at 60 to
66 MHz against 90 on every seed, so routing alone would not close it. The
routed runs of 78bce80 found its worst paths in the lanes, the ports' report
units and the core's register bus; these placements were not routed, so their
paths are not known.

Not made, because no seed routed: the routed timing and hold per seed, the
crossing report and the bitstream of this commit. ``make pack VARIANT=A`` was
stopped with its seed 1.
