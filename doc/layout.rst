Clock tree, routing and hand-off
================================

After placement the layout gets its clock tree and timing repair, is routed
on Metal2 to Metal5, goes through a timing ECO, and is written out
as DEF, netlist, GDS and hand-off views. The floorplan, grid and placement
are described in :doc:`floorplan`. Every setting named here is in
``flow/settings.tcl``, and the tools that run each script are listed in
``tools/README.rst``.

.. image:: images/layout.png
   :alt: Final layout of route-11: macro rows, placed cells, and the supply straps on TopMetal1 and Metal5

Running the flow
----------------

You build the routed layout with ``make flow-route`` and the GDS with
``make flow-final``. ``make views`` writes the hand-off views, and ``make
layout-picture`` draws ``doc/images/layout.png`` from the final DEF. The ECO
stage runs by default (``FLOW_ECO=1``), and the final stage then takes its
database in place of the routed one; ``FLOW_ECO=0`` leaves it out. Like the
stages before them, these run again only when the content of their inputs
changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Folder
     - Result
   * - ``cts``
     - ``5_cts``
     - clock tree, repaired database, ``clock.rpt``, ``timing.rpt``
   * - ``route``
     - ``6_route``
     - routed database, DEF and SPEF, ``global_timing.rpt``,
       ``timing.rpt``, ``drc.rpt``, ``antennas.rpt``
   * - ``eco``
     - ``8_eco``
     - database, DEF and SPEF after the routed repair, ``before.rpt``,
       ``timing.rpt``, ``drc.rpt``, ``limits.rpt``
   * - ``final``
     - ``final``
     - ``faujasite.def``, ``.odb``, ``.v``, ``.lef``, ``.spef``, ``.gds``
   * - ``views``
     - ``views``
     - GDS, LEF, netlist, SPEF, Liberty for ``slow``, ``typ`` and ``fast``,
       resolved constraints in ``sdc/``, the scan definition, and the
       reports of their checks in ``checks/``
   * - ``mode-timing``
     - ``final/timing``
     - slack of each mode at each corner as sign-off reads it
       (``summary.rpt``), from the open timer's own extraction

Timing in these stages is read with the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C; SRAM -55 C) libraries loaded together. The slow corner is
timed on maximum RC and the fast corner on minimum RC, whose capacitance lies
12 % above and below the kit's nominal extraction rules, as in sign-off
(``flow/rc.tcl``). Estimates at placement, clock tree and global routing use
a copy of the rules with every capacitance scaled to the maximum, and each
extraction is written at nominal and read at each corner with its
capacitance unit scaled. Repair weighs 1 % of the period at 20 % of cell
area. The hold slack at the fast corner was checked in a session with only the
fast libraries loaded and came out the same (0.083 ns on the route-2 layout),
because the flow constraints hold no generated clock.

The design is one flat level: the flow and sign-off time the whole block
flat, with the macros by their Liberty views, so sign-off's timing is the
flat timing of the block.

Clock tree
----------

The clock pin ``clk`` feeds two branches: the register tree and the macro
branch.

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Structure
   * - Register tree
     - 27,951 registers below the four group gates, the register-port gate,
       the 2,907 inferred clock gates and the ten BIST collar gates, and the
       root registers of ``u_clock_control``
     - three delay buffers (``register_clock_delay*``) at the clock pin, then
       the tree of the clock tree builder, at most 8 sinks a leaf, 60 um a
       leaf cluster and 150 ps of skew, with a subtree behind every gate
   * - Macro branch
     - the 32 clock pins ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and
       ``B_BIST_CLK`` of the ten SRAMs
     - one buffer at the clock pin, one in the middle of each macro row,
       one at the pins of each macro, with a repeater every 400 um on the
       line from the clock pin to each row buffer

The macro clock pins are taken off the root before the tree is built and put
back afterwards on a branch of their own. The SRAM inputs need 0.92 ns
(address) to 1.06 ns (data and mask) of hold at the slow corner, against
0.35 ns of clock-to-output at the registers that drive them, so the macro
clock must arrive at least 1.2 ns before the mean register clock at the slow
corner (see :doc:`specification`, "Budgets"). The script aims 0.15 ns beyond
that, for the change from estimated to extracted wires. The built tree alone
gave 0.96 ns, so buffers are added at the clock pin ahead of the register
tree until the aim is reached, and the stage fails if the lead after repair
is short of 1.2 ns. Because the read data of each SRAM are captured by a
register on the later register clock, the lead also adds to the read path.

