Clock-pin slew, ECO hold buffers and the repair rounds
======================================================

These runs moved the clock-pin slew fix of route-7 from the ECO into the
clock tree, found why the ECO of route-7 added about 1,100 hold buffers, and
made the repair at global routing keep its best round. Run cts-1 replayed
the ECO of route-7 on its routed database. Run cts-2 took the flow from
synthesis through the ECO with the changed scripts. It started from
synthesis because ``constraints/flow.sdc`` had gained the register-port
delay bounds in the meantime (139,465 cells, placement setup +0.015 ns).

Clock-pin slew at the clock tree
--------------------------------

In route-7 the register ``u_lane[1].u_unit.u_fifo.read_data[23]`` hung on
``clkbuf_leaf_430`` from the clock tree stage on, 261 um north of it across
the lane 1 FIFO macro. The placement estimate ran the leaf wire straight over
the macro and read 0.107 ns at most, and only the routed wire went round the
macro. In all, 123 registers sat more than 100 um from their leaf buffer.

The tree builder now gets a leaf cluster span of 60 um
(``cts_cluster_diameter``) and aims under ``clock_pin_slew_limit`` at the
register pins. ``clock_pin_slew_limit`` now stands under the clock tree
settings, and the stage fails when a register clock pin reads more at slow.
``clock.rpt`` gives the worst slew at the register clock pins and at every
clock-tree pin (buffers, gates, muxes, register and macro pins) at each
corner. The flow times one SDC (``flow.sdc``) for every mode and loads the
slow and fast corners only, so typical is not reported. With the limit set to
0.09 ns on the cts-2 tree the check stops the stage:

.. code-block:: text

   a register clock pin reads 0.102 ns of slew at slow, over 0.09 ns

.. code-block:: text

   mode      corner  register_pin_slew  register_pin                                tree_pin_slew  tree_pin
   flow.sdc  slow    0.101              u_pixel_distributor.frame_seen_q$_DFF_PP0_/CLK  0.498      macro_clock_row45792/A
   flow.sdc  fast    0.046              u_pixel_distributor.frame_seen_q$_DFF_PP0_/CLK  0.398      macro_clock_row45792/A

.. list-table:: Clock tree stage, route-7 and cts-2 (placement estimates, maximum RC)
   :header-rows: 1

   * - Figure
     - route-7
     - cts-2
   * - Tree buffers (leaf buffers)
     - 4,340 (3,545)
     - 4,999 (4,002)
   * - Tree levels
     - 13
     - 14
   * - Latency and skew of the tree builder
     - 2,092 to 2,223 ps, 131 ps
     - 2,302 to 2,449 ps, 147 ps
   * - Register arrivals at slow, macro lead
     - 2.511 to 2.647 ns, 1.567 ns
     - 2.478 to 2.660 ns, 1.540 ns
   * - Clock power at slow
     - 28.7 mW
     - 30.5 mW
   * - Worst register clock-pin slew, slow and fast
     - 0.107, 0.048 ns
     - 0.101, 0.046 ns
   * - Worst clock-tree pin slew, slow and fast
     - 0.503, 0.402 ns
     - 0.498, 0.398 ns
   * - Registers over 100 um from their leaf
     - 123
     - 11
   * - ``read_data[23]`` to its leaf
     - 283 um
     - 47 um
   * - ECO clock-pin buffers
     - 1
     - 0

The worst clock-tree pin is the input of a macro row buffer at the end of the
macro branch's long run, in both trees.

ECO hold buffers
----------------

After its one clock-pin buffer the ECO of route-7 called a plain hold repair,
which added 1,106 buffers and resized 47 cells. Only 16 ends were under the
0.1 ns hold margin (``hold_margin``), all at the fast corner: the re-clocked
register's scan input at 0.037 ns, and 15 that the routed repair had left at
0.084 to 0.1 ns (12 register-port scan inputs, two SRAM collar scan inputs
and one pixel input register). The repair went on to pad ends that met the
margin narrowly, as it does unless told to repair misses only.

