Faujasite-LIC specification
===========================

Faujasite-LIC compresses the 12-bit lines of an image detector without loss.
Each 2,048-pixel line is cut into sixteen stripes of 128 pixels, and every
stripe is coded as an independent stream, so a bit error on the downlink costs
one stripe of one line. The block is clocked at 129.024 MHz (7.75 ns) and codes
one binary decision per cycle in each of its lanes.

The RTL, the reference model in ``model/`` and the testbench are written
from this specification. You find the behaviour at the ports and registers in
:doc:`interface`, and the findings of the plan review in :doc:`design_review`.

Data flow
---------

The pixel distributor takes one pixel per cycle from the pixel port, counts
columns and hands stripe ``k`` (pixels ``128k`` to ``128k+127``) to lane
``k mod LANES``, where it becomes stream ``k div LANES``. Each lane writes its
stripes into a line buffer that holds four lines in a ring. While line ``y+1``
is written, the lane codes line ``y`` with lines ``y-1`` and ``y-2`` as context.

Inside a lane, the predictor forms a residual and two contexts for each pixel.
The decision sequencer visits the lane's streams in turn, one per cycle, and for
each stream codes the 12 bits of the mapped residual from bit 11 down to bit 0.
Three models give the probability that the decision is 1, the mixer combines
them, and the arithmetic coder codes the decision. The coder's bytes are packed
into words in the lane FIFO, one region per stream. At the end of each line the
output merger sends every stripe's coded segment behind a two-word header.

The lane count is a parameter, ``LANES``, with 4 as planned and 2 accepted
after trial synthesis. The first synthesis at ``LANES = 4`` gave 188,557 cells
(143,703 without buffers) against the planned 105,000, so the block is built
at ``LANES = 2`` (see ``runs/``). A lane then has ``STREAMS = 16 / LANES = 8``
streams, and a stream's decisions come every 8 cycles.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - LANES = 2 (built)
     - LANES = 4
     - Derivation
   * - Streams per lane
     - 8
     - 4
     - 16 / LANES
   * - Cycles per line
     - 12,288
     - 6,144
     - 12 x 2,048 / LANES
   * - Maximum line rate
     - 10,500 lines/s
     - 21,000 lines/s
     - LANES x 129.024 MHz / (12 x 2,048)
   * - Line buffer macros per lane (512x64)
     - 2
     - 1
     - 512 columns each, four 16-bit row slots a word
   * - Model table macros per lane (512x32)
     - 2
     - 2
     - index of stream, bitplane and context
   * - Lane FIFO macro per lane (512x32)
     - 1, 64 words per stream
     - 1, 128 words per stream
     - 512 / STREAMS
   * - Context bits of a model table index
     - 2
     - 3
     - 9 - 4 - log2(STREAMS)
   * - Macros in all
     - 10
     - 16
     -

Pixel path
----------

Columns and stripes
~~~~~~~~~~~~~~~~~~~

A line starts with the pixel that has ``pix_line_start`` set, and a frame with
the line whose first pixel has ``pix_frame_start`` set. Column ``x`` (0 to
2,047) belongs to stripe ``k = x div 128``, lane ``k mod LANES``, stream
``k div LANES`` and stripe column ``c = x mod 128``. Stream ``s`` of a lane is
held in line-buffer macro ``s div 4`` at word ``128 * (s mod 4) + c``.

A line is accepted when its first pixel arrives and its ring row is free (see
below). It is complete when its 2,048th pixel is received. Pixels after the
2,048th and before the next line start are discarded, the first of them sets
the sticky ``long_line`` status bit, and the line itself is coded. A line start that
comes before the current line is complete drops the incomplete line and sets
``short_line``, and the new line takes the same ring row.

Line numbers count the line starts since the frame start, from 0, in 12 bits.
Frame numbers count frame starts since reset, in 8 bits, and the first frame
is 0. Frame starts that BIST drops count too.
A pixel with ``pix_valid`` set before the first frame start after reset, after
BIST, or while its line is dropped, is discarded. ``pix_frame_start`` without
``pix_line_start`` is ignored. When the first line of a frame is dropped, the
next accepted line of the frame is coded as the frame's first line (frame start
set, no line above), with its own line number.

Line buffer
~~~~~~~~~~~

Each word of a 512x64 line-buffer macro holds one column of the four ring rows.
Row slot ``r`` occupies bits ``16r+15`` to ``16r``.

.. list-table:: Row slot
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - sample
   * - 12
     - residual sign, bit 0 of the mapped residual ``z``
   * - 15:13
     - residual class, ``bitlen(z) >> 1``

