Variant A routing, congestion and the floorplan
===============================================

Variant A at full size (75,872 of 83,640 TRELLIS_COMB, 90.7%) did not route
(see the run record Variant A at full size). The runs below find where the
routing is congested and why clk_sram falls from the shell's figure, measure
which utilisation the device routes, and test the floorplan that
``flow/pnr.sh`` now applies (see the release flow, Floorplan). Every run used
nextpnr-ecp5 0.11.1 with ``--85k --package CABGA756 --speed 8``, the
committed LPF, seed 1 unless noted, router2 and ``--timing-allow-fail``, so
that a run with failing timing still reports its routed paths. The netlists
come from the RTL of commit c094e46, which has not changed since.

Runs
----

The reduced netlists were synthesized outside the committed RTL by deleting
the cells of lane 3, or of lane 3 and port 3, after elaboration and tying
their outputs to zero. Times are wall-clock. Figures marked (est) are
nextpnr's estimates after placement, and the others are routed.

.. list-table::
   :header-rows: 1

   * - Netlist
     - TRELLIS_COMB
     - Placer, floorplan
     - Placement
     - Routing
     - clk_core MHz
     - clk_sram MHz
     - clk_tx MHz
   * - variant A
     - 75,872 (90.7%)
     - static, none
     - 16.6 min
     - 102,670 overused wires after iteration 1, 44,973 after 3, stopped
     - 46.5 (est)
     - 79.1 (est)
     - 104.8 (est)
   * - variant A
     - 75,872 (90.7%)
     - heap, first floorplan
     - legal after 15.2 min, stopped in refinement
     - not reached
     -
     -
     -
   * - without lane 3 and port 3
     - 58,359 (69.8%)
     - static, none
     - 8.2 min
     - routed in 4.5 min
     - 63.0
     - 118.9
     - 106.0
   * - without lane 3 and port 3
     - 58,359 (69.8%)
     - heap, first floorplan
     - 15.7 min
     - 11,621 overused wires after iteration 9, stopped
     - 34.4 (est)
     - 97.2 (est)
     - 106.9 (est)
   * - without lane 3
     - 65,172 (77.9%)
     - static, none
     - 10.5 min
     - routed in 8.2 min
     - 63.0
     - 111.9
     - 87.7
   * - without lane 3, seed 2
     - 65,172 (77.9%)
     - static, none
     - 11.7 min
     - routed in 5.1 min
     - 54.6
     - 103.6
     - 102.9
   * - without lane 3
     - 65,172 (77.9%)
     - static, committed floorplan
     - 13.5 min
     - routed in 6.2 min
     - 52.9
     - 82.3
     - 94.9
   * - without lane 3, seed 2
     - 65,172 (77.9%)
     - static, committed floorplan
     - 12.8 min
     - routed in 5.2 min
     - 53.0
     - 112.6
     - 109.0
   * - variant A
     - 75,872 (90.7%)
     - static, committed floorplan
     - 19.1 min
     - 11,190 overused wires after iteration 11, 15,200 after 19,
       stopped after 20 min
     - 51.1 (est)
     - 110.6 (est)
     - 109.8 (est)

The first floorplan boxed whole MACs in 18-column boxes that kept the core
out, put the SRAM controller in a 10-row band along the bottom, and gave the
ports regions beside their MACs. The shell alone with the stand-in core,
placed and routed by the committed flow, is below. Every receive clock met
its target in every routed run.

.. list-table::
   :header-rows: 1

   * - Shell with the stand-in core
     - clk_core MHz
     - clk_sram MHz
     - clk_tx MHz
   * - no floorplan
     - 85.4
     - 129.6
     - 121.2
   * - whole MACs in 26-column boxes, port regions
     - 69.7
     - 116.1
     - 101.2
   * - committed floorplan (``make pack-shell``, 3 min 45 s)
     - 79.1
     - 136.5
     - 110.8

Congestion
----------

Router2's overuse after its first iteration on the full netlist, summed over
blocks of 32 by 24 tiles, peaks in the middle band (y 24 to 47, x 32 to 95)
at 20,037 and 19,033 against 10,640 to 16,484 elsewhere. The hottest tiles
hold cells of the ports and of lane 3. In the netlist, 2,196 signals run from
the ports to the lanes and 1,634 back, against 405 from the lanes to the SRAM
controller and about 140 between each MAC and its port. The static placer
put the ports in the upper half beside their MACs and the lanes in the lower
half, so the whole crossbar crosses one band. Each lane was also spread over
the width of the die (10th to 90th percentile of lane 0 from x 7 to 97). The
cells of the lanes and ports sit on 19.7 to 23.3 overused wires a tile on
average, against 17.0 to 20.7 for the MACs, the SRAM controller and the free
list.

The device routes once the fill comes down. At 69.8% router2 cleared every
overused wire in 61 iterations and at 77.9% in 83 to 87 (5 to 8 minutes),
while at 90.7% it had 44,973 after 3 iterations without a floorplan and, with
the committed floorplan, came down to 11,190 after 11 and then rose to 15,200
after 19, when it was stopped. The reduced netlists keep the same crossbar, so
the cut that is under way, of 10,000 to 15,000 cells, brings variant A into
the range that routed.

