============
Release flow
============

A release is built by one target from a clean checkout:

.. code-block:: sh

   make release

The target runs ``flow/release.py build/release``. It synthesizes both
variants, places and routes each on four seeds, checks the clock crossings of
the routed design, draws the placement, packs the bitstream, runs the
gate-level smoke test, the four-state run, the coverage build and the
full-load cases, and writes ``build/release/summary.md``. Every step runs even
when an earlier one has failed, and the summary lists each with its result. The
script exits non-zero when any step fails or cannot run. A step that cannot
run, a tool that crashes or times out, and a report that lacks a section all
count as failures.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool
     - Output in ``build/release``
   * - synthesis
     - ``make synth-A``, ``make synth-B`` (Yosys ``synth_ecp5``)
     - ``synth_A/mce_top.json``, ``synth_A/utilisation.txt``
   * - place and route
     - ``flow/pnr.sh`` (nextpnr-ecp5), four seeds per variant
     - ``pnr_A_s1/`` to ``pnr_B_s4/``: log, ``report.json``, routed netlist
       (``routed.json``), SDF, placement SVG, configuration
   * - clock crossings
     - ``flow/crossings.py`` on seed 1, against ``flow/crossings.csv`` and
       the crossing table of the specification
     - ``crossings_A.md``, ``crossings_A.json``
   * - crossing check on a planted fault
     - ``flow/crossings_plant.sv`` through Yosys, nextpnr and
       ``flow/crossings.py``
     - ``crossings_selftest/``
   * - placement picture
     - ``flow/unit_map.py`` from the seed 1 placement (``placement.csv``)
     - ``placement_A.png``
   * - bitstream
     - ``ecppack --compress`` on seed 1
     - ``mce_top_A.bit``
   * - gate-level smoke
     - ``flow/gate_smoke/gate_smoke.py``, Verilator
     - ``gate_A/``
   * - four-state run
     - ``flow/fourstate/fourstate.py``, Icarus
     - ``fourstate_A/``
   * - line coverage
     - ``make tb-build`` with ``--coverage-line``, every case
     - ``coverage_A/coverage.info``
   * - full-load rates
     - ``make tb-run`` on ``tests/cases/full_*.case``
     - testbench logs
   * - summary
     - ``flow/release.py``
     - ``summary.md``, ``logs/``

The place and route runs of both variants go to a pool of four processes
(``--jobs``), seed 1 of both variants first, and run beside the simulation
steps. Each nextpnr run is single-threaded. A run is stopped after three
hours and then counts as failed.

Synthesis
=========

``flow/synth.tcl`` reads the RTL with ``read_slang`` and runs ``synth_ecp5
-nowidelut`` in two parts, split before its gate mapping. In between, the
adders and comparators (``$alu`` cells) of up to 8 bits, and those of 9 to 16
bits with a constant operand, are mapped to gates with Yosys's generic
``techmap``, and ABC then builds them from LUTs. The others are left to
``synth_ecp5``, which puts every one of more than 4 bits on a carry chain.

nextpnr packs every carry chain with a feed-in and a feed-out CCU2C, four
TRELLIS_COMB in all, so a chain of two to four CCU2C costs about twice its own
cells. Adders and comparators between two signals of 9 bits or more stay on
the chain, because their LUT form is several levels deep. Built from LUTs, the
node engine's 11-bit hint gate subtraction became the worst path of the lane
out of context with seed 2.

The script selects the same cells again after the mapping and stops with an
error if any is left, so a selection that matched nothing cannot pass
unnoticed. The log gives the number mapped after ``select -count`` (920 in
variant B, 860 in variant A at commit d29d04a).

The LUT mapping (``abc9 -maxlut 4 -W 300``) is run by the script itself
instead of by ``synth_ecp5``. Its ABC script is the default one with a second
round added: after the first mapping and ``&mfs`` the network is turned back
into an AIG (``&st``), and choices, mapping and ``&mfs`` are run again. In
variant B the second round lowers ABC's area from 61,963 to 60,237 LUTs and its
delay estimate from 8,881 to 8,410 ps. ABC's output is written to ``abc9.log`` beside the
netlist, and the script stops unless it shows both mappings.

