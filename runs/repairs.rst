Base-layer repairs
==================

Release 3.0 repairs seven faults of release 2.2's RTL (:doc:`../doc/design_review`,
rows B1 to B6 and B8) and so needs a new layout. The first five repairs gave a
netlist of 98,453 cells and 28,601 registers after synthesis, against 97,283 and 27,951 for
release 2.1's RTL with metal revision 1 merged. The lane FIFO's run writers
added about 300 registers, the segment budget 216, the merger 80, the register
block 40 and the sequencer 14.

Outline
-------

Run route-16a placed the repaired netlist on release 2.1's outline. The
floorplan check measured 62.97 %, above its band of 61.5 to 62.5 %::

    FAIL placed utilization 62.97 %, band 61.5 to 62.5 %

The placed area of 4.356 mm2 in the outline rule of :doc:`../doc/floorplan`
gives a die 3,194 um wide. On that outline, run place-16b stopped in detailed
placement::

    [ERROR DPL-0036] Detailed placement failed, 47 sites short: fixed cells,
    blockages and regions leave too few where these cells may stand.

The pin placer had put the ``out_*`` pins within 40.5 um (98.5 um on the old
outline), and the fence of the 34 output registers, which spans the pins with
10 um to spare at each end, shrank to 40 x 60.5 um, against the 2,344 um2 of
its registers. The fence now spans at least the height that holds its
registers at half density, 117.2 um here. Run route-16 then placed at 61.73 %
and closed with no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15 (release 2.1)
     - route-16a
     - route-16
   * - Die (um)
     - 3,170 x 2,264.285
     - 3,170 x 2,264.285
     - 3,194 x 2,281.43
   * - Placed utilization
     - 62.1 %
     - 62.97 %
     - 61.73 %
   * - Spare clusters (cells)
     - 166 (2,988)
     - 166 (2,988)
     - 149 (2,682)
   * - Setup slack, slow, after the ECO (ns)
     - +0.823
     - +0.315 after routing, ECO not run
     - +0.681
   * - Hold slack, fast, after the ECO (ns)
     - +0.104
     - +0.082 after routing
     - +0.107
   * - Scan groups
     - 3.8 %
     - not checked
     - 3.8 % (7,315, 7,310, 7,214, 7,047)

The spare grid lays 149 clusters on the new outline, since fewer whole
cluster sites fit its bands of rows. The supply taps move with the die width,
and sign-off's IR sources with them (``signoff/faujasite-common.toml``).

Function checks
---------------

Run check-12 ran the lock, design, bench and coverage checks (lines 98.6 %,
branches 98.2 %) and the mutant check on the repaired RTL, all passing. The
mutant draw moved with the RTL. It caught 27 of 30 and 16 of 20 (control),
and left seven survivors. Run check-13 repeated the function checks after a
first bench check for 95, 109 and 110 (lines 98.9 %, branches 98.4 %): 27 of
30 and 18 of 20, with 95 still surviving, because the hand-made copy of it
had changed queue entry 0 where sign-off's changes entry 1. After the check
was extended, sign-off's mutant run caught 27 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 11
     - ``rtl/lane.sv:374``, ``in_flight_q`` count bit 1 stuck at 0 (mutant
       10 of the earlier draw)
     - proof ``tests/formal/mutant_11``
   * - 20
     - ``rtl/synchronizer.sv:15``, the take synchronizer's first stage never
       reset
     - proof ``tests/formal/mutant_20``
   * - 29
     - ``rtl/decision_sequencer.sv:269``, the row below a line's own row
       computed as its own row
     - proof ``tests/formal/mutant_29``, on one assumed line-buffer rule
   * - 95
     - ``rtl/decision_sequencer.sv:205``, the restart sample written to the
       wrong queue entry for stream 5 (mutant 96 of the earlier draw)
     - caught by the end of the ``long_stall`` run
   * - 98
     - ``rtl/lane_fifo.sv:684``, ``bytes_go`` stuck at 1 (mutant 99 of the
       earlier draw)
     - proof ``tests/formal/mutant_98``, ported to the repaired FIFO
   * - 109
     - ``rtl/lane_fifo.sv:278``, a restart flag stuck at 1 in the logic of
       ``awaiting_restart_d``
     - caught by the end of the ``long_stall`` run
   * - 110
     - ``rtl/lane_fifo.sv:303``, ``!fresh`` stuck at 0 in the logic of
       ``lost_d``
     - caught by the end of the ``long_stall`` run