.. code-block:: text

   [INFO RSZ-0046] Found 16 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.037 |   0.000 | u_lane\[1\].u_unit.u_fifo.read_data\[23\]$_DFF_PP0_/SCD
           8 |       6 |     214 |            0 |    +0.0% |   0.108 |   0.000 | u_lane\[0\].u_unit.u_predictor.window_q\[4\]\[28\]$_DFFE_PP0P_/SCD
       final |      47 |    1106 |            0 |    +0.2% |   0.108 |   0.000 | u_lane\[0\].u_unit.u_predictor.window_q\[4\]\[28\]$_DFFE_PP0P_/SCD

The buffers went to 899 ends (723 scan inputs, 169 data inputs, 7 logic
inputs). Every one is on ``clk``: 761 below the four group gates (137, 264,
180 and 180 for groups 0 to 3), 97 below the register-port gate, 34 below
the SRAM collar capture gates. Before the repair they read 0.084 to
0.175 ns at fast and at least 0.217 ns at slow. Sign-off of route-7
(signoff-4) met hold in every mode and corner (+0.095 ns worst, at fast), so
it saw no miss there. The flow SDC has no generated clock (the group clocks
are ``clk`` propagated through the gates), so the mixed latency of a
generated clock across corners plays no part.

The clock-pin step now repairs only the ends under the margin. On the same
database (cts-1) that gave 15 buffers in place of 1,106. In cts-2 the step
found no pin and did not run.

.. list-table:: Hold repair behind the clock-pin buffer of route-7 (run cts-1)
   :header-rows: 1

   * - Repair
     - Hold buffers
     - Cell area
     - Hold at fast, slow
     - Power at slow
   * - none
     - 0
     - 3,164,049 um2
     - 0.037, 0.208 ns
     - 245 mW
   * - plain (route-7)
     - 1,106
     - 3,172,096 um2 (+0.25 %)
     - 0.108, 0.328 ns
     - 245 mW (combinational 78.7 to 78.9 mW)
   * - misses only
     - 15
     - 3,164,176 um2
     - 0.101, 0.216 ns
     - 245 mW

Repair rounds at global routing
-------------------------------

Each round now runs as a trial that the router can take back, wires and
parasitics included. A round that leaves the worst or the total setup slack
at slow worse than the best so far is undone and ends the loop, and each
round is logged in ``6_route/repair_rounds.rpt``. In cts-2 both rounds
gained and were kept.

.. code-block:: text

   round  setup_wns  setup_tns  hold_wns_fast  cells   result
   0      -2.645     -65.537    0.048          162122  global route
   1      -0.493     -3.911     0.101          166811  kept
   2      0.036      0.000      0.101          166873  kept

On the cts-2 tree a round that raised the cell count from 162,122 to 218,742
was taken back to 162,122 cells, -2.645 ns and -65.537 ns.

Run cts-2
---------

.. list-table:: Run cts-2 on eight threads, extracted per corner
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Hold at fast (ns)
     - Run time (s)
   * - Clock tree and repair
     - 0.133
     - 0.100
     - 160
   * - Detailed route
     - 0.078
     - 0.084
     - 396
   * - ECO
     - 0.078
     - 0.084
     - 78

The router and the ECO's check of the filled layout found no violation. The
ECO added 11 hold buffers in its routed repair rounds (route-7: 13, and 1,106
behind the clock-pin buffer), 24 cells and 323 um2 in all, and power at slow
stayed at 247.1 mW. The worst setup path is the new bound from
``scan_in[12]`` into ``u_register_port.u_acknowledge_sync``; ``clk`` paths
have 0.15 ns. Route ran on a shared machine.

Not checked
-----------

Sign-off was not run on cts-2. Hold at fast reads 0.084 ns after the ECO,
under the margin, because the routed repair judges hold on maximum RC. In
route-7 the padding had lifted it to 0.109 ns, and sign-off read 0.014 ns
less than the flow. The typical corner is not loaded in the flow, so the
150 ps clock-pin limit of sign-off is covered only through 0.14 ns at slow.
The 0.5 ns slew at the macro row buffer input was left as it is. The undo
path of the repair loop ran only in a test session, not in a flow run.

Route-8, built by ``make`` with the same scripts, gave the layout of cts-2,
and its whole sign-off (signoff-5, :doc:`closure`) read a worst register
clock-pin slew of 73.7 ps at typical and hold +0.068 ns at fast.