Place and route
===============

Every run uses the committed constraints (``constraints/mce.lpf``) with

.. code-block:: sh

   nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
     --pre-place flow/floorplan.py --pre-route flow/place_dump.py \
     --placer static --router router2 \
     --seed N --report report.json --write routed.json --sdf routed.sdf \
     --textcfg mce_top.config --placed-svg placed.svg

and never with ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. The
clock targets are the LPF frequencies of the input clocks and the PLL output
frequencies, which nextpnr derives from the PLL settings.

.. list-table:: Seeds
   :header-rows: 1

   * - Seed
     - Role
   * - 1
     - committed seed, the image that is shipped
   * - 2, 3, 4
     - seeds that show the result does not depend on one placement

The timing figures are read from the last timing report in the nextpnr log.
Each clock's line gives the achieved frequency and the target, and all ten
clocks (clk_core, clk_sram, clk_reg, clk_tx, clk_ref and rgmii_rxc[4:0]) must
be present. Hold is taken from the lines that nextpnr prints for min-delay
violations (``N Hold/min time violations``, ``Hold/min time violation for``).
nextpnr prints them only when it finds a violation, so a log that finished
normally without them counts as free of hold violations. nextpnr reports the
worst path between two clocks without judging it, and the crossing report
bounds those paths instead.

A variant passes when every clock meets its target with no hold violation on
seed 1 and on at least one of seeds 2, 3 and 4. A run that exits with an
error, stops without ``Program finished normally``, or lacks its report,
routed netlist, SDF or configuration fails its seed.

Without ``--timing-allow-fail`` nextpnr logs a clock that misses its target as
an error and exits with status 1, although the log still ends with ``Program
finished normally``. A clock whose registers have no path between them gets
the line ``Clock ... has no interior paths`` instead of a frequency line, so a
missing line must fail the seed too.

One seed is placed, routed and judged outside the release with

.. code-block:: sh

   make pnr VARIANT=A SEED=1

which runs ``flow/pnr.sh`` into ``build/pnr_A_s1`` and then
``flow/pnr_summary.py --require-met`` on its log, with nextpnr's exit status.
The summary prints the utilisation, the clocks and the hold result even when
nextpnr has failed, and the target fails when any of the following holds:

* nextpnr exited with a non-zero status, logged an ``ERROR`` line or counted
  an error in its closing ``N warnings, N errors`` line, or that line is
  missing;
* the log does not end with ``Program finished normally``;
* one of the ten clocks has no frequency line;
* a clock misses its target;
* the log reports a hold violation.

This is the release's judgement of a seed from the log alone, because the
summary takes the list of clocks and the clock names from
``flow/release.py``. The release also requires the report, routed netlist,
SDF and configuration, which the summary does not read.

CI checks the judgement (``make pnr-judge``) on made-up logs in
``tests/cases/pnr_logs``. Each is given to ``flow/pnr_summary.py`` with an
exit status, and to the release's ``parse_pnr`` and ``met`` with the run's
other files present as empty stand-ins, and both must give the verdict below.
The summary must also print the reason.

.. list-table:: Place and route judgement on made-up logs
   :header-rows: 1

   * - Log
     - Exit status
     - Verdict
     - Reason
   * - ``good.log``
     - 0
     - pass
     -
   * - ``good.log``
     - 1
     - fail
     - nextpnr exited with status 1
   * - ``hold.log``
     - 0
     - fail
     - 12 hold violations on clk_sram
   * - ``missing_clock.log``
     - 0
     - fail
     - no frequency line for rgmii_rxc[4]
   * - ``setup.log``
     - 0
     - fail
     - clk_core at 86.42 MHz against 90 MHz
   * - ``nextpnr_failed.log``
     - 0
     - fail
     - a routing error, with no normal finish