Here ``bitlen(0) = 0`` and ``bitlen(v) = floor(log2 v) + 1``. The distributor
writes the sample with masked writes (bits 11:0 of the slot). The predictor
writes the sign and class of each coded pixel back into the same slot (bits
15:12). A queue of 32 pixels per lane, at the line buffer, absorbs a stripe's
burst of 128 pixels at one per cycle while the predictor also reads one column
and writes one back every 12 cycles. Predictor accesses have priority. At any
legal line period the queue holds at most 27 pixels. A short line that ends
with a whole stripe of lane 0, followed at once by the next line, sends that
lane 256 pixels in a row, and simulation of this case gave at most 24.

A lane starts to code a line once the line is complete and its pixels have
left the queue. The predictor then needs about 250 cycles at ``LANES = 2``
(120 at ``LANES = 4``) before the first decision, unless it has taken the line
while the previous one is still decided.

Accepted lines take the ring rows in turn. A line in row ``k`` reads rows
``k``, ``k-1`` and ``k-2`` (mod 4), and holds them from the time it is queued
in a lane until that lane takes the records of its column
``126 - floor(127 / (12 x STREAMS))`` (125 at ``LANES = 2``, 124 at
``LANES = 4``). The predictor's remaining reads then end within 127 cycles,
before a new line in a freed row can write column 127 of its first stripe,
even at one pixel per cycle. A new line is dropped whole, with the sticky
``row_busy`` status bit set, when its ring row is still held in some lane.
At the line period of the "Sizes" table, with lines paced, late or in bursts
and the last pixel of a line in the last cycle of its period, simulation gave
at least 26 cycles (``LANES = 2``) and 46 cycles (``LANES = 4``) between the
freeing of a line's rows and the start of the line two after it.

Prediction
~~~~~~~~~~

The predictor works on each stream as on an image 128 pixels wide. For pixel
``X`` at stripe column ``c`` of line ``y`` the neighbours are ``W`` (c-1) and
``WW`` (c-2) on line ``y``, ``NW``, ``N`` and ``NE`` (c-1, c, c+1) on the line
above, and ``NN`` and ``NNE`` (c, c+1) on the line two above. "The line above"
is the previous coded line of the frame in the ring, not the previous line
number, since dropped lines leave no row.

Missing neighbours are replaced in this order:

#. With no line above (``rows_above = 0``): ``N = NW = NE = NN = NNE = W``.
#. With one line above (``rows_above = 1``): ``NN = N`` and ``NNE = NE``.
#. At ``c = 0``: ``W = N`` (or 0 with no line above), ``WW = W`` and ``NW = N``.
#. At ``c = 1``: ``WW = W``.
#. At ``c = 127``: ``NE = N`` and ``NNE = NN``.

``rows_above`` is 0 for the first line of a frame and for a line that restarts
its stream (see `Lost segments`_), and otherwise one more than the previous
line's, at most 2. The same substitutions apply to the signs and classes of the
neighbours, with 0 for a missing value where no substitute exists.

The gradient-adjusted prediction uses, with all arithmetic on signed integers::

    dh  = |W - WW| + |N - NW| + |N - NE|
    dv  = |W - NW| + |N - NN| + |NE - NNE|
    t16 = 8 * (W + N) + 4 * (NE - NW)
    if   dv - dh > 80:  p16 = 16 * W
    elif dh - dv > 80:  p16 = 16 * N
    elif dv - dh > 32:  p16 = t16 / 2 + 8 * W
    elif dv - dh > 8:   p16 = 3 * t16 / 4 + 4 * W
    elif dh - dv > 32:  p16 = t16 / 2 + 8 * N
    elif dh - dv > 8:   p16 = 3 * t16 / 4 + 4 * N
    else:               p16 = t16
    pred = clamp((p16 + 8) >> 4, 0, 4095)

The divisions are exact. ``>>`` is an arithmetic shift (floor).

The residual is taken modulo 4,096 and read as a signed value ``r`` from
-2,048 to 2,047, then mapped so that small residuals have zero upper bits::

    r = ((X - pred + 2048) mod 4096) - 2048
    z = 2 * r        if r >= 0
    z = -2 * r - 1   if r <  0

``z`` is 12 bits and is coded from bit 11 to bit 0. A decoder recovers
``X = (pred + r) mod 4096``.

Contexts
~~~~~~~~

The activity context (3 bits) and the sign context (3 bits) are::

    ctx_act  = min(7, (bitlen(dh + dv) + class_W + class_N) >> 1)
    ctx_sign = {sign_W, sign_N, sign_NE}

