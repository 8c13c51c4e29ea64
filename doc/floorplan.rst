Floorplan and power grid
========================

Faujasite-LIC is placed flat in a rectangle of 1.4:1. The ten SRAM macros
stand in four rows, two for each lane, and the rows are placed back to back in
pairs, each pair forming a wall. Each row faces the logic that uses its
macros. The scripts ``flow/floorplan.tcl``, ``flow/scan_swap.tcl``,
``flow/spares.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl`` build the layout, and every size that
they use is set in ``flow/settings.tcl``.

Running the flow
----------------

You build the layout up to placement with ``make flow-place``. Each stage
saves a database in its own folder under ``build/faujasite/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Folder
     - Result
   * - ``synth``
     - ``1_synth``
     - netlist ``faujasite.v``, cell counts in ``cell_summary.rpt``
   * - ``floorplan``
     - ``2_floorplan``
     - die, rows, macros and pins, then scan flops swapped in and spare
       cells inserted
   * - ``pdn``
     - ``3_pdn``
     - power grid and supply taps
   * - ``place``
     - ``4_place``
     - placed database and DEF, scan chains, ``timing.rpt``

A stage runs again only when the content of its inputs changes, so a new
checkout or a touched file rebuilds nothing. Each stage writes a hash of its
inputs to ``inputs.sha`` and compares it with the last one. ``make
flow-picture`` draws ``doc/images/placed.png`` from the placed DEF.

``scripts/check_floorplan.tcl`` holds a DEF to the floorplan and scan rules
below. It exits with 1 on a violation and with 2 when its input is missing.
``make flow-ci`` builds the layout through detailed routing and runs it on the
routed DEF, where it follows the scan chains through the delay cells of hold
repair as well as through buffers.

Outline
-------

The outline is fixed from the placed area of the clock-gated netlist with its
spare cells. The present RTL synthesizes to 3,744,600 um2 of cells and macros,
and the placed area of the previous netlist was 1.201 times its synthesized
area, which gives an estimate of 4.505 mm2 of standard cells, spares and
macros with scan, before the clock tree. A die of width W at 1.4:1 with the
core margins below gives (W - 20)(W / 1.4 - 64) = 4.505 / 0.619 mm2, where
0.619 in place of 0.62 allows for the rows that the core loses to snapping,
so W = 3,246 um and the die is 3,246 x 2,318.57 um (7.526 mm2). The core is
3,226 x 2,248.83 um (7.255 mm2) after snapping, and placement measures
62.14 % with the spares (run route-19). Release 2.1 (3,170 x 2,264.285 um),
release 2.0 (3,158 x 2,255.715 um) and release 1.1 (3,266 x 2,332.855 um)
were sized in the same way for their netlists.

Utilization is the area of every cell and macro of the placed DEF over the
core area. It is counted after placement and before the clock tree, so it
includes the spare cells, the port buffers and the repair of placement. The
kit has no tap cells, and fill is added only at routing.
``scripts/check_floorplan.tcl`` takes the figure from the placed DEF that you
give it in ``FLOW_PLACED_DEF``, also when it checks the routed DEF, because
the clock tree and the repairs after it add about 1.7 points (release 2.0).
The check fails when the figure lies outside 61.5 to 62.5 %, the half point
on either side that a target given in whole per cent stands for, and exits
with 2 when it cannot measure the figure (a placed DEF without cells, or with
a cell that no LEF defines). The sizing above lands inside that band
(62.14 % in run route-19). Half a point of the core is 36,300 um2,
about 0.8 % of the placed area, so a netlist can move that far from the area
that the outline was sized for before the outline must be sized again.
``make utilization-bad`` shows the check failing on a placed DEF with every
tenth standard cell copied and on one with every tenth removed.

The core stands 32 um inside the die on the north and south edges, which
leaves room for the supply tap bars, and 10 um on the east and west edges.

Macro rows
----------

The macros stand in four rows, A to D from north to south, in two walls.
Rows A and C face north (MX) and rows B and D face south (R0), so in each wall
two rows stand back to back with a 4 um gap between their back edges. A wall
is two table macros deep (2 x 219.77 um). Within a row the pin edges line up,
so a shorter line buffer leaves a notch on its back side, and the macros
stand 10 um apart.

.. list-table:: Rows at two lanes
   :header-rows: 1

   * - Row
     - Lane
     - Macros from west to east
     - Faces
   * - A
     - 0
     - activity table, sign table, FIFO
     - north strip (lane 0 back end)
   * - B
     - 0
     - line buffers 0 and 1
     - middle band (lane 0 front end)
   * - C
     - 1
     - line buffers 0 and 1
     - middle band (lane 1 front end)
   * - D
     - 1
     - activity table, sign table, FIFO
     - south strip (lane 1 back end)

