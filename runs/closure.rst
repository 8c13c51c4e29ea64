Closure: the flow against sign-off, and the release run
=======================================================

Route-7 passed every check of the whole sign-off (signoff-4) but the
four-lane line-period goal, on a setup slack of +0.024 ns, while the flow
read +0.243 ns on the same layout. These runs found where the flow and
sign-off part, fixed the flow at each cause, moved the clock-pin slew fix
into the clock tree (:doc:`clock_tree`), and took the block through a whole
sign-off from a clean checkout. Route-8 is the flow with the fixes of this
record and of :doc:`clock_tree` (run cts-2 there gave the same layout).
Route-9 is route-8 with one buffer more, at ``rst_n``, built by
``make signoff`` in a fresh clone of the repository.

Flow against sign-off
---------------------

``scripts/flow_vs_signoff`` takes sign-off's 20 worst setup paths at slow and
hold paths at fast in each mode (``sta.tsv`` of its timing check) and times
the same start and end in the flow, one corner a session. On route-7 the
paths were timed by hand in the same way, with four changes taken one at a
time. Four causes were found.

Constraints
   The flow times ``constraints/flow.sdc``, which pins the register-port
   clock mux to ``clk``. The register-port flops were then credited with the
   capturing tree's latency, where func bounds every crossing into them to
   one core period without latency. Sign-off's worst func path (``scan_in[12]``
   into ``u_register_port.u_acknowledge_sync.stage1_q``, a delay cell of hold
   repair on it) read +2.276 ns in the flow and +0.024 ns at sign-off. The
   flow's constraints now carry the same bound (+0.015 ns in the flow on
   route-7).

Cell Liberty
   The layout stages read the kit's cell Liberty (revision 0.1.4), and
   sign-off reads the open flow platform's (revision 0.1.3). Their tables
   differ by a few units in the fifth digit on most arcs and by more on some,
   and one route-8 path read 0.158 ns apart on the same parasitics and
   constraints. With the platform's cells, sign-off's extraction and the
   open timer, the flow read sign-off's 120 worst paths of route-8 to the
   picosecond.

Extraction
   The layout tool's extraction gives 3 to 6 % more total capacitance than
   sign-off's and other resistance on long nets: with the same timer and
   constraints, the BIST compare path into
   ``u_lane[0].u_unit.u_sign_table.u_ram.u_collar.bist_fail_flag`` read
   1.050 ns on the flow's extraction and 0.393 ns on sign-off's (route-7).
   None of the layout tool's older extraction engines
   (``set_extraction_version``) or its block model changed that. The open
   timer's own extraction of the final DEF equals sign-off's file, net for
   net.

Timer
   The layout tool times late paths with the largest and early paths with
   the smallest value of Liberty's capacitance ranges, where sign-off takes
   the nominal pin capacitance, so that a clock buffer's load reads about
   4 % apart between launch and capture. In the test modes it also resolves
   the port budgets of ``constraints/`` with an SRAM clock pin as reference,
   which put capture-mode hold at -1.07 ns where sign-off reads +0.33 ns.

The flow's prediction of sign-off (``make mode-timing``) therefore extracts
the final layout with the open timer (``flow/open_extract.tcl``) and times
each mode at each corner in a session of its own with the constraints of the
mode and sign-off's cell Liberty (``flow/signoff_libs.tcl``). The layout
stages keep the kit's Liberty and their own extraction, on which the ECO
judges, and their reading still parts from sign-off's path by path.

.. list-table:: Worst slack of sign-off's 20 worst paths per mode (ns), and
   how far the flow's reading of each path lies from sign-off's (ps)
   :header-rows: 1

   * - Layout, check
     - Sign-off
     - Flow as the ECO judges
     - Flow minus sign-off, path by path
     - ``make mode-timing``
     - Its reading minus sign-off's
   * - route-7, func setup at slow
     - 0.024
     - 0.243 (flow constraints)
     - -228 to +2,252
     - not built
     -
   * - route-8, func setup at slow
     - 0.056
     - 0.115
     - -301 to +60
     - 0.056
     - 0 on every path
   * - route-8, shift setup at slow
     - 0.210
     - 0.157
     - -206 to +111
     - 0.210
     - 0 on every path
   * - route-8, capture setup at slow
     - 0.791
     - 0.788
     - -50 to +268
     - 0.791
     - 0 on every path
   * - route-8, hold at fast, every mode
     - 0.068
     - 0.104
     - +17 to +51
     - 0.068
     - 0 on every path

