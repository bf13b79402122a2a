Variant A after the area cuts
=============================

The lane, its node engine and the port were cut in area (see the unit timing
record), which brought variant A from 75,872 to 67,365 TRELLIS_COMB. The
whole of variant A at commit 92bb0ed was synthesized with ``make synth-A``
(8 minutes) and placed and routed with ``flow/pnr.sh`` (``nextpnr-ecp5 --85k
--package CABGA756 --speed 8``, the committed LPF and floorplan, ``--placer
static --router router2``, no allow-fail). It places, but router2 does not
converge, so there is still no routed timing figure, hold figure or bitstream
of the whole design.

Utilisation
-----------

From ``make fit-A`` and ``make fit-B`` at commit 92bb0ed (nextpnr's packing):

.. list-table::
   :header-rows: 1

   * - Resource
     - Variant A
     - Variant B
     - Device
   * - TRELLIS_COMB
     - 67,365 (80.5%)
     - 75,942 (90.8%)
     - 83,640
   * - DP16KD
     - 196 (94.2%)
     - 180 (86.5%)
     - 208
   * - MULT18X18D
     - 12
     - 12
     - 156
   * - EHXPLLL
     - 2
     - 2
     - 4
   * - I/O
     - 188
     - 188
     - 365

Variant B now fits, because its lanes went from 15,038 to about 10,500 cells
out of context. Before these changes it packed to 117%.

Runs
----

Times are wall-clock, and figures marked (est) are nextpnr's estimates after
placement. Every run below was stopped by hand once router2's count of
overused wires had been rising, or had stayed near 10,000, for several
iterations. The netlists routed in
the routing record (77.9% without lane 3) had fallen to about 1,500 overused
wires by iteration 9.

.. list-table::
   :header-rows: 1

   * - Netlist
     - TRELLIS_COMB
     - Floorplan, seed
     - Routing
     - clk_core MHz
     - clk_sram MHz
     - clk_tx MHz
   * - commit 97dc7ef (lane and port cut once)
     - 71,515 (85.5%)
     - committed, 1
     - 15,486 overused wires at iteration 7, 14,182 at 9, 17,380 at 15
     - 51.3 (est)
     - 106.9 (est)
     - 93.7 (est)
   * - commit 92bb0ed
     - 67,365 (80.5%)
     - committed, 1
     - 8,777 at iteration 12, 10,684 at 17
     - 49.1 (est)
     - 93.3 (est)
     - 102.8 (est)
   * - commit 92bb0ed
     - 67,365 (80.5%)
     - committed, 2
     - 6,120 at iteration 15, 9,408 at 21
     - 58.1 (est)
     - 86.3 (est)
     - 119.6 (est)
   * - commit 92bb0ed
     - 67,365 (80.5%)
     - committed plus one column strip for each lane and its port, 1
     - 9,856 at iteration 10 (wirelength after placement 589,316 against
       537,059 without the strips)
     - 47.3 (est)
     - 83.2 (est)
     - 102.0 (est)
   * - commit 92bb0ed
     - 67,365 (80.5%)
     - none, 1
     - 11,032 at iteration 9, 10,875 at 11 (wirelength after placement
       507,450)
     - 41.9 (est)
     - 69.6 (est)
     - 99.0 (est)
   * - commit 92bb0ed
     - 67,365 (80.5%)
     - none, 2
     - 10,569 at iteration 9, 10,404 at 10
     - 50.1 (est)
     - 84.9 (est)
     - 108.3 (est)
   * - 92bb0ed with one register per lane in each port's dispatcher (not
       committed)
     - 64,028 (76.6%)
     - committed, 1
     - 15,580 at iteration 9, 16,535 at 11
     - 56.9 (est)
     - 93.3 (est)
     - 110.6 (est)
   * - same
     - 64,028 (76.6%)
     - committed, 2
     - 13,541 at iteration 9, 14,644 at 12
     - 61.1 (est)
     - 94.4 (est)
     - 99.5 (est)

Placement took 12 to 15 minutes a run and each router2 iteration 1 to 2
minutes. Without the floorplan the placement used 6% less wire but routed no
better, and clk_sram fell further, so the floorplan stays. Every receive clock was estimated above 125 MHz except
rgmii_rxc[3] on seed 1 of 92bb0ed (103.4 MHz) and rgmii_rxc[0] in the two
runs at 76.6% (116.9 and 122.2 MHz).

.. image:: 2026-12-20-full-a-cut.png

Cause
-----

Fill alone does not explain it. The netlist without lane 3 routes at 77.9%,
while the whole design at 76.6% does not. What the fourth lane adds beyond its
cells is its quarter of the crossbar between the four ports and the four lanes
(a 114-bit lane request and a record for each of the 16 port and lane pairs,
2,196 signals from the ports to the lanes and 1,634 back), which the routing
record found crossing the middle band of the die where the overuse peaks. Column
strips that keep each lane with its port made the wirelength 10% worse and did
not help, because three quarters of each port's requests still leave its
strip.

Fix that follows
----------------

Narrow the crossbar: send a lane request and a record in two beats of about
half the width (the lane already holds each port's request in a register, and
a record needs no more than its 86 varying bits), or register the crossbar
once in the middle of the die so that each half is short. Then route again,
before any further cut of the units' area. The lanes' long commit paths
(11 to 21 logic levels, the routing record) and the reset nets of the SRAM
I/O cells and of the transmit side, which yosys merges into one synchronizer
for all five MACs, need their own fixes for timing.

What was not checked
--------------------

Routed timing, hold, clock crossing delays in the full design, the four-seed
release rule and the full-design bitstream, because no run routed. Variant B
was packed only.
