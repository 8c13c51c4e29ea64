Second routed layout
====================

Run route-2 took the two-lane netlist of the path-splitting RTL in progress
(28,095 registers, 140,489 cells after synthesis) through placement, the clock
tree and routing on eight threads. It fixed the port buffers and the tap bar
grid of route-1 and routed with no router marker and no antenna fault, but
setup at the slow corner is still missed after routing.

Port buffers
------------

The first electrical sign-off found 65 ports that meet logic directly
(``out_data``, ``out_valid``, ``reg_rdata`` and more). Placement now puts a
buffer on every input and output port after timing-driven placement, and the
clock tree stage keeps the buffer at ``rst_n`` when it rebuilds the reset
tree. On the placed design, 141 of the 142 signal ports had no buffer before
and only ``clk`` is left without one, because its net becomes the clock root.

.. code-block:: text

   [INFO RSZ-0027] Inserted 71 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 84 sg13g2_buf_1 output buffers.

Tap bar grid
------------

The tap positions are fractions of the die width (W/6 = 533.33 um), and the
bar ends fell off the 5 nm grid. The power grid script now rounds every bar
and pin coordinate to the grid. All 381,348 coordinates of the supply wires
and pins in the placed DEF are multiples of 5 nm, and the router reports no
marker.

Output registers
----------------

The 34 registers that drive ``out_data`` and ``out_valid`` or take
``out_ready`` are fenced into a strip 40 um deep along the east pins. No
output port path is among the failing paths after routing.

Congestion
----------

Route-1 reported 5 % of the die over capacity, up to 144 % at (2736, 1123) um,
at the east end of the middle band. Two floorplan changes were judged at
global route on the same netlist and then dropped. Moving the line buffer
rows to the east end of their walls left the open corners at the west end, and
the back ends of both lanes then crowded the middle band. Holding the east end
of the middle band and the open corners beside the shorter rows to 50 %
density pushed the lane logic into the channels, and global routing
overflowed.

.. list-table:: Global route after the clock tree, before repair
   :header-rows: 1

   * - Floorplan
     - Over capacity
     - Setup WNS, TNS at slow (ns)
   * - as route-1, with the changes above (route-2)
     - none reported
     - -3.06, -140
   * - line buffer rows at the east end
     - 7 %, up to 146 % at (2621, 1123) um
     - -9.48, -3,973
   * - east end of the middle band at 50 % density
     - 28 %, up to 398 % at (2592, 1699) um, overflow
     - not timed (-1.45 after the tree)

No congestion picture was saved, because OpenROAD drew its congestion map
empty after a global route of its own. In route-2 the placer still puts part of the lane 1 mixer and coder in
the middle band, and the lane 1 coder spreads across both walls, so its nets
detour round the wall ends.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup WNS, TNS at slow after the tree (ns)
     - 0.022, 0
     - 0.026, 0
   * - Setup WNS at slow, global route before repair (ns)
     - -1.29
     - -3.06
   * - Setup WNS, TNS at slow after repair rounds (ns)
     - -0.88, -22.9
     - -1.96, -15.8
   * - Setup WNS, TNS at slow, routed and extracted (ns)
     - -1.76, -88.4
     - -1.96, -58.0
   * - Hold at fast, routed (ns)
     - 0.092
     - 0.073
   * - Most crowded area in repair
     - 5 %, up to 144 %
     - 5 %, up to 137 % at (1930, 1656) um
   * - Router markers
     - 32
     - 0
   * - Antenna faults after routing
     - 0
     - 0
   * - Signal wire length (m)
     - 13.5
     - 13.4
   * - Run time of the routing stage (s)
     - 417
     - 160

The first repair round reached -0.91 ns, and the second made it -1.96 ns, so
the loop stopped on a worse layout than its best round. The worst routed path
runs from ``u_output_merger.read_stream`` to the free-space counters of the
lane 0 FIFO (``region_free_q``, ``free_bytes_q``), about 25 cells deep, from
the east end of the middle band to the north strip. The reset paths through
the test bypass meet their bound by 0.07 ns.

Not run
-------

On the routed DEF the floorplan check traced all 16 chains through the hold
delay cells (route-1's DEF broke 14 of them there before the check learnt
them), but failed on the scan groups of this netlist: 7,166, 7,034, 7,151 and
6,731 registers, a spread of 6.5 % against 5 %. The equivalence check was not
tried, because the RTL changed after this synthesis and the check requires
the synthesis to give the flow's netlist again. Sign-off, DRC, LVS and IR drop
were not run on this layout.
