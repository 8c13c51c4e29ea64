First routed layout
===================

Run route-1 took the two-lane netlist from placement through the clock tree,
routing and the hand-off views in about ten minutes on eight threads. It
routed without overflow and with no antenna fault, but missed setup at the
slow corner.

.. code-block:: text

   Macro clock lead at slow 0.959 ns before delay, aim 1.350 ns
   Delayed the register tree by 4 buffers, lead 1.454 ns
   Repair round 1: setup -1.068 ns at slow
   Repair round 2: setup -0.734 ns at slow
   Repair round 3: setup -0.876 ns at slow
   Routed at slow: setup -1.755 ns (TNS -88.386), hold 0.222 ns (TNS 0.000)
   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 144% near (2736.0, 1123.2) um.

The first clock tree put the SRAM clock pins on the register tree, which
balanced them with the registers (lead -0.07 ns against 1.2 ns needed). The
macro pins now hang on a short branch of their own, and buffers at the clock
pin delay the register tree until the lead reaches 1.35 ns on estimated
wires.

After the tree the reset pin's budget counts from the mean register clock,
and the reset chain that setup repair had built at placement (about 40
buffers) missed by 2.2 ns. The clock tree stage now rebuilds the reset and
scan enable nets as buffer trees.

Estimates from the flow's wire values read 0.7 ns better than extraction, so
every stage after placement now estimates from the extraction rules. With no
capacity reduction, global routing ended without overflow. Any reduction from
0.05 up left overflow, and the heavier ones cost up to 3 ns of setup through
detours. Repair on global routes runs in rounds because each reroute moves
the detours, but the routed slack still follows the crowded areas, which
have to be relieved at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Setup WNS at slow (ns)
     - -0.231
     - 0.022
     - -0.876
     - -1.755
   * - Setup TNS at slow (ns)
     - -0.405
     - 0
     - -22.9
     - -88.4
   * - Hold at fast (ns)
     - not timed
     - 0.100
     - 0.100
     - 0.092

The router left 32 markers, all off-grid ends of the supply tap bars. Not
checked in this run: DRC, LVS, IR drop and the equivalence of the routed
netlist.