Lead and spread are measured halfway between the early and late arrival, as
the port budgets count them.

.. list-table:: Clock arrivals after repair (ns)
   :header-rows: 1

   * - Corner
     - Registers
     - Register mean
     - Macros
     - Lead
   * - slow
     - 2.728 to 2.883
     - 2.802
     - 0.733 to 1.415
     - 1.386
   * - fast
     - 1.168 to 1.332
     - 1.248
     - 0.301 to 0.640
     - 0.607

These are the placement estimates of the clock tree stage of route-11.
Every register lies within 0.09 ns of the mean at the slow corner, inside the
300 ps that sign-off allows at port registers. On the extracted final layout
the least lead is the one that ``make clock-lead`` reports.

The tree builder counts the delay of each clock gate and its subtree, and
places the gate's clock pin earlier by that much, so that gated and free
registers arrive together. The stage measures every scan group's gated and
free registers at slow and fast, writes their first, mean and last arrival
to ``clock.rpt``, and fails when the two branches of a group lie more than
0.2 ns apart (``gated_skew_limit``). It also reports the delay from each gate
to its registers (0.328 ns on average at slow on route-11), against which the
0.35 ns clock gating check of synthesis is set, and the worst slew at every
clock-tree pin, buffers, gates, muxes and macro pins included.

Reset and scan enable trees
---------------------------

