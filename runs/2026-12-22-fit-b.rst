Variant B back within the device
================================

Variant B packed 84,195 TRELLIS_COMB against the device's 83,640 at 92f6a88
(``make fit-B``), after the lane's waiting queue, the 512-item work queue, the
posted tail updates and the shell mends. Variant A packed 76,045. The
difference between nextpnr's LUT count before packing and its TRELLIS_COMB
count pointed at the cause::

   Info:     Total LUT4s:     80942/83640    96%
   Info:         carry LUTs:  10344/83640    12%
   Info: 	        TRELLIS_COMB:   84195/  83640   100%

nextpnr packs every carry chain with a feed-in and a feed-out CCU2C, four
TRELLIS_COMB, even where the chain's carry input is a constant and its carry
output unused (checked on a 16-bit adder alone, eight CCU2C and 20 carry
cells after packing). Variant B had 812 chains, 396 of them of two to four
CCU2C, from the adders, counters and comparators of up to 8 bits that
``synth_ecp5`` puts on a carry chain once they are wider than 4 bits. The
3,253 cells between the two counts are about six times the 555 over the
device.

The synthesis script now maps the ``$alu`` cells of up to 8 bits, and those of
9 to 16 bits with a constant operand, to gates with Yosys's generic
``techmap`` before ``synth_ecp5`` maps its gates, so that ABC builds them from
LUTs. It then selects the same cells again and stops if any is left (seen to
fail on a small design without the ``techmap``), and the log gives 920 cells
mapped in variant B and 860 in variant A.

The script also runs the LUT mapping itself (``abc9 -maxlut 4 -W 300``, as
``synth_ecp5 -nowidelut`` does) with a second round of ``&st``, ``&dch``,
``&if`` and ``&mfs`` after the default script. ABC's log, written to
``abc9.log``, shows both rounds in one run::

   ABC: A:  Del = 8881.00.  Ar =   61963.0.  Edge =   205551.  Cut =  1759721.  T =     0.62 sec
   ABC: A:  Del = 8410.00.  Ar =   60237.0.  Edge =   199750.  Cut =  1886302.  T =     0.62 sec

and the script stops unless it shows two mappings (seen to fail with the
second round taken out of the script). A first try of the second round left
out ``-maxlut 4``, so ABC mapped to LUTs of up to seven inputs and
``synth_ecp5`` built them with PFUMX cells (80,835 in variant B); it was not
used. No RTL was changed.

.. list-table:: ``make fit-B`` and ``make fit-A``, TRELLIS_COMB after packing
   :header-rows: 1

   * - Synthesis
     - Variant B
     - Variant A
   * - ``synth_ecp5 -nowidelut`` (92f6a88)
     - 84,195 (100.7%)
     - 76,045 (90.9%)
   * - every ``$alu`` of up to 16 bits from LUTs (f7c6f46)
     - 81,196 (97.1%)
     - 73,707 (88.1%)
   * - up to 8 bits, and 9 to 16 bits with a constant operand (d29d04a)
     - 81,011 (96.9%)
     - 73,356 (87.7%)
   * - second round of LUT mapping (0f2b412)
     - 79,634 (95.2%)
     - 72,780 (87.0%)

Other settings were tried on variant B first, each as one ``make fit-B``
equivalent run from the tree of 92f6a88: ``synth_ecp5`` without
``-nowidelut`` gave 84,960, ``-dff`` (ABC across flip-flops) 84,028, and
every ``$alu`` from LUTs up to 8, 12 and 24 bits gave 82,210, 81,406 and
81,543. The yosys log showed the ``techmap`` taking the selected cells in
each of the last three. A run with more area recovery in one round (``&if -F
3 -A 6``) also lacked ``-maxlut 4`` and is not counted.

The lane was placed and routed out of context at 120 MHz, once with the
script of its unit testbench (``tests/unit/lane/timing.sh``, stock
``synth_ecp5 -nowidelut``) and once with the synthesis steps of
``flow/synth.tcl`` in its place.

.. list-table:: One lane of variant B out of context, clk (MHz)
   :header-rows: 1

   * - Synthesis
     - Seed 1
     - Seed 2
     - Seed 3
     - TRELLIS_COMB
   * - ``synth_ecp5 -nowidelut``
     - 98.23
     - 95.69
     - 95.93
     - 12,371
   * - every ``$alu`` of up to 16 bits from LUTs
     - 96.55
     - 90.11
     -
     - 12,142
   * - constant operands to 16 bits (d29d04a)
     - 97.70
     - 91.41
     -
     - 12,102
   * - with the second round of LUT mapping (0f2b412)
     - 107.83
     - 99.23
     - 101.34
     - 11,868

With every ``$alu`` of up to 16 bits from LUTs, the worst path with seed 2 ran
from the node engine's hint FIFO through the 11-bit subtraction of the hint
gate (``hint_fresh_gap``), now six LUTs deep, into the cache entry
allocation (15 LUTs, 11.10 ns). That is why subtractions and comparisons of
two signals above 8 bits stay on the carry chain. At d29d04a the worst path
with seed 1 is the one of the stock run (bitmap read through the crossing
test, 10.23 against 10.18 ns), and with seed 2 it is the issue selection in
both (10.94 against 10.45 ns, 2.16 ns of the difference on one net). With the
second round of LUT mapping the lane is faster on all three seeds. Its worst
paths (9.27, 10.08 and 9.87 ns) start at registers that nextpnr names after
``nonzero_new``, ``total_cur`` and ``work_next``, with 6.84 to 7.67 ns of each
in routing.

A two-word FIFO in flip-flops instead of distributed RAM (the lane's
allocation FIFO) saves 14 cells a FIFO alone, but moved ``make fit-B`` by +3
and then -245 cells in two builds, within ABC's variation, and was left out.

The RTL is that of 92f6a88 in every commit. On this tree the top-level
testbench passed every case of both variants (47 in variant B and 44 in
variant A, with the listed known misses ``r22_sweep_b`` and
``walk_blocks_frame``), and so did ``make unit`` and ``make lint``.

Not run: the gate-level smoke test of the new netlists, because its
testbench build fails on hooks that the netlist wrapper does not carry
(``trace_admit_held``, ``trace_resume_valid``, ``u_walker``, ``u_freelist``),
which is independent of the netlist; a formal check of the mapped netlist
against the RTL (an ``equiv_induct`` attempt on ``mce_mac_tx`` left 21 of 28
points unproven, because ``synth_ecp5`` recodes the state machine); place
and route of the whole design; other seeds of the lane, and the other units
out of context.