with ``sign_W`` as bit 2. A model table index has room for
``9 - 4 - log2(STREAMS)`` context bits, and takes that many upper bits of each
context: all three at ``LANES = 4``, and at ``LANES = 2`` the two bits
``ctx_act >> 1`` and ``{sign_W, sign_N}``. The classes and signs of ``W`` come from the
predictor's previous pixel of the same stream and line, and those of ``N`` and
``NE`` from the line buffer.

Decision coding
---------------

Sequence
~~~~~~~~

The sequencer gives stream ``t mod STREAMS`` the decision slot of cycle ``t``
and codes, for each stream in turn, bits 11 down to 0 of each pixel's ``z``.
The streams of a lane move through a line together, so a line takes
``12 x 128 x STREAMS`` cycles (12,288 at ``LANES = 2``). When the next line is
ready, each stream's first decision of it follows its last decision of the
previous line by exactly ``STREAMS`` cycles. Flushes, headers and
status work run beside this and take no decision slot.

Each decision carries its stream, its bitplane ``b`` (11 to 0), the bit
``z[b]``, both contexts, and three flags: ``first`` (bit 11 of the first pixel
of a line), ``last`` (bit 0 of the last pixel) and ``restart`` (on a first
decision whose stream starts afresh).

Probability words
~~~~~~~~~~~~~~~~~

Every model entry is a 20-bit word: a 16-bit probability ``p`` that the bit is
1, in units of 1/65,536, and a 4-bit adaptation count ``n``. In a model table
the word occupies bits 19:0 of the 32-bit memory word, and bits 31:20 are
written as zero. The initial word is ``p = 32768, n = 0``. After a decision with bit
``d`` the entry becomes::

    s  = min(n, 6) + 1
    p' = p + ((65536 - p) >> s)   if d = 1
    p' = p - (p >> s)             if d = 0
    n' = min(n + 1, 15)

so ``p`` stays within 1 to 65,535.

Models
~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Storage
     - Index
   * - Activity
     - 512x32 two-port macro
     - ``{stream, b[3:0], upper context bits of ctx_act}``
   * - Sign
     - 512x32 two-port macro
     - ``{stream, b[3:0], upper context bits of ctx_sign}``
   * - Bitplane
     - flops
     - ``{stream, b}``, 12 entries per stream

A model table is read on port A and its updated word written on port B. Every
entry has a valid bit in flops, set when the entry is written. A read of an
entry whose valid bit is clear returns the initial word. A stream's restart
clears all of its valid bits, and resets its bitplane entries, in one cycle.
An entry belongs to one stream and one bitplane, so it is read again no sooner
than ``12 x STREAMS`` cycles after its update, and ports A and B never meet on one address.

Mixer
~~~~~

The mixer works in the logistic domain, in units of 1/256 of a binary
logarithm of the odds. The stretch of a probability uses a piecewise-linear
logarithm::

    L(v)       = 256 * m + ((v << (15 - m)) >> 7) mod 256,  m = floor(log2 v),  1 <= v <= 65535
    stretch(p) = clamp(L(p) - L(65536 - p), -2047, 2047)

The three stretched inputs are ``s0`` (activity), ``s1`` (sign) and ``s2``
(bitplane). A weight set is chosen by stream and bitplane group
``g = b div 3`` (bits 11-9, 8-6, 5-3 and 2-0), so a lane has
``4 x STREAMS`` sets. A set
holds three signed 16-bit weights ``w0..w2`` in units of 1/16,384 and a 4-bit
update count ``u``. The initial set is ``w0 = w1 = w2 = 8192, u = 0``. ::

    x     = clamp((w0*s0 + w1*s1 + w2*s2) >> 14, -2047, 2047)
    i     = (x + 2048) >> 7
    f     = (x + 2048) mod 128
    q     = T[i] + (((T[i+1] - T[i]) * f) >> 7)
    pmix  = clamp(q, 256, 65280)

``T`` holds the squash of ``k * 128 - 2048`` for ``k`` = 0 to 32, that is
``round(65536 / (1 + 2^(8 - k/2)))``:

.. code-block:: text

   255 360 508 716 1008 1417 1986 2774 3855 5322 7282 9845 13107 17118 21845
   27146 32768 38390 43691 48418 52429 55691 58254 60214 61681 62762 63550
   64119 64528 64820 65028 65176 65281

After the decision with bit ``d`` the set is updated::

    e     = (d << 16) - pmix
    e12   = e >> 4
    k     = 12 + min(u >> 2, 2)
    wi'   = clamp(wi + ((si * e12) >> k), -32768, 32767)    for i = 0, 1, 2
    u'    = min(u + 1, 15)

A stream's next decision reads the set that its previous decision wrote
(see `Lane pipeline`_).

