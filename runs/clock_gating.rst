Clock gating, outline and release 2.0
=====================================

Release 1.1 had full scan but no functional clock gates: every register with
a load enable held its value through a mux, and flops and the clock tree drew
three quarters of the 269.1 mW of func power (run signoff-8). These runs put
the gating into synthesis, sized the outline again from the gated netlist,
rebuilt the clock tree for gated branches and moved every layout stage to
the cell Liberty that sign-off reads. The RTL is unchanged.

Gating in synthesis
-------------------

Synthesis (``tools/synth.tcl``) turns every load enable of four bits or more
into an ``sg13g2_slgcp_1`` gate for at most eight registers. Below four bits
the gate (30.8 um2) costs more area than the muxes it replaces. Eight is the
fanout limit of the cell library and the size of the tree's leaf clusters, so
a gate can drive a cluster without a tree behind it. The first run inferred
no gate at all (``no enable can be taken``). The layout constraints bound
both reset pins by a ``set_max_delay`` exception and cut ``test_mode`` by a
false path, and synthesis keeps the mux of any enable whose registers clear
through a path with an exception. A two-register case showed it, and
``constraints/synth.sdc`` now times the reset pins and ``test_mode`` as plain
inputs of ``clk`` for synthesis alone. The same file sets the clock gating
setup check to 0.35 ns (review C4).

.. code-block:: text

   Note: [SEQ-011] module faujasite: 2907 clock gates for 21477 bits, of which 0 keep
   a multiplexer; no gate for 319 bits in small sets and 32 with a late or untimed enable

``1_synth/clock_gating.rpt`` lists every register that has no gate, by bank
and reason.

.. list-table:: Registers behind gates (route-10 netlist)
   :header-rows: 1

   * - Group of registers
     - Flops
     - Reason
   * - Behind the 2,907 inferred gates
     - 21,477 (76.8 % of 27,951)
     -
   * - Pipeline registers, single-bit enables, banks under four bits, late
       enables
     - 5,661
     - no enable (they load every cycle, such as the mixer's weight and
       stretch pipeline), or a bank under four bits (the 1,536 table entry
       valid bits, each set by its own index), or one of the 32 late bits
   * - BIST capture flops
     - 640
     - already behind their collar gate in the RTL
   * - Port registers (pixel input, coded output and skid buffer, register
       port)
     - 158
     - kept off gated branches for their port budgets (review C3)
   * - Synchronizers
     - 8
     - no enable
   * - Test control in ``u_clock_control``
     - 7
     - build the group clocks and the scan enable

Cells after synthesis fall from 139,465 to 97,255 (83,242 without buffers),
and synthesized area from 3.886 to 3.582 mm2, because a mux and its select
buffering go from every enabled bit. ``runs/lanes.rst`` gives the count at
four lanes (142,279), so the block stays at two lanes.

Outline
-------

A trial placement (run place-10a) of the gated netlist on the outline of
release 1.1 measured 4.250 mm2 of cells and macros after placement, before
the clock tree, as the freeze record measures it (review C5). At 62 % that
asks for a core of 6.854 mm2, and with the core margins
(W - 20)(W / 1.4 - 64) = 4.250 / 0.618 mm2 gives W = 3,158 um. The die is
3,158 x 2,255.715 um (7.124 mm2), and placement on it (route-10) measures
62.0 % (4,257,439 um2 on a core of 3,138 x 2,189 um).

The walls keep their rows. The strips were sized again from the cells of
each unit in the trial placement: a lane's back end (FIFO, mixer, bitplane
model, coder, table logic) holds 738,000 um2 of cells and both front ends and
the distributor and merger 444,000 um2. The north and south strips share the
height that the walls and the 347 um middle band leave, 480 um north and
477.7 um south. The four wall-end channels (about 0.9 mm2) carried a
placement limit of 50 % in release 1.1 and held no cells. They are now open to
placement: they are the only rows between a lane's front end in the middle
band and its back end in its outer strip, so logic placed there shortens the
paths across the walls, and taking them out of the die would have moved the
walls against the die edge and left no room for those paths at all.

Clock tree
----------

The first tree (run cts-10a) was balanced by the tree builder (2.355 to
2.509 ns at slow), but the registers read 3.959 to 6.812 ns once the stage
had ended, with 22,829 setup misses. A ``repair_clock_nets`` with a
400 um wire limit, meant for the macro branch, had put 165 buffers into the
upper levels of the register tree, and the tree's balance was gone. The
macro branch now gets its own repeaters, one every 400 um on the line from
each row buffer to the root, and the register tree keeps the library's wire
limit. The tree builder may copy a gate whose registers spread beyond a leaf
cluster.

.. list-table:: Clock tree stage, route-10 (placement estimates, maximum RC)
   :header-rows: 1

   * - Figure
     - route-9 (release 1.1)
     - cts-10a
     - route-10
   * - Tree buffers
     - 4,999
     - 9,795 nets
     - 9,825
   * - Register arrivals at slow
     - 2.478 to 2.660 ns
     - 3.959 to 6.812 ns
     - 2.728 to 2.883 ns
   * - Macro lead at slow
     - 1.540 ns
     - 1.458 ns
     - 1.386 ns
   * - Gated against free skew, worst group, slow and fast
     - no functional gates
     - not measured
     - 0.150 ns (group 1), 0.117 ns (group 0)
   * - Worst clock-tree pin slew at slow
     - 0.498 ns (macro row buffer input)
     - not measured
     - 0.193 ns
   * - Setup and hold after the stage
     - +0.065 ns, +0.084 ns
     - -2.811 ns
     - +0.110 ns, +0.100 ns

.. code-block:: text

   corner  group  branch  registers  first  mean   last
   slow    0      free    1364       2.733  2.798  2.860
   slow    0      gated   5730       2.728  2.798  2.879
   slow    1      free    1550       2.729  2.804  2.860
   slow    1      gated   5484       2.751  2.807  2.879
   slow    2      free    1421       2.737  2.806  2.871
   slow    2      gated   5564       2.735  2.797  2.880
   slow    3      free    1486       2.759  2.814  2.868
   slow    3      gated   5339       2.755  2.800  2.883

The stage fails when gated and free registers of a group differ by more than
0.2 ns at either corner (``gated_skew_limit``), the tree builder's own limit
of 0.15 ns and half the 0.1 ns hold margin of repair, so that a path between
a gated and a free register sees no more skew than the tree itself gives.
Within a chain each gate's registers stand together, so a shift hop crosses
between branches only at a unit's ends, and those hops get hold repair like
any other because the flow's constraints leave ``scan_en`` free (review C1).
