Faujasite-LIC verification
==========================

The top-level testbench, ``tb/faujasite_tb.sv``, drives the ports of
``faujasite`` and checks what comes out against the reference model and
against :doc:`interface`. It was written from the specification alone and
never reaches inside the design. The expected words come from the vector files
in ``tests/cases/``, which the reference model writes (see the README there).
The bench chooses the timing of the pixels, the stalls and the resets itself.

Running the testbench
---------------------

The bench runs from the project root, once for each test, and reads its vector
files from ``tests/cases/`` at that path. You build it with Verilator from the
kit's models of the standard cells and of the two SRAM macros that the RTL
instantiates, the RTL files listed in ``design.json``, and the bench::

   KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
   MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
           $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
           $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
           $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
           $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
           $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
           tb/sram_2p_port_check.sv"
   RTL=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
   verilator --binary --timing -j 4 -Wno-fatal -Mdir build/bench --top-module faujasite_tb \
       $MODELS $RTL tb/faujasite_tb.sv
   build/bench/Vfaujasite_tb +test=workload +seed=1 +period_ns=7.75

The data sheet of the two-port macro (RM_IHPSG13_2P_512x32_c2_bm_bist,
"Description") gives no conflict handling between its ports, so an access of
one address from both ports in one cycle with a write on either has no defined
result, and the design must never make one. The kit's model returns a defined
word for it. ``tb/sram_2p_port_check.sv`` is therefore read with the macro's
model (``[[macro]]`` in ``signoff/faujasite.toml``) and bound to every
two-port macro by module name, so it checks RTL and netlist runs alike. At
each clock edge it takes each port's functional or BIST pins, as that port's
``BIST_EN`` selects, and raises an error when both ports access one address
and either writes. The bench arms it when the first reset ends, prints the
number of macros checked, accesses and collisions, and fails unless all six
two-port macros were checked and no collision occurred. Every run of the
unchanged RTL has six macros checked and no collision (the ``bist`` run makes
122,880 BIST accesses and the ``workload`` run 1,598,432 functional ones).

The four-state simulator takes the same files. Delays are written in ns, so
the bench works under any timescale, but the time precision must be 1 ps or
finer (``--timescale 1ns/1ps``), or the 7.75 ns period is rounded.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the test to run
   * - ``+seed=N``
     - 1
     - seed of the random gaps, stalls, scan data and reg_clk phase
   * - ``+period_ns=P``
     - 7.75
     - clk period in ns

``reg_clk`` runs at 40 ns with a random phase against ``clk``.

A test prints each check as it completes, with ``ok`` or ``FAIL``, and a
mismatch gives the word index, the line and stripe it belongs to, and the
expected and received words. The test ends with ``N passed, M failed`` and then
``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails a test that runs past its
cycle limit.

Tests
-----