Floorplan
=========

``flow/pnr.sh`` gives ``flow/floorplan.py`` to nextpnr with ``--pre-place``.
The script confines the logic cells (TRELLIS_COMB, TRELLIS_FF and
TRELLIS_RAMW) of the shell's pin-side units to regions of tiles, chosen by
the longest matching prefix of the cell name. The regions are the same for
both variants. Coordinates are nextpnr tile coordinates, x to the east and y
to the south, and the logic tiles run from x 2 to 124 and from y 2 to 93.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y)
     - Cells
     - Pins beside it
   * - sram
     - 2 to 124, 59 to 93
     - ``u_sram``
     - data on both sides (y 59 to 89), address and control along the bottom
   * - sram_west
     - 2 to 40, 59 to 93
     - ``u_sram.u_ecc.partial_west`` (partial syndrome of bits 0 to 35),
       ``u_sram.u_io.g_cells.g_off[0]`` (output enable of bank 6)
     - data bits 0 to 35 (bank 6)
   * - sram_east
     - 86 to 124, 59 to 93
     - ``u_sram.u_ecc.partial_east``, ``u_sram.u_io.g_cells.g_off[1]``
     - data bits 36 to 71 (bank 3)
   * - control
     - 36 to 90, 2 to 16
     - ``u_regs``, ``u_spi``, ``u_clocks``, ``u_monitor``
     - SPI host port and reference clock (top edge), PLL A and PLL B at the
       upper corners

The core and the core side of each MAC are not constrained, and the core
fills whatever the shell leaves. The regions do not reserve area, so core
cells can also be placed inside them.

The MACs are not boxed. Their halves on the PHY clocks were boxed beside
their pins up to c106e45, and with the boxes strict legalisation of variant A
at 87% of the logic cells never ended, on four seeds and with the SRAM or
control region left out, while without them it ended (see the run record
Legalisation of variant A, regions and placers). Earlier routed runs with
the boxes had moved the MACs' transmit paths off the worst clk_tx paths (see
the run records Variant A routed and Variant A with the shell paths fixed),
so clk_tx is the clock to watch without them. The record
crossings, the link status synchronizers and the shared transmit reset connect the
MACs of both sides to the core, and boxing whole MACs stretched those paths
across the die. The SRAM region covers the lower band of the SRAM pins and
keeps the capture, reset and ECC logic there, and the two half regions keep
the logic of each half of the data word by its bank; without them the placer
put the west half's partial syndrome and output enable register on the east
side in routed runs (see the run record Variant A routed). Without the SRAM
region the register that
reset the SRAM I/O cells was placed in the upper half of the die, pulled by
the clock unit.

The control region keeps the register unit, the SPI slave, the clock unit and
the link monitor together in the top middle. Left free, the register unit's
read multiplexer was spread between the MACs, and its path from the address
register through the link counters to the read data crossed the die twice
(17.0 and 14.9 ns on seeds 1 and 2 at commit 17fd721).

The script also binds every block RAM (DP16KD) to a site. The device has four
rows of 52 sites (y 22, 46, 70 and 82). Left to the placer, the blocks of each
lane were spread over the whole width of the die, because 196 of the 208 sites
are used, and the lanes' own wiring between their tables and their pipelines
crossed the middle of the die; router2 did not converge on any such
placement (see the run record Variant A routed). The plan is:

.. list-table::
   :header-rows: 1

   * - Sites
     - Blocks
   * - row y 22, west half (x 4 to 64)
     - receive buffers of links 1 and 0, replay rings and risk multipliers of
       ports 1 and 0
   * - row y 22, east half (x 69 to 120)
     - from the east end: receive buffers of links 2 and 3, then ports 2
       and 3
   * - rows y 46, 70 and 82, quarter ``k`` (13 sites a row: x 4 to 31, 33 to
       60, 62 to 91, 93 to 120)
     - lane ``k``: report queue, commit table, bitmaps, dirty rows and
       multipliers from the top row, then the node engine's work queue,
       chain table and queue table
   * - the sites that the lanes leave in row y 82
     - free list (quarters 1, 2, 0) and the SRAM controller's return buffers
       (quarter 3)

