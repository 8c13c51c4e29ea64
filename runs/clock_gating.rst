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

Layout stages on sign-off's Liberty
-----------------------------------

Placement, the clock tree, routing and the ECO now read the platform's cell
Liberty (revision 0.1.3), the one that sign-off reads, in place of the kit's
(0.1.4). With the same Liberty the ECO of route-10 still read the worst path
0.09 ns away from sign-off (+0.106 ns against +0.016 ns, ``scan_in[12]`` into
the first register of chain 12). Timing the same paths in the layout tool on
the open timer's extraction gave sign-off's slack to 1.5 ps, so the gap was
the layout tool's own extraction of long wires, not its timer or the
constraints. Scaling that extraction's capacitance to the open one's total
(0.964) did not close it: the port paths stayed 0.125 ns optimistic and the
internal paths 0.03 ns pessimistic.

The ECO now writes its layout as DEF before and after each round, has the
open timer extract it (``flow/open_spef.tcl``), and judges on that
extraction. The routing repair inside a round still extracts on its own, so
its setup margin is the ECO margin (0.1 ns) plus the largest amount by which
its own reading lies above the open one on the 20 worst ends. On route-10
that offset was 0.22 ns on the reset tree's worst path (``rst_n`` to a BIST
capture flop's recovery check), which the repair could not shorten in its own
view, and the ECO ended at +0.021 ns on the open extraction.

.. code-block:: text

   Before the ECO at slow: setup 0.030 ns (TNS 0.000), hold 0.292 ns (TNS 0.000)
   ECO round 1: open setup 0.030 ns, hold 0.065 ns; own reading 0.220 ns above it, repair margin 0.320 ns
   ECO round 2: open setup 0.021 ns, hold 0.099 ns; own reading 0.230 ns above it, repair margin 0.330 ns

``scripts/flow_vs_signoff`` timed the 20 worst setup paths of each mode at
slow and the 20 worst hold paths at fast of run signoff-9 twice: in the
layout tool, on the ECO's last open extraction with the flow's constraints,
as the ECO judges them, and in the open timer, on its own extraction with the
mode's constraints, as ``make mode-timing`` reports (route-11 and
signoff-9, timed with the script of commit 87d0488; its table is
``paths.tsv``). The gap is the ECO's slack less sign-off's.

.. list-table:: The ECO's reading against sign-off's, 20 worst paths of each mode and corner
   :header-rows: 1

   * - Mode, corner
     - Worst slack, sign-off
     - Worst slack, ECO
     - Largest gap
     - Mean gap
     - Largest gap, open timer
   * - func, slow (setup)
     - +0.0178 ns
     - +0.0189 ns
     - 2.0 ps
     - 0.7 ps
     - 0.0 ps
   * - shift, slow (setup)
     - +0.8444 ns
     - +0.8432 ns
     - 4.2 ps
     - 1.6 ps
     - 0.0 ps
   * - capture, slow (setup)
     - +0.6321 ns
     - +0.6296 ns
     - 35.2 ps
     - 2.5 ps
     - 0.0 ps
   * - func, fast (hold)
     - +0.1118 ns
     - +0.1118 ns
     - 3.8 ps
     - 0.3 ps
     - 0.0 ps
   * - shift, fast (hold)
     - +0.1118 ns
     - +0.1118 ns
     - 5.3 ps
     - 1.6 ps
     - 0.0 ps
   * - capture, fast (hold)
     - +0.1118 ns
     - +0.1118 ns
     - 82.7 ps
     - 5.9 ps
     - 0.0 ps

