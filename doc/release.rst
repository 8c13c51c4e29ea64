Release 2.2
===========

Release 2.2 is the hand-off of Faujasite-LIC, the lossless image compressor
of the space imager chip, as a hard block in IHP SG13G2 at 129.024 MHz. It is
metal revision 1 of release 2.1: the same base layers (wells, active, poly,
implants, contacts and every cell in its place, spares and fill included),
with a functional fix in Via1, Metal2, Via2 and Metal3. ID reads 0xFA050102,
and a write to LOST_COUNT returns the count that it replaces and restarts it
(:doc:`interface`, "Metal revisions"). Its release run passed (SIGNOFF PASS, run signoff-17, ``make signoff``
rerun in the clone of signoff-16), but the kit's extra DRC rules have not yet
completed on the fix's GDS, and the clean-clone ``make signoff`` (signoff-16)
exited 2 on a register check that the rerun passed with doubled time-outs. The README gives the
state, the figures, the runs and the commits they come from. Release 2.1 (route-15, SIGNOFF PASS in run
signoff-12) stays buildable from commit 4131af0 with ``make signoff``, and
from this commit with ``make signoff-base``.

What changed from release 2.1
-----------------------------

The base layers, the pins, the outline and the clock tree are those of
release 2.1. These changes reach chip integration:

- Function. ``ID[15:8]`` is the metal revision, 1, so ID reads 0xFA050102.
  LOST_COUNT is read-and-clear on a write of any data, and a register-port
  reset during that write is specified (:doc:`interface`).
- Masks. The fix changes four masks: Via1, Metal2, Via2 and Metal3
  (``build/fix/views/faujasite_fix_masks.tsv``, :doc:`integration`, "Metal
  revisions"). Metal1, Via3, Metal4 and every layer above them are release
  2.1's.
- Spares. The fix takes 36 spares in five clusters near the register
  block, and the spare list marks them taken (:doc:`integration`, "Spare
  cells").
- Views. The netlist, the SPEF, the timing models and the GDS are the fix's.
  The change list is a new hand-off view in three tables.
- Sign-off. ``signoff/faujasite-eco.toml`` signs off the fix from the
  project's root with the patched copy's RTL and bench, and holds it to
  release 2.1's final layout (frozen base layers, pins, pin order, outline,
  clock tree, and Metal4 up; no cell added, removed, resized or moved).
  ``make signoff`` signs off what ships: it rebuilds release 2.1's layout,
  holds it to the released hash, makes the fix and signs it off.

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
     - 24 SystemVerilog files of release 2.1, frozen, with their hash in
       :doc:`specification`, "RTL freeze"
   * - Metal fix
     - ``eco/``
     - the patch of metal revision 1 to the RTL and the tests, its
       gate-level difference, and the hash of release 2.1's final layout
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

Four mutants survived the bench in runs signoff-4 to signoff-7, within the
sign-off's bars (:doc:`verification`, "Mutants"). The two-port macro's port
check now catches the one in ``rtl/sram_2p_512x32.sv``. The ones in
``rtl/lane.sv`` (``in_flight_q``) and ``rtl/arithmetic_coder.sv``
(``pending_q`` reset) are proved equal to the RTL in func mode. The one in
``rtl/lane_fifo.sv`` (``bytes_go``) is proved equal in func mode too, with the
FIFO's event queue bound proved on the lane from the sequencer's decision
order through the coder. The proofs do not cover the test modes.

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
final DEF, the taken ones against the fix's change list, and the spare flops
in the scan simulation. The equivalence proofs and sign-off's register check
see the spare flops only as registers with no observed output in func. The
fix's frozen check compares the final layout with release 2.1's as make
rebuilds it, and the rebuild is held to the released layout by the hash of
its DEF and GDS, not by a comparison of the GDS layers themselves.

The fix's routing holds every other wire as an obstruction, and each round
that meets a wire it cannot pass cuts that wire's Metal2 or Metal3 near the
violation and joins its ends again, so nets beside the fix change on those
layers too; ``faujasite_fix_nets.tsv`` lists each as moved. The clusters of
the fix lie where the supply's via stacks at the rails block Metal2 over part
of a cluster's top row, and the plan leaves out the spares that the router
could not reach there. A moved net can come back longer than it was: the
stage checks the antenna rule on every net in each round, but not the
timing of the moved nets, which sign-off's slack check covers.

The fix's worst setup slack is +0.103 ns (run signoff-14r, func and shift at
slow, ``lost_count_q[11]``) against release 2.1's +0.823 ns: each bit of the
loss count now goes from its old driver to a spare 43 to 232 um away and
back, at the end of the count's carry chain from lane 1's loss flags. A
later fix on these registers has little room unless it frees spares nearer
the register block.

The mutant proofs in ``make formal`` cover func mode on the RTL. Clock gating
is a synthesis setting and is covered by the equivalence proof of the final
netlist and by sign-off's equivalence and register checks, not by the mutant
proofs.

The crossing check looks at structure only. Gray coding, pulse widths and the
stability of the data are left to the bench, and shift mode is not searched.

The Liberty models cover func only. You time the test modes flat, with the
netlist, the SPEF and the SDC of each mode.