At two lanes a lane's two line buffers and three two-port macros would need
3,665 um in one row, so each lane takes two rows. The line buffers face the
distributor and the predictors in the middle band, and the tables and FIFO
face the mixer and coder of their lane in the outer strip. A wall is centred
on its longer row (2,076.5 um), and both rows start at its west end, which
leaves a channel of 531 um at each end of each wall. The shorter line buffer
rows leave room at the east end of the middle band for logic. At four lanes
each row holds one lane (line buffer, activity table, sign table, FIFO), and
``flow/settings.tcl`` keeps both arrangements.

.. list-table:: Bands from north to south at two lanes
   :header-rows: 1

   * - Band
     - Height (um)
     - Content
   * - North strip
     - 480
     - lane 0 back end
   * - Wall 1
     - 443.5
     - rows A and B
   * - Middle band
     - 347
     - both front ends, with the distributor at the west end and the merger
       at the east end. At 300 um its east end overflowed in global routing
       (:doc:`../runs/outline`).
   * - Wall 2
     - 443.5
     - rows C and D
   * - South strip
     - 477.7
     - lane 1 back end, register block, BIST controller, clock and reset
       control

The strips are sized from the cell area of each unit in the trial placement.
A lane's back end (FIFO, mixer, bitplane model, coder and table logic) holds
738,000 um2, about three quarters of the lane, and the outer strips share the
height that the walls and the middle band leave in that proportion.

Keep-outs
---------

Each macro row, with 10 um on its pin side and 20 um at its ends, is a hard
placement blockage that reaches back to the middle of its wall, and the rows
under it are cut. That keeps cells out of the line buffer notch and the
narrow gaps between macros. The channels at the wall ends are open to
placement. They are the only rows between a lane's front end in the middle
band and its back end in the outer strip, so cells placed there shorten the
paths that cross the walls. In release 1.1 they carried a 50 % placement
limit and held no cells.

Pins
----

Signal pins are placed by name on Metal3 (east and west) and Metal4 (south).
No signal pin is on the north edge. The placer chooses each pin's place within
its region, and :doc:`integration` lists where every pin ended up.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``pix_*``
     - west
     - middle band
   * - ``out_*``
     - east
     - middle band
   * - ``reg_*`` but ``reg_clk``, ``reg_rst_n``
     - south
     - from 15 % of the width to 60 um west of the centre
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``test_mode``
     - south
     - within 40 um of the centre
   * - ``scan_*``, ``bist_*``
     - south
     - from 60 um east of the centre to 85 % of the width

Port buffers and output registers
---------------------------------

After timing-driven placement every input and output port gets a
``sg13g2_buf_1`` of its own, as the electrical sign-off check requires. The
clock pin ``clk`` gets none there, because its net becomes the root of the
clock tree, whose first buffers stand at the pin. Later repairs keep the port
buffers, and the clock tree stage leaves the one at ``rst_n`` in place when it
rebuilds the reset tree.

The coded output registers (``out_data``, ``out_valid`` and the skid buffer
registers that ``out_ready`` enables) are fenced into a strip 40 um deep along
the east edge of the core, spanning the ``out_*`` pins with 10 um to spare at
each end, and at least as tall as holds the fenced registers at half density
(the pin placer put the pins of run route-16 within 40 um, and the 34
registers did not fit a strip that short). The output delay of 5.04 ns leaves them about 2.5 ns from the clock
to the pin, and ``out_ready`` as long to reach their enables, so they must sit
beside the pins. The fence is found by query from the ports, so it follows the
merger's RTL.

Power grid
----------

The grid has Metal1 followpins (0.44 um), TopMetal1 straps of 10 um across
the whole core at a pitch of 60 um for each rail, and a Metal5 grid over each
macro. The macro grid runs 4 um Metal5 straps at a 12 um pitch across the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and the
TopMetal1 straps pass over it. Nothing is drawn on TopMetal2.

Metal5 carries no straps over the rows. Metal5 straps there lie on the via
stacks that join the followpins to TopMetal1, and the grid generator then
could not join the rails. The lateral spread that such straps would give is
not needed at this current density, as the derivation below shows.

Each rail has six taps, the block's only supply pins, three on the north edge
and three on the south edge. A tap is a 20 um TopMetal1 pin at the end of a
bar 500 um long and 24 um wide in the margin between core and die. The VDD bar
ends 3 um west of W/6, W/2 and 5W/6 and the VSS bar starts 3 um east of them.
Every bar and pin coordinate is rounded to the 5 nm manufacturing grid,
because W/6 is not on it and the router flags an off-grid bar end.
The straps of a bar's own rail are lengthened to reach it, while those of
the other rail end at the core edge, 8 um away. A bar joins 8 straps.

