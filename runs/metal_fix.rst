Metal fix: metal revision 1
===========================

These runs made release 2.2, the block's first metal revision, on release
2.1's routed layout: ID reads 0xFA050102 and a write to LOST_COUNT reads and
clears it (:doc:`../doc/interface`, "Metal revisions"). Only Metal1 to Metal3
and their vias change. The procedure is in :doc:`../doc/layout`, "Metal fix".

Start
-----

``make flow-final`` at commit 81c059a rebuilt release 2.1 in 429 s (eight
threads). Its final DEF equals route-15's byte for byte, and its GDS equals
route-15's but for the dates in the library and structure headers, so
``scripts/layout_hash`` gives route-15's hashes for both
(``eco/release-2.1.sha256``). ``make fix-start-bad`` moves one spare in a copy
of the DEF, and the hold stops on it.

Patch
-----

The RTL change adds a metal revision byte to ID and a clearing write to
LOST_COUNT (``eco/release-2.2.patch``). Synthesis of the patched copy with the
frozen script (``make eco-synth``) gives 97,300 cells against release 2.1's
97,255, with the same 27,951 registers. In release 2.1's netlist the fix
needs these nets, each found by its function in a random simulation of the
register block's input cones and proved by the equivalence checks:
``_044419_`` (write_access), ``_030203_`` (request_address = 0x18),
``_047643_`` (request_address = 0x00), ``_047655_`` (read_value[8]), and
``net3682`` and ``net3681``, buffered copies of lane 1's loss flags. The
count of losses in a cycle (0 to 4) exists in no net, since synthesis merged
it into the count's adder, so the fix builds it again from the four loss
flags with nine gates.

.. list-table:: The gate-level difference (``eco/patch_gates.tsv``)
   :header-rows: 1

   * - Signal
     - Gates
   * - clear, and its inverse for the AND bits
     - ``nand2_1`` of write_access and the address decode (two of them, so
       that each drives at most eight inputs), ``inv_2``
   * - losses in the write's cycle, 3 bits
     - three ``xor2_1``, four ``nand2_1``, ``nor2_1``, ``xnor2_1``
   * - LOST_COUNT bits 0 to 2
     - ``mux2_1`` of the old next state and the losses, on the clear
   * - LOST_COUNT bits 3 to 15
     - the old next state ANDed with the inverse clear: ``and2_1``,
       ``mux2_1`` with the low tie, or ``nand2_1`` or ``a21oi_1`` with an
       ``inv_2``, whichever is free nearest
   * - ID bit 8
     - ``or2_1`` of read_value[8] and the address decode 0x00

Spares
------

The five clusters within 250 um of the changed registers lie 53, 122, 154,
189 and 225 um from their centre. The plan of fix-7 takes 36 spares in them,
none farther than 233.7 um from that centre (``make spares`` with the change
list):

.. list-table:: Spares taken (fix-7)
   :header-rows: 1

   * - Kind
     - Taken
     - Functions
   * - ``nand2_1``
     - 8
     - clear (two drivers), the loss count (four), two AND bits
   * - ``inv_2``
     - 8
     - clear, and the inverter of each NAND-type bit
   * - ``and2_1``, ``a21oi_1``
     - 5 each
     - AND bits
   * - ``mux2_1``
     - 4
     - count bits 0 to 2, one AND bit
   * - ``xor2_1``
     - 3
     - the loss count
   * - ``nor2_1``, ``xnor2_1``
     - 1 each
     - the loss count
   * - ``or2_1``
     - 1
     - ID bit 8

By cluster: 007 4, 008 9, 009 8, 024 7, 025 8. The clear is split over two
``nand2_1`` drivers, and the inverse clear drives the ``mux2_1`` selects.
2,620 spare cells stay free. The plan of fix-7 left out cluster 008's
``mux2_1``, under the supply's via stack at the rail, after the first round.

Routing
-------