On route-7 the flow's own figure of +0.243 ns was on another path than
sign-off's worst, so the gap of the worst slack was 0.219 ns. On route-8 the
worst slack of the flow as the ECO judges lies 59 ps from sign-off's, and the
flow's prediction of sign-off lies 0 ps from it. The remaining spread of the
ECO's own reading comes from the Liberty and the extraction, and closes only
when the layout stages read the platform's Liberty and an extraction that
matches sign-off's, which was not done here: it changes every stage and needs
a new layout and sign-off.

Port buffer at ``rst_n``
------------------------

The whole sign-off of route-8 (signoff-5) passed every check but one:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 1107 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   SIGNOFF FAIL faujasite (not signed off): 28 passed; failed: electrical

Repair at placement had moved the port's input buffer down one branch
(``rebuffer29733``) and left the reset synchronizer's first stage and an
``or2`` of the reset bypass on the port net. The ECO now finds every input
port with a load other than a buffer, delay cell or diode and gives it a
buffer of its own beside the pin (``eco_port_rst_n``), with an incremental
route. Only ``rst_n`` needed one, and the ECO's slack and router check were
unchanged (setup +0.078 ns, hold +0.084 ns, no violation).

Exceptions and mutants
----------------------

The 48 registers under ``[[retimed]]`` (``flush_carry_q`` and ``byte_run_q``
of both lanes) are neither merged, inverted nor recoded. Synthesis names the
bits of the one-bit unpacked array ``flush_carry_q`` by element, and the rtl
check reads the RTL through slang, which packs that array with element 0 as
its top bit, so the check pairs the carry of stream s with the register of
stream 7 - s. ``byte_run_q`` is the only other register that reads those
carries. The synthesized and final netlists agree on the D functions of all
48 over 200 random start states, and every one is kept with its polarity
(``1_synth/registers.tsv``). A synthesis option that names arrays by bit
(``tools/`` would hold it) renames 19,666 registers, so it was not taken.

The four surviving mutants are settled as far as doc/verification.rst,
"Mutants", records. The two-port macros' port check, which enforces the data
sheet's rule against a same-address access from both ports with a write,
catches mutant 105 in the ``bist`` run (control mutants 18 to 19 of 20 in
signoff-8). Mutants 10 and 31 are proved equal to the RTL in func mode by
SymbiYosys (``make formal``). Mutant 99 is proved equal at the lane FIFO under
the event queue bound, and the bound is proved on the lane in three links
(sequencer and mixer, coder, FIFO). The equivalence checker gave
no answer on any of the four within 600 to 1,500 s (``tools/prove_mutant``),
nor on a mutant that the bench does catch.

Release run
-----------

``make signoff`` in a clean clone built route-9 from synthesis to GDS and ran
the release sign-off (signoff-6), power and IR drop with the shift workload
(signoff-6-shift), the views with their checks, the mode timing, the
project's checks and the IR drop maps, in 85 minutes:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 1155 s
   PASS  clocks       45 of 45 items passed, 2922 s
   PASS  drc          3 of 3 items passed, 3752 s
   PASS  gatesim      22 of 22 items passed, 4589 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS faujasite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1404 s
   scan_shift_sim: PASS, every chain flushed and 3454 captured bits arrived as predicted
   reset_xcheck: PASS, no control output unknown after reset on the RTL or the netlist
   macro_clock_lead: least lead 1.620 ns at u_lane[0].u_unit.u_fifo.u_ram.u_macro/B_CLK, limit 1.2 ns

