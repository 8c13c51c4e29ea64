Release 1.1
===========

Release 1.1 is the hand-off of Faujasite-LIC, the lossless image compressor
of the space imager chip, as a hard block in IHP SG13G2 at 129.024 MHz. It is
built at ``LANES = 2`` from the frozen RTL, placed flat with ten SRAM macros
and staggered-shift scan, and its layout is run route-9, the layout of
release 1.0. The release run (``make signoff`` in a clean clone, run
signoff-8, which rebuilt route-9 byte for byte) gives SIGNOFF PASS with
nothing open, and power and IR drop with the shift workload pass beside it
(signoff-8-shift). The README gives its figures and the commit they come from.

Release 1.1 changes no design file. It adds a check of the two-port macros'
port rule to the bench (read with the macro's model), the proofs of the
surviving mutants (``make formal``, in CI) and the BIST fault simulation of
the final netlist (``make bist-faults``, part of ``make checks``).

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
lanes (``runs/lanes.rst``). The specification and the floorplan settings
describe both values of ``LANES``.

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
because 135 of its 86,902 compare points rest on 20,000 random cycles
(run signoff-6). It does not pair the coder's saved-carry registers and the
FIFO's run-byte registers with the RTL, because it names the bits of one
unpacked array in the opposite order to synthesis, and the sign-off
configuration lists them with that reason.

The layout stages time with the kit's cell Liberty and their own extraction,
while sign-off reads the open flow platform's Liberty and the open
extraction, so the ECO judges each path up to 0.3 ns from sign-off's reading
(``runs/closure.rst``). ``make mode-timing`` gives sign-off's reading, and
the release was judged on it and on sign-off itself.

The crossing check looks at structure only. Gray coding, pulse widths and the
stability of the data are left to the bench, and shift mode is not searched.

The Liberty models cover func only. You time the test modes flat, with the
netlist, the SPEF and the SDC of each mode.