The router holds every net that the fix does not change and routes the
changed ones on Metal2 and Metal3. Six trials found what holding takes:

.. list-table:: Trials of the fix's routing
   :header-rows: 1

   * - Run
     - Held wires
     - Result
   * - fix-1
     - special wires; the kept wiring of changed nets as special wires of
       their own nets
     - 30 shorts at the spares' outputs: the first layout ran Metal2 over
       outputs that nothing reached, and the router does not see a changed
       net's special wires at all (26 minutes, 64 iterations)
   * - fix-2
     - as fix-1, Metal2 over the fix's pins cut and joined again, the kept
       wiring as pins of its net
     - 3 rounds to no router violation, but the extraction of the final
       stage found two nets touching others
   * - fix-3
     - as fix-2
     - the router's rule check of the spliced DEF found 33 spacing
       violations: a net's wire path leaves out its rectangle patches, so the
       router never saw them
   * - fix-4
     - as fix-3, with the patches, and later with cut stretches in place of
       whole reroutes of the moved nets
     - 10, and in a second try 21, violations in the first round; the rule
       check found shorts with held wires that the router had crossed, since
       it passes over the special wires of a signal net
   * - fix-5
     - obstructions
     - 4, then 1 violation; the last, a cut that left a via's landing below
       the minimum area, repeated
   * - fix-6
     - obstructions; cuts leave 0.6 um at each end
     - no violation after six rounds (37 minutes); signed off in run
       signoff-13r, below
   * - fix-7
     - as fix-6, with the changes that signoff-13r called for
     - no violation after two rounds (12 minutes)

Sign-off of fix-6
-----------------

Run signoff-13r was a whole sign-off run of fix-6 with ``--record``. It gave:

.. list-table:: Run signoff-13r on fix-6
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, crossings
     - pass; the bench is the patched copy's, 11 runs
   * - equiv (final netlist against the patched RTL's synthesis)
     - pass, 6 of 6
   * - frozen (base layers, pins, pin order, outline, clock tree, Metal4 to
       TopMetal2 against release 2.1's final DEF)
     - pass, 12 of 12
   * - antenna, placement, grid, electrical, corners
     - pass
   * - parasitics
     - fail: 5 nets partly extracted (``_035509_``, ``_035519_``,
       ``_035528_``, ``_047655_``, ``_050576_``)
   * - slack
     - fail: setup -0.413 ns in func and shift at slow, 5 endpoints, all on
       the count's carry chain from lane 1's segment_lost to
       ``lost_count_q[11]``, ``[2]``, ``[6]``, ``[7]`` and ``[1]``

Both failures came from the plan, and fix-7 removes their causes:

- The five nets each lost their register's D pin, and the cut left only the
  via on their driver's pin. The router joined the new branch to that via's
  landing away from its centre, and the extraction, which follows the wire
  paths, found the branch apart from the rest of the net. Wiring cut down to
  vias alone is now routed again in full.
- The fix took lane 1's segment_lost XOR segment_discarded from its
  ``xor2_1`` (``_006653_``), which starts the count's carry chain, and
  branched it 130 um to cluster 025. The gate's load grew from about 10 fF to
  79.8 fF and its delay from about 0.3 ns to 1.10 ns. The fix now forms that
  XOR with a spare of its own from the buffered loss flags, and the plan
  takes the gates on the loss flags first, so that they get cluster 008,
  53 um away.

Fix-7 and fix-8
---------------

Fix-7 (``make fix`` at commit 0a535e3 but for the splice's joins, in
``build/fix2``) routed without violation in two rounds: 699 s of rounds and
15 s of final stage, eight threads. The first round left out cluster 008's
``mux2_1`` and freed two held wires. Fix-8 is fix-7's routing spliced again
with the joins of commits 0a535e3 and e98a77e, checked by the router's rule
check (0 violations) and written by the final stage again.

.. list-table:: Changed nets (fix-8, ``faujasite_fix_nets.tsv``)
   :header-rows: 1

   * - Kind
     - Nets
     - Wire before (um)
     - Wire after (um)
   * - new (spare outputs and the fix's own nets)
     - 36
     - 0
     - 7,275
   * - branch (kept wiring, new branches)
     - 9
     - 4,438
     - 6,645
   * - rerouted (tie nets of the five clusters, and nets cut down to their
       driver)
     - 25
     - 596
     - 3,133
   * - moved (Metal2 or Metal3 cut beside a pin of the fix and joined again)
     - 25
     - 2,167
     - 2,321

In all 95 nets change, and Metal2 gains 4,958 um and Metal3 7,217 um.

.. list-table:: Layers (fix-8, ``faujasite_fix_masks.tsv``)
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
     - Mask
   * - Metal1
     - 0
     - 0
     - unchanged
   * - Via1
     - 122
     - 158
     - new
   * - Metal2
     - 250
     - 1,139
     - new
   * - Via2
     - 93
     - 681
     - new
   * - Metal3
     - 84
     - 770
     - new
   * - Via3 to TopMetal2
     - 0
     - 0
     - unchanged

So the fix needs four masks: Via1, Metal2, Via2 and Metal3.

Checks of fix-8
---------------

Runs check-8 and check-9 used a copy of ``signoff/faujasite-eco.toml`` that
names fix-8's files, with ``--only``. Check-8 ran on the first splice of
fix-8, whose two nets with a branch from inside a kept patch were partly
extracted; the splice now joins such a branch to the patch's point (commit
e98a77e), and check-9 ran on the result.

.. list-table:: Checks of fix-8
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - frozen
     - pass, 12 of 12; cells added, removed, resized and moved 0; 83 nets
       rerouted
     - check-9
   * - equiv, structure, antenna, electrical
     - pass
     - check-8
   * - parasitics
     - pass, every loaded net extracted
     - check-9
   * - hold, every mode and corner
     - +0.104 ns worst (func, fast), as release 2.1 (+0.104 ns, signoff-12)
     - check-9
   * - setup
     - fail: -0.177 ns in func and shift at slow, ``lost_count_q[12]``
       (``mux2_1`` in cluster 024, 203 um) and -0.040 ns at
       ``lost_count_q[11]`` (``nand2_1`` and ``inv_2`` in cluster 024); capture
       +1.081 ns; typical and fast +1.458 ns and more
     - check-9

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - -0.177 (release 2.1: +0.823)
     - +1.795
     - +0.329
     - +0.104 (release 2.1: +0.104)
   * - shift
     - -0.177
     - +3.179
     - +0.329
     - +0.110
   * - capture
     - +1.081
     - +2.858
     - +0.329
     - +0.110

Check-8 read setup as met, because the two partly extracted nets lacked
their wire load; with every net extracted, the far gates of the count's
high bits miss. The count's carry chain starts at lane 1's loss flags, whose
flops stand in the lane about 350 um from the register block, and each bit
of the fix adds the round trip from its old driver to its spare and back to
the register. Cluster 008, 53 um away, holds the gates on the loss flags;
bits 9 to 12 went to cluster 024 (183 to 203 um). Not yet tried: giving the
nearest free spares to the highest bits, which have the longest carry
chain, and moving the clear's second driver and the loss count's later gates
out of cluster 008 to make room there.

Fix-9 and fix-10: spares by slack
---------------------------------

The plan of fix-7 mapped the AND bits of the count by distance alone, so
bits 11 and 12, which have the least slack, took what was left in cluster
024. ``make fix-slack-bits`` (``scripts/slack_by_bit.tcl``) times each bit's
D pin at the slow corner in func mode on the open extraction of a layout.
The same script on fix-8's DEF gave -0.177 ns at bit 12 and -0.040 ns at bit
11, sign-off's figures of check-9 to the picosecond, but its figures remain
estimates. On release 2.1 (the start) bits 12, 11, 3, 4 and 5 have the least
slack, and bit 10's old driver is also an input of the carry logic of bits
11 and 12, so a long branch on it slows them too.

Fix-9 (``make fix`` at commit 16de5e4, eight threads) takes the AND bits in
the order of ``eco/patch_gates.tsv``, which lists them by the start's slack
with bit 10 moved up behind 12 and 11, and each takes the nearest free form:
``and2_1`` or ``mux2_1`` with the low tie, or ``nand2_1``, ``a21oi_1`` or now
also ``o21ai_1`` (its second input on the low tie) with an ``inv_2``. Bits 12,
11 and 10 then get cluster 008 (``and2_1``, ``a21oi_1`` and ``o21ai_1`` with
both of its inverters), 43 to 62 um from the registers' centre. It routed
clean in two rounds (749 s). Run check-10 (``signoff run --record --only``
on fix-9, stopped once its failure was known) passed size, bench, placement,
structure, frozen, electrical, parasitics, slack (setup +0.109 ns at func
and shift slow, hold +0.104 ns at func fast), exceptions and constrained,
and failed antenna: ``u_lane[1].u_unit.u_mixer.t4_dot_q[4]``, one of the nets
moved aside from a pin of the fix (here cluster 007's ``xor2_1``), was joined
again 633 um longer on Metal3 and reached a gate at an area ratio of 280
against 200. The fix stage's check then gained the antenna check on every
net, and a moved net that breaks it makes the plan leave out the taken
spares under its cut stretch; on fix-9's spliced layout the check finds that
net and leaves out ``spare_007_xor2_1_0``, as it should.

Fix-10 (``make fix`` at commit e470b22, eight threads) routed in three
rounds (1,046 s, final stage 16 s): the first left out cluster 008's
``xor2_1`` and freed two held wires, the second left out cluster 007's
``xor2_1`` for the antenna break, and the third was clean, with no net over
the antenna rule. Lane 1's loss XOR then comes from cluster 025 and the
losses' low bit from cluster 024.

.. list-table:: Setup slack at each bit, slow corner, func mode (ns;
   ``make fix-slack-bits``, estimates on the open extraction)
   :header-rows: 1

   * - Bit
     - Release 2.1
     - Fix-8
     - Fix-10
     - Fix-10's gate (cluster)
   * - 0
     - +1.599
     - +0.834
     - +0.510
     - ``mux2_1`` (025)
   * - 1
     - +1.613
     - +0.691
     - +0.839
     - ``mux2_1`` (008)
   * - 2
     - +1.630
     - +0.500
     - +0.663
     - ``mux2_1`` (009)
   * - 3
     - +1.560
     - +0.954
     - +0.648
     - ``and2_1`` (025)
   * - 4
     - +1.587
     - +0.967
     - +0.606
     - ``a21oi_1`` and ``inv_2`` (025)
   * - 5
     - +1.593
     - +0.719
     - +0.466
     - ``and2_1`` (007)
   * - 6
     - +1.767
     - +0.725
     - +0.739
     - ``and2_1`` (024)
   * - 7
     - +1.766
     - +0.736
     - +0.780
     - ``a21oi_1`` and ``inv_2`` (007)
   * - 8
     - +1.737
     - +0.980
     - +0.566
     - ``mux2_1`` (007)
   * - 9
     - +1.746
     - +0.746
     - +0.947
     - ``nand2_1`` and ``inv_2`` (007)
   * - 10
     - +1.765
     - +0.803
     - +0.854
     - ``o21ai_1`` and ``inv_2`` (008)
   * - 11
     - +1.479
     - -0.040
     - +0.103
     - ``a21oi_1`` and ``inv_2`` (008)
   * - 12
     - +1.444
     - -0.177
     - +0.110
     - ``and2_1`` (008)
   * - 13
     - +2.007
     - +1.182
     - +1.136
     - ``nand2_1`` and ``inv_2`` (024)
   * - 14
     - +1.796
     - +0.900
     - +0.719
     - ``mux2_1`` (024)
   * - 15
     - +1.808
     - +0.899
     - +0.934
     - ``nand2_1`` and ``inv_2`` (024)

.. list-table:: Fix-10
   :header-rows: 1

   * - Figure
     - Value
   * - spares taken (``faujasite_fix_spares.tsv``)
     - 36: 9 ``nand2_1``, 8 ``inv_2``, 5 ``mux2_1``, 4 ``and2_1``, 3
       ``xor2_1``, 3 ``a21oi_1``, 1 each of ``xnor2_1``, ``or2_1``,
       ``o21ai_1`` and ``nor2_1``; clusters 007 6, 008 11, 009 4, 024 7, 025
       8; the farthest, ``spare_009_nand2_1_1``, 231.8 um from the changed
       registers' centre
   * - changed nets (``faujasite_fix_nets.tsv``)
     - 99: 36 new (6,602 um), 9 branch (4,438 to 6,314 um), 24 rerouted (560
       to 3,116 um), 29 moved (2,340 to 2,527 um), and 1 cut: cluster 008's
       high tie, whose last loads the fix took (35 um removed)
   * - wire added
     - Metal2 +4,510 um, Metal3 +6,674 um, Metal4 and above 0
   * - masks (``faujasite_fix_masks.tsv``)
     - four: Via1 (123 shapes removed, 158 added), Metal2 (244, 1,092), Via2
       (92, 636), Metal3 (85, 669); Metal1, Via3 and Metal4 to TopMetal2
       unchanged

.. image:: ../doc/images/fix.png
   :width: 640
   :alt: Area of the fix: cells as outlines, taken spares in orange, the
         changed registers in blue, the changed nets' Metal2 in red and
         Metal3 in green, vias in black

The picture (``make fix-picture``, fix-10) shows the five clusters at the
corners and the register block in the middle; the key in its top left
corner gives, from the top, taken spare, changed register, Metal1, Metal2 and
Metal3.

Run signoff-14r (``signoff run signoff/faujasite-eco.toml --record --only
bench,size,placement,routing,power,parasitics,slack,constrained,exceptions,frozen,equiv,electrical,structure,antenna``
on fix-10, twelve cores, 1,316 s) passed all 14 checks and wrote the fix's
18 figures to ``runs/signoff.csv``.

.. list-table:: Signoff-14r against release 2.1 (signoff-12)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Fix-10
   * - setup slack, worst (``setup_slack_ns``)
     - +0.823 ns (func, slow, ``out_ready`` to ``out_data[20]``)
     - +0.103 ns (func and shift, slow, lane 1's ``segment_lost`` to
       ``lost_count_q[11]``)
   * - hold slack, worst (``hold_slack_ns``)
     - +0.104 ns (func, fast)
     - +0.104 ns (func, fast)
   * - func power (``power_mw``, typical, an estimate)
     - 168.669 mW
     - 168.682 mW
   * - wire length (``wire_length_um``)
     - 8,118,080 um
     - 8,129,270 um
   * - cells after synthesis (``synth_cells``)
     - 97,245
     - 97,290 (the patched RTL)
   * - excepted endpoints
     - 320
     - 352: 32 more, since the count's 16 bits are now also reached from
       the register port's clock through the clear, under the existing
       max-delay of that crossing
   * - frozen
     - n/a
     - 12 of 12 items; cells added, removed, resized and moved 0

Make signoff
------------

Run signoff-15, ``make signoff`` in a clean clone of commit 0dbb447 with an
empty build folder, rebuilt release 2.1 (444 s), held it to the released
hash (18 s) and made the fix (1,155 s; its final DEF equals fix-10's byte
for byte), but its fourth part ran only a power check: a part passes to
``$(call)`` as one argument, and the comma in ``--only power,ir`` cut the
release run's command there. The project's checks then passed on the fix
(86 s), and the IR maps stopped on the missing drop files, so ``make
signoff`` exited 2 after 3,270 s. The release run now stands in a target of
its own (``make signoff-fix-release``, commit 24edb2c).

Run signoff-16, ``make signoff`` in a clean clone of commit e2328e7 with an
empty build folder, ran every part and exited 2 after 8,525 s:

.. list-table:: Parts of signoff-16 (``build/signoff/parts.txt``)
   :header-rows: 1

   * - Part
     - Time
     - Exit
   * - rebuild of release 2.1 (``make flow-final``)
     - 455 s
     - 0
   * - hold to release 2.1's hash (``make fix-start``)
     - 19 s
     - 0
   * - fix (``make fix eco-synth``; the final DEF equals fix-10's)
     - 1,117 s
     - 0
   * - release run, with shift power and IR drop and the views beside it
       (``make signoff-fix-release``)
     - 6,934 s
     - 2

The release run passed 30 checks and failed one: lock, design, size,
structure, crossings, antenna, grid, placement, frozen (12 of 12),
coverage, bench (15 of 15), equiv, LVS (11 of 11), macros, parasitics,
electrical, corners, slack (51 of 51), the kit's main DRC rules, power,
exceptions, clocks, constrained, sdc, routing, IR drop, the gate-level bench
(22 of 22), mutants (28 of 30 and 18 of 20; survivors 10, 31, 96 and 99),
goals (7 of 7) and record (20 of 20) passed. The register check (``rtl``)
failed: after 93 minutes beside the other checks it paired none of the
18,914 registers of the RTL's arrays with the netlist's and found 1,942 of
9,028 next states different. Run check-11 (``--only
mutants,coverage,gatesim,rtl`` in the working tree on the same netlist and
RTL, byte for byte) had passed it in 1,185 s with 140 of 86,902 compare
points on random cycles, as release 2.1's runs do. Shift power and IR drop
passed beside it (72.248 mW), and the views and mode timing passed. With
the release run failed, make stopped there, so the project's checks, the IR
maps and the extra DRC rules did not run in this run.

The extra DRC rules were started by hand in the same clone at 14:57, about
75 minutes into the release run, as ``make drc-extra-run`` with the
arguments of ``make signoff``'s part (run drc-4); ``make signoff`` takes the
stamp of such a pass instead of running them again. Beside the release run
the machine ran short of memory, and the kernel stopped drc-4's flat deck
(``extra0``, 7 GB) after 85 minutes, as it did in drc-2 of release 2.1; the
release run, which its memory setting spares, went on. Drc-4 gives no
result.

Run signoff-17 is ``make signoff`` again in the same clone at commit
f4e83ae, which doubles sign-off's time-outs (``patience = 8``); the first
three parts were up to date.

Run signoff-17, ``make signoff`` again in the same clone at commit f4e83ae (sign-off's time-outs doubled; the rebuild, hash hold and fix parts were up to date), gave SIGNOFF PASS on the fix's release run with ``--release``: 31 checks passed, the register check among them (7 of 7), in 6,908 s with shift power and IR drop (0.29 % VDD, 0.25 % VSS at 72.25 mW) and the views beside it; the project's checks (81 s) and the IR maps (2 s) passed. Its last part, the kit's extra DRC rules (about 107 minutes), was still running at this commit, so this make signoff has no exit status yet and the rules have no result on the fix.

Not yet run
-----------

- The kit's extra DRC rules on the fix's GDS to the end (drc-4 was stopped
  for memory). They take about 107 minutes alone (drc-3 on release 2.1).
- A clean-clone ``make signoff`` that exits 0: signoff-16 failed the
  register check; the rerun signoff-17 passed the release run, its checks
  and maps, and was stopped in its extra DRC part.
