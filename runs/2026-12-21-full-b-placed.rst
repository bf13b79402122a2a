Variant B placed, routing stopped
=================================

Variant B was placed and routed once from ``make pnr-B SEED=1`` at ec1af17,
the first commit at which it fits the device after the area work (the port
dispatcher's queues in block RAM, the shell's counter bank and record
crossings, variant B's bitmap forwarded bit by bit). nextpnr packs 81,885 of
83,640 TRELLIS_COMB (97.9%), 44,420 TRELLIS_FF, 189 of 208 DP16KD and 40
MULT18X18D. The shell's regions and pins are those of variant A, from the one
``flow/floorplan.py``.

Placement
---------

The static placer's strict legalisation ended, unlike variant A's at 87%
(see the run record Legalisation of variant A, regions and placers), and
raised the wirelength from 571,813 to 1,124,700. After the annealer's
refinement the estimates were:

.. list-table::
   :header-rows: 1

   * - Clock
     - Estimate after placement (MHz)
     - Target (MHz)
   * - clk_core
     - 68.43
     - 90
   * - clk_sram
     - 142.86
     - 150
   * - clk_tx
     - 149.48
     - 125
   * - rgmii_rxc[0] to [4]
     - 122.16 to 175.93
     - 125
   * - clk_reg
     - 218.25
     - 50

The placement picture (``2026-12-21-full-b-placed.png``, used sites red)
shows the die full from edge to edge.

Routing
-------

router2 reduced the overused wires to 44,523 by its seventh iteration and
then lost ground on every iteration:

::

    Info:     iter=5 wires=1576605 overused=46878 overuse=48078 archfail=NA
    Info:     iter=7 ... overused=44523
    Info:     iter=17 wires=1725590 overused=88059 overuse=91272 archfail=NA

The run was stopped after iteration 17, as it was
diverging. At 97.9% of the logic cells the die has no routing slack, so
variant B needs fewer cells before it can route. Its lanes are most of the
design (about 5,500 cells each with the hierarchy kept), and the commit
stage's forwarding words are the largest part of each lane (Matching lane
implementation, Area).

Not run: seeds 2 to 4, the crossing report and the bitstream of variant B.