The lock check is not applicable in the clone, which lies outside the
project's folder and so has no locked copy beside it; it passed in
signoff-5. ``make mode-timing`` read every mode and corner of route-9 as
sign-off did, to the picosecond.

.. list-table:: Worst slack of route-9 at sign-off, signoff-6 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.056
     - +0.309
   * - func
     - typ
     - +1.246
     - +0.168
   * - func
     - fast
     - +1.729
     - +0.068
   * - shift
     - slow
     - +0.210
     - +0.309
   * - shift
     - typ
     - +2.626
     - +0.168
   * - shift
     - fast
     - +2.939
     - +0.068
   * - capture
     - slow
     - +0.791
     - +0.309
   * - capture
     - typ
     - +2.067
     - +0.168
   * - capture
     - fast
     - +2.733
     - +0.068

The worst setup path is ``scan_in[12]`` into
``u_register_port.u_acknowledge_sync.stage1_q`` (func, slow), bounded to one
core period without clock latency; the worst register-to-register path is
``u_output_merger.descriptor_pop[15]`` into
``u_lane[1].u_unit.u_fifo.descriptors_q[7][2][25]`` at +0.210 ns, and the
worst hold path ends at the scan input of
``u_lane[0].u_unit.u_predictor.queue_q[3][16]`` (fast). IR drop in func is
0.739 % on VDD and 0.803 % on VSS at 269.1 mW, and in
shift 0.256 % and 0.208 % at 73.6 mW, against
1.6 % at the workload's power.

Release 1.1
~~~~~~~~~~~

Release 1.1 keeps route-9 and adds the two-port port check to the bench's
macro model. ``make signoff`` in a clean clone inside the project's folder at
commit 4bb9420 rebuilt route-9 to the same netlist and DEF byte for byte in
12 minutes, and ran the release sign-off (signoff-8, sign-off 1.6d), the shift
run (signoff-8-shift), the views, the mode timing and the project's checks in
another 98 minutes. Every figure of signoff-6 came out again:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        51 of 51 items passed, 2950 s
   PASS  gatesim      22 of 22 items passed, 4574 s
   PASS  mutants      2 of 2 items passed, 5050 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS faujasite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1662 s
   bist_fault_sim: PASS, every fault flagged in its own macro's BIST_MAP bit, and the clean run passed
   scan_shift_sim: PASS, every chain flushed and 3454 captured bits arrived as predicted
   reset_xcheck: PASS, no control output unknown after reset on the RTL or the netlist
   macro_clock_lead: least lead 1.620 ns at u_lane[0].u_unit.u_fifo.u_ram.u_macro/B_CLK, limit 1.2 ns

Before it, the unchanged project of release 1.0 (commit 18c482a) ran the whole
sign-off again with sign-off 1.6d (signoff-7), with the same result as
signoff-6.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (signoff-4)
     - route-9 (release run)
   * - Setup slack at sign-off, slow
     - +0.024 ns
     - +0.056 ns
   * - Hold slack at sign-off, fast
     - +0.095 ns
     - +0.068 ns
   * - Flow's worst setup against sign-off's
     - +0.243 against +0.024 ns (another path)
     - +0.078 (ECO) and +0.056 (mode timing) against +0.056 ns
   * - Worst register clock-pin slew at typical
     - 81 ps, after an ECO buffer
     - 73.7 ps, none added by the ECO
   * - Hold buffers added by the ECO
     - 1,119
     - 11
   * - Clock tree buffers
     - 4,340
     - 4,999
   * - Cell area at sign-off
     - 3,172,100 um2
     - 3,171,510 um2
   * - Power at sign-off, func
     - 265.6 mW
     - 269.1 mW
   * - ``[[retimed]]`` reason
     - cause not found
     - cause stated
   * - Surviving mutants
     - 4, none settled
     - 3 in signoff-8, two proved equal in func, one equal under an
       unproved bound

Not checked
-----------

The layout stages still read the kit's Liberty and their own extraction. The
flow's reading of route-7 was taken on nominal route-7 data by hand, before
``scripts/flow_vs_signoff`` existed, so its line in the first table names the
route-7 paths only at func setup.