Second round
------------

Two more faults of the repaired RTL, each with a new bench check that fails
on commit fef5684 and passes after the mend, go into the same layout.

At ``LANES = 2`` the segment budget's start of 312 bits let a segment reach
60 data words, and by the time the merger reached stripe 15 its stream had
coded up to 56 bytes of the next line, 74 words against the 64-word region.
The budget now starts at 96 bits in the coder, the model and the decoder, so
a segment holds at most 53 words and the worst case fills 60 words. The
expected outputs of every case were regenerated from the model.

.. list-table::
   :header-rows: 1

   * - Case (one frame at the maximum line rate, ``out_ready`` high)
     - fef5684
     - After the mend
   * - ``longflatnear``: 64 lines of 2,048, then lines within 64 of it
     - stripes 13 to 15 of line 65 lost, LOST_COUNT 3
     - no loss, 6,637 words exact
   * - ``longflatnoise``: 64 lines of 1,000, then noise (seed 65)
     - stripes 14 and 15 of line 65 lost, LOST_COUNT 2
     - no loss, 6,846 words exact
   * - Fullest region in the scratch bench (bytes of 256)
     - 256
     - 228
   * - ``edges8`` and ``frames`` (words)
     - 3,831 and 6,834
     - 3,878 and 6,899

The core reset entered the compressor and the BIST controller the moment
``rst_n`` fell, while the register block stopped taking requests through a
two-flop synchronizer of the pin, so a BIST start could be acknowledged at
one of the next three edges and lost. In func the core reset synchronizer now
asserts as well as releases at ``clk`` edges, the take uses that reset, and
the request passes two flops after its synchronizer before it is taken. The
copies that reads returned and the core-ready synchronizer are gone (39
flops). One delay flop in place of two, tried in a scratch bench, still
lost the BIST start for ``rst_n`` 1.5 to 2 cycles after the sampling
edge.

.. list-table::
   :header-rows: 1

   * - Write of 1 to BIST, ``rst_n`` 0.5 to 2.0 clk cycles after the sampling
       edge (13 steps, bench run ``resets``)
     - fef5684
     - After the mend
   * - Trials with a BIST run after the reset
     - 2 of 13 (11 acknowledged 13.9 to 15.6 cycles after ``rst_n`` fell, no
       run)
     - 13 of 13 (acknowledged 19.0 to 20.8 cycles after ``rst_n`` fell)

``out_valid`` now falls at the core reset, two ``clk`` edges after ``rst_n``,
so the bench's assertion that it is low while ``rst_n`` is low holds from the
third edge. That is a weaker check than before, forced by the mend: a port
that falls with the pin at once needs the raw reset outside the reset
synchronizer, which the crossing check's reset scheme does not allow.

Run check-15 (``signoff run --only mutants`` on commit 8251a2c's RTL and
bench) drew the mutants again: 28 of 30 caught, one more proved equivalent,
and 19 of 20. Mutants 11, 29 and 98 survive as before, each with its proof.
The site of mutant 20, the take synchronizer, is gone, and so is its proof.
``make formal`` passes its four proofs on the same RTL. The bench's runs take
43 s, against 29 s before the two new frames of 823,000 cycles each, and the
mutant check took 1,143 s on three jobs.

Third round
-----------

One more fault, with a bench check that fails on commit 5ac4556 and passes
after the mend, goes into the same layout.

At a line end every stream of a lane flushes, which puts four entries a
stream into the lane FIFO's event queue beside the decisions, and with the
budget of 96 bits each stream's first decisions of the next line can release
a byte each, as fast as the packer pops. The backlog then stays until the
budgets are spent. The queue of 40 entries refused byte events above 31, and
the segments were lost. The queue now holds ``8 + 7 x STREAMS`` entries (64
at ``LANES = 2``), above the line-end bound of ``6 x STREAMS + 3`` that the
specification derives ("Lane FIFO"). The derivation leaves one case open, a
stream whose run writer is still busy at its flush (design review B14).

