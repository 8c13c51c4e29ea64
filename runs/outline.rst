Wire corners, routed ECO and the frozen outline
===============================================

These runs followed the sign-off of route-4 (run signoff-2), which missed
setup in func at the slow corner by 0.722 ns where the flow's own report of
the same layout read -0.197 ns. They found the cause, changed the flow's wire
model and ECO, and rebuilt the floorplan to the outline of the frozen RTL.
All ran on the netlist of route-4 (139,465 cells, RTL frozen, see the
specification's section "RTL freeze").

Why the flow read 0.5 ns better than sign-off
---------------------------------------------

Sign-off times the slow corner on maximum RC and the fast corner on minimum
RC. Its SPEF of route-4 carries the nominal extraction with its capacitance
unit scaled: ``*C_UNIT 1.12 PF`` at slow, ``0.88`` at fast and ``1`` at
typical. The flow extracted with the same nominal rules and read one SPEF for
both corners. Read with the capacitance scaled as sign-off scales it, the
flow's own extraction of route-4 gave -0.815 ns on the same path
(``u_sequencer.line_start`` to ``u_predictor.rows_above_q[11]``), against
-0.722 ns at sign-off and -0.197 ns at nominal.

The router's setup repair also weighs area against period, by default at 1.2 %
of area for 1 % of the period. The old ECO on route-4 found 309 endpoints
under its margin and changed no cell: every move it tried was taken back as
not worth its area (``RSZ-9933``).

Changes to the flow (``flow/rc.tcl``, ``flow/settings.tcl``):

- Estimates at placement, clock tree and global routing use a copy of the
  extraction rules with every coupling and fringe capacitance scaled by 1.12,
  written into the build by ``write_scaled_rules``.
- Every extraction that the flow times is written once at nominal and read
  at each corner with its capacitance unit scaled (1.12 slow, 0.88 fast, 1.0
  typical), in the routed stage, the ECO, the hand-off views and the macro
  clock lead check.
- Repair weighs 1 % of the period at 20 % of cell area
  (``set_opt_config -area_per_period``), since the core has room.
- The ECO (``flow/eco.tcl``) now calls the router's routed-timing repair,
  which extracts with the maximum rules, repairs setup, hold, slew and
  capacitance, routes the changes in detail and extracts again, and keeps a
  round only where it gains. The fill comes out before and goes back after,
  and the wiring is checked again with the fill in place.

.. list-table:: The new ECO on the routed database of route-4 (run eco-trial)
   :header-rows: 1

   * - Round
     - Setup at slow, maximum RC (ns)
     - Hold (ns)
     - Pins over a limit
   * - routed, before
     - -0.815
     - 0.085
     - 6
   * - 1
     - -0.069
     - 0.101
     - 0
   * - 2
     - 0.014
     - 0.102
     - 0
   * - 3
     - 0.055
     - 0.101
     - 0
   * - 4
     - 0.126
     - 0.101
     - 0

Outline
-------

At the freeze, placement with scan and before the clock tree (run route-4's
placement, and again with the new wire model) took 3.042 mm2 of standard
cells and 1.523 mm2 of macros and fixed cells, 4.566 mm2 in all, 64.7 % of
the old core. At 62 % that asks for a core of 7.364 mm2. With the core
margins of 10 um east and west and 32 um north and south, a die of width W at
1.4:1 gives (W - 20)(W / 1.4 - 64) = 7.364 mm2, so W = 3,266 um and the die is
3,266 x 2,332.855 um (7.619 mm2). Rows snap the core to 10.08 to 3,255.84 um
by 34.02 to 2,298.24 um, 3,245.76 x 2,264.22 um (7.349 mm2).

.. list-table:: Runs to the new outline, each judged at global routing first
   :header-rows: 1

   * - Run
     - Flow
     - Outline
     - Placed
     - Global route
     - Routed, then ECO (ns at slow)
   * - route-5
     - new wire model
     - 3,266 um, middle band 300 um
     - 62.0 %, +0.120
     - overflow at the east end of the middle band, up to 150 % near
       (3,067, 1,066) um; the stage stops
     - not routed
   * - route-5b
     - as route-5, area at 5 % a period per cent
     - as route-5
     - +0.012
     - overflow at the same place, up to 148 %
     - not routed
   * - route-5c
     - flow of route-4 (nominal wires)
     - as route-5
     - ideal clocks, TNS -2.0
     - no overflow, -1.41 after the repair rounds
     - -1.117 nominal; -1.793 at maximum RC after the ECO
   * - route-5d
     - new wire model
     - 3,200 um (route-4's)
     - 64.7 %
     - no overflow, +0.049 after two rounds
     - -0.064, then +0.141 with 0 router violations
   * - route-6
     - new wire model
     - 3,266 um, middle band 347 um
     - 62.1 %, +0.196 after the tree
     - no overflow, +0.025 after two rounds
     - -0.303, then +0.242 with 0 router violations
   * - route-6b
     - new wire model, placement density 0.65
     - 3,266 um, middle band 300 um
     -
     - overflow at the east end of the middle band, up to 149 %
     - not routed

The overflow of route-5 sat in the middle band east of the walls, where the
merger and the event queue of one lane's FIFO stand and both lanes' FIFO
traffic comes round the wall ends. The density there was 87 % after the
clock tree (65,117 um2 of cells in 300 x 250 um). Lower density in the placer
(route-6b) did not clear it; giving the band the 47 um that the new outline
adds in height did (route-6). The band heights are now 520 um north and
347 um in the middle at two lanes.

Sign-off of route-6 and the clock pin buffer
--------------------------------------------

Run signoff-3 took route-6 through the whole sign-off (six jobs, 63 minutes).
Setup and hold were met in every mode and corner (worst setup +0.026 ns,
worst hold +0.060 ns), the slew, capacitance and fanout limits held, and DRC,
LVS, antennas, routing, power (265.5 mW, typical) and IR drop passed. IR drop
was 0.74 % on VDD and 0.79 % on VSS, with the supply taken in over all the
top straps, the sign-off's default; the runs after it feed each rail at its
six tap pins alone. It failed:

.. code-block:: text

   FAIL clocks  slew/func/typ_1p20V_25C: 186.09 ps (at most 150),
                u_lane[1].u_unit.u_fifo.read_data[23]$_DFF_PP0_/CLK; 1 of 27951 pins over
   FAIL rtl     registers: 48 of 27942 registers' next states differ from the RTL:
                u_lane[0].u_unit.u_coder.flush_carry_q[0] ... (flush_carry_q and
                u_fifo.byte_run_q of both lanes)
   FAIL slack, electrical, record: the pending rows for setup, slew and the
                record had nothing left under them

The one clock pin sat 260 um from its leaf buffer, across the lane 1 FIFO
macro's edge, where the repair had hung its register for skew; every other
clock pin read at most 82 ps. Run route-7 adds a step to the ECO that gives
such a pin (over 0.14 ns at slow in the flow's timing, where this one read
0.162 ns and the next 0.125 ns) a buffer of its own and repairs hold behind
it: setup +0.243 ns and hold +0.109 ns after it, with no router violation.

The rtl check compares next states from start states that it chooses
freely. ``make equivalence`` proves the final netlist equal to the RTL at
every output from reset, so these registers stand under ``[[retimed]]`` in
the sign-off configuration with that proof as the reason.

Sign-off of route-7
-------------------

Run signoff-4 took route-7 through the whole sign-off (six jobs, 83 minutes
on a shared machine), with the supply fed at the six tap pins of each rail.
It is the run recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  clocks       45 of 45 items passed   (clock-pin slew 81.3 ps at most)
   PASS  electrical   28 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed     (VDD 0.737 %, VSS 0.793 %)
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed     (28 of 30, 18 of 20)
   OPEN  goals        bench_line_cycles: 12288 (at most 6144)
   figures: setup_slack_ns=0.024173 hold_slack_ns=0.095222 power_mw=265.64
            die_area_um2=7.6191e+06 core_area_um2=7.3491e+06
   SIGNOFF OPEN faujasite (not signed off): 28 passed; open: goals;
   not applicable: frozen, rebuilt, levels, faults, record

Run shift-ir ran power and IR drop alone on the same layout with the shift
workload (``-D power_workload="test=shift,seed=1" -D power_mode=shift
-D power_from=shift_from_ns -D power_to=shift_to_ns``): 72.5 mW at typical,
0.254 % on VDD and 0.205 % on VSS against 1.6 %. Run ir-taps, before it, had
repeated power and IR drop on route-6 with the supply at the tap pins alone:
0.737 % and 0.792 %, the same as with the sign-off's default feed to within
0.01 %.