Blocks are taken in the natural order of their names, so the blocks of one
memory sit side by side. A block that the plan does not name stays free; in
the shell run with the stand-in core only the MAC buffers and the SRAM
controller's blocks are named. Variant B's lanes use fewer blocks and fit the
same quarters. Which lane takes which quarter does not matter, because every
port exchanges requests and reports with every lane. The ports and lanes are
otherwise free; column strips that also confined each lane's logic to its
quarter did not help (see the run record).

Cells that nextpnr places as one cluster must share a region, or the
legaliser can never place them. A carry chain, a distributed RAM with its
write port, and a flip-flop with the LUT on its data input therefore form one
group, and the whole group takes the region that most of its named cells
belong to. Note that a cell is named after the net it drives, which can
belong to another unit.

The script writes the fill of every region to ``floorplan.txt`` in the run's
folder, counting the cells assigned to the region against its TRELLIS_COMB
sites, and stops the run when one exceeds 75%. Variant A fills sram to 9%
and control to 30% (commit ec1af17).

The placer stays the static placer (``--placer static``). Its global solve
ignores regions, its legaliser moves each cell into its region, and the
annealing refinement keeps it there. The analytic placer (``--placer heap``)
honours regions from its first solve, but on variant A its wirelength entering
refinement was 45% above the static placer's and its clk_core estimate lower,
so it is not used. Both legalisers search outward from the position that the
global solve gave a cell, so they stall when many cells of a region were solved
far outside it or when a box is too full for its control sets. Whole MACs in
18-column boxes (80% full) stalled both placers in the shell run. Port regions
beside the MACs, with whole MACs in boxes that kept the core out, moved many
cells to the region edges and raised the wirelength after legalisation by 29%
on a reduced variant A and by 112% on the full one. The router is router2
(``--router router2``), because router1 stalls on a congested core (see the run
record Variant A at full size, Placement on seed 1).

Before the area work variant B did not place with the MAC boxes in. Its logic
filled 90.8% of the device's logic sites, and the core's cells then take the tiles inside the MAC,
SRAM and control regions, where every flip-flop of a tile must share its clock
and set/reset net. The legalisers place a region's cell only inside its region
and rip up other cells only after long searches, so they stall on the
shell's cells: the static placer's strict legalisation had not ended after 14
minutes, and the analytic placer, limited to 10,000 attempts a cell, stopped
on a flip-flop of link 0's receiver that must sit in mac_west. Without the
logic regions (the block RAM plan kept) the static placer legalised the same
netlist in under two minutes (see the run record Variant A with the shell
paths fixed). At ec1af17, with 97.9% of the logic cells after the area work, variant B
legalised with the MAC boxes, and its routing diverged (see the run record
Variant B placed, routing stopped).

``flow/slice_fit.py`` (a ``--pre-place`` script that stops nextpnr after
packing) gives the demand of a netlist in logic tiles: the LUT sites left
after the distributed RAMs, which take slices A to C of a tile each, and the
flip-flops' clock and set/reset groups.

.. code-block:: sh

   SLICE_FIT=fit.txt nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
     --json mce_top.json --lpf constraints/mce.lpf --pre-place flow/slice_fit.py

Clock crossings
===============

The crossings of a routed run are checked with

.. code-block:: sh

   make crossings VARIANT=A SEED=1

which runs ``flow/crossings.py`` on ``build/pnr_A_s1`` and writes
``build/crossings_A.md`` and ``build/crossings_A.json``. The release runs the
same check on seed 1 of each variant.

