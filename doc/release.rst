Release 3.0
===========

Release 3.0 is the hand-off of Faujasite-LIC, the lossless image compressor
of the space imager chip, as a hard block in IHP SG13G2 at 129.024 MHz. It has
new base layers: the RTL of release 2.2 (release 2.1 with metal revision 1)
with eight faults repaired, laid out again on a die of 3,246 x 2,318.57 um
(run route-19). ID reads 0xFA050202. The README gives the state of its
sign-off, the figures, the runs and the commits they come from. Release 2.2
builds and signs off from commit e4c5ebe with ``make signoff``, and release
2.1 from commit 4131af0.

What changed from release 2.2
-----------------------------

These changes reach chip integration:

- Function. Lines paced over the line period are accepted at the maximum
  line rate, a segment is bounded to 53 data words by a budget that the
  decoder keeps as well (:doc:`specification`, "Segment budget"), so no
  segment is lost while ``out_ready`` is high at either lane count, long
  carry runs at a line end no longer lose segments, lines at the segment
  budget's bound no longer fill the lane FIFO's event queue (now 64 entries)
  where every stream flushes and starts the next line, and the merger sends
  one word a cycle. A decoder of release 2.2's output must add the segment
  budget, which changes the coding of scenes that reach it (``noise16``,
  ``edges8`` and ``frames`` of the standard scenes). You can hold
  ``out_ready`` low for up to 1,080 cycles once per line at the maximum line
  rate, whatever the pixels (:doc:`interface`, "Output stalls").
- Resets. In func the core reset asserts at the second clk edge after
  ``rst_n`` falls, where it used to assert at once. Until that edge the block
  takes pixels and sends words as usual, and ``clk`` must run while
  ``rst_n`` is low (:doc:`interface`, "Core reset").
- Registers. ID reads 0xFA050202 (revision 2). LOST_COUNT stays
  read-and-clear on a write. A register access that reaches the core side
  after ``rst_n`` falls is performed after the core reset, and one taken
  before it is taken into logic that is not yet in reset. An access takes two
  clk cycles longer than in release 2.2.
- Layout. The outline grows from 3,170 x 2,264.285 um to 3,246 x 2,318.57 um,
  and the pins and the supply taps move with it (:doc:`integration`). The
  block has 173 spare clusters (3,114 cells), against 166 in release 2.1.
  The pixel distributor's registers and each lane's sequencer are in other
  scan groups than before (:doc:`specification`, "Scan").
- Views. Every view is new.

Contents
--------

You build everything from a clean checkout with the installed tools named in
``tools/README.rst``. ``make signoff`` builds the layout, the GDS and the views
and then runs the whole sign-off and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Notes
   * - RTL
     - ``rtl/``, listed in ``design.json``
     - 24 SystemVerilog files, with their hash and the changes after the
       freeze in :doc:`specification`, "RTL freeze"
   * - Metal fix of release 2.2
     - ``eco/``, ``flow/fix.mk``, ``flow/fix_*``, ``signoff/faujasite-eco*.toml``
     - outside the build; they run from commit e4c5ebe
   * - Testbench
     - ``tb/``, ``tests/``
     - the self-checking top-level bench, the unit benches and the test
       vectors in ``tests/cases`` (:doc:`verification`)
   * - Reference model
     - ``model/``
     - ``make model`` codes and decodes every scene
   * - Constraints
     - ``constraints/``
     - one SDC for each of the modes func, shift and capture, and one for
       the layout flow
   * - Flow
     - ``Makefile``, ``flow/``, ``scripts/``, ``tools/``
     - synthesis, floorplan, scan, power grid, placement, clock tree, routing,
       ECO, GDS and views, and the project's own checks
   * - Sign-off configuration
     - ``signoff/``
     - the block's configuration, its locked limits, and the configuration
       that adds the kit's extra DRC rules
   * - Views
     - ``build/faujasite/views/``, written by ``make views``
     - GDS, LEF, scan-inserted netlist, SPEF, Liberty at the slow, typical and
       fast corners, the SDC of each mode, the scan definition and the spare
       list
       (:doc:`integration`, "Views"), and the IR drop maps in
       ``doc/images/``
   * - Documents
     - ``doc/``
     - specification, interface, floorplan, layout, verification, design
       review, integration notes and this note
   * - Run records
     - ``runs/``
     - the table of runs and a record of each run that decided something

Known limitations
-----------------

