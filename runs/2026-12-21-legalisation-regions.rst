Legalisation of variant A without the SRAM band
===============================================

Variant A at ed9f4c9 (75,595 of 83,640 TRELLIS_COMB after packing, the netlist
of the run record Variant A with the walkers and the pipelined commit stage)
stalled in strict legalisation on seeds 1 and 2. The shell's run record gives
the cause as the core's cells taking the tiles of the boxed shell regions, so
two placements of seed 1 were run without routing (``--no-route``, static
placer, the committed block RAM plan), each with a copy of
``flow/floorplan.py`` that leaves regions out. The copy was not committed.

.. list-table::
   :header-rows: 1

   * - Regions left out
     - Strict legalisation of 70,575 cells
     - Estimate after placement
   * - the SRAM band (``sram``, the controller's 2,550 cells in a box of
       32,472 sites), the two bank boxes and the others kept
     - ended, placement done in 16 minutes
     - clk_core 58.3 MHz (90), clk_sram 94.4 MHz (150), clk_tx 132.3 (125),
       receive clocks 129.0 to 186.3 (125)
   * - the SRAM band and the control box
     - not ended after 28 minutes, stopped
     -

Without the SRAM band the legaliser finished at once on the seed that had
stalled, but the controller spread over the die and its clock fell from the
routed 140 to 155 MHz of 78bce80 to an estimated 94 MHz. Taking the control
box away as well stalled again, so the band is not the only cause: at this
fill any boxed unit can leave the legaliser searching. A box that the core
may not enter would end the search, but the shell's regions hold about 7,900
cells, and reserving their area at a density the legaliser takes (about 50%)
would leave the core 67,600 sites for its 67,700 cells. The regions stay as
they are. Legalisation needs fewer logic cells, which the area work that
follows provides.

Not run: routing, other seeds, and variant B (which does not fit).
