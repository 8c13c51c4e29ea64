Faujasite-LIC interface
=======================

This document specifies what you see at the ports and registers of
Faujasite-LIC as built, at ``LANES = 2``. The coding itself is specified in
:doc:`specification`, and the pin places and port budgets for the chip top in
:doc:`integration`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 129.024 MHz
   * - rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - pix_data
     - in
     - 12
     - clk
     - sample
   * - pix_valid
     - in
     - 1
     - clk
     - a pixel is present
   * - pix_line_start
     - in
     - 1
     - clk
     - first pixel of a line
   * - pix_frame_start
     - in
     - 1
     - clk
     - first pixel of a frame (with pix_line_start)
   * - out_data
     - out
     - 32
     - clk
     - coded word
   * - out_valid
     - out
     - 1
     - clk
     - out_data holds a word
   * - out_ready
     - in
     - 1
     - clk
     - the receiver takes the word
   * - reg_clk
     - in
     - 1
     -
     - register-port clock, 25 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - asynchronous
     - register-port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - request
   * - reg_write
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - reg_clk
     - byte address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high
   * - test_mode
     - in
     - 1
     - static
     - 0 in func, 1 in shift and capture
   * - scan_en
     - in
     - 1
     - clk
     - 1 in shift, 0 in capture
   * - scan_in
     - in
     - 16
     - group clocks
     - chain inputs, chain ``4g + i`` in group ``g``
   * - scan_out
     - out
     - 16
     - group clocks
     - chain outputs
   * - bist_done
     - out
     - 1
     - clk
     - the last BIST run has finished; low while a run lasts
   * - bist_fail
     - out
     - 1
     - clk
     - the last BIST run found a fault

Pixel input
-----------

A pixel is taken in every ``clk`` cycle in which ``pix_valid`` is high, and
there is no backpressure. ``pix_line_start`` marks a line's first pixel, and
``pix_frame_start`` (with ``pix_line_start``) a frame's first line. Both flags
are read only with ``pix_valid``. A line has 2,048 pixels, and may arrive at
one pixel per cycle. Lines may follow each other with no gap, and frames too,
as long as each line period is at least the cycles per line of the
specification's "Sizes" table. This holds for a short line too. After a
shorter line period, lines may be dropped or coded wrongly.

Coded output
------------

A word is transferred in each cycle in which ``out_valid`` and ``out_ready``
are both high. Once ``out_valid`` is high, ``out_valid`` and ``out_data`` hold
until the word is transferred. ``out_valid`` may rise while ``out_ready`` is
low.
For each line the block sends, for stripes 0 to 15 in turn, a segment: two
header words, then ``length`` data words. The header format is given in
:doc:`specification`.

Registers
---------

Addresses are byte addresses. Reads of unlisted addresses return 0, and writes
to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xFA050202
     - [31:16] 0xFA05, [15:8] revision (2), [7:0] LANES
   * - 0x04
     - SCRATCH
     - RW
     - 0
     - [31:0] free for software
   * - 0x08
     - STATUS
     - RW1C
     - 0
     - sticky events: [0] short_line, [1] long_line, [2] row_busy,
       [3] bist_drop, [4] segment_lost, [5] segment_discarded,
       [6] bist_refused
   * - 0x0C
     - BIST
     - RW
     - 0
     - [0] starts a run when written with 1 and reads 1 while a run lasts,
       [1] done and [2] fail, read-only, both cleared when a run starts
   * - 0x10
     - BIST_MAP
     - RO
     - 0
     - [15:0] failing macros, bit ``8l + m`` for lane ``l`` and macro ``m``
       (0 and 1 line buffers, 2 activity table, 3 sign table, 4 FIFO), so
       bits 0 to 4 and 8 to 12 are used. At ``LANES = 4`` the bit is
       ``4l + m``, with ``m`` 0 for the line buffer, 1 the activity table,
       2 the sign table and 3 the FIFO. Cleared when a run starts
   * - 0x14
     - FRAME
     - RO
     - 0
     - [7:0] frame number and [27:16] line number of the last line start
       received, whether its line was accepted or dropped. Before the first
       frame start after reset, the line field counts line starts from reset
   * - 0x18
     - LOST_COUNT
     - RW
     - 0
     - [15:0] segments lost or discarded, saturating at 65,535. A write of
       any data reads and clears the count; see "Revisions"
   * - 0x1C
     - IDLE
     - RO
     - 1
     - [0] no line is being received, coded or sent

A status bit is set by its event and cleared by writing 1 to it. When a write
of 1 meets a new event of the same bit in the same cycle, the bit stays set.

Every access, a read or a write, returns in ``reg_rdata`` the value that the
addressed register held in the ``clk`` cycle in which the block took the
access. A write to a read-only register returns its value too, and changes
nothing.

Revisions
---------

