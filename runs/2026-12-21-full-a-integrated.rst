Variant A with the walkers and the pipelined commit stage
=========================================================

This run placed and routed variant A at commit a74ded2, the first commit at
which the walkers, the pipelined commit stage of the lane, the pro-rata
allocation (which leaves variant A's logic as it was) and the shell's timing
fixes of the run record Variant A with the shell paths fixed were built
together. It used ``make pnr-A SEED=n`` for seeds 1 to 4 side by side, one
core each, on a machine that also ran eight full-load simulations, the
protocol models and two synthesis jobs. No seed finished, and the runs were
stopped 55 minutes after synthesis ended.

Result
------

Synthesis gave 75,595 of 83,640 TRELLIS_COMB (90.4%), against 67,344 (80.5%)
at 17fd721 and 72,390 with the walkers alone. The walkers, their wiring and
the lane's walker ports add about 5,100 cells, and the pipelined commit stage
about 600 a lane.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placement
     - Estimate after placement
     - Routing
   * - 1
     - strict legalisation of 70,485 cells not finished after 45 minutes
     -
     - not reached
   * - 2
     - as seed 1
     -
     - not reached
   * - 3
     - placed in 24 minutes
     - clk_core 63.1 MHz (90), clk_sram 131.2 (150), clk_tx 135.5 (125),
       receive clocks 132.2 to 164.4 (125)
     - router2 overuse rising, 5,636 wires at iteration 16 and 20,795 at
       iteration 32, stopped
   * - 4
     - placed in 24 minutes
     - clk_core 63.6 MHz, clk_sram 128.1, receive clocks 152.4 to 213.7
     - as seed 3, 18,518 overused wires at iteration 30, stopped

Excerpt of seed 3's log::

    Info:     iter=16 wires=1456587 overused=5636 overuse=5667 archfail=NA
    Info:     iter=32 wires=1518737 overused=20795 overuse=21139 archfail=NA

Cause
-----

At 90% of the logic cells the static placer stalls in strict legalisation on
two seeds, as it did for variant B at 90.8% (the run record Variant A with
the shell paths fixed gives the cause: the boxed shell regions leave tiles
that hold flip-flops of one clock and reset net only). On the two seeds that
place, router2 diverges. The design's logic has to come down before the
routed figures of the shell work can be reproduced with the walkers in, so no
new floorplan change was tried on this netlist. The estimate after placement
puts clk_core at 63 MHz, which is the same as the routed figures before the
commit stage was pipelined; no critical path report exists because routing
did not finish.

The picture is seed 3's placement by unit (lanes in blue and green, ports in
orange and pink, MACs in purple, the SRAM controller in brown, the free list
in black, the control units in gold, the walkers and the rest in grey).

.. image:: 2026-12-21-full-a-integrated.png

Not run
-------

No seed routed, so there is no timing, hold or crossing figure of this
netlist, and no bitstream. Variant B was not run, because it does not fit the
device (``make fit-B``: 90,058 of 83,640 TRELLIS_COMB after its area work).