At slow, 59 of the 60 paths lie within 4.2 ps; at fast, 59 of the 60 within
5.3 ps. The two outside are both ``scan_en`` input paths in capture mode: into
the scan enable register at slow, which the ECO reads at +0.833 ns and
sign-off at +0.869 ns, and into the first group enable register at fast, which
the ECO reads at +0.201 ns of hold and sign-off at +0.118 ns. The flow's
single constraint set counts that port's budget from the mean clock of
``clk``, and the capture constraints from their own reference, so both gaps
are of constraints, not of extraction. The setup gap lies on the safe side;
the hold gap does not, and sign-off's own reading of that path (+0.118 ns) is
met. The open timer, on its own extraction with each mode's constraints and
sign-off's Liberty, equals sign-off on all 120 paths to the fourth decimal.
Until commit 87d0488 its shift and capture sessions did not end (a search
``-through`` a register pin under the test controls' case analysis), so the
earlier record of this table had the open column for func only.

Power and area, before and after
--------------------------------

Release 1.1 is run route-9 with its release sign-off signoff-8 and
signoff-8-shift; the gated build is run route-11 with signoff-9 and
signoff-9-shift. Power is sign-off's, at the typical corner, from the
gate-level activity of the bench's sustained workload (func) and of random
shift patterns (shift), without glitches, so it is an estimate on typical
models. Buffers are counted by name in the final database: the clock tree
(tree, macro branch and register delay buffers), hold (delay cells and hold
buffers) and the remaining buffers and inverters, which are the fanout,
slew and timing repair and synthesis's own.

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.1 (route-9)
     - Release 2.0 (route-11)
   * - Cells after synthesis (synthesis count; sign-off's ``synth_cells``)
     - 139,465; 139,455
     - 97,255; 97,245
   * - Cells after placement (instances other than fill)
     - 155,485
     - 114,357
   * - Cells in the final layout (other than fill)
     - 166,900
     - 127,443
   * - Clock gates (RTL and inferred)
     - 10
     - 2,917
   * - Clock tree buffers
     - 5,017
     - 9,825
   * - Fanout and slew repair buffers
     - 13,871
     - 10,411
   * - Timing repair buffers
     - 19,688
     - 13,280
   * - Hold delay cells and buffers
     - 589
     - 835
   * - Buffers and inverters from synthesis
     - 21,297
     - 7,369
   * - Cell area without macros and fill (sign-off's ``cell_area_um2``)
     - 3.172 mm2
     - 2.871 mm2
   * - Die area
     - 7.619 mm2 (3,266 x 2,332.855 um)
     - 7.124 mm2 (3,158 x 2,255.715 um)
   * - Utilization after placement, cells and macros over the core
     - 62.1 %
     - 62.0 %
   * - Func power, sustained workload
     - 269.1 mW
     - 164.9 mW
   * - Clock network
     - 60.9 mW
     - 34.7 mW
   * - Sequential
     - 141.5 mW
     - 69.8 mW
   * - Combinational
     - 24.4 mW
     - 18.0 mW
   * - Macros
     - 42.4 mW
     - 42.4 mW
   * - Shift power, random patterns
     - 73.6 mW
     - 71.0 mW
   * - Static IR drop in func, VDD and VSS
     - 0.739 %, 0.803 %
     - 0.471 %, 0.629 %
   * - Static IR drop in shift, VDD and VSS
     - 0.256 %, 0.208 %
     - 0.264 %, 0.264 %
   * - Worst setup and hold slack at sign-off
     - +0.056 ns, +0.068 ns
     - +0.018 ns, +0.112 ns

The gates take three quarters of the sequential power and half the clock
power away. Each gate stops the clock pins of its registers in every cycle
in which their enable is low, which in the sustained workload is most
cycles: a lane decides one bit a cycle, and most banks load once per
decision group, pixel or stripe. The clock tree has twice the buffers of
release 1.1, because every gate's registers get a subtree of their own, but
that tree switches less. Combinational power falls with the muxes and their
select buffering. The macros draw the same.

Sign-off
--------

``make signoff`` in a clean clone at commit a17c4f9 rebuilt the layout
(route-11, the same figures as route-10 with the ECO on the open extraction)
and ran the release sign-off (signoff-9) with power and IR drop in shift
beside it (signoff-9-shift). The project's checks then ran in the same clone.

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       12 of 20 items passed
           fail power_mw: 164.93, recorded as 269.11 (within 5.38)
   SIGNOFF FAIL faujasite (not signed off): 29 passed; failed: record;
           not applicable: frozen, rebuilt, levels, faults

The one failure is the record check: ``runs/signoff.csv`` still held the
figures of release 1.1, and a release run cannot record. Two ``--record``
runs on the same build (signoff-9r) renewed the file. The shift run
gave 71.0 mW and a drop of 0.26 % on both rails. The scan simulation, the
reset X check, the BIST fault simulation, the macro clock lead (1.446 ns,
worst clock-tree slew 0.259 ns at slow), the clock-group check and its bad
cases passed on the final netlist and database.

``make signoff`` then ran again in a new clean clone at commit e990dcc, whose
flow inputs equal those of a17c4f9. It rebuilt the layout (route-12, the same
ECO slack, 0.021 ns, and the same 127,443 cells as route-11) and ran the
release sign-off (signoff-10) on the renewed ``runs/signoff.csv``, with power
and IR drop in shift beside it (signoff-10-shift), in 92 min 53 s.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 2267 s
   PASS  rtl          7 of 7 items passed, 4086 s
   PASS  power        4 of 4 items passed, 4462 s
   PASS  ir           2 of 2 items passed, 4739 s
   PASS  gatesim      22 of 22 items passed, 4826 s
   PASS  mutants      2 of 2 items passed, 5109 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS faujasite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of signoff-10 equals signoff-9's but the RTL simulation's run
time (10.5 s against 10.8 s), and signoff-10-shift equals signoff-9-shift
(71.0 mW, 0.264 % on both rails). The project's checks passed again in that
clone on the final netlist and database: 16 chains flushed and 3,450 captured
bits (980 behind a closed gate, 1,002 behind an open one), the reset X check,
11 of 11 BIST fault cases, the macro clock lead (1.446 ns) and the
clock-group check of 27,938 scan flops. Release 2.0 is signed off by
signoff-10.
