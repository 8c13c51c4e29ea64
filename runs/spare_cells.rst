Spare cells, outline and mode-by-mode repair
============================================

These runs took the frozen netlist of release 2.0 to release 2.1. They added
spare cell clusters to the base layers, sized the outline again for them,
moved the ECO's repair onto the constraints of each mode, and added the kit's
extra DRC rules to the release. The netlist after synthesis is that of
release 2.0 (97,255 cells).

Spare cells
-----------

``flow/spares.tcl`` measures the free rows, which are the rows outside the
blockages, macro keep-outs and the output register fence, and derives the
count and pitch of the clusters from them so that no point of the rows lies
over 130 um from a cluster. On the final outline:

.. list-table:: Spare cell insertion (run route-13)
   :header-rows: 1

   * - Figure
     - Value
   * - Free rows
     - 5.156 mm2 in 9 bands
   * - Pitch for a reach of 130 um
     - 183.6 um (153 clusters)
   * - Clusters laid band by band
     - 166, none dropped
   * - Spare cells
     - 2,988: 332 ``sdfrbp_1``, 332 ``nand2_1``, 332 ``nor2_1``,
       332 ``inv_2``, 166 each of ``mux2_1``, ``and2_1``, ``or2_1``,
       ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_4``,
       ``tielo`` and ``tiehi``
   * - Spare area
     - 48,793 um2, 1.7 % of the placed cell area
   * - Spare flops by scan group
     - 78, 92, 78, 84
   * - Scan group counts with the spares
     - 7,172, 7,126, 7,063, 6,909 (spread 3.8 %)

The first stitch of the spare flops, right after the first global
placement, found no register within 130 um of the first spare, because that
placement packs the cells in the middle of the core. The spares are now
clocked and stitched after the timing-driven placement. On the outline of
spare-2 one cluster had no register within 130 um and took the group of the
registers within 260 um; on route-13 every spare flop found its group within
130 um.

Outline
-------

Utilization is measured as the freeze record measures it: cells and macros
of the placed design, before the clock tree, over the core area.

.. list-table:: Trial placements
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (mm2)
     - Placed area (mm2)
     - Utilization
   * - spare-1
     - 3,158 x 2,255.715 (release 2.0)
     - 6.867
     - 4.310
     - 62.8 %
   * - spare-2
     - 3,180 x 2,271.43
     - 6.963
     - 4.291
     - 61.6 %
   * - route-13
     - 3,170 x 2,264.285
     - 6.917
     - 4.299 (4.250 without spares)
     - 62.1 % (61.4 % without spares)

Spare-1 placed the spares on the outline of release 2.0 and measured 62.8 %,
as the review expected. Spare-2 sized the die from that area and measured
61.6 %, because repair adds less area on a roomier core, and route-13 sized
it from spare-2's area (``flow/settings.tcl``, :doc:`../doc/floorplan`). The
pins keep their edges and the supply taps stand at W/6, W/2 and 5W/6 of the
new width (``signoff/faujasite.toml``, ``[power]``).

Scan input into the register port
----------------------------------

Spare-2 went through the ECO at -0.054 ns setup at slow on the open
extraction. The path ran from ``scan_in[12]`` into the SCD pin of
``u_register_port.reg_rdata[23]``, the first flop of chain 12, through the
port buffer and two hold buffers:

.. code-block:: text

   3.88    7.14 v input external delay
   0.11    7.25 v hold57471/X (sg13g2_buf_2)
   0.10    7.35 v hold53691/X (sg13g2_buf_1)
   0.11    7.46 v input39186/X (sg13g2_buf_1)
   7.75    7.75   max_delay
  -0.34    7.41   library setup time
          -0.05   slack (VIOLATED)

In func that flop is on ``reg_clk``, and the path is a crossing bounded to
one core period without clock latency, which after the half-period input
budget from the mean clock arrival leaves it about 0.3 ns. Release 2.0 met
the same path by 0.018 ns. The hold buffers serve shift mode, where the path
met hold by 0.13 ns with them (open timer, ``constraints/shift.sdc``, fast),
so 0.04 ns without them, under the flow's 0.1 ns margin. The chain stitch now
starts no chain on a register-port flop (:doc:`../doc/floorplan`, "Scan"). On
route-13 chain 12 starts at ``u_register_block.status_q[0]``, and the worst
setup path at slow is the recovery of ``rst_n`` into a BIST collar flop of
lane 1's FIFO at +0.766 ns on the open extraction.