Every test starts from both resets and reads ID. The line period is
12 x 2,048 / LANES cycles, with LANES taken from ID (6,144 cycles at
LANES = 4). Lines are sent at one pixel per cycle with a new line every line
period, and ``out_ready`` is held high, unless the table says otherwise. When ``pix_valid`` is low, the bench drives random data and
flags on the other pixel inputs.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10

   * - Test
     - What it drives and checks
     - Review
   * - ``workload``
     - ``noise16``, 16 lines at the maximum line rate. Every word is checked,
       STATUS and LOST_COUNT stay 0, and ``FIGURE line_cycles`` gives the
       line period measured between the first headers of the first and last
       lines, which must be at most the line period. No line may take more
       than 878 cycles from its first word to its last, the most that a line
       of ``noise16`` takes at one word a cycle (interface, "Output
       stalls").
     - R2, R3, B4
   * - ``shift``
     - SCRATCH written in func, then ``reg_clk`` stopped and ``test_mode``
       raised with ``scan_en`` low and both resets high. In capture, ID,
       the SCRATCH value from func, six SCRATCH patterns and IDLE are read
       back through the register port. Then three loads of 400 cycles of
       random ``scan_in`` with ``scan_en`` high, each followed by a capture,
       and a return to func through both resets. SCRATCH must then read 0,
       and all of ``smooth8`` is checked word for word. ``scan_out`` is not
       checked.
     - R5
   * - ``bist``
     - BIST started while idle, with a frame start during the run and a line
       after it. The BIST register, BIST_MAP and the pins must show a clean
       run, ``bist_drop`` must be set, and the next frame must be coded word
       for word with nothing emitted for the dropped lines. A start while a
       line is coded is refused and sets ``bist_refused``, and so is a start
       while a line is sent. STATUS after the first run must hold
       ``bist_drop`` alone, since a start while idle is not refused. IDLE is
       then read back to back through the end of the line. It must read 0
       until the last word is out, and a start right after it reads 1 must
       run. This BIST, in an idle gap inside a frame, drops the rest of that
       frame, and the frame after it is coded word for word.
     - R8
   * - ``resets``
     - Reset from random inputs, then ``rst_n`` alone, ``reg_rst_n`` alone and
       both together, each at its minimum length in mid-traffic, with a frame
       start and a register access in the first cycle after the reset ends.
       Then a core reset in each clk cycle of a register write and of a read,
       and ``reg_rst_n`` alone and both resets in each reg_clk cycle of a
       write. The checks follow the rules below. Last, a write of 1 to BIST
       whose ``rst_n`` falls 0.5 to 2.0 clk cycles after the reg_clk edge
       that samples ``reg_req``, in 13 steps of 0.125 cycles, each at the
       minimum reset length: every write must complete and BIST must then
       read running or done, the last run ending done without fault. A
       control trial first resets a run taken well before the reset, which
       must not start again.
     - R6, B8
   * - ``registers``
     - Reset values of every register, SCRATCH patterns, writes to read-only
       registers, reads and writes of every unlisted byte address, FRAME and
       IDLE, and the STATUS bits ``short_line``, ``long_line`` and
       ``bist_refused`` with their write-1-to-clear. A clear of ``short_line``
       is swept against a new event from 10 cycles before to 40 cycles after
       the request.
     -
   * - ``stalls``
     - ``smooth8`` and then ``edges8`` as a second frame, with ``out_ready``
       low in 30 % of the cycles. ``edges8`` also has random gaps inside its
       lines. Every word is checked. Then ``noise16`` at the maximum line rate
       with ``out_ready`` low for 1,720 cycles from the cycle in which each
       line's first header word appears, the frame's first line included:
       every word is checked, and STATUS and LOST_COUNT stay 0.
     - R2, B4
   * - ``errors``
     - The ``errors`` case, word for word, and the STATUS bits that its lines
       call for. Then, with STATUS cleared, the ``firstdrop`` case as a new
       frame whose first line is short (600 pixels), so line 1 must come as
       the frame's first line: ``frame start`` set in every header, line
       number 1, and coded with no line above (specification, "Columns and
       stripes"). Every word is checked, STATUS must hold ``short_line``
       alone and LOST_COUNT 0.
     -
   * - ``frames``
     - Three frames of four lines back to back at the maximum line rate, word
       for word, with FRAME and IDLE read during and after them. Then frames
       3 to 254 each carry one short line of one to four pixels, which is
       dropped, and FRAME must read 254. One line is coded as frame 255 and
       one as frame 0 after the wrap, word for word with the frame field and
       CRC of each header moved, since the coded content does not depend on
       the frame number. STATUS must then hold ``short_line`` alone.
     - R1
   * - ``long_stall``
     - Six lines of ``noise16`` with ``out_ready`` low for four line periods.
       Every header must be well formed (sync, CRC, reserved bits, length), the
       stripes must come in order and the line numbers of a stripe must not
       decrease. A lost segment has no data, the first segment of a stripe
       after a loss or a discarded segment has ``restart`` set, and every
       segment before the first loss of its stripe matches the model.
       STATUS must show ``segment_lost`` (and ``segment_discarded`` when a
       line number is missing), and LOST_COUNT must equal the lost and
       discarded segments. Two lines of ``smooth8`` as a new frame must then
       match the model. A
       second read must give the same count, a write to LOST_COUNT must
       return it and leave 0, a second stall is read and cleared by back to
       back writes whose returned values and the final count must add up to
       the losses seen in the headers, and a register-port reset cuts a
       clearing write short, one cycle later each time, with the count
       unchanged until a write is taken. Last, ``out_ready`` is held low over
       five line ends of the flat lines of ``flatnoise``, so that line 4 is
       discarded in every stripe after line 5 has started, and line 6 is sent
       once the lanes are idle, with line 7 one line period behind it. Every
       word is checked, with line 5 as lost headers without ``restart`` and
       line 6 with ``restart`` and the data words of line 0, since a restarted
       line is coded as at a frame start, and LOST_COUNT must read 32. Line 7
       starts while line 6 is still decided and must come without
       ``restart``, since no loss precedes it, and with the data words of
       line 1. Then ``fullbudget`` at the maximum line rate with
       ``out_ready`` low for 1,080 cycles from the cycle in which each line's
       first header word appears: there must be one stall per line, every
       word is checked, no segment may be lost or missing, and STATUS and
       LOST_COUNT stay 0.
     - R7, M4
   * - ``carry``
     - The ``carry`` case, word for word. Then ``flatnoise`` and
       ``darknoise`` (flat lines, then noise) at the maximum line rate, word
       for word, with no segment lost and STATUS and LOST_COUNT at 0. Last,
       ``longflatnear`` (64 lines of 2,048, then three lines within 64 of
       it) the same way, with one pixel a cycle from each line start.
     - R3, B2, B6
   * - ``flushruns``
     - The ``flushruns`` case at the maximum line rate: every stream releases
       a pending run of up to 157 bytes at each of four line ends. Every word
       is checked, no segment may be lost or missing, and STATUS and
       LOST_COUNT stay 0. Then ``longflatnoise`` (64 lines of 1,000, then
       three lines of noise) as ``longflatnear`` in ``carry``. Last,
       ``fullbudget`` the same way: four rounds of 16 lines of 4,054 and two
       built lines in which each segment has 53 words. At the end of a built
       line every stream of a lane flushes, and then each releases about a
       byte a decision until its budget is spent.
     - B3, B6
   * - ``overrun``
     - Six lines of ``smooth8`` at twice the maximum line rate. ``row_busy``
       must be set, every line that is emitted must be whole with well-formed
       headers, line 0 must match the model, and a new frame afterwards must
       match the model. Then lines 0 to 5 of ``noise16`` as three frames with
       line starts exactly one line period apart: pixels spread evenly over
       the period, sent as a late burst (the line start in cycle 0, the rest
       in the last 2,047 cycles), and the two alternating. All 18 lines must
       be coded word for word, with STATUS and LOST_COUNT at 0.
     - B1

Port checks
-----------

These checks run in every test once the first reset has ended, and stop while
``test_mode`` is high.

* ``out_valid`` and ``out_data`` hold while ``out_ready`` is low.
* ``out_valid`` is low from the third clk edge after ``rst_n`` falls while
  ``rst_n`` stays low, because the core enters reset at the second.
* ``reg_ack`` rises only while ``reg_req`` is high, falls only after
  ``reg_req`` has fallen, is low while ``reg_rst_n`` is low, and
  ``reg_rdata`` holds while ``reg_ack`` is high.
* ``out_valid``, ``reg_ack``, ``bist_done`` and ``bist_fail`` are never
  unknown, and neither are ``out_data`` and ``reg_rdata`` while they are
  valid.
* Every register transfer completes within 200 reg_clk cycles.

In capture the register-port flops run on ``clk`` behind the group 3 gate and
``reg_clk`` is stopped, as on a tester. The bench then drives and samples the
handshake on ``clk``, and a transfer must complete within 800 clk cycles
(200 capture periods) with ``reg_rdata`` held while ``reg_ack`` is high.

Reset rules
-----------

A register write hit by a core reset must leave SCRATCH at either the reset
value or the written value. It must be the written value when the reset
starts before the request rises, and the reset value when the reset starts
after the bench has seen ``reg_ack`` high. A read hit by a core reset must
return either the value held before the reset or the reset value, with the
same two bounds, and a read of ID always returns ID. After ``reg_rst_n`` alone,
SCRATCH holds the old or the written value, and after both resets it holds 0.

Pixels in the first three ``clk`` cycles after ``rst_n`` rises may be
discarded, because the release passes through the reset synchronizer. The
bench sends a frame whose first pixel comes in the first of these cycles,
accepts the frame taken or discarded whole, and then requires a correct frame
afterwards.

Limits
------

* Segments coded after a restart are checked for their headers only, since
  the vector files assume that no segment is lost. The same holds for the lines
  that follow a ``row_busy`` drop.
* A frame's first line is dropped only as a short line (``firstdrop``). No test
  drops it for a busy ring row, so the frame start that the next accepted line
  must then carry is not checked for that cause.
* A clear of a STATUS bit that meets its event in the same cycle cannot be
  told apart at the port from one that comes a cycle earlier. The sweep
  checks only that an event after the acknowledge is never lost and that one
  well before the request is cleared.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, and runs
every test against each. On the present RTL the bench catches 28 of 30 and
19 of 20, sign-off proves one more of the first draw equivalent, and three
survive: 11 and 29 of all modules, and 98 of control logic (run signoff-21).
All three are proved equal to the RTL in func mode, mutant 29 on one assumed
rule of the line buffer. Mutant 31 survived an earlier draw, on the RTL
before the repairs of the lane FIFO, coder and sequencer. The present draw
does not hold it, and its proof still passes.

.. list-table::
   :header-rows: 1
   :widths: 8 42 30 20

   * - Mutant
     - Change
     - Proof
     - Status
   * - 11
     - ``rtl/lane.sv`` line 374, lane 0: bit 1 of ``in_flight_q - 1`` stuck
       at 0, so the count runs 5, 4, 1, 0
     - ``tests/formal/mutant_11/run``
     - proved equal in func
   * - 29
     - ``rtl/decision_sequencer.sv`` line 269, lane 0: bit 0 of the constant
       in ``entry_info_q[e].row - 2'd1`` inverted, so a line marks its own row
       in place of ``row - 1``
     - ``tests/formal/mutant_29/run``
     - proved equal in func, on one assumed line-buffer rule
   * - 98
     - ``rtl/lane_fifo.sv`` line 685, lane 0: ``remaining_q`` takes ``left``
       whenever ``complete`` is set and ``offload`` is not, also without
       ``bytes_go``
     - ``tests/formal/mutant_98/run``
     - proved equal in func
   * - 31
     - ``rtl/arithmetic_coder.sv``, lane 0: ``pending_q`` is not reset
     - ``tests/formal/mutant_31/run``
     - proved equal in func (earlier draw)

The proofs use SymbiYosys with Yices, Z3 and ABC's PDR, and ``make formal``
runs all of them in about 14 minutes (CI runs it too). Each ``run`` script makes its mutated copy
of the RTL under ``$(BUILD)/formal/``, never in ``rtl/``, and exits 0 only if
every task reports PASS. A failed task, an unknown result, an error, a missing
tool and a time-out all exit non-zero. ``make formal-bad`` runs each script
with ``--bad`` on a variant that is not equal, and each of these fails with a
counterexample trace. The SRAM macros and the BIST collars are black boxes
whose outputs are free, which covers every content of the memories. Func mode
means ``test_mode`` low, as the port table of :doc:`interface` requires in
function. Every group clock gate is then open, so ``clk_a``, ``clk_b`` and
``macro_clk`` of a lane are one clock. The core reset is low in the first
cycle and free in every later cycle, so a reset in mid-line is covered. Test
modes, where the group clocks of a lane pulse at different edges, are not
covered by any of the proofs.

Mutant 11 is proved on lane 0 with all its submodules and every input free. A
shadow of the mutated counter, driven by the lane's ``decision_valid``, gives
the mutant's ``lane_idle``, and the proof shows it equal to ``lane_idle`` in
every cycle (k-induction with Yices, and again with PDR). A count of 1 or 2
always meets ``mix_valid``, because decisions come in whole rounds of eight. A
second task shows that the counter of the mutated copy of ``lane.sv`` equals
the shadow, and ``in_flight_q`` is read by nothing but ``lane_idle``. The run
takes about 95 s on two cores. With ``--bad`` the harness meets a sequencer
that issues one decision a round, and the early idle shows at step 21 (the
bench also fails that variant).

Mutant 31 is proved by a miter of the arithmetic coder and its mutated copy,
with the inputs shared. k-induction (Yices, depth 2) shows every output equal,
helped by proved equalities of the other register pairs and of ``pending_q``
for each stream written since reset. The miter assumes one rule at the coder's
input: after a reset, a decision without ``first`` for a stream comes two or
more cycles after one with ``first``. ``lane_first.sby`` proves that rule on
the unchanged ``lane.sv``: k-induction shows that the predictor and the
sequencer queue a first record for every stream before the first column is
taken, and PDR shows that the sequencer and the mixer then give the rule. To
let the miter converge, the mutated copy's carry-save tree takes its rows from
the original's, which is exact because the rows depend only on ``c1_range``
and ``mix_probability`` and the miter proves ``c1_range`` equal. The run takes
about 150 s. With ``--bad`` each rule is dropped in turn, and the miter then
shows a decision without ``first`` right after a reset that reads the left-over
``pending_q`` (the flush's byte count is 4,095 against 4,094).

Mutant 98 is proved at the lane FIFO with every coder event, merger input,
BIST signal and ``scan_enable`` free. A k-induction on the original alone shows
the queue pointers consistent and ``bytes_go`` high whenever ``started_q`` is
set. A miter of the FIFO and its mutated copy then shows every register equal
in both copies, with ``remaining_q`` equal while ``started_q`` is set, and
every macro pin and output equal. Both assume that the event queue never holds
more than its 40 entries, which is the FIFO's own assertion
(``rtl/lane_fifo.sv``, "event queue overflow"). With free events the queue
does overflow. ``run --overflow`` holds the head with a run of stream 0 that
is written one word a cycle while ends of stream 0 keep arriving. The count
reaches 42, an end replaces the head while ``started_q`` is set, and the mutant
then writes one word fewer (step 64). So the bound is proved on the lane
itself, in three links that each take the rule proved by the link before:

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Link
     - Takes as given
     - Proves
     - Tasks
   * - Lane (predictor, sequencer and mixer)
     - nothing: every lane input is free, and the line buffer, model tables,
       bitplane model, coder and FIFO are black boxes
     - at the coder's input, stream ``s`` decides only in the cycles of its
       slot, and a stream's flagged decisions alternate first and last, a
       first at least 8 cycles after the stream's last and a last at least
       6,000 cycles after its first
     - ``lane_spacing.sby``: ``records``, ``decisions``
   * - Coder
     - the rule at its input
     - the coder's event queue never overflows, and two segment ends of one
       stream leave the coder at least 5,218 cycles apart
     - ``coder_spacing.sby``: ``global``, ``stream0`` to ``stream7``
   * - Lane FIFO
     - the end spacing at its input
     - the event queue never holds more than 40 entries
     - ``queue_bound.sby``: ``bound``, ``head``, ``runs``, ``ends0`` to
       ``ends7``, ``slots``

The lane link first shows by k-induction (Yices, depth 2) that the predictor
and the sequencer take columns 0 to 127 of each line in order, with ``first``
only on column 0 and ``last`` only on column 127. With that order taken as
given and the predictor as a black box, a second k-induction (depth 8, helped
by a six-cycle shadow of the sequencer's slot state) proves the rule at the
mixer's outputs. In the design a last follows its first by 12,280 cycles or
more. The two tasks take about 40 s together.

The coder link cuts the coder's low, range, cache, pending and flush
registers, so that any decision may emit a byte, which covers every real
coding. Its lemmas follow each queued flush and start entry, and charge every
cycle in which the queue does not pop a pair of emits to the flush or start
that holds it. Only a flush in its first head cycle lets the queue grow, once
per stream in a busy period, so the queue holds at most 9 entries. A flush
leaves within 40 cycles of its last decision, so the ends of one stream leave
at least 5,968 cycles apart. The coder's own queue assertion is proved with
them. The nine tasks take about 27 minutes of processor time, the longest
(``global``) about 7 minutes.

The FIFO link rests on the byte admission: bytes enter only while the count
is 31 or less, so byte entries never exceed 32, and the count can pass 40 only
with more than eight ends queued. A byte entry holds the head for at most 65
cycles, as it writes a word a cycle. An end waits at the head only while the
last end of its stream is parked behind that stream's run writer, and every
cycle of that wait writes a run word. The run writers hold at most 63 words
each, 504 together, and a run that a byte entry hands over has two words fewer
than the cycles that the entry would have held the head. The lemmas keep a
budget for each queued end: its age, the head's cycles left, the run words
left and 65 cycles for each entry ahead of it never exceed 3,170 together. An
end therefore leaves the queue within 3,170 cycles of reaching the FIFO,
before the stream's next end can arrive. The run words of the eight streams
are summed in a tree of partial counts, two to a lemma, because a lemma over
the sum of all eight gave no answer in 10 minutes, with Yices or with PDR. The
twelve tasks take about 6 minutes of processor time.

The coder and FIFO links and the miter split their lemmas over several
k-induction tasks (Yices, depth 1). One task with every lemma of a link gave no
answer in 15 to 40 minutes, and the miter took 13 minutes as one task, against
1 minute for its largest group. Every task assumes that all lemmas of its link
held in the cycle before, through a register of the harness, and proves its
own group in the present cycle. The tasks together are then one induction over
time: in the first cycle where any lemma failed, all had held before, so the
task that owns that lemma would have failed. A link is proved only when all of
its tasks pass, and ``run`` passes only when all 37 tasks do. It runs four
tasks at a time and takes about 10 minutes.

Each link has a failing case. ``run --lane-bad`` drops the column order, and
the first column after a reset then carries ``last`` (step 103). ``run
--coder-bad`` drops the spacing of last decisions, and a stream's two ends
come 8 cycles apart (step 14). ``run --queue-bound-bad`` drops the end
spacing, and the count reaches 41 at step 23. ``run --bad`` takes mutant 28
of the present draw (the first byte of a byte event packed into the wrong
lanes of its word), which the bench catches, and the macro pins differ at
step 6. ``make formal-bad`` runs all four. ``run --coder-ends`` shows that the
coder alone, with free decisions, ends ten segments of one stream in 29
cycles, so the lane link is needed.

The equivalence checker was tried first, on the whole block from reset with
``tools/prove_mutant NUMBER``. It gave no answer on any of the four survivors
of an earlier draw in 600 to 1,500 s, nor on a mutant that the bench catches,
so it is kept only as a record of that attempt.

Mutant 29 (``rtl/decision_sequencer.sv`` line 269, lane 0: bit 0 of the
constant in ``entry_info_q[e].row - 2'd1`` inverted) makes a line mark its own
row in place of ``row - 1``. ``tests/formal/mutant_29/run`` proves it in three
k-induction tasks (Yices). ``release.sby`` shows on the lane, with the line
buffer free, that every column of a started line but the last ends with the
next column's records queued. The predictor launches a step every 10 cycles
against the sequencer's 12, so a missing record is always in flight or
launched in time. A head line whose rows were freed at column 125 therefore
stays freed until it ends. ``rows.sby`` takes that rule and the column order
as given, with the predictor free, and runs the distributor with lane 0 and
free rows from the other lane. It shows that a line whose ``row - 1`` is the
distributor's next row is always a freed head line, and so is a line whose
``row - 2`` is that row while the next line is received. The lane's rows at
the distributor's row, the only bit that ``accept`` and ``row_busy`` read,
are then equal with and without ``row - 1``. ``sequencer.sby`` shows that the
mutated sequencer's ``rows_in_use`` is the shadow that the row task uses. The
row task also takes one rule of the line buffer as given, which is not proved:
a completed line has been handed to the sequencer (``pending_q`` and
``line_ready`` low) by the time the next line is at its last pixel. A line
handed over later could be queued after the distributor checked its row. The
run takes about 10 s. With ``--bad`` the variant leaves out ``row - 2`` and
keeps ``row - 1``, and the row task's induction step fails at ``row_equal``. A
trace from reset would need two whole lines, which is beyond a bounded check.

Final-netlist simulations
-------------------------

These runs show that BIST and scan work on the final netlist of the release
layout (run route-14, with 2,907 inferred clock gates and 332 spare flops in
the chains).

.. list-table::
   :header-rows: 1

   * - What
     - Run
     - Result
   * - BIST of all ten macros from the register port
     - sign-off's gatesim check in run signoff-12: the bench's ``bist``
       run on the final netlist with the kit's SRAM models, from three random
       start states and from all ones
     - 22 of 22 items passed: every run of the bench, ``bist`` included, on
       the synthesized and the final netlist, from each of the four starts
   * - Every bench run on the synthesized and final netlists
     - the same check, all eleven runs
     - same as above
   * - BIST flags a stuck read bit in each of the ten macros
     - ``make bist-faults`` on the final netlist of route-14
     - 11 of 11 runs passed (ten faults, one clean run)
   * - Scan shift through all 16 chains, and a capture
     - ``make scan-sim`` on the final netlist of route-14
     - 16 chains flushed with the groups staggered, 3,782 captured bits
       compared, 0 mismatched; 232 of them behind a clock gate whose enable
       was low at capture, which kept the shifted value, and 1,750 behind
       an open one; all 332 spare flops captured their tied 0
   * - Every scan flop's clock passes its own chain's group gate
     - ``make clock-groups`` on the final netlist of route-14
     - 16 chains, 28,270 flops, no violation
   * - Every spare cell in place, unchanged and tied
     - ``make spares`` on the final DEF of route-14
     - 2,988 spare cells in 166 clusters, none missing, moved, resized or
       untied; spare flops in groups 0 to 3: 78, 92, 78, 84

The scan simulation fails when a spare flop does not capture 0, and ``make
scan-sim-bad`` shows it failing on a netlist in which one spare flop's D is
tied high. ``make spares-bad`` shows the spare check failing on a moved, a
resized, an untied and a removed spare, and ``make floorplan-bad`` the
floorplan check failing on a spare moved onto a macro. ``make
utilization-bad`` shows the floorplan check failing on a placed utilization of
66.25 % (every tenth standard cell copied) and of 58.28 % (every tenth
removed), against its band of 61.5 to 62.5 %.

The scan capture predicts each captured bit from the loaded chains, through
the flop's data cone and the enables of the clock gates on its clock path.
A gate's test enable is the registered scan enable, which is low at capture,
so a bank whose enable is low keeps its loaded value. The testbench evaluates
each predicted bit's gate enable on the loaded chains and counts the captures
behind closed and open gates. ``scripts/scan_shift_sim`` fails unless both
counts are above zero.

The ``bist`` run starts BIST from the register port and checks the BIST
register, BIST_MAP and the ``bist_done`` and ``bist_fail`` pins after a
clean run. The controller steps through the ten macros in turn before it
sets ``bist_done``. That a fault in a macro is flagged is shown on the RTL by
``tests/unit/mbist_tb.sv``, with a forced read bit on a single-port and a
two-port macro.

``make bist-faults`` plants the faults in the final netlist. The testbench
``tests/netlist/bist_fault_tb.sv`` holds ``test_mode`` and ``scan_en`` low,
sticks one read data bit of one macro (at 0 in five macros and at 1 in the
other five, on port A and on port B of the two-port macros) and runs BIST from
the register port as :doc:`integration` describes. ``scripts/bist_fault_sim``
runs the ten faults and a clean run, one simulation each. A run passes when
``bist_done`` rises, ``bist_fail`` and the BIST fail bit match the case, and
BIST_MAP holds only the faulty macro's bit (no bit in the clean run). The
expected map is computed from the rule in :doc:`interface`, not taken from the
testbench. On the final netlist of run route-9 all eleven runs passed in 76 s
at four threads, two runs at a time. The script fails on a netlist in which
the two line buffers of lane 0 exchange one read bit (lane 0's first line
buffer then reports 0x0002 against 0x0001).

Netlist checks
--------------

Sign-off does not trace scan chains or measure the macro clock lead, so the
project runs its own checks on the netlists and the layout. Each one prints
its progress, ends with a line ``N passed, M failed``, and exits with 1 on a
violation and with 2 when it cannot run (a missing netlist, report or
database, or a simulation that ends without a result). Make fails in both
cases.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
   * - ``make scan-sim``
     - ``scripts/scan_shift_sim``
     - final netlist, else the placed one, and ``4_place/scan_groups.rpt``
   * - ``make reset-check``
     - ``scripts/reset_xcheck``
     - RTL and ``1_synth/faujasite.v``
   * - ``make clock-lead``
     - ``scripts/macro_clock_lead.tcl``
     - the latest database with a clock tree (``final``, ``6_route`` or
       ``5_cts``)
   * - ``make equivalence``
     - ``tools/equivalence.mk``
     - final netlist, else the placed one
   * - ``make flow-ci``
     - ``scripts/check_routed``
     - the routed layout's slack table and router report (after the ECO), and
       ``signoff/pending``

The simulations take the kit's cell and SRAM models without their specify
blocks and run in four states. ``tools/README.rst`` names the simulator and
the equivalence checker.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The testbench ``tests/scan/scan_shift_tb.sv`` drives the pins as a tester
does. It holds ``test_mode`` and ``scan_en`` high, pulses both resets once and
then holds them high, and runs ``clk`` at 7.75 ns. The clock control of the
netlist makes the staggered group pulses, so the bench only counts core
cycles from the end of reset. Once every four-cycle period, after the group 3
edge, it samples ``scan_out`` and drives new random bits on ``scan_in``.

Before it simulates, the script reads the netlist and the cell library. It
traces every chain from ``scan_in`` to ``scan_out`` through buffers and
inverter pairs, and stops with exit 2 if a chain's length differs from the
chain report. It then predicts the value that each scan flop captures, where
that value is a function of at most four loaded scan flops, tie cells and the
pins that the bench holds (``test_mode`` and both resets high, every
functional input low). The prediction covers the D input, the reset input and
the enables of the functional clock gates on the flop's clock path, so a flop
whose gate stays closed is expected to keep its loaded value. Flops that
capture SRAM read data, or whose D cone is wider, are not predicted. The
predictions go to ``build/checks/scan_shift/capture_checks.txt``, one line a
flop with its chain, position, truth table and source flops.

The bench keeps a model of every chain, with the length that the script reads
from the chain report. Each ``scan_out`` bit must equal the ``scan_in`` bit of
the same chain from as many shift periods earlier as the chain is long. In
every core cycle the bench also checks that a chain output moves only on the
edge of its own group (group ``g`` in cycle ``g`` of the period) or on the
capture edge.

After the longest chain plus 64 periods, every chain holds a known random
load, and ``scan_en`` is held low over two group 3 edges. The registered copy
then keeps every group gate closed for one whole period, as the specification
requires ("Clocks, modes and resets"), and all four groups capture together
in phase 0 of the next period. At the capture the bench works out each
predicted bit from the loaded chains and marks every other flop unknown.
Shift then resumes for as many periods again. Each predicted bit must reach
``scan_out`` in the period that its chain position gives, and every bit
shifted in after the capture must come out after exactly the chain length, so
a missing or extra pulse around the capture fails the run.

A chain passes with at least 128 shifted bits compared, no mismatch, no
output change on a wrong edge and no captured bit mismatched. The run ends
with ``chains: N passed, M failed`` and ``capture: N bits compared, M
mismatched``, and passes only when every chain passes and every predicted bit
arrived and matched. A chain on which no captured bit can be predicted stops
the script with exit 2. ``SCAN_SEED`` changes the pattern.

You run it with ``make scan-sim``. Run scan-sim, on the final netlist of run
route-7, predicted 3,454 captured bits: 64 constants, 1,121 copies or
inverted copies of one flop and 2,269 functions of two to four flops. Chains
3 and 11 get two predicted bits each, because they hold mostly the FIFO queue
and descriptor registers, whose write enables decode more than four flops. The
other chains get 12 to 813. Every chain passed and all 3,454 captured bits
arrived as predicted, in 17 s at 4 threads (7 s of simulation). The same held
with ``SCAN_SEED=7``.

Reset X check
~~~~~~~~~~~~~

The testbench ``tests/reset/reset_xcheck_tb.sv`` starts the design from
unknown state in func mode with all inputs idle and ``out_ready`` high.
Both resets are asserted together for 160 ns, the minimum length of both
resets together, and then released. ``reg_clk`` runs at a random phase to
``clk``. The resets are asserted before the first clock edge. The core
reset then stays unknown until its synchronizer has taken ``rst_n`` at two
``clk`` edges, so the RTL's assertions are disabled while their reset is not
1, and they check nothing in those edges.
From the release on, for 200 ``reg_clk`` cycles, these outputs are sampled on
every falling edge of both clocks and must never be unknown: ``out_valid``,
``reg_ack``, ``bist_done``, ``bist_fail`` and ``scan_out``. If ``out_valid``
is already known before reset, the simulator did not start in four states and
the check cannot run.

The RTL and the synthesized netlist tie ``scan_out`` low, so it is checked
there. In a stitched netlist ``scan_out`` follows the last flop of each chain,
which in func mode carries data that can stay unknown after reset (captured
SRAM read data, for example). It is therefore not checked on the placed or
final netlist, and the chip top must not use ``scan_out`` in func mode.

Macro clock lead
~~~~~~~~~~~~~~~~

The SRAM input hold at the slow corner needs the macro clock pins
(``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) to see the clock at
least 1.2 ns before the mean register clock. The script reads the database
with the flow SDC and propagated clocks at the slow corner, with parasitics
estimated from placement, or from the SPEF named in ``CLOCK_LEAD_SPEF``. It
averages the late rising arrival over every edge-triggered register clock pin
and subtracts the arrival at each of the 32 macro clock pins. A database whose
register clock nets drive more than 64 pins has no clock tree and is refused.
The table of every pin goes to ``build/checks/macro_clock_lead.rpt``. With
``CLOCK_LEAD_SPEF`` the SPEF is read with its capacitance scaled to the slow
corner's maximum RC, as the flow reads it.

The constraints set no slew limit on clock paths, so the project has no
clock-path slew check of its own; the libraries' limits and sign-off's clock
check (clock-pin slew at the typical corner) cover clock slew.

Equivalence
~~~~~~~~~~~

``make equivalence`` proves the final netlist, or the placed one until the
final one exists, equal to the RTL. It runs the synthesis again for its inner
stages, which guide the proof, and stops if that synthesis no longer gives the
flow's netlist. ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out``
is taken off both designs. Both clocks are listed, so glitches and clock
domain crossings are left to sign-off. Only a proof passes.

Routed layout
~~~~~~~~~~~~~

``scripts/check_routed`` reads the slack table that the flow writes after
timing the routed layout on its extracted wires at the slow and fast
corners, and the detailed router's violation report. It fails on any router
violation, any hold miss, and any setup miss, except a setup miss at the slow
corner while the sign-off item for it stands in ``signoff/pending``. A missing
file, a row it cannot read or a missing corner stops it with exit 2.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
     - Time
   * - Scan shift
     - placed netlist, 16 chains of 1,681 to 1,741 flops
     - 16 passed, 0 failed
     - 7 to 11 s
   * - Scan shift
     - placed netlist after a trial clock tree
     - 16 passed, 0 failed
     - 9 s
   * - Reset X check
     - RTL and synthesized netlist
     - 5 passed, 0 failed on each
     - 2 s
   * - Macro clock lead
     - placed database after a trial clock tree
     - 0 passed, 32 failed, least lead -0.046 ns
     - 3 s
   * - Equivalence
     - placed netlist, before the scan enables were driven from the gated
       clock net
     - no answer (exit 2), so the target fails
     - 49 min at 2 threads
   * - Equivalence
     - final netlist of run route-4
     - equivalent (exit 0)
     - 21 s proof, 40 s in all, at 4 threads
   * - Scan shift
     - final netlist of run route-7, 16 chains of 1,706 to 1,774 flops
     - 16 passed, 0 failed
     -
   * - Scan shift with capture (run scan-sim)
     - final netlist of run route-7, 16 chains of 1,706 to 1,774 flops,
       3,454 predicted captured bits
     - 16 passed, 0 failed, 3,454 captured bits compared, 0 mismatched
     - 17 s at 4 threads
   * - Reset X check
     - RTL and synthesized netlist of the frozen RTL
     - 5 passed, 0 failed on each
     -
   * - Macro clock lead
     - final database of run route-7 with its extracted wires at slow
     - 32 passed, least lead 1.690 ns
     -
   * - Equivalence
     - final netlist of run route-6 (62 % outline, routed repair)
     - equivalent (exit 0)
     - 24 s proof, at 4 threads
   * - Equivalence
     - final netlist of run route-7, as CI builds it in a clean clone
     - equivalent (exit 0)
     - 41 s proof, at 4 threads
   * - Equivalence
     - final netlist of run route-9
     - equivalent (exit 0)
     - 36 s proof, at 4 threads
   * - Scan shift with capture, reset X check, macro clock lead
     - final netlist and database of run route-9, in the release run
     - 16 chains passed, 3,454 captured bits matched; 5 and 5 outputs
       passed; 32 pins passed, least lead 1.620 ns
     -
   * - Equivalence
     - final netlist of run route-11, with 2,907 inferred clock gates, in the
       release run's clone
     - equivalent (exit 0), in ``make equivalence`` of a local CI run of the same commit, whose flow gives the same netlist; sign-off's equiv and rtl checks passed in signoff-9
     -
   * - Scan shift with capture, reset X check, macro clock lead, clock
       groups
     - final netlist and database of run route-11, in the release run
     - 16 chains flushed, 3,450 captured bits matched (980 behind a closed clock gate, 1,002 behind an open one); 5 and 5 outputs passed; 32 pins passed, least lead 1.446 ns, worst clock-tree slew 0.259 ns at slow; every scan flop on its own group gate; BIST faults 11 of 11
     -

Each check was shown to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - a group 0 flop and a group 1 flop of lane 0 exchange chain places
     - chains 1 and 5 fail, 103 and 65 mismatches
   * - Scan shift
     - the SE pin of one coder flop tied low
     - chain 14 fails, 125 mismatches
   * - Scan shift
     - one predicted captured bit with its truth table inverted (chain 3,
       position 32)
     - chain 3 fails with one captured mismatch, exit 1
   * - Scan shift
     - every predicted flop expected to keep its loaded value, as if no
       capture took place
     - 14 chains fail, 1,185 captured mismatches
   * - Reset X check
     - the ``out_valid`` flop loads a register without reset
     - ``out_valid`` unknown from 27 ns after release
   * - Reset X check
     - a simulator that starts registers at 0
     - cannot run, exit 2
   * - Macro clock lead
     - the placed database without a clock tree
     - cannot run, exit 2
   * - Equivalence
     - the final netlist of run route-4 with one ``and2`` cell made an ``or2``
     - no answer in the 600 s budget (exit 2), so the target fails
   * - Routed layout (``scripts/check_routed``)
     - a slack table with a hold miss and a router report with one violation
     - both named, exit 1
   * - Routed layout (``scripts/check_routed``)
     - a slow setup miss with and without the pending sign-off item
     - passes with it, fails without it
   * - Routed layout (``scripts/check_routed``)
     - a slack table without its header, and a missing file
     - cannot run, exit 2
   * - Scan capture behind clock gates
     - the final netlist of route-10 with the test enable of all 2,907
       inferred clock gates tied high, so that every gate opens at capture
     - 5 chains fail, 486 captured mismatches, exit 1
   * - Clock groups (``make clock-groups-bad``)
     - the clock of chain 0's first flop moved to the clock net of a group 2
       flop, and the clock of chain 4's first flop cut
     - one wrong group, one undriven clock, exit 1 each

Register revisions
------------------

The read-and-clear of LOST_COUNT and the revision field of ID came as metal
revision 1 (release 2.2) and are part of the RTL now. Every check of ID reads
its value from ``tb/faujasite_id.svh`` (0xFA050202). The checks of the
read-and-clear were written from :doc:`interface`, and each fails on release
2.1's RTL.

.. list-table::
   :header-rows: 1

   * - Bench
     - New checks
   * - ``tb/faujasite_tb.sv``, run ``long_stall``
     - read-and-clear after real losses, the sum of returned values against
       the losses in the headers, a register-port reset during a clearing
       write
   * - ``tests/unit/register_handshake_tb.sv``
     - a burst of losses placed on each cycle from three before to three
       after the cycle that takes the write (``-1``, ``0`` and ``+1`` must be
       hit), eight writes with random losses in every cycle, reads during
       losses, a register-port reset in each of 60 cycles of a write (both
       outcomes must be seen), and clearing writes at 65,535 with 0, 4 and
       random losses in the write's cycle
   * - ``tests/unit/faujasite_bist_tb.sv``, ``tests/netlist/bist_fault_tb.sv``
     - the ID
   * - ``tests/unit/register_handshake_tb.sv``
     - ``rst_n`` falling at twelve points around the clk edge that would take
       a waiting read of STATUS, FRAME, IDLE or LOST_COUNT or a clearing
       write: the take decision and the next state of the acknowledge and
       read-data flops may change only at clk edges, the access is taken
       once, never while the core reset is asserted, and never before the
       reset when its request reached the synchronizer output after
       ``rst_n`` fell (review rows B5 and B8). The report's BIST case and
       writes that reach the core side well before ``rst_n`` falls run too.

The unit benches now raise ``$error`` on a failed check, so a failure shows
in the simulator's exit status. The main bench cannot place a loss on the
exact cycle of a write from its ports, so that case rests on the unit bench
and, in the main bench, on the sum of returned values.