``flow/crossings.py`` reads the routed netlist, the SDF and the timing report
of one run. It follows every net from each launching element through
combinational cells to each capturing element and lists every path whose
launch clock differs from its capture clock. Launching elements are
flip-flops, block RAM outputs, distributed RAM (launched by its write clock),
input pins and PLL lock outputs. Pins captured by an I/O register (the RGMII
and SRAM data) belong to their interface budgets and are not crossings.

The routed delay of a crossing is the clock-to-output delay of its launching
element plus every cell and interconnect delay on the path, each the largest
of the three values in the SDF that nextpnr writes for the run (``--sdf``).
The setup time of the capturing flip-flop is not added. Distributed RAM has no
write-to-output arc in the nextpnr timing model, so a path from a RAM starts
at its output. nextpnr times every path between two clocks as if the clocks
were related and has no working false path for the ECP5, so its own figures
cannot bound a crossing. Its report does give the worst path for each pair of
clocks, and the script sums each of those paths from the SDF in the same way
and fails when any differs from nextpnr's figure by more than 0.05 ns, which
shows that the SDF holds nextpnr's own routed delays.

Each crossing is classified by the capturing element, as follows. A
synchronizer is a flip-flop of ``mce_sync`` and a reset synchronizer one of
``mce_reset_sync``, recognized by the source file in the netlist.

.. list-table::
   :header-rows: 1

   * - Method
     - Rule
     - Bound
   * - synchronizer
     - captured by a synchronizer flip-flop, from one launching element, or
       through logic whose cone has one launching element
     - one period of the faster of the two clocks (covers the skew of Gray
       pointers and counters), none from a pin
   * - reset synchronizer
     - reaches the asynchronous reset of a synchronizer or reset synchronizer
     - none
   * - FIFO storage
     - launched by a RAM in another clock and captured by a flip-flop that is
       enabled from a synchronizer of the writing clock
     - two periods of the capturing clock
   * - held data
     - launched by a flip-flop and captured by a flip-flop that is enabled
       from a synchronizer of the launching clock
     - two periods of the capturing clock

A capture counts as enabled from a synchronizer when a synchronizer output of
its own clock is found in the fan-in of its data, enable or reset pins within
six levels of logic and two register stages, and that synchronizer samples the
launching clock. Every other crossing fails: one captured without such a
synchronizer (``unsynchronized``), an asynchronous reset of an ordinary
flip-flop from another clock or a pin (``unsynchronized reset``), a pin
captured by an ordinary flip-flop (``unsynchronized input``), logic of several
launching elements in front of a synchronizer (``synchronizer after logic``),
and any crossing over its bound. The two-period bound follows from the clock
plan of the specification (Clock domain crossings), because held data is
written before its toggle and captured only after the toggle has passed a
two-stage synchronizer.

Every crossing found must then match a line of ``flow/crossings.csv``. A
line gives the launching and capturing clocks, the method, the instance and
the register as regular expressions, the number of rows it must match at
least, and the row of the crossing table in the specification (Clock domain
crossings) by its Signals cell. The bounds are read from that table, which
gives the skew bound of a crossing's synchronizers and the data bound of its
held data or FIFO storage in ns. A synchronizer row takes the skew bound, held
data and FIFO storage take the data bound, and reset synchronizers have none.
A crossing that matches no line fails as ``not listed``, a line that finds
fewer rows than it names fails as ``not found``, a crossing arc that has no
delay in the SDF fails, and so does held data or storage whose table row has
no data bound. Without ``--list`` and ``--spec`` the script applies the bounds
of the methods above, which is how it checks the planted design below.

The report has one row per launching clock, capturing clock, method,
instance and register. The register column gives the RTL file and line of the
capturing flip-flop, because the netlist names flip-flops after a net that
they drive, which can belong to another instance. The instance column names
the RAM of a FIFO, the synchronizer of held data, or the synchronizer itself.

