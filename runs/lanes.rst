Lane count from the first synthesis
===================================

The plan sizes the block at about 105,000 cells with four lanes and leaves two
lanes as the fallback after trial synthesis. The first full synthesis at
``LANES = 4`` (run place-3, RTL of commit "Add the RTL and unit benches at
LANES = 4") gave far more.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - Cells after synthesis
     - 188,557
     - 135,883
   * - Cells without buffers
     - 143,703
     - 102,138
   * - Registers
     - 34,117
     - 26,715
   * - Macros
     - 16
     - 10
   * - Line rate
     - 21,000 lines/s
     - 10,500 lines/s

Both counts come from the project's synthesis (``make synth``) at the slow
corner. The LANES = 2 figure is from the RTL of commit "Move the RTL to LANES
= 2". With or without buffers, two lanes come nearest the plan, and 188,557
cells at four lanes would also exceed what the sign-off command fits on this
machine at 130 nm (about 150,000), so the block is built at ``LANES = 2``.

The cost is the line rate, which halves to 10,500 lines per second. The
sign-off goal ``bench_line_cycles`` of at most 6,144 cycles is written for
four lanes, so the two-lane build misses it by design: the bench measures the
sustained line period at two lanes against 12,288 cycles instead, and the goal
stands open in ``signoff/pending``.

Most of the excess is per-lane state that the plan underestimated: the lane
FIFO (3,247 registers a lane at LANES = 2, its event queue and descriptor
queues), the mixer's weight sets and pipeline (2,136), the bitplane model
(2,071) and the coder (1,838). Synthesis also adds about a third again in
buffers.

Counts with clock gating
------------------------

Release 2.0 infers clock gates in synthesis (``tools/synth.tcl``) and reads
the cells' Liberty that sign-off reads. The muxes behind every load enable
give way to 2,907 gates at two lanes, so the count falls by about a third.
Both counts come from that synthesis script on the RTL of release 1.1, which
is unchanged; the four-lane count was taken on a copy with ``LANES = 4`` in
``rtl/faujasite_pkg.sv`` and was not placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4
     - LANES = 2
   * - Cells after synthesis
     - 142,279
     - 97,255
   * - Cells without buffers
     - 122,811
     - 83,242
   * - Registers
     - 36,121
     - 27,951
   * - Clock gates inferred (bits behind them)
     - 3,382 (24,945)
     - 2,907 (21,477)

Two lanes stay nearest the planned 105,000 cells (7,745 below it, against
37,279 above it at four lanes), so the block stays at ``LANES = 2``.
