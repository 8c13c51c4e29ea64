First sign-off on the routed layout
===================================

Run route-3 took the RTL with the second round of split paths, and synthesis
aiming 1 ns short of the period, from synthesis to GDS in about nine
minutes. Routing ended with no overflow, no router marker and no antenna
fault. The flow's own worst path was the reset bypass under the flow
constraints' one-period bound, which sign-off does not time.

Run signoff-1 then ran the whole sign-off on that layout. It passed lock,
design, bench (11 runs), coverage, mutants (28 of 30 and 18 of 20), size,
placement, structure, grid, antenna, equivalence, crossings, macros,
parasitics, corners, clocks, constrained, sdc and gate-level simulation. It
failed two checks:

.. code-block:: text

   FAIL slack  setup/func/slow_1p08V_125C: -0.71503 ns,
               u_lane[0].u_unit.u_sequencer.line_start -> u_predictor.rows_above_q[11];
               33 of 57518 endpoints miss, by 4.185 ns in all
   FAIL electrical  slew/func/slow_1p08V_125C: 11 pins over;
               worst _176169_/B 2.763 ns (at most 2.507)

Hold was met in every mode at both corners, and shift and capture met setup.
The run was ended by the machine's memory after 31 minutes, at 16 GB in the
sign-off process with 14 jobs, before DRC, LVS, power and IR drop. An earlier
run on the route-1 layout (snap-1) had passed LVS, power and IR drop (0.82 %
on VSS and 0.74 % on VDD against 1.6 %) and is the estimate quoted for IR.

.. list-table:: Failing setup paths in func at slow
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - ``u_sequencer.line_start``
     - ``u_predictor.rows_above_q``
     - 1
     - -0.715
   * - ``u_line_buffer.pending_q``
     - ``u_line_buffer.ready_info``
     - 21
     - -0.311
   * - ``u_mbist_controller.bist_compare``
     - collar ``bist_fail_flag``
     - 1
     - -0.221
   * - ``u_mixer.t2_stream_q``
     - ``u_mixer.t3_weight_q``
     - 2
     - -0.200
   * - others (merger queue, predictor stage 1 to 4)
     -
     - 8
     - -0.076 to -0.005

The worst path is a wire problem rather than logic depth: ``line_start``
fans out through a chain of single-drive buffers and inverters left by
repair, and a nand2_1 drives 174 fF. The line buffer path is the ready flag
fanned out to the whole line descriptor. The ECO stage (route-4) repairs with
0.6 ns of setup margin and a 15 % slew margin against the flow's own
extraction, which reads about 0.5 ns better than sign-off's. It resized 6
cells and added 757 hold buffers, but found nothing to gain on setup by its
own extraction, so the paths above stay open. The next step is to register
``line_start`` and the line descriptor's load enable once more in the RTL,
and to bind repair to sign-off's extraction.

Run signoff-2 repeated slack, electrical, clocks, routing, antenna and
equivalence on the route-4 layout: equivalence and antenna passed, setup in
func at slow read -0.722 ns on 31 endpoints, and the same 11 pins exceed the
slew limit, so the ECO's margins on the flow's extraction changed nothing
that sign-off measures.

The project's own checks on the route-4 netlist and database all passed:
the scan flush simulation (16 chains, with a capture in between), the reset
X check on the RTL and the synthesized netlist, and the macro clock lead
(least 1.369 ns against 1.2 ns, at u_lane[0].u_unit.u_activity_table's
B_CLK).