SRAM clock
----------

In all three routed runs of the reduced netlists without a floorplan, the
worst clk_sram path is the reset of the SRAM I/O cells, one register and one
LUT with 7.7 to 9.0 ns of routing:

.. code-block:: text

   69.8%, seed 1: u_sram.u_io.g_cells.reset_LUT4_Z_D_TRELLIS_FF_Q [70, 13]
                -> LUT [72, 77] 3.34 ns -> g_data[25].u_pad$IOL [0, 80] 4.40 ns
   77.9%, seed 1: same register at [80, 26], 3.07 ns + 5.20 ns to g_data[0] [0, 59]
   77.9%, seed 2: same register at [80, 11], 3.90 ns + 5.08 ns to g_data[32] [0, 86]

The register was placed in the upper half of the die, beside the reset
synchronizers that the clock unit pulls there, and a single LUT then drives
the I/O registers of the data pins on both sides and of the address pins
along the bottom, 120 columns apart. The stand-in core of the shell run did
not pull the register away, and its clk_sram of 129.6 MHz was limited by a
queue read instead. With the core it fell to 118.9 and 111.9 MHz in the
reduced netlists (79.1 MHz estimated at full size).

The SRAM region of the floorplan keeps the register in the lower band. That
raised the shell's clk_sram to 136.5 MHz, but the net to the far pins still
took 5.6 ns there. In the 77.9% netlist on seed 1 the router took the same
net around the congested lanes in the lower band, 9.48 ns from the LUT at
[56, 83] to sram_a[0], and clk_sram fell to 82.3 MHz. The fix is in the RTL,
a reset register per bank (west, east and bottom) or no reset on the I/O
data registers, and is not part of this change.

Other clocks
------------

clk_tx fails on the reset synchronizer of link 4's transmit side, which
drives the transmit logic of all five MACs (6.7 to 8.6 ns on one net to the
far side). The whole-MAC boxes made it worse, because they pinned the
synchronizer to the west side, so the committed floorplan boxes only the
receive and transmit units. It still reached 110.8 MHz in the shell run
against 121.2 MHz without a floorplan, and whether that is the floorplan or
the spread of one seed was not checked. The same RTL change applies, one
synchronizer a side. The shell's clk_core path (79.1 against 85.4 MHz) runs
through the register file and the clock unit, which are not constrained.

clk_core fails inside the lanes. The worst routed paths were 15.9 ns, with 11
logic levels and 13.5 ns of routing from x 53 to 123 inside lane 2 at 69.8%,
and with 21 levels from lane 1's free FIFO to the free list at 77.9%. The
lanes need the pipelining that the full-size record names, and a compact
placement, which the floorplan does not attempt.

Floorplan
---------

Regions are hard bounds in nextpnr, and both placers legalise into them from
where their global solve put a cell. The first floorplan stalled the analytic
placer's legaliser on the 10-row SRAM band and, in the shell run, both
placers on the 18-column MAC boxes, which were 80% full. With the SRAM
region widened to the lower band the analytic placer finished, but its
wirelength entering refinement was 45% above the static placer's on variant A
(1,014,770 against 698,760), and at 69.8% its clk_core estimate was
34.4 MHz against 54.6 MHz. The static placer with the first floorplan (MAC
boxes widened to 26 columns) raised the wirelength after legalisation by 29%
at 77.9% and by 112% at 90.7%, because cells solved outside their regions
were moved to the region edges.

The committed floorplan therefore boxes only what has to sit by its pins: the
receive and transmit units of the MACs and the SRAM controller. It costs
little wirelength (488,345 after legalisation at 77.9% against 492,867
without, and 715,619 against 700,121 at full size) and routes as fast. Over
two seeds at 77.9% it kept the SRAM reset register in the lower band and
raised clk_tx (94.9 and 109.0 MHz against 87.7 and 102.9 MHz), while
clk_sram moved with the routing around the lanes (82.3 and 112.6 MHz against
111.9 and 103.6 MHz) and clk_core was lower (52.9 and 53.0 MHz against 63.0
and 54.6 MHz). At full size its estimates after placement were higher for
all three clocks (clk_core 51.1, clk_sram 110.6, clk_tx 109.8 MHz), but
router2 did not converge on it either. None of these clocks is near its
target, so the floorplan is the shell's fixed frame for the core rather than
a timing fix, and the timing fixes are the RTL changes above.

.. image:: 2026-12-20-full-a-route.png

The picture is the placement of the 77.9% netlist with the committed
floorplan (used sites dark).

What was not checked
--------------------

Variant A at full size has not been routed, so there is still no routed
timing, hold or crossing figure for it and no bitstream. The reduced
netlists are experiments, not the product, and only the 77.9% netlist was
run on a second seed. Variant B was not run. Per-lane regions were not
tried, because at 90.7% there is no area to give each lane a region of its
own. Hold was not examined in these runs.