Derivation
~~~~~~~~~~

Static drop is linear in current, so the limit of 2 % at 1.25 times the power
is 1.6 % at the power itself, which is 19.2 mV at 1.2 V. The plan estimates
190 mW, or 160 mA on each rail.

.. list-table:: Drop on one rail at 160 mA
   :header-rows: 1

   * - Part
     - Model
     - Drop (mV)
   * - Tap bar
     - 26.7 mA from one end, drawn evenly over 500 um of 24 um TopMetal1
       (0.021 ohm/sq): I R / 2 with R = 0.44 ohm
     - 5.8
   * - Fed straps
     - 160 mA over the 24 straps that the bars reach, fed from both ends, drawn
       evenly over 2,219 um of 10 um TopMetal1: I R / 8 with R = 4.7 ohm
     - 3.9
   * - Spread to unfed straps
     - 2.27e-8 A/um2 over the 567 um between the bars of a rail, carried on
       the followpins (0.44 um every 7.56 um, 2.3 ohm/sq): j Rs w\ :sup:`2` / 8
     - 2.1
   * - Via stacks and followpins
     - 60 um between straps, under 10 uA a row segment
     - under 0.5
   * - Sum
     -
     - 12.3 (1.03 %)

The sum leaves a third of the budget for the error of the estimate. The drop
that sign-off measured at the tap pins is given in :doc:`integration`, "IR
drop budget". TopMetal1
covers 33 % of the area, above its minimum density of 25 %, and no strap or
bar reaches the 30 um at which slits are needed. The bar carries 1.1 mA per um
of width at the tap, against 15 mA per um allowed.

Scan
----

After the floorplan every functional register is swapped for
``sg13g2_sdfrbp_1``, its SE pin on the registered scan enable of
``u_clock_control`` after its AND with ``test_mode``. The same step connects
the test enable (SCE) of every clock gate that synthesis inferred to that net,
as the BIST collar gates have it in the RTL, so that every gate is open in
shift and follows its enable in capture. The registers of ``u_clock_control`` stay out of the
chains and are listed in ``2_floorplan/scan_exclusions.rpt``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - phase counter, group gate enables
     - they clock the groups during shift
   * - scan enable register
     - its value must hold through the shift period
   * - reset synchronizers
     - bypassed in the test modes

After a first global placement the chains are stitched by location. A
register belongs to the group of the group gate that its clock comes from,
and the register port's gate counts as group 3. The registers behind one
clock gate form one unit at their mean location and stay together in the
chain, so a shift hop crosses between a gated and a free branch only at the
ends of a unit. Each group is cut into four vertical slabs of equal register
count, and each slab is walked in 20 um bands from south to north, turning at
every band. Chain ``4g+i`` runs from
``scan_in[4g+i]`` to ``scan_out[4g+i]``. The first stage of a synchronizer is
always followed by its own second stage, so no chain ends on a first stage.
No chain starts on a register-port flop. In func the path from a scan input
into such a flop crosses into ``reg_clk`` and is bounded to one core period
without clock latency, which after the input budget leaves it about 0.3 ns,
less than the buffers that hold repair adds to give it its margin in shift
mode. A slab that would
start there starts at its other unit nearest the chain's scan input instead.
The group counts must lie within 5 % of each other.

Spare cells
-----------

The block carries spare cells in its base layers, so that a later fix of a
few gates and flops can be made in the metal and via layers alone. They stand
in clusters of 18 cells (293.9 um2 by the LEF) in three rows of 54 sites.

.. list-table:: One cluster
   :header-rows: 1

   * - Row
     - Cells
   * - 1
     - ``sdfrbp_1``, ``tielo``, 2 ``nand2_1``, ``inv_2``
   * - 2
     - ``sdfrbp_1``, ``tiehi``, 2 ``nor2_1``, ``inv_2``
   * - 3
     - ``mux2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``,
       ``a21oi_1``, ``o21ai_1``, ``buf_4``

The mix is that of the architecture's plan. The lanes' control logic is
mapped mostly to two-input NAND and NOR gates, AOI and OAI gates and
inverters (in the synthesized netlist 4,984 ``nand2_1``, 5,516 ``nor2_1``,
4,198 ``a21oi_1`` and 8,125 ``inv_1``), which a fix of a few gates rebuilds
from the same kinds. The mux serves a changed select, the XOR and XNOR a
changed compare or parity bit, the ``buf_4`` a new long net, and the two
flops a new state bit.