The release also runs the check on ``flow/crossings_plant.sv``, a small
design with a Gray-coded FIFO, held data, a synchronized level and a reset
synchronizer between two clocks, placed and routed out of context with the
two clocks at 100 MHz and 125 MHz. Its FIFO is the design's own
``mce_async_fifo`` with 16 words. That FIFO holds ``DEPTH`` words, and its
``wr_ready`` is low while it is full or while its write side is in reset. Built as it is, every crossing must pass.
Built with ``PLANT`` defined, it samples a register of one clock directly in
the other, and the check must fail on exactly that row.

Resets seen by clk_core logic
=============================

No timing check bounds a path through an asynchronous clear, and the
crossing check accepts every reset that enters a clock through a reset
synchronizer. A domain reset that reaches clk_core logic through the
asynchronous clear of a clk_core reset synchronizer can therefore change a handshake between clk_core edges, so that part of a
unit takes a record and the rest does not. The resets of clk_core logic are
checked on the elaborated design with

.. code-block:: sh

   make resets

which elaborates each variant with Yosys (``read_slang``, ``proc``,
``flatten``, ``memory_collect``, without synthesis) into
``build/resets_A/mce_top.json`` and runs ``flow/reset_check.py`` on it. The
report is ``build/resets_A/report.txt``. Both variants take about 30 s, and CI
runs the target as the check ``resets``.

The script works on clocked elements: flip-flops (the frontend's registers and
the ECP5 register primitives), and the write ports and synchronous read ports
of memories. It follows every input of an element back through combinational
cells to the elements, memory contents, pins and PLL outputs that drive it.
Bitwise and multiplexer cells are followed bit by bit, and arithmetic and
comparison cells count every input bit as reaching every output bit. A
reset synchronizer is a flip-flop of ``mce_reset_sync`` and a synchronizer one
of ``mce_sync``, recognized by the source file, as in the crossing check.