Mode-by-mode repair
-------------------

The ECO read every mode through ``constraints/flow.sdc``, and on release
2.0 its reading of the capture-mode ``scan_en`` paths lay 35 ps below
sign-off's in setup and 83 ps above it in hold. It now resolves the
constraints of func, shift and capture at slow and at fast with the open
timer, one corner a session as sign-off does, and repairs the six scenes
together (:doc:`../doc/layout`, "ECO"). The layout tool repairs every scene
that is loaded in one pass; shift and capture hold ends were mended with func
as the current mode.

A round is kept only when no scene gets worse. Taken literally, as no worst
slack lower than before, that rule undid the first round on the routed
layout of release 2.0, whose hold buffers raised hold at fast from 0.068 to
0.112 ns but took 0.08 to 0.09 ns of setup at fast, where every mode has over
1.6 ns. A scene now counts as worse where its worst setup or hold slack falls
more than 1 ps below both its last kept value and the repair's margin of
0.1 ns, so slack above the margin may be spent.

.. list-table:: The ECO on route-14, open extraction (setup / hold, ns)
   :header-rows: 1

   * - Scene
     - Routed
     - After round 1 (kept)
   * - func, slow
     - 0.870 / 0.313
     - 0.823 / 0.329
   * - shift, slow
     - 1.043 / 0.277
     - 1.043 / 0.329
   * - capture, slow
     - 1.078 / 0.277
     - 1.078 / 0.329
   * - func, fast
     - 1.828 / 0.075
     - 1.795 / 0.104
   * - shift, fast
     - 3.165 / 0.058
     - 3.124 / 0.109
   * - capture, fast
     - 2.859 / 0.051
     - 2.858 / 0.109

Round 1 met the setup margin in every scene, so the ECO stopped there. Its
own extraction read the worst ends 0.371 ns better than the open one, on the
reset tree, and the repair's setup margin was 0.471 ns. The stage took 272 s
(extraction 54 s, the six constraint sessions 71 s, the ECO 147 s) and needs
about 16 GB of memory. On the routed layout of release 2.0 the same code
kept round 1 and ended at +0.016 ns in func at slow against sign-off's
+0.018 ns.

ECO against sign-off
--------------------

``scripts/flow_vs_signoff`` takes sign-off's 20 worst setup paths of each
mode at slow and its 20 worst hold paths of each mode at fast (run
signoff-11r on route-14) and times each again as the ECO judged it, in the
layout tool on the ECO's last open extraction with the mode's constraints as
the ECO resolved them, and in the open timer with the mode's own
constraints. A gap is the ECO's slack less sign-off's.

.. list-table:: ECO's reading of sign-off's 120 worst paths (route-14, signoff-11r)
   :header-rows: 1

   * - Mode and corner
     - Worst sign-off slack (ns)
     - Largest gap (ps)
     - Mean gap (ps)
     - Within 20 ps
   * - func, slow, setup
     - 0.823
     - -0.7
     - 0.1
     - 20 of 20
   * - shift, slow, setup
     - 1.044
     - -1.7
     - 1.0
     - 20 of 20
   * - capture, slow, setup
     - 1.081
     - -7.0
     - 1.7
     - 20 of 20
   * - func, fast, hold
     - 0.104
     - +0.3
     - 0.1
     - 20 of 20
   * - shift, fast, hold
     - 0.110
     - +0.2
     - 0.1
     - 20 of 20
   * - capture, fast, hold
     - 0.110
     - +0.2
     - 0.1
     - 20 of 20