The line rate is 10.5 kHz, half the 21 kHz of the four-lane plan. The first
synthesis at four lanes gave 188,557 cells against the planned 105,000, more
than the sign-off fits on its machine at 130 nm, so the block is built at two
lanes (``runs/lanes.rst``). With clock gating, four lanes come to 142,279
cells and two lanes to 97,255, so two lanes remain nearer the plan. The
specification and the floorplan settings describe both values of ``LANES``.

The lane FIFO's event queue is sized by a line-end bound that assumes each
stream's run writer is free when its flush releases a run (:doc:`specification`,
"Lane FIFO"). A stream that released another run in the last few hundred
cycles of a line is outside that derivation, and no test drives it
(:doc:`design_review`, B14).

Metal5 carries supply straps only over the macros. Over the standard-cell rows
Metal5 straps would sit on the via stacks from the followpins to TopMetal1, and
the grid generator could not then join the rails. The drop without them stays
well inside the limit (:doc:`floorplan`, "Power grid").

The release run checks the kit's main DRC rules, and ``make drc-extra`` the
extra rules, which a release run of this size leaves out, in a configuration
of their own with drc alone (run drc-3, 0 markers). Neither checks metal
density, and the flow inserts fill cells but no metal fill, so the chip's
fill step must cover the block.

LVS is run by the sign-off alone. The open flow's own ``make lvs`` fails as
installed on the build machine, and the project keeps no second copy of a
sign-off check. DRC and LVS take
the kit's SRAM macros as black boxes.

Three mutants of the present draw survive the bench within the sign-off's
bars (28 of 30 and 19 of 20 caught, one more proved equivalent, run
signoff-21), and each has a proof of equality in func mode
(:doc:`verification`, "Mutants"). The proof of mutant 29 takes one rule
of the line buffer as given, and no proof covers the test modes.

Power and IR drop are estimates on typical models. Both are measured at the
typical corner only, and the activity comes from a simulation without cell
delays, so glitch power is left out. The IR drop is taken with the six taps of
each rail as ideal sources, and the chip's mesh adds its own drop
(:doc:`integration`, "IR drop budget").

Equivalence is proven with ``scan_en`` and ``test_mode`` low, and the scan
outputs are not compared. The sign-off's register check is not a full proof,
because 142 of its 86,902 compare points rest on 20,000 random cycles
(run signoff-12; 137 in run signoff-10 of release 2.0). It does not pair the coder's saved-carry registers and the
FIFO's run-byte registers with the RTL, because it names the bits of one
unpacked array in the opposite order to synthesis, and the sign-off
configuration lists them with that reason.

The routing repair inside the ECO still extracts the wires on its own, and
that reading lies up to 0.37 ns above sign-off's on the reset tree's worst
path (route-14). The ECO times every round on the open extraction and widens
the repair's margin by that difference, but a path that the repair cannot
shorten stays at the slack that the open extraction shows
(``runs/spare_cells.rst``).

The ECO repairs with each mode's own constraints, and on sign-off's 20
worst paths of each mode and corner its reading lies within 7.0 ps of
sign-off's (route-14, ``runs/spare_cells.rst``). The layout tool takes the
output slew of a gate from its faster input where sign-off takes the slower
one, so a path through a gate whose inputs arrive with very different slews
can read some picoseconds better in the ECO than at sign-off; on the routed
layout of release 2.0 that gave 22 ps on a capture-mode path with 0.63 ns of
slack. The ECO's six scenes take about 16 GB of memory.

The spare cells are checked for place, cell, orientation and ties on the
final DEF, and the spare flops in the scan simulation. The equivalence proofs
and sign-off's register check see the spare flops only as registers with no
observed output in func.

The worst case of a lane FIFO region at ``LANES = 2`` fills 60 of its 64
words. That figure rests on the derivation in the reference model's README,
with about 65 cycles allowed for a descriptor that waits for its run writer,
and on replays, not on a proof.

Lines paced over the line period are accepted because a line frees its ring
rows at column 125 of its decisions. The margin between that and the start of
the line two after it was at least 26 cycles at ``LANES = 2`` (46 at
``LANES = 4``) in simulation sweeps, and it rests on those sweeps, not on a
proof.

The mutant proofs in ``make formal`` cover func mode on the RTL. Clock gating
is a synthesis setting and is covered by the equivalence proof of the final
netlist and by sign-off's equivalence and register checks, not by the mutant
proofs.

The crossing check looks at structure only. Gray coding, pulse widths and the
stability of the data are left to the bench, and shift mode is not searched.

The Liberty models cover func only. You time the test modes flat, with the
netlist, the SPEF and the SDC of each mode.