Arithmetic coder
~~~~~~~~~~~~~~~~

The coder is a binary range coder with a 32-bit range and a carry, kept per
stream: ``low`` (33 bits), ``range`` (32 bits), the held byte ``cache`` (8
bits), the pending count ``pending`` (12 bits) and the signed segment budget
``budget`` (12 bits). At the start of every line the state is
``low = 0, range = 0xFFFFFFFF, cache = 0, pending = 1, budget = 96``. A
decision with bit ``d`` and probability ``pmix`` (of a 1) does::

    p = pmix if budget >= 0, else 32768
    bound = (range >> 16) * p
    if d = 1:  range = bound
    else:      low = low + bound;  range = range - bound
    budget = budget + 1
    while range < 2^24:  range = range << 8;  shift_low();  budget = budget - 8

Because ``p`` lies within 256 to 65,280, ``range`` is at least ``2^16``
after the split, so the loop runs at most once. ::

    shift_low():
        if low < 0xFF000000 or low >= 2^32:
            carry = low >> 32
            emit (cache + carry) mod 256, then (pending - 1) bytes of (0xFF + carry) mod 256
            cache = (low >> 24) mod 256
            pending = 0
        pending = pending + 1
        low = (low mod 2^24) << 8

After its last decision of a line a stream is flushed by five calls of
``shift_low``. The bytes emitted for one stream over one line, flush included,
form the stripe's segment. Its first byte is always 0x00. A decoder starts
each segment afresh, as an LZMA-style range decoder reads it.

A stream's models, weights and ``rows_above`` persist from line to line of a
frame. They start afresh at a frame start and at a restart.

Segment budget
~~~~~~~~~~~~~~

The budget bounds the size of a segment whatever the pixels. Decision ``k`` of
a line (from 0) is coded with ``pmix`` only while ``8 n + 8 <= 104 + k``, where
``n`` is the number of ``shift_low`` calls of the line so far, pending bytes
included. The allowance is therefore 13 bytes plus one bit per decision, less
the byte that the decision itself may shift out. A decision over budget is
coded at one half and costs about one bit whatever ``d`` is, so a stream never
codes much more than 12 bits a pixel. The models and the mixer are updated from
``pmix`` and ``d`` as usual. A decoder's range follows the coder's, so it keeps
the same budget and needs no side information.

A segment then holds at most 211 bytes (53 data words). A region must also
hold what its stream codes of the next line until the merger reaches its
stripe. In the worst case that fills 60 words of a 64-word region at
``LANES = 2`` and 64 of 128 at ``LANES = 4``, so no segment is lost while
``out_ready`` is high and no line comes faster than the maximum line rate.
The derivation is in the reference model's README, section "Segment budget".
Of the seven standard scenes of ``tests/cases/README.rst``, ``noise16``,
``edges8`` and ``frames`` reach the budget, which makes them at most 1.3 %
larger than without it.

Lane pipeline
~~~~~~~~~~~~~

A stream enters every ``STREAMS`` cycles (8 at ``LANES = 2``, 4 at
``LANES = 4``). The stages of one decision are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Sequencer and models
     - Mixer
     - Coder
   * - T0
     - stream, bitplane and bit chosen, table addresses registered at the macro
       pins
     -
     -
   * - T1
     - both model tables read on port A
     -
     -
   * - T2
     - read words captured, or the initial word where the valid bit is clear,
       new model words formed, three stretches
     -
     -
   * - T3
     - new model words written on port B
     - M1, weight set selected and three products formed
     -
   * - T4
     -
     - M2, dot product added and squashed to ``pmix``
     -
   * - T5
     -
     - M3, error and three weight deltas
     - C1, state read, ``p`` chosen by the budget, and ``(range >> 16) * p``
       reduced to a sum row and a carry row
   * - T6
     -
     - M4, weights clamped and written back
     - C2, the two rows added into ``bound``, low and range updated
   * - T7
     -
     -
     - C3, normalization and budget update
   * - T8
     -
     -
     - C4, state written back

At ``LANES = 4`` the stream's next decision reads its weights in M1 at T7,
after M4 wrote them at T6, and its coder state in C1 at T9, after C4 wrote it
at T8, so neither loop needs a bypass. At ``LANES = 2`` both loops have four
cycles more.

The bound product does not fit in one cycle with the state select ahead of
it, so C1 stops at the carry-save form and C2 folds the final addition into
the low and range updates (``low + sum + carry`` and
``range - sum - carry``). A stream's flush is queued behind its last C4 and
its segment start behind its first, so splitting the product changes neither
the state loop nor the order of the coder's events.

Output
------

Lane FIFO
~~~~~~~~~