Setup repair at placement, on ideal clocks, left the reset and scan enable
nets as chains of about 40 buffers. Once the tree is built, the port budget of
``rst_n`` counts from the mean register clock (2.5 ns at slow), and the reset
path through the test bypass missed its 7.75 ns bound by 2.2 ns. The clock
tree stage therefore removes every buffer between the reset and scan enable
pins and their drivers and buffers the nets again at a fanout of 16. The scan
enable of ``u_clock_control`` then reaches its 30,855 loads (the scan flops'
SE pins and the clock gates' test enables) through a tree of 3,989 buffers. Sign-off requires a buffer at every port (see :doc:`floorplan`, "Port
buffers"). Repair at placement can still move a port's buffer down one
branch, as it did at ``rst_n`` in route-8, so the ECO gives any input port
with other loads a buffer of its own.

Timing repair
-------------

After the tree the flow constraints are read again with the clock tree
marked as built, setup is repaired at the slow corner and hold at both
corners with a hold margin of 0.1 ns. That margin was needed for hold into
the SRAMs. Cells keep their logic and pins (no pin swaps or rebuilt cones),
so that the equivalence check stays simple.

Routing
-------

Signals are routed on Metal2 to Metal5. Metal1 carries cell pins and
followpins only, TopMetal1 holds the grid, and TopMetal2 belongs to the chip.
The stage runs these steps:

#. global routing, which stops the stage if any gcell edge overflows
#. repair of slew, capacitance, setup and hold on the global routes, with
   incremental rerouting, repeated up to five rounds while the worst slack
   gains more than 10 ps, because rerouting the repaired nets moves the
   detours. A round that leaves the worst or the total setup slack worse is
   taken back, and each round is logged in ``repair_rounds.rpt``
#. antenna repair with ``sg13g2_antennanp`` diodes and a ratio margin of 10 %
#. plain fill cells (``sg13g2_fill_1`` to ``_8``), because the decap cells
   break Metal1 spacing (M1.b) beside some cells
#. detailed routing on eight threads, which also cures the antenna faults
   that remain
#. extraction with the kit's rules for the final timing report

Global routing runs with the full capacity of every layer. Reductions were
judged at global route on the same placement:

.. list-table:: Capacity reductions at global route
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Overflow
     - Setup at slow (ns)
   * - 0.65, 0.5, 0.15, 0.15
     - 13,968 edges
     - -3.00
   * - 0.3 on every layer
     - 10,257 edges
     - -1.63
   * - 0.4, 0.3, 0.1, 0.1
     - 3,293 edges
     - -0.48
   * - 0.15, 0.1, 0, 0
     - 358 edges
     - -0.11
   * - 0.05 on every layer
     - 607 edges
     - 0.00
   * - none
     - none
     - -0.18

About 3 % of the die still asks for more than detailed routing can fill, up
to 134 % near the pin edges of the table rows and in the lane 1 FIFO area,
and the router places some upper-layer wires between the tracks there.

ECO
---

``flow/eco.tcl`` repairs the routed database on its extracted wires with
the constraints of every mode and judges the result on the open timer's
extraction, the one that sign-off makes. Before it, ``flow/eco_open.tcl`` has
the open timer extract the routed DEF, and ``flow/eco_sdc.tcl`` resolves the
constraints of func, shift and capture at the slow and at the fast corner,
one open-timer session each with only that corner loaded, as sign-off
resolves them (``8_eco/sdc/MODE_CORNER.sdc``). The ECO reads these six files
as six scenes (``flow/eco_scenes.tcl``), each with its own mode and
libraries, writes each mode back and stops if a command of the file was not
taken. It reports the slack of every scene on the open extraction, removes
the fill and calls the routed repair of the layout tool
(``repair_routed_layout`` in ``tools/layout_hooks.tcl``), which repairs all
six scenes in one pass. Each round extracts with the maximum RC rules,
repairs setup, hold (0.1 ns), slew (15 % margin) and capacitance, routes the
changed nets in detail with antenna repair and extracts again. Its setup
margin is 0.1 ns plus the largest amount by which its own extraction reads
the 20 worst ends of each mode at slow better than the open extraction.

After each round the open timer extracts the layout again and every scene is
compared with the last kept round. A scene gets worse where its worst setup
or hold slack falls more than 1 ps below both its last kept value and the
margin of 0.1 ns; slack above the margin may be spent, since hold buffers for
the fast corner take setup slack at fast, where every mode has over 1.6 ns.
A round that makes any scene worse is undone with its wires, and the repair
ends there. Otherwise the ECO repeats the round, at most three times, until
the open extraction meets 0.1 ns of setup and 0 of hold in every scene or a
round gains nothing. The clock tree is built to keep every
register clock pin under 0.14 ns at slow, which stands for sign-off's 150 ps
at typical (:doc:`../runs/clock_tree`). A register whose clock pin still reads
more after the repair gets a buffer of its own beside it on the same leaf
net, and hold is repaired behind it at the ends that miss the margin; spare
flops are left as they are. An input port whose net repair left with logic
on it gets a buffer. A buffer or inverter of strength 1 that drives a net
routed over 2.5 mm is sized to strength 4, because the router can take a net
far round the macro rows, and the ECO's timer can miss the slew that follows
(route-17 routed a ``buf_1`` net 3.0 mm, and sign-off read 2.69 ns of slew
against 2.51 ns where the ECO read none). The fill goes back in, the router's
check runs again over the whole layout with the fill in place
(``drc.rpt``), and the result is extracted and timed per scene
(``timing.rpt`` on the open extraction, ``limits.rpt``). ``timing.rpt``
gives the worst of the modes at each corner and then each mode at each
corner. The stage writes its own database, DEF and SPEF even when it finds
nothing to repair. It needs about 16 GB of memory for the six scenes.

Metal fix
---------

A metal fix changes the function of a released layout in the metal and via
layers alone. Release 2.2 was such a fix of release 2.1. The present RTL holds
its change, so the build no longer makes it, but its scripts and patch stay
in the tree (``flow/fix.mk``, ``flow/fix_*``, ``eco/``,
``signoff/faujasite-eco*.toml``) and run from a checkout of commit e4c5ebe,
where ``make signoff`` rebuilds release 2.1, makes the fix and signs it off.
This section describes them as they run there.

``make fix`` makes release 2.2's fix on release 2.1's final layout as make
rebuilds it. Before anything else it holds that rebuild to the
released one: ``scripts/layout_hash`` hashes the final DEF and GDS with their
dates left out, and the stage stops when either differs from
``eco/release-2.1.sha256`` (``make fix-start``; ``make fix-start-bad`` moves
one spare by a row and shows the stop).

The change is given as gates, not as a netlist. ``eco/patch_gates.tsv`` lists
the difference between the old and the new next-state logic in the nets of
release 2.1's netlist, and the gate kinds that hold it. A bit of kind
``andnot`` is the old next state ANDed with the inverted clear; the plan maps
it onto whichever of ``and2_1``, ``mux2_1`` (with the cluster's low tie), or
``nand2_1``, ``a21oi_1`` or ``o21ai_1`` (with the low tie) with an ``inv_2``
is free nearest its register, a two-cell form counting 15 um farther. It
takes these bits in the list's order, which puts those with the least setup
slack in release 2.1 first, so that they get the nearest spares (``make
fix-slack-bits`` times each bit before and after the fix on the open
extraction). The stage then runs these steps:

1. ``flow/fix_plan.py`` takes the clusters within 250 um of the changed
   registers, nearest first, and gives each gate the nearest free spare of
   its kind. A net that would drive more than eight loads gets a second
   driver, so the clear has two. It writes the connection edits and the
   change list (``changes.tsv``: spare, cell, cluster, place, distance,
   function and connections).
2. ``flow/fix_edit.py prepare`` applies the edits to the DEF. From each net
   that loses a pin it cuts the wiring that served only that pin, back to
   the nearest branch, a kept pin or a via to Metal4. The tie nets of a
   cluster in use are routed again in full, but for any wiring on Metal4.
   Another net's Metal2 that passes within 0.4 um of a pin that the fix
   connects is cut over that stretch: a spare's output was never reached,
   so the first layout ran wires over it freely. A cut leaves a piece of
   at least 0.6 um at each end, so that the via or bend there keeps the
   layer's minimum area, and the wire that lands on a via to Metal4 stays. No
   wiring on Metal4 or above is ever cut, and the stage stops if a step
   would.
3. ``flow/fix_route.py`` runs in OpenROAD's Python. Every other net
   becomes a special net, and its wires, vias and patches become
   obstructions, since the router passes over a signal net's special wires.
   The kept wiring of each changed net becomes, piece by piece, a pin of
   that net, so that the router branches from anywhere on it and other nets
   keep clear of it. The router then joins the new pins and the pieces on
   Metal2 and Metal3.
4. ``flow/fix_edit.py splice`` writes the released DEF again with each
   changed net's final connections, its kept wiring and the router's new
   wiring. Every other line is the released one. Where new wiring lands on
   a kept wire away from its points, the kept wire is split there (with a
   jog to its centre line inside it where needed), because the extraction
   follows the wire paths and would find the branch apart from the net.
   Wiring that a cut leaves as vias alone is routed again in full for the
   same reason. ``flow/fix_check.tcl`` then
   runs the router's rule check over the area of the new wiring, where every
   wire is again its own net's, with its patches and rules, and the antenna
   check on every net.
5. Where the router or the check leaves a violation against another net's
   wire, that wire is cut near the violation in the next round and its ends
   joined again; where a violation lies on a supply or among the fix's own
   nets at a taken spare, the plan leaves that spare out in the next round.
   A net moved aside from a pin of the fix that breaks an antenna rule once
   joined again (fix-9: 280 against 200 on Metal3, after a detour of 633 um)
   makes the plan leave out the taken spares under its cut stretch; an
   antenna break on a net of the fix's own stops the stage. Each round
   starts again from the released layout, and the stage stops after six.
6. ``flow/fix_final.tcl`` reads that DEF in the layout tool and writes the
   database, DEF, netlist, abstract, parasitics and GDS as the final stage
   of the flow does. Its extraction stops on any net that touches another.
7. ``flow/fix_report.py`` compares the final DEF with the start, net by net,
   and writes the change list views: the taken spares, the changed nets with
   their wire length by layer, and the shapes added and removed on each
   layer, which give the masks that change. It stops when the components,
   pins or supply nets differ, or when a net changed that the fix does not
   list.

``make fix-picture`` draws the area of the fix into ``doc/images/fix.png``
(``scripts/fix_picture``).
Sign-off's frozen check then compares the final layout with release 2.1's
(``signoff/faujasite-eco.toml``): base layers, pins, pin order, outline and
clock tree, and every layer from Metal4 up.

Hand-off views
--------------

The final stage writes the database, the DEF (which sign-off reads), the
netlist without fill, a LEF abstract, the SPEF and the GDS.
``flow/stream_gds.py`` merges the DEF with the cell and SRAM layouts in
KLayout. It gives the LEF files by full path and fails when a placed cell has
no layout, except the SRAM bit-cell kit cells, which are empty in the kit.

``make views`` then writes what chip integration receives into
``build/faujasite/views`` and checks it against the layout. Like the other
stages, it runs again only when the content of its inputs changes, and each
timing session uses four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``faujasite.gds``
     - the merged layout
   * - ``faujasite.v``
     - the routed netlist with the stitched scan chains, without fill
   * - ``faujasite.spef``
     - parasitics extracted once with the kit's nominal rules
   * - ``faujasite.lef``
     - the abstract, with every used layer blocked over the die
   * - ``faujasite_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, one corner a session
   * - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the constraints of each mode with every value resolved
   * - ``faujasite.scan``
     - the scan chains and the test protocol
   * - ``faujasite_spares.tsv``
     - every spare cell with its cell, place, orientation and, for a flop,
       its scan group, written by ``scripts/check_spares`` once the spares of
       the final DEF match those inserted
   * - ``checks/``
     - the reports of the three checks below

The SPEF carries nominal capacitance. The slow corner is timed at 1.12 times
and the fast corner at 0.88 times that capacitance, which you get by scaling
the ``*C_UNIT`` line of the file (``corner_spef`` in ``flow/rc.tcl`` does
this).

Constraints
~~~~~~~~~~~

The files in ``constraints/`` count the port budgets from the mean clock
arrival at the block's registers through a helper of the sign-off command,
which a chip top does not have. ``flow/views_sdc.tcl`` reads each mode on
the final layout with the clock tree built and writes it back with every
value resolved: clocks, generated clocks, uncertainty, derates, case
analysis, disabled arcs, exceptions, loads, driving cells, and port delays
with the register clock pin that they count from (``-reference_pin``). Each
exception, each case analysis and each generated clock carries the reason
that ``constraints/`` gives for it as a comment above it, and the script
stops if one has none. Times are in ns and capacitances in pF.

Sign-off resolves the reference pins in one session per corner, and the
pin nearest the mean differs between slow and fast. The hand-off file is
therefore written in a session with both corners loaded, where the helper
takes the pin that lies nearest the mean at both. The open timer (OpenROAD)
writes it, because the layout tool resolves the helper differently from
sign-off: in the test modes it took an SRAM clock pin as the reference for
``clk``, which put the ``scan_en`` budget 1.8 ns early and gave a capture
hold slack of -1.164 ns where sign-off reads +0.328 ns.

``scripts/check_view_sdc`` compares the worst setup and hold slack of the
hand-off file with that of the project's own constraints as sign-off reads
them, both timed by the open timer at one corner a session on the final
netlist and SPEF. It fails on a difference over 15 ps, and ``make views``
stops there. The project's constraints pick the reference pin of each port
budget at the corner being timed, while the hand-off file holds one pin for
all corners, so port paths can part by some picoseconds. On route-8 the
largest difference is 12.4 ps, on setup at fast with over 2.6 ns of slack:

.. list-table:: Worst slack, own constraints against hand-off SDC, route-8 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, own
     - Setup, hand-off
     - Hold, own
     - Hold, hand-off
   * - func
     - slow
     - 0.1202
     - 0.1226
     - 0.2422
     - 0.2439
   * - func
     - fast
     - 1.6159
     - 1.6166
     - 0.0661
     - 0.0654
   * - shift
     - slow
     - 0.1570
     - 0.1570
     - 0.2730
     - 0.2730
   * - shift
     - fast
     - 2.9623
     - 2.9747
     - 0.0947
     - 0.0947
   * - capture
     - slow
     - 0.7878
     - 0.7878
     - 0.2730
     - 0.2730
   * - capture
     - fast
     - 2.6903
     - 2.6778
     - 0.0947
     - 0.0947

The layout tool reads the same hand-off file up to 72 ps apart from the open
timer (shift setup at fast on route-7), because it times with Liberty's
capacitance ranges. Time the block at the chip top with the open timer and
allow 15 ps on port paths.

Scan definition
~~~~~~~~~~~~~~~

``flow/views_scan.tcl`` walks each chain in the final database from
``scan_in[c]`` through the scan-data pins (``SCD``) of the flops to
``scan_out[c]``. It passes the buffers, delay cells and inverter pairs that
repair has put between them, counts their inversions, and fails where a
chain forks, loops, ends before its scan output, or differs in group,
length or end flops from the chain report of placement
(``4_place/scan_groups.rpt``).

``faujasite.scan`` is a tab-separated text file. Lines that begin with
``#`` are comments, and the first word of every other line gives its kind:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``protocol``
     - name, value
   * - ``chain``
     - chain, group, scan input, scan output, length, 1 where the path from
       the last flop to the scan output inverts
   * - ``flop``
     - chain, position (1 is driven by the scan input), instance, 1 where
       the path into its ``SCD`` pin inverts

The protocol records restate the test mode of :doc:`specification` ("Clocks,
modes and resets" and "Scan") and :doc:`interface` ("Ports"):
``test_mode`` high, ``scan_en`` high in shift and low in capture, both reset
pins held high, group ``g`` pulsed in core cycle ``g`` of each four-cycle
period (31.0 ns, 32.256 MHz per group), ``scan_en`` sampled at the end of a
period, one closed period after it falls, and capture by every group in core
cycle 0 of the next period. On route-7 the 16 chains hold 27,938 flops, from
1,706 to 1,774 a chain, with no inversion.

Views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written in a session with only its own corner loaded.
With several corners loaded the fast view would take the slow clock-to-output
delays and hide hold misses at the chip top. The models are written from the
resolved functional constraints without ``set_driving_cell``, which would
otherwise add the clock driver's delay to every arc. The same session
measures the port arcs on the flat block, and ``scripts/check_liberty``
compares them with the model read at an ideal clock and data edge and at the
20 fF output load. The model's setup and hold already hold the block's 5 %
derates. Its delay arcs hold none, because the top derates them as it does a
cell's, so the check applies 1.05 to the late and 0.95 to the early arcs. It
fails where an arc differs by more than 20 ps or 2 %. On route-7 all 98
arcs agree at every corner:

.. list-table:: Model against flat timing, widest difference (ps)
   :header-rows: 1

   * - Arc
     - Ports
     - slow
     - typ
     - fast
   * - setup, hold
     - ``pix_*``, ``out_ready``
     - 0.0
     - 0.0
     - 0.0
   * - clock to output, late
     - ``out_data``, ``out_valid``
     - 4.1
     - 1.2
     - 0.3
   * - clock to output, early
     - ``out_data``, ``out_valid``
     - -2.9
     - -2.0
     - -1.3

The clock-to-output on ``out_valid`` is 4.30 ns at slow and 1.78 ns at fast
(late), so each model carries its own corner.

``scripts/check_lef_def`` reads the abstract and the final DEF. Every pin
must have the same shapes on the same layers in both, on the die edge, and
the abstract must be the size of the die. The obstructions must cover
Metal1 to Metal4 and TopMetal1 over the whole die, and every other layer
that the DEF draws on over the extent of its shapes. On route-7 the check
passes:

.. list-table:: Abstract pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pin shapes
   * - west
     - Metal3
     - 15
   * - east
     - Metal3
     - 34
   * - south
     - Metal4
     - 115
   * - south, north
     - TopMetal1
     - 6 each (supply taps)

Metal1 to Metal5 and TopMetal1 are each blocked by one rectangle over the
die. Nothing is drawn on TopMetal2.

Each check was shown to fail once on a damaged copy: ``check_lef_def`` on an
abstract with ``clk`` moved by 0.48 um and the Metal2 obstruction removed
(two mismatches), ``check_liberty`` on a typical model with the setup of
``out_ready`` raised by 0.1 ns, ``check_view_sdc`` on a functional file with
a late derate of 1.06 (setup 0.0498 ns at slow, 36 ps off), and the scan
definition on a
chain report that gives chain 5 one flop more. The chain walk itself was not
shown to fail on a broken chain.

Figures
-------

.. list-table:: Run route-19, release 3.0, on eight threads
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at slow (ns)
     - Hold at fast (ns)
     - Run time (s)
   * - Synthesis
     - not timed
     - not timed
     - 14
   * - Placement (ideal clocks, maximum RC estimates)
     - 0.257, 0
     - not timed
     - 32
   * - Clock tree and repair
     - 0.115, 0
     - 0.100
     - 123
   * - Detailed route, extracted per corner
     - 0.204, 0
     - 0.078
     - 44
   * - ECO, extracted per corner, every mode
     - 0.460, 0
     - 0.071
     - 446

Route-19 lays out the RTL with the deeper event queues on the outline of
3,246 um (:doc:`floorplan`). Its worst setup path after the ECO runs from
``out_ready`` to the output register, a port budget, and the worst path
inside the block has 0.47 ns. Placement measured 62.14 % before the clock
tree (:doc:`../runs/repairs`).

.. list-table:: Run route-17, the layout part of signoff-19, release 3.0, on eight threads
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at slow (ns)
     - Hold at fast (ns)
     - Run time (s)
   * - Synthesis
     - not timed
     - not timed
     - 13
   * - Placement (ideal clocks, maximum RC estimates)
     - 0.258, 0
     - not timed
     - 45
   * - Clock tree and repair
     - 0.798, 0
     - 0.101
     - 163
   * - Detailed route, extracted per corner
     - 0.413, 0
     - 0.034
     - 78
   * - ECO, extracted per corner, every mode
     - 0.875, 0
     - 0.094
     - 569

The layout took 893 s in all, with floorplan, grid and the final stage, in a
clean clone before the record run signoff-19r, and the layout part of
``make signoff`` then found it up to date. Placement measured 61.80 % before
the clock tree
(:doc:`../runs/repairs`).

.. list-table:: Run route-7 at full size on eight threads, at the 62 % outline
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at slow (ns)
     - Hold at fast (ns)
     - Run time (s)
   * - Placement (ideal clocks, maximum RC estimates)
     - 0.059, 0
     - not timed
     - 54
   * - Clock tree and repair
     - 0.196, 0
     - 0.100
     - 93
   * - Detailed route, extracted per corner
     - -0.303, -0.65
     - 0.084
     - 150
   * - ECO, extracted per corner
     - 0.243, 0
     - 0.109
     - 82

Synthesis through GDS and views takes about ten minutes. Global routing
ended without overflow, the router left no violation, and the ECO's check of
the filled layout found none. Placement measured 62.1 % before the clock tree.
The record of the runs that led here is :doc:`../runs/outline`. The tables
below are from route-2, before the wire corners and the routed repair.

.. list-table:: Run route-2 at full size on eight threads, without the ECO
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at slow (ns)
     - Hold at fast (ns)
     - Run time (s)
   * - Placement (ideal clocks)
     - -0.157, -0.7
     - not timed
     - 63
   * - Clock tree and repair
     - 0.026, 0
     - 0.100
     - 157
   * - Global route, before repair
     - -3.062, -140.5
     - 0.042
     -
   * - Global route, after two repair rounds
     - -1.961, -15.8
     - 0.100
     -
   * - Detailed route, extracted
     - -1.957, -58.0
     - 0.073
     - 160

Synthesis, floorplan and grid take about 20 s more, so the flow takes about
seven minutes from RTL through detailed routing. Global routing ended without
overflow. The router left no marker and no antenna fault (one diode at global
route, ten diodes and 464 jumpers during detailed routing). Cells and macros
take 66.7 % of the core after routing, and the signal wires are 13.4 m long
(Metal2 17 %, Metal3 33 %, Metal4 29 %, Metal5 20 %). The record of the run
is :doc:`../runs/second_route`.

.. list-table:: Earlier netlists of the same RTL freeze, same scripts
   :header-rows: 1

   * - Netlist
     - Routed setup at slow (ns)
     - After the ECO (ns)
   * - before the FIFO and merger fixes
     - -0.131
     - 0.007
   * - after the FIFO and merger fixes, five repair rounds
     - -0.264
     - -0.611

Known problems
--------------

The layout stages read the kit's cell Liberty and their own extraction, and
sign-off reads the platform's Liberty and the open extraction, so the ECO's
reading of a path lies up to 0.3 ns from sign-off's (:doc:`../runs/closure`).
``make mode-timing`` gives sign-off's reading. The east
end of the middle band is the most crowded part of the die: at 300 um it
overflowed at the 62 % outline, and at 347 um it routes
(:doc:`../runs/outline`).