The clusters lie on a grid over the rows that can take cells, which are the
rows outside blockages, macro keep-outs and the output register fence
(5.496 mm2 in run route-19). A square grid of pitch P leaves no point farther than
P / sqrt(2) from a grid site, so the pitch must stay under 184 um to keep
every register within 130 um of a cluster. That asks for 163 clusters at
183.6 um. The grid is laid band by band, where a band is a run of rows with
the same free spans: each band gets round(height / P) lines and each free span
on a line round(length / P) clusters, spaced evenly. That places 173
clusters (3,114 cells, 50,850 um2, 1.8 % of the placed cell area) in the
strips, the middle band, the wall-end channels and the open rows beside the
line-buffer rows. A cluster that does not fit wholly on free rows stops the
stage.

``flow/spares.tcl`` inserts the clusters after the scan swap and before the
power grid and placement. Each cell is FIXED, named
``spare_NNN_CELL_K``, and marked dont_touch, as are its two tie nets, so no
repair, resizing or buffer removal touches it. Every input of a gate takes
one of its cluster's tie cells, and the outputs stay open. The low tie drives
the flops' D pins and the NOR, OR, XOR, AOI, inverter and buffer inputs, and
the high tie the NAND, AND, XNOR, OAI and mux inputs, so neither drives more
than 16 pins. ``2_floorplan/spares.rpt`` lists every spare with its place
and ties.

The spare flops are scan flops. Their RESET_B is on the core reset and SE on
the registered scan enable from insertion. After the timing-driven placement
``flow/spare_stitch.tcl`` gives each one the group that clocks most of the
registers within 130 um of it, connects its clock to that group gate's
output, which is the group's free branch, and stitches it into that group's
chain behind the nearest register of the group. An ECO can then take a spare
flop with no change to the clock tree or the chains. The chain report is
written again with the spares counted, and the group counts must still lie
within 5 % of each other.

``scripts/check_floorplan.tcl`` fails on a spare that is not FIXED on a row
or that overlaps a blockage, a macro keep-out or a fence, and ``make
floorplan-bad`` shows it failing on a spare moved onto a macro.
``scripts/check_spares`` (``make spares``) holds the final DEF to the
inserted list and fails on a spare that is missing, moved, turned, resized,
not FIXED, or off its tie, or a spare flop whose clock reaches no group gate.
``make spares-bad`` shows it failing on a moved, a resized, an untied and a
removed spare. The same script writes the spare list of the hand-off views
(:doc:`integration`).

Figures
-------

.. list-table:: Placements at full size
   :header-rows: 1

   * - Figure
     - place-1
     - place-3
     - place-6
     - route-7
   * - Lanes
     - 4
     - 4
     - 2
     - 2
   * - Die (um)
     - 3,390 x 2,474
     - 3,840 x 2,743
     - 3,200 x 2,286
     - 3,266 x 2,333
   * - Cells after synthesis
     - 196,515
     - 188,557
     - 133,298
     - 139,465
   * - Cells without buffers
     - 150,358
     - 143,703
     - 99,801
     - 104,355
   * - Registers
     - 33,529
     - 34,117
     - 26,287
     - 27,951
   * - Utilization after placement
     - 78.3 %
     - 62.1 % (place-2)
     - 63.3 %
     - 62.1 %
   * - Scan group counts
     - 8,201, 8,311, 8,573, 8,431
     - 8,348, 8,458, 8,720, 8,578
     - 7,060, 6,045, 7,322, 6,275
     - 7,094, 7,034, 6,985, 6,825
   * - Group spread
     - 4.5 %
     - 4.5 %
     - 21.1 %
     - 3.9 %
   * - WNS, TNS at placement (ns)
     - -0.47, -7.0
     - -1.04, -1,631
     - -1.27, -1,572
     - 0.059, 0 (maximum RC)
   * - Worst path on clk (ns)
     - -0.47, FIFO read data
     - -0.89, mixer dot product
     - -0.59, predictor
     - 0.059, SRAM read data

Run place-1 used the plan's outline and constraints that did not yet time the
reset pins. Run place-2 had the netlist and outline of place-3 but no fanout
limit, so the repair chained 45 buffers on the reset net (WNS -3.22 ns). Runs
place-3 and place-6 time ``rst_n`` through the test-mode bypass, and their
worst paths are that reset's recovery checks. Timing is at the slow corner
with the flow constraints, 5 % derates and 0.23 ns of setup uncertainty, on
ideal clocks. Route-7 estimates the wires at maximum RC (``flow/rc.tcl``).
Each run took under three minutes from RTL to placement on eight threads, of
which placement took 70 to 100 s and synthesis about 20 s.