The lane FIFO packs each stream's bytes into 32-bit words, first byte in bits
31:24, and writes them into the stream's region of ``512 / STREAMS`` words (64
at ``LANES = 2``) through port A. It
takes a byte with a repeat count, since a carry can release a run of bytes at
once. The coder's events enter a queue of ``8 + 7 x STREAMS`` entries (64 at
``LANES = 2``, 36 at ``LANES = 4``) ahead of the packer, which pops one entry
and writes at most one word a cycle. The queue absorbs the line-end flushes of
every stream, as derived below.

A long run would hold the queue head for a quarter of its length in cycles, so
once the word that holds a run's first byte is written, the stream's own run
writer takes over the run's remaining whole words. The run writers write in
the cycles that the packer leaves free, the lowest busy stream first. A run
that finds its stream's writer still busy is written by the packer itself. A
segment end is packed at once, but the merger sees its descriptor only when
the stream's run writer has finished, and a lost segment cancels its run. A byte
event that finds the queue nearly full (over 55 entries at ``LANES = 2``, 31 at
``LANES = 4``, which leaves room for every stream's end) marks its segment
lost, so the queue cannot overflow. Each finished segment leaves a
descriptor (frame and line number, length, flags) in a queue of four per
stream. Port B reads words for the merger.

The queue is fullest just after a line end. A lane makes one decision a
cycle, and a decision shifts out at most one byte, so the decisions add at most
one entry a cycle, as many as the packer pops. A stream's flush adds four
entries that take no decision slot: the held byte with its pending run, two
entries of two bytes each, and the segment end. The packer spends a second
cycle on an entry whose bytes fill a word and leave one to three bytes over. A
one-byte entry never does, and the two-byte entries of a flush do at most once.
Of a stream's entries with a run, only the first after the queue was last
empty can carry bytes that were shifted out before then. A later run's bytes
were shifted out by decisions that added no entry, which pays for the at most
a quarter of its length in cycles that the run costs. A line end therefore
adds at most six entries a stream to the two or three that one entry a cycle
keeps between admission and pop. The queue holds at most ``6 x STREAMS + 3``
entries, 51 at ``LANES = 2`` and 27 at ``LANES = 4``, four below the byte
limits of 55 and 31.

The backlog lasts while the decisions still add an entry a cycle. The budget
lets a stream shift out at most ``(104 + k) / 8`` bytes in its first ``k``
decisions of a line, so in the first ``T`` cycles of the next line a lane adds
at most ``13 x STREAMS + T / 8`` entries, and the backlog is gone about 180
cycles after the line end at ``LANES = 2`` (90 at ``LANES = 4``). The bound
holds while each stream's run writer is free when its flush releases the held
byte's run. A run writer is still busy there only when the same stream
released another run in the last few hundred cycles of the line, and the
derivation does not cover that case. The table gives what was measured.

The worst case for the run writers is every stream releasing a run as long as
its region allows at one line end, with the next line's events behind them.
The run writers then hold at most ``STREAMS x (512 / STREAMS - 1)`` words (504 at
``LANES = 2``, 508 at ``LANES = 4``). A decision codes at most 8 bits, so the
packer takes at most about one write cycle in four, and port A finishes the
runs within about 700 cycles, well inside a line. The queue head never waits
for another stream's run. It writes a run itself only when a second run of
one stream comes while that stream's run writer is still busy, which the
segment budget limits to a run of the next line's first 15 or so bytes, and
then it holds the other events for about a quarter of that run's length in
cycles. A descriptor that waits for its stream's run also delays the merger at
that stripe, by about 65 cycles for a run of 49 words. The table gives what
was measured. The unit bench of the lane FIFO drives byte events directly,
so its runs are not held to the segment budget.

.. list-table:: Event queue and run writers at a line end
   :header-rows: 1

   * - Input
     - ``LANES``
     - Queue entries at most
     - Cycles until the runs are written
   * - Runs of 148 to 184 bytes in every stream, lines at the maximum rate
     - 2
     - 21
     - 369
   * - Runs of about 150 bytes in every stream, lines at the maximum rate
     - 4
     - 11
     - 162
   * - Unit bench: runs of 200 bytes in every stream, the next line at one
       byte a cycle
     - 2
     - 14
     - 469
   * - Unit bench: runs of 424 bytes in every stream, the next line at one
       byte a cycle
     - 4
     - 8
     - 491
   * - Carry scene (runs of up to 183 bytes)
     - 2
     - 23
     - 135
   * - Noisiest scene
     - 2
     - 27
     - 0
   * - Built lines at the budget's bound after 16 flat lines
       (``fullbudget``), lines at the maximum rate
     - 2
     - 34
     - not measured
   * - The same frame made at ``LANES = 4``, in one run with the
       ``flushruns`` and ``longflatnoise`` frames made there
     - 4
     - 15
     - 161

Lost segments
~~~~~~~~~~~~~

A segment whose words do not fit in the free part of its stream's region is
lost: its words are discarded, and it is sent as a header with ``lost`` set and
no data. Its header has length 0 and pad 0, and ``restart`` set when the
stream was to restart at that line. A segment that finds its stream's descriptor queue full is discarded
with no header at all. In both cases the stream starts afresh (``restart``) at
the first line that begins after the loss is detected, and every segment of
the stream until then is lost too, unless it was itself coded afresh, and
then it is sent with ``restart`` set. The decoder lacks the state that the
other segments were coded from. A restarted line is coded as at a frame start: models, weights,
coder, and prediction with no line above. Its header has ``restart`` set.
The first line of a frame starts afresh too, and its header has ``restart``
set as well only when a loss of its stream was sampled at its start, so
``restart`` always marks a loss before it. A loss is sampled
when the predictor starts a line, up to two columns ahead of that line's first
decision, so a decoder takes the first segment that carries ``restart`` or
``frame start`` as the point to start afresh.

Segment header
~~~~~~~~~~~~~~

.. list-table:: Header words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:16
     - sync pattern 0xFA57
   * - 0
     - 15:12
     - stripe
   * - 0
     - 11
     - frame start
   * - 0
     - 10
     - restart
   * - 0
     - 9
     - lost
   * - 0
     - 8
     - 0
   * - 0
     - 7:0
     - length in data words (0 to 128, at most the region size)
   * - 1
     - 31:24
     - frame number
   * - 1
     - 23:12
     - line number
   * - 1
     - 11:10
     - pad bytes in the last data word (0 to 3)
   * - 1
     - 9:8
     - 0
   * - 1
     - 7:0
     - CRC-8

The CRC-8 uses the polynomial ``x^8 + x^2 + x + 1`` (0x07) with an initial
value of 0, over word 0 and bits 31:8 of word 1, most significant bit first.
Pad bytes are zero.

Output merger
~~~~~~~~~~~~~

The merger visits stripes 0 to 15 in turn and sends one segment of each, the
oldest in that stripe's descriptor queue: its two header words, then its data
words. It waits at a stripe until that stripe has a segment. A two-entry skid
buffer at the east pins takes ``out_ready``, so no other logic sees it.

Registers
---------

The register map is given in :doc:`interface`. The register block and the core
side of the register port run on ``clk``. The register-port side runs on
``reg_clk`` and reaches the core through a four-phase handshake with two-flop
synchronizers in both directions. On the core side the request passes two
more flops before it is taken (see "Clocks, modes and resets"). Read data are captured on the ``reg_clk``
side when the synchronized acknowledge rises.

Memory BIST
-----------

The controller runs March C- on all ten macros at once (five in each lane),
first on port A of every macro, then on port B of the six two-port macros,
through the macros' BIST pins. A collar at each macro drives its BIST pins and compares the captured
read word with the expected pattern. A run takes about 11,000 cycles. It can
be started by a register write only while the compressor is idle. Otherwise,
and while a run lasts, the start is refused and sets ``bist_refused``. Functional ``MEN`` is held low
from one cycle before to one cycle after each change of ``BIST_EN``. From the
start of BIST, every line is dropped until the first frame start after BIST
ends, and ``bist_drop`` is set if any line was dropped. Every valid bit is
cleared when BIST ends. The result goes to the register block and to
``bist_done`` and ``bist_fail``.

Clocks, modes and resets
------------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk 7.75 ns, reg_clk 40 ns, asynchronous
   * - shift
     - 1
     - 1
     - clk 7.75 ns, with group_clk0 to group_clk3 at 31.0 ns, group g in core
       cycle g of four
   * - capture
     - 1
     - 0
     - clk 7.75 ns, with group_clk0 to group_clk3 at 31.0 ns, all in core
       cycle 0

The macros' clock pins hang on the ungated root of ``clk``. Four group clock
gates feed the four scan groups, and functional clock gates with a test enable
sit below them. A two-bit phase counter on the root enables group ``g`` in
phase ``g`` during shift, every group in phase 0 during capture, and every
group always in func. The ``scan_en`` pin is registered on the root at the end
of each four-cycle period, after group 3's pulse. That copy drives every scan
enable, the functional gates' test enables, the macros' ``MEN`` gating and the
group-enable decode, so the change from shift to capture is a single-cycle path
on ``clk``. After the registered copy falls, every group gate stays closed for
one whole period, and capture comes in phase 0 of the next period. Data shifted
by group 3 then have 38.75 ns before capture, which the 31 ns capture
constraint covers. In test modes a clock mux gives the register-port flops
``clk`` in place of ``reg_clk``, behind their own gate in group 3. The phase
counter, the ``scan_en`` register, the gate-enable flops and the reset
synchronizers are test control and stay out of the scan chains.

``reg_rst_n`` and the combined reset of both pins are asserted
asynchronously and released through a two-flop synchronizer in their own
domain. In func the core reset is both asserted and released through its
two-flop synchronizer. ``rst_n`` reaches only the first stage's D input, so
every flop on the core reset enters and leaves reset at a ``clk`` edge, and
``clk`` must run while ``rst_n`` is low. In test modes each pin bypasses its
synchronizer. Pixels in the first three ``clk`` cycles after ``rst_n`` rises
may be discarded.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` alone
     - the compressor, the register block and the core side of the register
       port, except the core side's request synchronizer and request delay,
       taken flag, acknowledge and read-data holding register
     - 4 clk cycles (31 ns)
   * - ``reg_rst_n`` alone
     - the reg_clk side of the register port
     - 4 reg_clk cycles (160 ns)
   * - both together
     - everything, including the core side's handshake state
     - 4 reg_clk cycles (160 ns), overlapping

The core reset asserts right after the second ``clk`` edge after ``rst_n``
falls, or the third when its synchronizer resolves late. Up to that edge the
core works as usual. It takes pixels, sends words while ``out_ready`` is high
and takes register requests, and the reset then clears all of it.
``out_valid``, ``bist_done`` and ``bist_fail`` fall right after that edge.

The core side takes a request three ``clk`` edges after it reaches the output
of the request synchronizer (two delay flops, then the take), and only while
the core reset is deasserted. The take therefore sees ``rst_n`` one edge after
the request reached that output. A request that reaches the synchronizer
output after ``rst_n`` falls is never taken before the core reset, with a
whole cycle of margin for the reset synchronizer, and is performed after the
reset ends. A request that reached it more than one ``clk`` cycle before
``rst_n`` falls, and is not yet taken, is taken at the latest at the edge
after which the core reset asserts. The reset then clears whatever that
access wrote, and a BIST run that it started is stopped. A request that
reached it within that cycle can meet either outcome. A taken request
completes, with its read data held. The take, the acknowledge and the read
data change only at ``clk`` edges, and every value that a read returns is one
that a register held. After ``reg_rst_n`` alone, the reg_clk side waits for
the synchronized acknowledge to fall before it takes a new request. The
minimum lengths cover the two-flop synchronizers and the handshake
synchronizers (two cycles each), with margin for a synchronizer that resolves
late.

Scan
----

Every functional flop is a muxed scan flop (sg13g2_sdfrbp_1). At ``LANES = 2``
each lane holds two scan groups, and each common unit joins one of them:

.. list-table:: Scan groups
   :header-rows: 1

   * - Group
     - Units
   * - 0
     - lane 0 line buffer, predictor, activity table and FIFO
   * - 1
     - output merger, and lane 0 sequencer, sign table, bitplane model, mixer
       and coder
   * - 2
     - lane 1 line buffer, predictor, activity table and FIFO
   * - 3
     - pixel distributor, register port, register block and BIST controller,
       and lane 1 sequencer, sign table, bitplane model, mixer and coder

The register port stays in group 3 because its test clock is gated there. The
four group flop counts must lie within 5 % of each other. There are 16 chains,
four per group, stitched by location within their group. The registers
behind one functional clock gate stand together in their chain. No chain
crosses a group, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The core holds four macro rows in two back-to-back walls. Each lane has a row
of its activity table, sign table and FIFO and a row of its two line buffers.
Wall 1 holds lane 0's table row (pins north) and its line-buffer row (pins
south), and wall 2 holds lane 1's line-buffer row (pins north) and its table
row (pins south). Lane 0's back end lies in the north strip and lane 1's in the
south strip, with the register block, the BIST controller and the clock
control. Both front ends share the middle band with the distributor at its west
end and the merger at its east end. Pixel pins are on the west edge, coded-output pins on
the east edge, and the register, scan, BIST, clock and reset pins on the south
edge. The power grid has Metal1 followpins, TopMetal1 vertical straps and a
Metal5 grid over the macros, and each rail is fed by three TopMetal1 taps on
the north edge and three on the south edge. You find the figures in
:doc:`floorplan`.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Decision
   * - SRAM read
     - 6.56 to 6.70 ns at slow + 5 % OCV = 7.04 ns, against 7.75 - 0.23 - 0.30
     - read data go only to a flop at the macro
   * - SRAM input hold
     - 0.92 ns (address) to 1.06 ns (data, mask) at slow, against 0.35 ns
       clock-to-output
     - macro clocks arrive at least 1.2 ns before the mean register clock
   * - Mixer loop
     - 4 x 7.75 = 31 ns
     - one multiplier tree a stage
   * - Pixel input
     - 7.75 - 3.1 - 0.23 = 4.42 ns
     - input registers at the west pins
   * - out_ready
     - 7.75 - 5.04 - 0.23 = 2.48 ns
     - ready reaches only the skid buffer
   * - out_data, out_valid
     - 2.48 ns from clock to pin
     - driven by flops at the east pins
   * - Static IR drop
     - 2 % at 1.25 times the power is 1.6 % at the power itself
     - sign-off limit 1.6 %

RTL freeze
----------

The RTL was frozen at the 24 files that ``design.json`` lists, whose contents,
hashed in that order with SHA-256, gave
``21f1f943fdd38b51f7e48ae694babf00e13ab0c32a4268ee0eb4fc2170a82f21``
(releases 2.0 and 2.1). The RTL of release 3.0, after the changes below, gives
``addcedf693019f34412a05729d78184b4efa63f4387ec50171d46e59004b47c9``. At the
freeze the bench reaches 90 % line and branch coverage or more (sign-off item
``coverage``), and the outline is sized from the placed area of this RTL
(``doc/floorplan.rst``). A later RTL change needs a reason from a report, a
review finding or a failing test, and is listed here with that reason.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - ``register_block.sv``: ID[15:8] is a revision field (2 in release
       3.0), and a write to LOST_COUNT reads and clears it
     - metal revision 1 of release 2.2, merged into the RTL; software must
       tell the releases apart and count every loss once
       (:doc:`design_review`, M4)
   * - ``decision_sequencer.sv``: a line frees its ring rows at column 125
       (124 at ``LANES = 4``) of its decisions
     - lines paced over the line period were dropped (B1)
   * - ``arithmetic_coder.sv``: the segment budget
     - flat lines followed by noise lost segments with ``out_ready`` high
       (B2)
   * - ``arithmetic_coder.sv``: the segment budget starts at 96 bits
     - at ``LANES = 2``, 64 flat lines followed by lines within 64 of the
       flat value lost segments with ``out_ready`` high (B6)
   * - ``lane_fifo.sv``: a run writer per stream, segment ends packed at
       once
     - long carry runs at one line end lost segments with ``out_ready``
       high (B3)
   * - ``output_merger.sv``: a lookup stage, header words beside the reads,
       one word a cycle
     - the merger sent about 0.65 words a cycle, and the stall budget lost
       segments (B4)
   * - ``register_block.sv``: takes stop through a synchronizer of the core
       reset, and the registers that reads return clear at a clk edge
     - a core reset at the take edge could return a mixed word (B5)
   * - ``reset_sync.sv``, ``clock_control.sv``, ``register_block.sv``: in
       func the core reset asserts at a clk edge, the take uses it and sees
       the request two flops after its synchronizer, and reads return the
       compressor's registers
     - a BIST start that reached the core side after ``rst_n`` fell was
       acknowledged and lost (B8)
   * - the RTL's assertions: disabled while ``rst_n`` is not 1
     - with the core reset asserted at clk edges, the core reset is unknown
       for the first two clk edges of a four-state simulation, and the
       assertions fired there in the reset X check; the netlist is unchanged
   * - ``lane_fifo.sv``: an event queue of ``8 + 7 x STREAMS`` entries
     - lines at the segment budget's bound lost segments with ``out_ready``
       high, where every stream of a lane flushes and starts the next line
       (B13)
   * - ``lane.sv``, ``faujasite.sv``: the sequencer moves to its lane's second
       scan group, the pixel distributor to group 3
     - the deeper queues put groups 0 and 2 over the 5 % balance of the scan
       groups

Release 2.0 leaves every RTL file as frozen. It adds clock gating as a
synthesis setting, which answers the requirement of full scan and clock
gating (Targets). Synthesis turns the load enable of each register bank of
four bits or more into an ``sg13g2_slgcp_1`` gate for at most eight registers,
below the group gate of the bank's scan group. The port registers (pixel
input, coded output and its skid buffer, register port) and the test control
in ``u_clock_control`` keep their muxes. The layout connects each gate's test
enable to the registered scan enable after its AND with ``test_mode``, as the
BIST collar gates have it in the RTL, so every gate is open in shift and
follows its enable in capture. The outline was sized again from a trial
placement of the gated netlist (:doc:`floorplan`).
