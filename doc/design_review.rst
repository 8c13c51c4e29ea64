Design review
=============

The plan was reviewed against the requirements before design work, and again
later from a second reading of the plan. Each finding below was worked through
as a concrete case, and the plan or the specification was changed. The last
column tells you which test or run covers it. Bench runs are those of
``tb/faujasite_tb.sv`` (see :doc:`verification`). Rows R1 to R11 were found
on the four-lane plan, and their figures are those of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames back to back at 21 kHz leave no free cycles to clear 512 table
       words, so every second frame would be dropped.
     - high
     - A valid bit per table entry in flops, cleared per stream in one cycle at
       its restart. No frame gap is needed.
     - bench run ``frames``
   * - R2
     - A stripe's burst of 128 pixels in 128 cycles meets about 21 predictor
       accesses to the single-port line buffer, and a 16-pixel queue loses
       pixels.
     - high
     - A 32-pixel queue per lane, with an assertion that it never overflows.
     - bench runs ``workload`` and ``frames`` (full-rate lines), assertion in
       ``line_buffer``
   * - R3
     - With ``k`` pending bytes one normalization releases ``k+1`` or ``k+2``
       bytes, and four streams flush about 8 words within 4 cycles.
     - medium
     - The packer takes a byte with a repeat count, behind an event queue
       that absorbs the flushes of every stream.
     - bench run ``carry`` (longest pending run found by the model), FIFO unit
       bench, and the proof that the event queue never overflows
       (``tests/formal/mutant_98/run``, :doc:`verification`, "Mutants")
   * - R4
     - A bit error in a length field makes the decoder read data as headers
       for the rest of the line.
     - medium
     - Two-word header with sync pattern, numbers, length, flags and CRC-8.
     - model decoder test with a corrupted header (``make model``)
   * - R5
     - The shift-to-capture change of ``scan_en`` falls inside one core cycle
       and is timed by no mode.
     - high
     - ``scan_en`` registered on the root clock, driving every scan enable, so
       the change is a single-cycle path on ``clk`` in capture mode.
     - capture-mode timing at sign-off, scan shift simulation
   * - R6
     - A core reset while the acknowledge of a performed write is crossing to
       ``reg_clk`` breaks the promise that the access completes.
     - medium
     - Completion after the reset is promised only for untaken requests. Read
       data are held in flops that a core reset alone does not clear.
     - bench run ``resets``, register-port unit bench
   * - R7
     - ``out_ready`` low for about 10,000 cycles fills every FIFO region, and
       with models carried across lines every later line of the frame is lost.
     - high
     - A segment that does not fit is sent as a lost header, and its stream
       restarts at a later line.
     - bench run ``long_stall``
   * - R8
     - A frame that starts during BIST is coded from March data.
     - medium
     - BIST starts only while idle, lines are dropped during BIST, ``MEN`` is
       held low around ``BIST_EN`` changes, valid bits are cleared at the end.
     - bench run ``bist``
   * - R9
     - SRAM input hold at slow (0.92 to 1.06 ns) exceeds a scan flop's 0.35 ns
       clock-to-output with the planned macro clock lead.
     - high
     - Macro clocks arrive at least 1.2 ns before the mean register clock.
     - hold at slow and fast at sign-off, macro clock lead check
   * - R10
     - 21,000 scan flops leave too little of a 2.0 mm2 core for logic.
     - medium
     - Cells re-estimated at about 2.6 mm2, core fixed from the placed area at
       RTL freeze.
     - first synthesis and placement (``runs/``), and the outline fixed at
       the RTL freeze from the placed area, 62.1 % placed in run route-6
       (:doc:`../runs/outline`)
   * - R11
     - At ``LANES = 2`` a lane's macros do not fit in one row.
     - medium
     - Two macro rows per lane at ``LANES = 2``.
     - rows A to D at ``LANES = 2``, two a lane (:doc:`floorplan`), held by
       ``scripts/check_floorplan.tcl`` on the routed DEF in CI, and run
       route-6 routed with no violation
   * - S1
     - Residuals of +1 and -1 coded in two's complement give planes 11 to 1
       equal to the sign, and the models, which see no bits of the residual
       itself, predict 0.5 on each.
     - high
     - The residual is mapped to ``2r`` or ``-2r-1`` before it is coded, so
       small residuals have zero upper planes.
     - ``make model`` figures on the smooth scene, every bench run against the
       model
   * - S2
     - Capture came one core cycle after group 3's last shift pulse, while
       capture mode times 31 ns, so a slow path between register-port flops
       passes timing and fails on the tester.
     - high
     - After ``scan_en`` falls every group gate stays closed for one whole
       period, and capture comes in phase 0 of the next, 38.75 ns after group
       3's pulse.
     - ``clock_control`` unit bench, capture-mode timing
   * - S3
     - A FIFO overflow in a segment's last bytes is found after the next line
       has started with adapted models, so the decoder's restart at that line
       decodes wrong pixels.
     - high
     - Every segment of the stream until the first line that begins after the
       loss is detected is lost too, and that line carries ``restart``.
     - bench run ``long_stall``, FIFO unit bench
   * - S4
     - A stall of 100 ms creates more lost headers than any queue holds, and
       a dropped entry shifts every later line number of the stripe.
     - medium
     - Frame and line numbers travel in each descriptor. A segment that finds
       its descriptor queue full is discarded with no header, and its stream
       restarts. A gap in line numbers means loss.
     - bench run ``long_stall``
   * - S5
     - BIST started in a mid-frame gap overwrites the line buffers, and the
       next line, not being a frame start, is coded from March data.
     - high
     - From the start of BIST every line is dropped until the first frame start
       after BIST ends.
     - bench run ``bist``
   * - S6
     - A core reset in the cycle after the core side takes a write clears the
       taken flag, and the write is performed again after the reset.
     - high
     - The core side's request synchronizer, taken flag and acknowledge are
       cleared only when both resets are asserted, and no request is taken
       during a core reset.
     - bench run ``resets``, register-port unit bench

