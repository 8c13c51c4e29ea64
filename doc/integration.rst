Integration notes
=================

Faujasite-LIC is delivered as a hard block for the chip top: a GDS, a LEF
abstract, Liberty timing views for the slow, typical and fast corners, the
scan-inserted netlist with its group and chain definitions, SPEF and the
constraints of its three modes. ``make views`` builds them in
``build/faujasite/views`` from a clean checkout.

Placement at the top
--------------------

The block is a rectangle of 1.4:1. Its pins are on Metal3 (west and east
edges) and Metal4 (south edge), and no signal pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour at the top
   * - West
     - ``pix_*``
     - detector front end
   * - East
     - ``out_*``
     - mass-memory controller, across the die beside its pads
   * - South
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,
       ``test_mode``, ``scan_*``, ``bist_*``
     - register bus, clock and reset generation, test controller

Signals use Metal1 to Metal5 inside the block. The block's own grid uses
Metal5 over the macros and TopMetal1 across the core. TopMetal2 is left empty
for the chip's mesh.

Supply
------

The block's outline is 3,266 x 2,332.855 um (the LEF abstract in the
hand-off views). Each rail has six taps, three on the north edge and three on
the south edge, at about W/6, W/2 and 5W/6 (VDD pins centred at x = 531.345,
1,620.0 and 2,708.655 um, VSS at 557.345, 1,646.0 and 2,734.655 um). A tap is a TopMetal1 pin on a bar that ties its
rail's straps together. Connect each tap from the chip's TopMetal2 mesh with
a via array, and keep 5 um between TopMetal2 lines that are wider than 5 um
and run side by side for more than 50 um. The block's static IR drop is
signed off at 1.6 % of the supply with the taps as ideal sources (run
signoff-4: 0.74 % on VDD and 0.79 % on VSS at 265.6 mW in func; run shift-ir:
0.25 % and 0.21 % at 72.5 mW in shift); the drop of
the chip's mesh down to the taps comes on top, so the chip must share out the
2 % budget between the two levels.

Clocks and resets
-----------------

``clk`` (129.024 MHz) and ``reg_clk`` (25 MHz) are asynchronous. Both reset
pins are asserted asynchronously and released inside the block through
two-flop synchronizers, so the chip needs no reset synchronizer of its own.
The minimum lengths are in :doc:`specification` ("Clocks, modes and resets").

Port budgets
------------

The block's constraints assume these budgets outside it, counted from the mean
clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``pix_*``
     - 3.1 ns input delay on ``clk``
   * - ``out_data``, ``out_valid``
     - 5.04 ns output delay on ``clk``
   * - ``out_ready``
     - 5.04 ns input delay on ``clk``
   * - ``reg_*``
     - 20 ns on ``reg_clk``
   * - every other port
     - half the period of its clock

Test
----

In test mode (``test_mode`` high) the block is clocked by ``clk`` alone. With
``scan_en`` high it shifts its 16 chains, four per group, and group ``g`` is
pulsed in core cycle ``g`` of every four, so no more than a quarter of the
flops switch on one edge. ``scan_en`` is sampled at the end of each
four-cycle period. After it falls, every group stays still for one period and
then captures in core cycle 0 of the next. The chains are listed in the
flow's chain report, chain ``4g + i`` from ``scan_in[4g + i]`` to
``scan_out[4g + i]``. Hold both reset pins high through shift and capture.

Memory BIST is started by a register write (see :doc:`interface`), and its
result is on ``bist_done`` and ``bist_fail`` as well as in the registers.
