Variant B at 96.8%, legalisation stopped
========================================

``make pnr-B SEED=1`` was run once on the netlist of 1733570, the first at
which variant B fits again with margin (80,966 of 83,640 TRELLIS_COMB, 96.8%,
203 of 208 DP16KD). The static placer's analytical phase converged as before:

.. code-block:: text

   Info:    system potential: 3357.571289 hpwl: 571180.875000
   Info: overlap: COMB=11.8%, FF=2.3%, RAM=0.0%, MUL=0.0%
   Info: Strict legalising 86363 cells...

Strict legalisation then wrote nothing for 62 minutes, and the run was
stopped by hand. At ec1af17 (97.9%) the same step had ended and raised the
wirelength from 571,813 to 1,124,700 (run record Variant B placed, routing
stopped), and variant A's legaliser stalled in the same way at 87% with the
MAC boxes (run record Legalisation of variant A, regions and placers). The
netlist now differs in its LUT mapping (small adders built from LUTs and a
second mapping round), so its cells pack into different slices, and no cause
for the stall was looked for.

No placement exists, so there is no placement picture or timing estimate for
this netlist. ``pnr_summary.py`` failed the stopped run, as it must, because
the log has no clock figures. Seeds 2 to 4 and a run without the MAC boxes
were not made.
