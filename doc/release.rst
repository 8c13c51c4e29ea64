Release 2.0
===========

Release 2.0 is the hand-off of Faujasite-LIC, the lossless image compressor
of the space imager chip, as a hard block in IHP SG13G2 at 129.024 MHz. It is
built at ``LANES = 2`` from the frozen RTL, placed flat with ten SRAM macros
and staggered-shift scan, and its layout is run route-12. The release run
(``make signoff`` in a clean clone of commit e990dcc, run signoff-10) gives
SIGNOFF PASS with 30 checks passed, and power and IR drop with the shift
workload pass beside it (signoff-10-shift). An earlier build of the same flow
inputs (commit a17c4f9, route-11, signoff-9) gave the same figures and failed
only the record check, while ``runs/signoff.csv`` held release 1.1's figures.
The README gives the figures and the commit they come from.

What changed from release 1.1
-----------------------------

The RTL is unchanged. These changes reach chip integration:

- Clock gating. Synthesis gates the clock of every register bank of four bits
  or more that has a load enable, with an ``sg13g2_slgcp_1`` gate for at most
  eight registers below the group gate of its scan group (2,907 gates for
  76.8 % of the flops). The layout ties each gate's test enable to the
  registered scan enable, so scan shift and capture work as before
  (:doc:`specification`, "RTL freeze").
- Outline and pins. The die is 3,158 x 2,255.715 um (release 1.1:
  3,266 x 2,332.855 um), sized again at 62 % for the gated netlist. The pins
  keep their edges but move with the outline, and the supply taps stand at
  W/6, W/2 and 5W/6 of the new width (:doc:`pins`, :doc:`integration`).
- Power. Func power with the sustained workload falls from 269.1 mW to
  164.9 mW, mostly in the flops and the clock tree, and the IR drop falls
  with it (:doc:`integration`, "IR drop budget").
- Layout stages. Placement, the clock tree, routing repair and the ECO read
  the cell Liberty that sign-off reads, and the ECO judges its rounds on the
  open extraction that sign-off makes, so its reading lies within 2 ps of
  sign-off's on the worst paths (``runs/clock_gating.rst``).
- Checks. A netlist check walks every scan flop's clock to the group gate of
  its own chain (``make clock-groups``), and the scan simulation counts the
  captures behind closed and open clock gates.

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
     - 24 SystemVerilog files, frozen, with their hash in
       :doc:`specification`, "RTL freeze"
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
     - the block's configuration and its locked limits
   * - Views
     - ``build/faujasite/views/``, written by ``make views``
     - GDS, LEF, scan-inserted netlist, SPEF, Liberty at the slow, typical and
       fast corners, the SDC of each mode and the scan definition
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

DRC at sign-off runs the kit's main rules only. The kit's extra rules run on
one core and take over an hour on this die, and a release run leaves them out
above 10,000 cells. Metal density was not checked, and the flow inserts fill
cells but no metal fill, so the chip's fill step must cover the block.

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
because 137 of its 86,902 compare points rest on 20,000 random cycles
(run signoff-10; 135 in run signoff-6 of release 1.1). It does not pair the coder's saved-carry registers and the
FIFO's run-byte registers with the RTL, because it names the bits of one
unpacked array in the opposite order to synthesis, and the sign-off
configuration lists them with that reason.

The routing repair inside the ECO still extracts the wires on its own, and
that reading lies up to 0.23 ns above sign-off's on the reset tree's worst
path. The ECO times every round on the open extraction and widens the
repair's margin by that difference, but a path that the repair cannot
shorten stays at the slack that the open extraction shows
(``runs/clock_gating.rst``).

The flow times all three modes with one constraint set. On sign-off's 20
worst paths of each mode its reading lies within 5.3 ps of sign-off's but on
the ``scan_en`` input in capture mode, which it reads 35 ps low in setup at
slow and 83 ps high in hold at fast (sign-off: +0.118 ns, met). A hold miss
on that input in capture mode would so show only at sign-off
(``runs/clock_gating.rst``, "Layout stages on sign-off's Liberty").

The mutant proofs in ``make formal`` cover func mode on the RTL. Clock gating
is a synthesis setting and is covered by the equivalence proof of the final
netlist and by sign-off's equivalence and register checks, not by the mutant
proofs.

The crossing check looks at structure only. Gray coding, pulse widths and the
stability of the data are left to the bench, and shift mode is not searched.

The Liberty models cover func only. You time the test modes flat, with the
netlist, the SPEF and the SDC of each mode.