.. list-table::
   :header-rows: 1

   * - Case (one frame at the maximum line rate)
     - 5ac4556
     - After the mend
   * - ``fullbudget``, ``out_ready`` high (bench run ``flushruns``)
     - stripes 4, 5, 8, 9, 12 and 13 of line 71 lost, LOST_COUNT 6
     - no loss, 13,248 words exact
   * - ``fullbudget``, ``out_ready`` low for 1,080 cycles at each line's
       first header (bench run ``long_stall``)
     - the same six segments lost
     - no loss, 72 stalls
   * - The same frame with flat lines of 2,465 (scratch bench)
     - 6, 8 and 2 segments of lines 35, 53 and 71 lost
     - no loss
   * - Event queue peak in the ``flushruns`` run (scratch monitor)
     - 31, the byte limit
     - 34 (``LANES = 2``), 15 (``LANES = 4``)

The 1,344 new registers sit in the lanes' front-end scan groups, and the
first placement stopped with the groups 14.2 % apart against 5 %::

    Scan group 0: 7996 registers, 73 of them spare
    Scan group 3: 7002 registers, 68 of them spare
    Group spread 14.20 % (limit 5 %)

The sequencer moved to its lane's back-end group and the pixel distributor to
group 3, which gives 7,608, 7,612, 7,592 and 7,427 registers (2.5 %). The
netlist grew from 98,509 to 105,414 cells and from 3,620,765 to 3,744,600
um2, so the outline was sized again (3,246 x 2,318.57 um, 62.14 % placed).

Layout
~~~~~~

Run route-17 laid out the RTL of both rounds in a clean clone (893 s): 98,509
cells after synthesis, 61.80 % placed, 166 spare clusters, +0.875 ns of setup
and +0.093 ns of hold after the ECO. Run signoff-19r renewed the record from
it. The release run signoff-19 then failed the electrical check on one net::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst _078031_/A 2.794 ns
    (at most 2.507), _078074_/B 2.694 ns (at most 2.507)

The router had taken ``net31630`` from its ``buf_1`` driver (inserted by
repair as ``load_slew31630``) 3.0 mm west round the lower macro rows and back
into the middle band, where the ECO's timer read no violation. Of all nets,
the next longest from a driver of strength 1 is 1.9 mm. The ECO now sizes a
buffer or inverter of strength 1 on a net routed over 2.5 mm to strength 4,
and route-18 differs from route-17 in that buffer alone.

The kernel stopped signoff-19's release run for memory after 8,630 s, while
the project's CI and the partial runs on route-18 shared the machine, so its
mutant, gate-level, register, power, IR drop and record checks have no
result. Its extra DRC rules (drc-6) were stopped the same way.

.. list-table::
   :header-rows: 1

   * - Check
     - route-17 (signoff-19)
     - route-18
   * - electrical
     - FAIL, 25 of 28
     - PASS, 28 of 28 (signoff-20e)
   * - slack
     - PASS, 51 of 51
     - PASS, 51 of 51 (signoff-20e)
   * - LVS
     - PASS, 11 of 11
     - PASS, 11 of 11 (signoff-20e)
   * - project checks
     - not run
     - PASS (checks-20)

Run route-19 laid out the RTL of all three rounds on the outline of 3,246 um
(105,414 cells after synthesis, 62.14 % placed, 173 spare clusters, +0.460
ns of setup and +0.071 ns of hold after the ECO). Run signoff-21r renewed the
record from it. ``make signoff`` in a clean clone of commit 38f80c5 (run
signoff-21) built the same DEF and gave SIGNOFF PASS::

    PASS  gatesim      24 of 24 items passed, 18791 s
    PASS  mutants      2 of 2 items passed, 19012 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS faujasite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The gate-level bench took most of the release run: a run of ``flushruns``,
which now codes three frames of about 880,000 cycles each, took 64 minutes
on the final netlist. The project's checks passed after it, and the kit's
extra DRC rules have no result.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-17 (signoff-19r)
     - route-19 (signoff-21)
   * - Cells after synthesis
     - 98,509
     - 105,414
   * - Die
     - 3,194 x 2,281.43 um
     - 3,246 x 2,318.57 um
   * - Setup and hold slack
     - +0.849, +0.093 ns
     - +0.460, +0.072 ns
   * - Func power (typical, an estimate)
     - 173.4 mW
     - 176.0 mW
   * - IR drop, func, VDD and VSS
     - 0.486 %, 0.605 % (route-18)
     - 0.52 %, 0.55 %
   * - Wire length
     - 8.571 m
     - 9.376 m