``ID[15:8]`` gives the revision, so that software can tell the releases
apart. Every release that software must tell from the one before raises it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ID
     - Changes
   * - 0
     - 2.1
     - 0xFA050002
     - LOST_COUNT is read-only, and only the core reset clears it
   * - 1
     - 2.2, a metal fix of release 2.1
     - 0xFA050102
     - LOST_COUNT is read-and-clear on a write of any data, as below
   * - 2
     - 3.0, new base layers
     - 0xFA050202
     - as revision 1, with the repairs of :doc:`specification` (lines paced
       over the line period, the segment budget, the lane FIFO's run
       writers, the merger's rate and the register take at a core reset)

From revision 1 on, a write to LOST_COUNT, whatever its data, is a clearing
write. Let cycle *t* be the ``clk`` cycle in which the block takes the write
(the cycle in which it also samples the read data). Then:

* ``reg_rdata`` of the write returns the count as it stood at the start of
  cycle *t*: every segment lost or discarded in cycle *t* - 1 or earlier is in
  it, up to the saturation at 65,535.
* After cycle *t* the count equals the number of segments lost or discarded
  in cycle *t* itself, 0 to 2 x LANES (0 to 4). These are not in the returned
  value, and none is dropped.
* Segments lost or discarded in cycle *t* + 1 and later add to that count, as
  in revision 0.
* A clearing write to a saturated count returns 65,535, and the count then
  starts again from the losses of cycle *t*.

So software that reads and clears LOST_COUNT with one write, and adds the
returned values, counts every loss once. A read of LOST_COUNT changes
nothing.

A register-port reset (``reg_rst_n`` low while ``rst_n`` stays high) resets
only the ``reg_clk`` side. If it comes while a clearing write is in flight,
there are two cases. When the block has already taken the write, the count
is cleared as above, but the returned value never reaches ``reg_rdata``: the
``reg_clk`` side drops the acknowledge and the read data, and the counts of
cycle *t* - 1 and earlier are lost to software. When the request falls before
the block has taken it, the write is not taken and the count is unchanged.
Software that resets the register port during a clearing write therefore
reads LOST_COUNT again and treats the losses since its last returned value as
unknown. A core reset (``rst_n`` low) clears the count in every revision.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` rises. The block then raises ``reg_ack`` with ``reg_rdata`` valid.
You drop ``reg_req``, and the block drops ``reg_ack``. A new request may start
once ``reg_ack`` is low.

Core reset
----------

The block samples ``rst_n`` on ``clk``, and ``clk`` must run while ``rst_n``
is low. The core enters reset right after the second ``clk`` edge after
``rst_n`` falls (the third when the synchronizer resolves late) and leaves it
at the second or third edge after ``rst_n`` rises. Up to and including that
edge the block works as usual. It takes pixels and sends words while
``out_ready`` is high, and the reset then discards the lines in progress.
Right after it, ``out_valid``, ``bist_done`` and ``bist_fail``
are low, whether or not the last word was transferred.

A register access that meets a core reset completes once, with the usual
``reg_ack`` and ``reg_rdata``. Which side of the reset it falls on depends on
when ``rst_n`` falls, counted from the ``reg_clk`` edge that samples
``reg_req``:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls
     - Access
   * - before that edge, while the core reset lasts, or up to 2 ``clk``
       cycles (15.5 ns) after it
     - performed after the core reset ends, on the reset values. A write of
       1 to BIST starts a run.
   * - more than 4 ``clk`` cycles (31 ns) after that edge, before ``reg_ack``
       rises
     - performed before the core reset, which then clears what it wrote.
       ``reg_rdata`` holds the value from before the reset, and a BIST run
       that the access started is stopped.
   * - between the two
     - either of the above

Output stalls
-------------

While ``out_ready`` is high the merger sends one word a cycle, header words
included, and a segment of four or more data words follows the previous one
with no gap. A segment of fewer data words, a lost one for example, takes six
cycles. A line therefore takes about as many cycles to send as it has words.

A stream's region of the lane FIFO has the size given in the specification's
"Sizes" table. The segment budget holds a segment to 53 data words and the
next line's bytes in a region to a bound, so no segment is lost while
``out_ready`` stays high and no line comes faster than the maximum line rate
(see the specification, "Segment budget"). When ``out_ready`` falls at a line
end, every region holds a whole segment while its stream starts on the next
line. At the maximum line rate of ``LANES = 2`` you can hold ``out_ready`` low
for up to 1,080 cycles (8.4 us) once per line, whatever the pixels, before a
segment is lost. Uniform 12-bit noise gives segments of 49 to 51 data words,
and 51 to 53 on a frame's first line, where the models start afresh. A line of
it takes 825 to 879 cycles to send, and its replays lose nothing in stalls of
up to 1,900 cycles. The derivation is in the reference model's README,
section "Output stall", and ``make model`` replays it on the coded bytes.

A longer stall loses segments. Each one is sent as a header with ``lost`` set
and no data, or, when the stream's descriptor queue is full, not at all. The
stream's next segment that you receive after a loss carries ``restart``, and a
gap in a stripe's line numbers also means loss.