The core reset is made of the clk_core reset synchronizers of the clock unit
(``u_clocks``: the control, core, core status and activity divider resets),
the reset synchronizers that assert one of them (the SRAM reset, which resets
the core too), and every reset synchronizer whose asynchronous clear comes
from these alone (those of the SRAM controller and the MACs' clock monitors).
Two rules then apply to the clk_core elements.

.. list-table::
   :header-rows: 1

   * - Rule
     - A violation is reported as
   * - reset: the asynchronous clear or preset of a clk_core element comes
       from the core reset, or from a clk_core flip-flop whose own
       asynchronous clear comes from the core reset alone
     - ``reset``, the element, its pin and net, and each other source with
       its clock or the reason
   * - data: no data, enable or synchronous reset input of a clk_core
       element is reached through logic from a reset synchronizer of another
       clock, or from an element that breaks the first rule
     - ``data``, the element, its pin, the last named net on the way, the
       number of bits reached and the source

Synchronizers are exempt from the data rule, because they are the place where
another clock's reset may be sampled, and so are elements that break the first
rule, because they are cleared together with their sources. An element is
named after the register that it drives, with the file and line of the
register. A clk_core side of another domain's reset therefore passes when it
is a clk_core register that only the core reset clears and whose input takes
the domain's reset, through a synchronizer when that reset belongs to another
clock. Its reset is then asserted on a clk_core edge.

CI also runs the script on ``tests/cases/reset_plant/reset_plant.sv``
(``make resets-plant``), a transmit reset with its clk_core side, a ready
signal formed from it and a register that the handshake enables. Built as it
is, the clk_core side is such a register, and the check must pass. Built with
``PLANT`` defined, the clk_core side is a reset synchronizer cleared by the
transmit reset and a status register samples the transmit reset directly,
and the report must equal ``planted.expected``, two reset rows and two data
rows.

Placement picture
=================

``flow/pnr.sh`` runs ``flow/place_dump.py`` after placement (``--pre-route``),
which writes ``placement.csv``: the number of logic cells, block RAMs and
multipliers of each unit in each tile (lanes, ports, MACs, the SRAM
controller, the free list, the market data packer and the rest, by cell
name). ``flow/unit_map.py`` draws it as a PNG of 4 pixels a tile, each tile in
the colour of the unit with most cells there, and writes the colours and cell
counts to a text file beside it. The step fails when the file exceeds 300 KB
or the CSV has a line it cannot read. ``flow/placement_png.py`` still draws
the placement SVG with used sites dark, but at 80% of the device that picture
shows little more than an even fill.

Gate-level smoke test
=====================

``flow/gate_smoke/gate_smoke.py`` writes the synthesized netlist as Verilog
(module ``mce_top_gate``) and runs the testbench's ``smoke`` case on it. The
cells are simulated with Yosys's ECP5 library (``cells_sim_ecp5.v``), read
where Yosys installs it. The following cells have other models.

.. list-table::
   :header-rows: 1

   * - Cell
     - Model
   * - EHXPLLL, IDDRX1F, ODDRX1F, DELAYG
     - ``tb/sim``, as in the RTL testbench
   * - MULT18X18D
     - ``flow/gate_smoke/MULT18X18D.sv``, unregistered multiply only, any
       other setting stops the simulation
   * - DP16KD
     - ``flow/gate_smoke/GATE_DP16KD.sv``, because the library declares the
       cell without behaviour. Equal port widths, or a 36-bit write port with
       a 36 or 18-bit read port, as ``synth_ecp5`` maps them.
   * - TRELLIS_IO
     - ``flow/gate_smoke/GATE_TRELLIS_IO.sv``, because the library model
       compares its enable with z, which Verilator cannot simulate

The DP16KD and TRELLIS_IO cells are renamed in the written netlist
(``GATE_DP16KD``, ``GATE_TRELLIS_IO``) so that their models do not clash with
the library's declarations.

A generated ``mce_top`` wraps the netlist and carries the testbench's hooks
(see the testbench chapter, Hooks) under their usual hierarchical names. A
hook is connected to the netlist net of the same flattened name, as Yosys
gives it (``u_core.g_lane[0].u_lane.trace_admit_held``), when every bit of
that net has a driver or is constant. Synthesis can keep a name on a wire that
has lost its driver, so such a name is not used. The core and SRAM resets are
then taken from the flip-flop that follows the second stage of their reset
synchronizers in ``mce_clocks``. The lane traces carry the ``keep``
attribute, so the netlist keeps them.

The market data handshake (``md_valid``, ``md_ready``, ``md_data``) is
combinational and does not survive synthesis, but the check of link 4 needs
it. The wrapper therefore keeps a copy of each lane's market data FIFO
(``u_md``). An update is written from the lane's ``md_in`` net in every cycle
after which the FIFO's write pointer steps, and is taken, with ``md_ready``
set, in every cycle after which its read pointer steps. A step is read from
the flip-flop of bit 0 of the pointer, which is enabled and has an input that
differs from its output. An update that the netlist stores or sends wrongly
still fails the check of link 4.

Hooks that report only events the smoke case never causes are tied to zero
when the netlist has no driven net of their name. In the netlist of variant A
these are ``kill_valid``, ``kill_session``, ``killing`` and ``port_down`` of
the core, ``walk_done_valid`` and ``walk_done_session`` of every port,
``quarantine`` of both walkers, ``bump`` and ``free_count`` of the free list,
and ``rx_msg_valid``, ``req_valid`` and ``tx_rec_valid``, which only serve
``expect first-access``. A ``freelist jump`` cannot work on the netlist in any
case, because forcing a hook does not reach the netlist's registers. The lane
tables read as zero, which matches the empty book at the end of the smoke
case. Any other hook without a source stops the step before the build, and
``gate_A/hooks.txt`` gives the source of every hook. The testbench is built
through ``make tb-run`` with ``TB_RTL``, ``TB_DIR`` and ``TB_DEFINES`` given
on the command line.

Four-state run
==============

``flow/fourstate/fourstate.py`` runs ``flow/fourstate/tb_fourstate.sv`` in
Icarus with the RTL and the primitive models of ``tb/sim``, once per variant.
The board reset starts unknown and falls at 1 ps, before any clock edge, is
released after 1 us, and the receive clocks run with idle data. Once every
domain reset is released, the bench samples every nanosecond:

* every top-level output, which must be 0 or 1, except ``spi_miso`` while
  ``spi_cs_n`` is high and the ``mdio`` and ``sram_dq`` buses, which may
  also float but never be unknown;
* the handshakes at the core boundary (``rx_msg_valid``, ``rx_msg_ready``,
  ``tx_rec_valid``, ``tx_rec_ready``, ``md_rec_valid``, ``md_rec_ready``,
  ``sram_req_valid``, ``sram_req_ready``, ``sram_rsp_valid``, ``kill_valid``,
  ``reg_valid``, ``reg_ack``), which must be 0 or 1.

After 5 us of idle the bench reads ID over SPI and compares it with the
variant's value, then idles 2 us more. The run passes when no sample is
unknown and ID matches.

The same run is repeated on a copy of ``mce_clocks`` whose ``phy_rst_n``
register has lost its reset value, and that run must fail. Note that Icarus
takes the else branch of an ``if`` on an unknown condition, so an unknown
that only reaches a branch condition can be hidden. The reset therefore falls
from unknown before the first clock edge, so that no register is clocked
while its reset is unknown.

Line coverage
=============

The testbench is built a second time with Verilator's ``--coverage-line``
added to ``TB_DEFINES``, into ``build/release/coverage_A``. Every case of
``tests/cases`` for the variant except the full-load cases runs with its own
coverage file (``+verilator+coverage+file+``). ``verilator_coverage`` merges
them into an lcov file. The figure is the share of instrumented lines in
files under ``rtl/`` that ran at least once. Verilator instruments the lines
of procedural blocks and continuous assignments, so a file of instances only
adds no line. The step passes at 90% of RTL lines or more. Cases that fail
under coverage still count, and the detail lists them.

At commit b42682e the line coverage was 91.5% of 3,707 RTL lines in variant A
(30 cases) and 94.1% of 3,747 in variant B (34 cases), with
``python3 flow/release.py build/release --only coverage``.

Full-load rates
===============

The full-load cases are the files ``tests/cases/full_*.case``. They run with
``make tb-run`` and their own rate checks, and the step fails when a variant
has none. For variant A the step then runs ``make fullload``, the walkers'
full-load runs of the testbench (each with its paired run without the kill),
and fails when any of their figures misses its limit or a run does not end.

Summary
=======

``build/release/summary.md`` gives the steps with their results, and for each
variant the clocks against their targets on every seed, the hold violations,
the run times, the utilisation against the device on seed 1, the worst path
of each clock, the crossing table and the line coverage per file.

.. list-table:: Pass rules
   :header-rows: 1

   * - Step
     - Passes when
   * - synthesis
     - Yosys ends without error and writes the netlist
   * - place and route
     - every clock met with no hold violation on seed 1 and on one of seeds
       2 to 4
   * - clock crossings
     - every crossing of seed 1 passes its rule and bound
   * - crossing check on a planted fault
     - the clean design passes and the planted one fails on the planted row
       only
   * - placement picture
     - PNG written, at most 300 KB
   * - bitstream
     - ecppack packs the seed 1 configuration
   * - gate-level smoke
     - the smoke case passes on the netlist
   * - four-state run
     - no unknown after reset, and the planted register is caught
   * - line coverage
     - at least 90% of RTL lines
   * - full-load rates
     - every full-load case of the variant passes

``--only`` runs a subset of the steps (``synth``, ``pnr``, ``crossings``,
``fourstate``, ``gate``, ``coverage``, ``fullload``), ``--variants`` and
``--seeds`` narrow the runs, and ``--synth-json A=FILE`` starts from an
existing netlist. A summary made with any of these is not a release, and a
given netlist is marked as a failed synthesis step.