All 120 paths lie within 7.0 ps of sign-off, against 35 ps in setup and
83 ps in hold on the ``scan_en`` paths of release 2.0, and the open timer
equals sign-off on every path. The largest gap is the path from
``u_mbist_controller.bist_guard`` to the ``A_MEN`` pin of lane 1's activity
table, which the ECO reads 7 ps low. On the routed layout of release 2.0 the
same comparison left four capture paths from ``scan_enable_q`` to SRAM enable
pins 13 to 22 ps optimistic. Their gap came from one ``and2_1`` in the scan
enable tree, whose output slew the layout tool took from its faster input
(0.045 ns) where sign-off takes the slower one (0.072 ns), so the next
inverter read 16 ps fast; the layout tool has no setting that changes this.

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves the kit's extra DRC rules out.
``make drc-extra`` runs ``signoff/faujasite-drc.toml``, the main
configuration with the extra rules on, with drc alone and its own ``--out``.
The extra rules run as six decks of one core each, beside the main deck in
tiles; the deck that checks the whole layout flat (``extra0``) is the
longest.

.. list-table:: Runs of the extra rules
   :header-rows: 1

   * - Run
     - Layout
     - Beside it
     - Result
   * - drc-1
     - route-13
     - a partial sign-off and the flow
     - 0 markers in the decks LU.a, LU.d, LU.d1, LU.c and LU.c1, the sixth
       extra deck, and the main decks for front end, back end and wells;
       ``extra0`` had not ended after 90 minutes of one core when the run
       was stopped to give the release layout its own run
   * - drc-2
     - route-15 (the release build)
     - the release run signoff-12
     - the kernel stopped a deck for memory after 32 minutes (the extra
       rules run at the lowest memory priority), so the run failed
   * - drc-3
     - route-15
     - the last part of the release run, then the project's checks
     - 0 markers in all six extra decks and the main decks, drc PASS
       (3 of 3 items); 6,420 s, of which the flat deck took 5,922 s and
       8 GB

Beside the release run the machine ran out of memory, so ``make signoff``
now runs the extra rules after the release run, alone. A pass is stamped
with the hash of the GDS, the DEF and the configuration, and a second call
waits for a run under way and takes its stamp. Until a run passes on the
release layout, the extra rules stand in ``signoff/pending``; drc-3 passed,
and the pending list is empty. Sign-off notes that density was not checked
in these runs.

Release run
-----------

``make signoff`` in a clean clone of main built the layout again (route-15,
the same netlist and DEF as route-14) and ran the release sign-off,
``signoff run --release`` with four jobs, beside power and IR drop on the
shift workload, the views and the mode timing. The release run started at
commit 65047e5, after ``runs/signoff.csv`` had been renewed by signoff-11r.
The make target then stopped on drc-2, so the project's checks, the IR drop
maps and the extra rules (drc-3) were run in the same clone after it, from
commit ec8569b, which changes only the map script.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2597 s
   PASS  gatesim      22 of 22 items passed, 5824 s
   PASS  mutants      2 of 2 items passed, 6190 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS faujasite: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Figure
     - signoff-10 (release 2.0)
     - signoff-12 (release 2.1)
   * - Die (um)
     - 3,158 x 2,255.715
     - 3,170 x 2,264.285
   * - Placed cells (sign-off's count)
     - 127,443
     - 128,362
   * - Setup, worst (ns)
     - +0.018 (func, slow)
     - +0.823 (func, slow)
   * - Hold, worst (ns)
     - +0.112 (fast)
     - +0.104 (func, fast)
   * - Func power (mW)
     - 164.9
     - 168.7
   * - Shift power (mW)
     - 71.0
     - 72.2
   * - IR drop func, VDD and VSS
     - 0.471 %, 0.629 %
     - 0.463 %, 0.583 %
   * - IR drop shift, VDD and VSS
     - 0.264 %, 0.264 %
     - 0.288 %, 0.250 %
   * - Register clock-pin slew at typical (ps)
     - 62.4
     - 63.7
   * - Wire length (m)
     - 7.94
     - 8.12

The spare cells cost 3.8 mW of func power, mostly in the clock of the 332
spare flops (clock 36.4 mW against 34.7). Setup gained 0.8 ns because no
chain starts on a register-port flop any more, and the reset paths came out
shorter; the worst path is now the ``out_ready`` input into the coded output
register ``u_output_merger.out_data[20]`` (func, slow, +0.823 ns).