Rows C1 to C5 come from the review of the clock gating change of release 2.0
(synthesis-inferred gates below the group gates, a new outline, the clock
tree and the layout stages on sign-off's Liberty). Their runs are recorded in
``runs/clock_gating.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gated bank launches into a free register that loads every cycle.
       With gated and free branches balanced only coarsely (130 to 330 ps),
       the setup and hold margins of release 1.1 are gone, and a shift hop
       between a free and a gated flop of one chain fails hold.
     - high
     - The clock tree stage measures every group's gated and free registers
       at slow and fast and fails above 0.2 ns between the branches. Each
       gate's registers stand together in their chain, and the flow's one
       constraint set leaves scan_en free, so shift hops get hold repair.
     - ``5_cts/clock.rpt`` per group, sign-off setup and hold in func, shift
       and capture
   * - C2
     - A gated bank split across two scan groups would pulse some flops in
       the wrong phase and break the chain flush. Each unit's registers sit on
       one group clock, and synthesis gives a gate only registers of one
       clock net.
     - low
     - ``scripts/check_clock_groups`` walks every scan flop's clock back to
       its group gate and compares it with its chain's group.
       ``make clock-groups-bad`` shows it failing on a clock from another
       group and on a cut clock.
     - ``make clock-groups`` on the final netlist, and the chain flush of
       ``make scan-sim``
   * - C3
     - Gates on the pixel input and coded output registers move their launch
       and capture onto a gated branch, which eats the 2.5 ns budget of
       ``out_ready`` and lets the port registers drift from the mean clock.
     - high
     - The port registers (pixel input, coded output, skid buffer, register
       port) keep their muxes and are listed with that reason in the gating
       report.
     - sign-off timing and clocks checks at the ports
   * - C4
     - Synthesis keeps a mux only for an enable that it sees as late with
       ideal clocks, so an enable with 0.1 to 0.4 ns of synthesis slack fails
       once the tree puts the gate ahead of its registers.
     - high
     - Synthesis reads sign-off's cell Liberty and sets a clock gating setup
       check of 0.35 ns, the expected delay from a gate to its registers at
       slow.
     - enable paths at placement and in sign-off's timing of every mode and
       corner
   * - C5
     - The die is sized from the synthesized cells, but utilization is
       measured after placement, where repair and upsizing add area, so the
       placed figure lands above 62 % and the outline moves again.
     - medium
     - The core is sized from a trial placement of the gated netlist,
       measured as the freeze record measures it.
     - ``runs/clock_gating.rst`` (outline), the floorplan check in CI
   * - S1
     - The 166 spare clusters add 48,793 um2. On the outline of release 2.0
       (4,257,439 um2 placed on a core of 6,869,082 um2, 61.98 %) they
       would carry utilization to about 62.7 % before any new scan hops.
     - medium
     - The die is sized again, 1.4:1, from trial placements with the spares
       in: 3,170 x 2,264.285 um, 62.1 % placed with the spares and 61.4 %
       without them.
     - ``runs/spare_cells.rst`` (outline), the floorplan check in CI
   * - S2
     - A grid of the plan's pitch over the whole core puts cluster rows inside
       the walls, where about 36 sites land on macros, halos or cut rows.
     - medium
     - The grid is laid band by band over the free rows only (5.156 mm2,
       pitch 183.6 um from the 130 um reach), outside blockages, macro
       keep-outs and the output register fence. A cluster that does not fit
       stops the stage.
     - ``scripts/check_floorplan.tcl`` on the routed DEF in CI, and ``make
       floorplan-bad``, where it fails on a spare moved onto a macro
   * - S3
     - A release run of over 10,000 cells leaves the kit's extra DRC rules
       out, so no run that gives the verdict applies them, and a run by hand
       would not be repeated on a later layout.
     - low
     - ``make drc-extra`` runs ``signoff/faujasite-drc.toml`` (the main
       configuration with the extra rules on) with drc alone, and ``make
       signoff`` runs it after the release run on every layout that it
       releases.
     - ``make drc-extra`` in ``make signoff``, and its record in
       ``runs/spare_cells.rst``

Rows M1 to M5 come from the review of the metal-only fix of release 2.2
(ID's metal revision and LOST_COUNT's read-and-clear, made in the metal and
via layers of release 2.1's routed layout).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The frozen bench checks ID[31:8] = 0xFA0500 at the start of every run,
       so on the fix it fails in all 11 runs and every gate-level item, and a
       patched bench run from inside build/ has no lock beside it.
     - high
     - ``signoff/faujasite-eco.toml`` runs from the project's root, so the
       lock compares the frozen ``tb/``, and names the patched copy's RTL and
       bench (``build/eco/design.json``). The bench hunks of
       ``eco/release-2.2.patch`` only retarget the ID and add checks of
       LOST_COUNT, written from :doc:`interface`; none is dropped.
     - ``make eco-bench-ci`` in CI (lock, design and bench of the patched
       copy), runs signoff-13r and signoff-14r (bench passed), the patch's
       diff, and the fix's release run in ``make signoff`` (lock, bench,
       gatesim)
   * - M2
     - The netlist BIST fault bench expects 0xFA050002 before every planted
       fault, so on the fix's netlist every fault row fails, and two unit
       benches hard-code it too.
     - medium
     - The patch covers the main bench, the netlist BIST fault bench and
       both unit benches, which take the expected ID from
       ``tb/faujasite_id.svh``. ``make checks`` on the fix runs them from the
       patched copy (``CHECK_ROOT``).
     - ``make checks`` on the fix's netlist in ``make signoff`` (BIST faults
       11 of 11 and the reset check passed on fix-6)
   * - M3
     - Taking the nearest free spare of each kind puts 13 ``and2_1`` cells
       in 13 clusters up to about 530 um away, and the inverted clear then
       drives 13 to 16 inputs against the kit's fanout limit of 8.
     - medium
     - ``flow/fix_plan.py`` takes the five clusters within 250 um and maps
       each bit onto the kinds they hold; the clear gets two drivers. Changed
       nets keep their wiring and gain branches; only Metal1 to Metal3 move.
     - the change list (``make fix``), sign-off's electrical and antenna
       checks (passed on fix-10 in run signoff-14r), and the antenna check
       in each round of ``make fix``, which found the one moved net of
       fix-9 over the rule and left out the spare under it (fix-10)
   * - M4
     - Software reads LOST_COUNT, then writes it to clear about 35 core
       cycles later; a loss in between is seen in neither value, and a
       register-port reset during the write loses the count.
     - medium
     - A write returns the count that it replaces and restarts the count
       from the losses of its own cycle. :doc:`interface` ("Metal
       revisions") gives the rule and the register-port reset case.
     - bench run ``long_stall`` (read-and-clear after real losses, the sum
       of returned values, a register-port reset during a clearing write),
       and ``tests/unit/register_handshake_tb.sv`` (losses placed on each
       cycle from three before to three after the write, saturation, a
       register-port reset in each of 60 cycles of a write)
   * - M5
     - If a tool version changes and one buffer lands a site over, the
       rebuilt start differs from the released base layers, the frozen check
       still passes against the rebuild, and the new metal masks no longer
       fit the silicon.
     - medium
     - ``eco/release-2.1.sha256`` holds the content hash of release 2.1's
       final DEF and GDS (route-15, dates left out), and make stops before
       the fix when the rebuild differs.
     - ``make fix-start`` in ``make fix`` and ``make signoff``; ``make
       fix-start-bad``, where it stops on a start with one spare moved


Rows B1 to B14 come from the base-layer repairs of release 3.0. B1 to B5 are
the faults that the repairs mend, each with its failing case, and B6 to B12
come from the review of the repaired plan. B13 is a fault found after them,
and B14 comes from the derivation of its mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Lines exactly one line period apart, whose last pixel comes in the
       last cycle of the period (pixels spread one every 6 cycles, or a late
       burst): a line holds row k-2 until its last decision, which comes
       about 250 cycles after the line two after it starts, so one line in
       three is dropped with ``row_busy``.
     - high
     - A line frees its rows once its lane takes the records of column 125
       (124 at ``LANES = 4``), when at most 96 cycles of the predictor's
       reads remain and no new line can yet write the columns they read.
     - bench run ``overrun`` (paced, late and alternating lines; 12 of 18
       lines coded before the repair), the sequencer unit bench's
       ``+pattern`` runs
   * - B2
     - 12 flat lines then noise, with ``out_ready`` high: trained models
       make noise cost more than 12 bits a pixel, segments reach 73 words
       against a 64-word region, and all 16 segments of the first noise line
       are lost.
     - high
     - A segment budget (specification, "Segment budget") codes decisions
       at one half once a segment has spent 13 bytes plus a bit a decision,
       which bounds a segment to 53 data words whatever the pixels.
     - bench run ``carry`` (``flatnoise`` and ``darknoise``), ``make model``
       (budget after flat lines, decoded exactly)
   * - B3
     - Every stream of a lane releases a pending run of about 150 bytes at
       one line end: the single run writer leaves the other runs to the
       queue head, parked segment ends block their streams, and byte events
       of the next line are refused, losing segments with ``out_ready``
       high.
     - high
     - One run writer per stream; a segment end is packed at once and only
       its descriptor waits for the stream's run.
     - bench run ``flushruns``, the lane FIFO unit bench's ``runs`` test
   * - B4
     - Uniform noise with ``out_ready`` low for 1,720 cycles at each line's
       first header: the merger moves about 0.65 words a cycle, so the line
       takes up to 1,389 cycles to send and segments of stripes 13 to 15
       are lost.
     - high
     - The merger looks up the next descriptor while it sends, carries
       header words beside the reads and sends one word a cycle.
       :doc:`interface` gives the stall budget of the repaired design.
     - bench runs ``stalls`` (1,720-cycle header stalls) and ``workload``
       (send time), the merger unit bench's timing checks
   * - B5
     - ``rst_n`` falls within the setup or hold window of the clk edge that
       takes a register access: the take condition fell at once with the
       reset, so the acknowledge and read-data flops and the read-data clock
       gate could take that edge differently and return a mixed word under a
       normal acknowledge.
     - high
     - In func the core reset asserts at a clk edge, two edges after
       ``rst_n`` falls, and the take uses that reset itself, so no reset edge
       reaches the take, acknowledge or read-data flops between clk edges.
     - ``tests/unit/register_handshake_tb.sv`` (``rst_n`` at twelve points
       around the take edge of five kinds of access)
   * - B6
     - 64 flat lines, a line within 64 of the flat value and a line of
       noise at ``LANES = 2``: every segment of the middle line reaches the
       60-word bound, the merger reaches stripe 15 after 932 cycles, and the
       next line's first decisions fill regions of stripes 7 to 15 to 263 to
       283 bytes against 256, so up to nine segments are lost with
       ``out_ready`` high.
     - high
     - The budget starts at 96 bits, so a segment holds at most 53 words
       and the worst case fills 60 words of a 64-word region at
       ``LANES = 2`` (model README, "Segment budget"). The six standard
       scenes' expected outputs are regenerated; ``edges8`` and ``frames``
       grow by about 1 %.
     - bench runs ``carry`` (``longflatnear``: 64 lines of 2,048, then lines
       within 64 of it) and ``flushruns`` (``longflatnoise``: 64 lines of
       1,000, then noise), which lost stripes 13 to 15 and 14 to 15 before
       the mend; the model README's region replay (228 of 256 bytes)
   * - B7
     - Noise seed 930 (a frame of three lines) loses a segment after a
       1,542-cycle stall, below the 1,600 cycles first quoted.
     - medium
     - The budget is quoted as 1,080 cycles, the bound that the segment
       budget gives for any scene, which lies below the replays of seeds 1
       to 3,000 (1,913 cycles at the least).
     - ``make model`` (stall replays of noise16 and frames)
   * - B8
     - ``rst_n`` falls between edges and a write of 1 to BIST is taken at
       one of the next three edges: it is acknowledged, and the compressor's
       reset clears what it started.
     - medium
     - The core reset asserts at a clk edge in func, and the take sees the
       request two flops after its synchronizer, so a request that reaches
       the synchronizer output after ``rst_n`` falls is performed after the
       reset. ``out_valid`` now stays as it was for the two clk edges before
       the core reset, which the interface states, and the bench's
       ``out_valid`` assertion holds from the third edge.
     - bench run ``resets`` (a write of 1 to BIST with ``rst_n`` falling 0.5
       to 2.0 clk cycles after its sampling edge, 13 steps; 11 failed before
       the mend), ``tests/unit/register_handshake_tb.sv``
   * - B9
     - A loss pulse or an IDLE change in flight when ``rst_n`` falls in the
       setup window of the first edge: the register block's flops, which the
       core reset no longer clears at once, sample compressor outputs that
       clear between edges, and a read in the next two edges can return an
       unsettled LOST_COUNT or IDLE.
     - medium
     - The copies are removed. The registers that reads return clear with
       the rest of the core at the same clk edge, and every compressor
       output that they sample changes only at clk edges.
     - none; a zero-delay simulation cannot show the race
   * - B10
     - Takes restarting before the compressor leaves reset would let a BIST
       start be acknowledged and lost.
     - medium
     - The take uses the core reset itself, so takes restart with the
       core.
     - ``tests/unit/register_handshake_tb.sv``, bench run ``resets``
   * - B11
     - A second run of one stream while its run writer is busy is written
       by the queue head, and a descriptor held for its run delays the
       merger, neither of which the queue argument and the stall replay
       counted; the table's 424-byte runs cannot occur under the budget.
     - medium
     - The specification states both effects and marks the table rows
       that come from the unit bench, whose byte events are not held to the
       budget.
     - none beyond the measured table
   * - B12
     - "On the scenes in tests/cases/ no decision goes over budget" is
       false for the flat-then-noise cases.
     - low
     - The specification names the standard scenes that reach the
       budget.
     - ``make model``
   * - B13
     - Four rounds of 16 flat lines (4,054) and two lines built to spend
       every segment's budget, at the maximum line rate with ``out_ready``
       high: at the line end between the built lines every stream of a lane
       flushes, each then releases about a byte a decision, the event queue
       of 40 entries stays at its byte limit of 31, and six segments of line
       71 are lost.
     - high
     - The event queue holds ``8 + 7 x STREAMS`` entries (64 at
       ``LANES = 2``), above the derived line-end bound of
       ``6 x STREAMS + 3`` (specification, "Lane FIFO"). The case peaks at
       34 entries. To keep the scan groups within 5 %, the sequencer joins
       its lane's second group and the pixel distributor group 3.
     - bench runs ``flushruns`` (``fullbudget`` with ``out_ready`` high) and
       ``long_stall`` (``fullbudget`` with 1,080-cycle stalls), which lost 6
       segments each before the mend; the lane FIFO unit bench's queue-full
       test
   * - B14
     - The line-end bound assumes that each stream's run writer is free when
       its flush releases the held byte's run. A stream that released
       another run in the last few hundred cycles of the line still has its
       writer busy, and the queue head then writes the flush's run itself,
       a quarter of its length in cycles.
     - medium
     - None. The specification states the assumption.
     - none
