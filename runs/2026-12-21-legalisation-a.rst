Legalisation of variant A, regions and placers
==============================================

Variant A at ec1af17 packs 73,011 of 83,640 TRELLIS_COMB (87.3%), 2,600
fewer than the netlist of the run record Legalisation of variant A without
the SRAM band. ``make pnr-A`` on seeds 1 to 4 with the committed floorplan
still stalled in strict legalisation, and the runs were stopped after 20
minutes (seeds 2 to 4) and 43 minutes (seed 1) in it. Variant B at the same commit, with the same regions and 97.9% of
the logic cells, legalised on seed 1 (see the run record Variant B placed,
routing stopped), so the fill alone is not the cause.

Runs
----

Each run below used the synthesized netlist of ec1af17, seed 1 unless
given, the static placer, and a copy of ``flow/floorplan.py`` with one change
(the copies were not committed). A run counts as stalled when strict
legalisation had not ended when it was stopped, 14 to 25 minutes after it
began.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Strict legalisation of 74,078 cells
     - HPWL before and after
   * - committed (MAC boxes, SRAM band, bank boxes, control box), seeds 1 to 4
     - stalled on every seed
     -
   * - no regions at all, the block RAM plan kept
     - ended
     - 510,827 to 696,953
   * - without the SRAM band
     - stalled on seeds 1 and 2
     -
   * - without the control box
     - stalled
     -
   * - groups that hold a carry chain or distributed RAM left out of every
       region (236 groups, 2,734 cells)
     - stalled
     -
   * - the SRAM band cut to a strip of rows 72 to 79 that the core may not
       enter, seeds 1 and 2
     - stalled on both
     -
   * - the committed floorplan with ``--placer heap``
     - no placement iteration reported in 40 minutes, stopped
     -
   * - without the MAC boxes, seeds 1 to 4
     - ended on every seed
     - 522,320 to 714,431 (seed 1)
   * - MAC boxes cut to 13 and 11 columns beside the pins (55% and 47% full)
       that no other cell may enter
     - ended
     - 563,753 to 802,485

Cause
-----

Only the runs without the MAC boxes, or with MAC boxes that nothing else may
enter, ended. The likely cause, which the runs point to without proving it,
is this. The MAC boxes hold the receivers and transmitters, which run
on five receive clocks and clk_tx, beside the pins. The legaliser places a
cell of a region only inside it, and it can rip up a cell in its way but not
free a tile's clock or set/reset net, which every flip-flop of a tile shares.
Once the core's clk_core cells fill the boxes' tiles, a PHY-clock flip-flop
finds no tile that takes its clock, and the search goes on without end. The
flow manual gave the same cause for variant B at 90.8%. Why variant B
legalised at 97.9% was not found.

Fix
---

The MAC boxes were taken out of ``flow/floorplan.py`` (726c9a3), and the
MACs' pins and I/O cells are left to keep their PHY halves near the die's
edges. The reserved boxes were tried alongside and are not committed.

.. list-table:: Estimates after placement, seed 1, MHz
   :header-rows: 1

   * - Clock (target)
     - No regions
     - Without the MAC boxes
     - Reserved MAC boxes
   * - clk_core (90)
     - 62.16
     - 63.66
     - 62.50
   * - clk_sram (150)
     - 96.64
     - 131.23
     - 134.52
   * - clk_tx (125)
     - 102.80
     - 118.53
     - 108.32
   * - rgmii_rxc, worst (125)
     - 132.17
     - 109.08
     - 142.69

Every legalisation that ended raised the wirelength by 36% or more, as cells
moved from where the global solve put them. The routed results of these
placements are in the run record Variant A routed without the MAC boxes.
