Integration notes
=================

Faujasite-LIC is delivered to the chip top as a hard block. It is a rectangle
of 3,246 x 2,318.57 um (1.4:1) that holds its ten SRAM macros, its own power
grid on Metal5 and TopMetal1, its spare cells, and its signal wiring on
Metal1 to Metal5. The LEF abstract blocks Metal1 to TopMetal1 over the whole
outline and leaves TopMetal2 free for the chip's supply mesh. The layout is
run route-19, which ``make flow-final`` builds from the sources. A figure
that names another run comes from that run.

Pins
----

The signal pins are on Metal3 on the west and east edges and on Metal4 on the
south edge. No signal pin is on the north edge. The pixel input on the west
edge faces the detector front end, and the coded output on the east edge
faces the mass-memory controller, which sits across the die beside its pads.
The south edge carries the register port, the clocks and resets, and the
test and BIST pins, for the register bus, the clock and reset generation and
the test controller.

Positions are the pin centres in um from the lower-left corner of the block.
The pin placer puts the bits of a bus in no particular order, so the second
table lists every bit. The clock columns name the clock that the block's
constraints time each port against in each mode (see `Port budgets`_).
``scripts/pin_table`` writes both tables from the final DEF and the
constraints of the three modes, and the tables below are those of run
route-19.

.. include:: pins.rst

Supply taps
-----------

Each rail has six taps, three on the north edge and three on the south edge,
and the taps are the block's only supply pins. A tap is a TopMetal1 pin of
20 x 24 um at the inner end of a TopMetal1 bar that is 500 um long and 24 um
wide. The bar lies in the margin between core and die and ties the
TopMetal1 straps of its rail together. The VDD bars run west from 3 um west of
W/6, W/2 and 5W/6, and the VSS bars run east from 3 um east of them, so the
VDD and VSS pins of a pair are 6 um apart. The pin table gives the tap
centres, which are also the supply points of the IR drop analysis.

You connect each tap from the chip's TopMetal2 mesh with a via array on the
pin. TopMetal2 belongs to the chip, and the block draws nothing on it. The
kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um. Keep each line
that lands on a tap within the 20 um width of its pin, because the 6 um
between the pins of a pair then leaves 1 um to spare. Take the supply in at
the taps only, since the block's grid was analysed with its supply at the
taps alone.

IR drop budget
--------------

The static IR drop limit of the chip is 2 % per rail (24 mV at 1.2 V) at
1.25 times the power of the worse of two workloads. The block's drop is
measured with the six taps of each rail as ideal sources, and the drop of
the chip's mesh down to the taps adds to it. The functional workload is the
worse one, so the last column of its row is what the chip's mesh may take. At
176.0 mW the block draws 147 mA on each rail, or 183 mA at 1.25 times
the power.

.. list-table:: Static IR drop of the block, typical corner
   :header-rows: 1

   * - Mode and workload
     - Run
     - Power
     - VDD drop
     - VSS drop
     - At 1.25 times the power, VDD and VSS
     - Left for the chip's mesh, VDD and VSS
   * - func, sustained coding of the noisiest scene
     - signoff-21 (route-19)
     - 176.0 mW
     - 0.52 % (6.28 mV)
     - 0.55 % (6.61 mV)
     - 7.85 mV, 8.26 mV
     - 16.15 mV, 15.74 mV
   * - shift, random patterns
     - signoff-21, shift (route-19)
     - 79.3 mW
     - 0.25 % (3.04 mV)
     - 0.24 % (2.84 mV)
     - 3.80 mV, 3.55 mV
     - 20.20 mV, 20.45 mV

The power comes from gate-level activity without cell delays, so glitch
power is left out.

Clocks
------

Both clocks come from the chip through pins on the south edge. ``clk`` runs at
129.024 MHz (7.75 ns) in every mode. ``reg_clk`` runs at 25 MHz (40 ns) in
func and is asynchronous to ``clk``. In the test modes a clock mux gives the
register-port flops ``clk`` in place of ``reg_clk``, so ``reg_clk`` is not
used there. The block makes four group clocks from ``clk`` in the test modes
(``group_clk0`` to ``group_clk3``, 31 ns each), and a fifth for the register
port that opens with group 3 (``group_clk3_reg``). They never leave the
block.

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The table gives that arrival as sign-off
measured it from the clock pin on the extracted layout.

.. list-table:: Mean clock arrival at the port registers from the clock pin in ns (run signoff-21)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - func
     - 3.071
     - 1.986
     - 1.368
   * - ``clk``, registers clocked straight from the root
     - shift, capture
     - 3.019
     - 1.884
     - 1.246
   * - ``reg_clk``
     - func
     - 1.002
     - 0.621
     - 0.403
   * - ``group_clk0``
     - shift, capture
     - 3.102
     - 2.022
     - 1.406
   * - ``group_clk1``
     - shift, capture
     - 3.111
     - 2.035
     - 1.422
   * - ``group_clk2``
     - shift, capture
     - 3.050
     - 1.956
     - 1.336
   * - ``group_clk3``
     - shift, capture
     - 3.017
     - 1.927
     - 1.307
   * - ``group_clk3_reg``
     - shift, capture
     - 3.002
     - 1.858
     - 1.222

In the same run the registers on port paths lie within 0.412 ns of their
clock's mean arrival (sign-off's ``port_skew_ns``), against the 0.5 ns that
sign-off allows.

Balance the chip's clock tree so that ``clk`` reaches the block's pin one
insertion delay from the table ahead of the chip's registers that drive or
capture the block's ports. Any skew that remains between those registers and
the block's mean arrival is taken from the budget outside the block. The
same holds for ``reg_clk`` and the register bus.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low, and the chip needs no reset
synchronizer of its own. ``reg_rst_n`` is asserted asynchronously and
released through a two-flop synchronizer on ``reg_clk``. In func the block
samples ``rst_n`` on ``clk`` and both asserts and releases the core reset
through a two-flop synchronizer, so ``clk`` must run while ``rst_n`` is low,
and the block keeps working for two ``clk`` edges after ``rst_n`` falls
(:doc:`interface`, "Core reset"). The reset
lengths that you must keep are given in :doc:`specification`, "Clocks, modes
and resets". In the test modes both pins bypass their synchronizers.

Port budgets
------------

The block's constraints take these delays outside the block, counted from
the mean register clock arrival of the clock in the pin table. Every minimum
delay outside the block is 0 ns. Inputs are driven by a ``sg13g2_buf_4`` and
every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift and capture
   * - ``pix_*``
     - input 3.1 ns
     - input 3.1 ns
   * - ``out_data``, ``out_valid``
     - output 5.04 ns
     - output 5.04 ns
   * - ``out_ready``
     - input 5.04 ns
     - input 5.04 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 20 ns
     - 15.5 ns
   * - ``scan_in``, ``scan_out``
     - 3.875 ns
     - 15.5 ns
   * - ``scan_en``
     - 3.875 ns
     - 3.875 ns in capture, held high in shift
   * - ``bist_done``, ``bist_fail``
     - 3.875 ns
     - 3.875 ns
   * - ``test_mode``
     - static
     - static
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous, bounded to 7.75 ns inside the block
     - held high

Test procedure
--------------

In the test modes the block runs on ``clk`` alone, at the full 7.75 ns
period. The flops form four scan groups with four chains each, and no more
than a quarter of them switch on one edge, because group ``g`` is pulsed
only in core cycle ``g`` of every four. Chain ``4g + i`` runs from
``scan_in[4g + i]`` to ``scan_out[4g + i]`` and lies in group ``g``.

.. list-table:: Scan chains (run route-19)
   :header-rows: 1

   * - Group
     - Chains
     - Flops in each chain
   * - 0
     - 0 to 3
     - 1,888 to 1,916
   * - 1
     - 4 to 7
     - 1,889 to 1,918
   * - 2
     - 8 to 11
     - 1,895 to 1,901
   * - 3
     - 12 to 15
     - 1,852 to 1,862

The registers behind one clock gate stand together in their chain, so the
chains of a group differ by up to 29 flops. The spare flops are in the
chains of their group.

The tester runs a pattern as follows.

#. With the clocks stopped, set ``test_mode`` high. It must not change while
   ``clk`` runs.
#. Pulse ``rst_n`` low once to clear the phase counter, then hold ``rst_n``
   and ``reg_rst_n`` high through shift and capture. The asynchronous resets
   are tested with slow patterns of their own.
#. Count the rising ``clk`` edges from 1 after ``rst_n`` rises. The block
   samples ``scan_en`` at every edge ``n`` with ``n mod 4 = 3``, which is also
   the edge that pulses group 3. A sample of 1 opens the next four-cycle
   period for shift, in which group ``g`` is pulsed at the edge with
   ``n mod 4 = g``, group 0 first.
#. Change ``scan_in[4g + i]`` no earlier than group ``g``'s pulse and no later
   than 15.5 ns after it, and strobe ``scan_out[4g + i]`` between 15.5 ns
   after that pulse and the next pulse of group ``g``. These times count from
   the mean group clock arrival in the clock table. The longest chain takes
   1,918 shift periods of 31 ns to load.
#. For capture, hold ``scan_en`` low at two samples in a row. Every group gate
   then stays closed for one whole period, and every group captures at the
   first edge of the period after it, 38.75 ns after group 3's last shift
   pulse. Drive ``scan_en`` high at the next sample to unload.

The macros' functional enables are held low while the registered
``scan_en`` is high. The shift simulation of every chain on the final
netlist is run by ``make checks``.

Memory BIST
-----------

You run the BIST of all ten macros from the register port in func, with both
resets released. The registers are specified in :doc:`interface`,
"Registers".

#. Read IDLE (0x1C). Bit 0 must be 1, because a start while lines are being
   received, coded or sent is refused and sets ``bist_refused`` (STATUS bit 6).
#. Write 1 to bit 0 of BIST (0x0C).
#. Poll BIST until bit 1 (done) is set, or wait for the ``bist_done`` pin. Bit
   0 reads 1 while the run lasts.
#. Read the result in BIST bit 2 or on the ``bist_fail`` pin. After a failed
   run, BIST_MAP (0x10) shows each failing macro as bit ``8l + m`` for lane
   ``l`` and macro ``m`` (0 and 1 the line buffers, 2 the activity table, 3 the
   sign table and 4 the FIFO).
#. Clear STATUS by writing 1 to its bits. Lines that arrive during the run
   are dropped until the first frame start after it, and set ``bist_drop``
   (STATUS bit 3).

Spare cells
-----------

The block holds 173 clusters of spare cells in its base layers, so that a
fix of a few gates and flops after tape-out changes only the metal and via
layers. A cluster stands in three rows and holds two ``sg13g2_sdfrbp_1``
flops, ``mux2_1``, two ``nand2_1``, two ``nor2_1``, two ``inv_2``,
``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``, ``a21oi_1``, ``o21ai_1``,
``buf_4``, and its own ``tielo`` and ``tiehi``. The clusters lie about
184 um apart over every area of rows, so every register is within about
130 um of one. Every gate input is tied to the cluster's tie cells and every
gate output is open. A spare flop has D tied low, RESET_B on the core reset
and SE on the registered scan enable, and it is clocked from the free branch
of its region's scan group and stitched into a chain of that group.

A fix takes the nearest free spares of the kinds it needs, cuts their tie
connections, and routes the changed nets in the existing metal. A spare flop
is used as it stands, because its clock, reset and scan connections are
those of a functional register of its group; only D and Q change. The spare
list of the views gives every spare with its cell, place and orientation, the
group of each flop, and whether a fix has taken it. The spares are FIXED and
dont_touch in the database, and they appear in the GDS, the DEF and the
netlist like any other cell.

Revisions
---------

``ID[15:8]`` reads the revision, so software can tell the releases apart, and
:doc:`interface` ("Revisions") lists them. Release 3.0 is revision 2 (ID
0xFA050202) on new base layers. A metal fix of this release takes the nearest
free spares as release 2.2's fix of release 2.1 did (:doc:`layout`, "Metal
fix"), and raises ``ID[15:8]`` again.

Views
-----

``make views`` writes the hand-off views from the final layout into
``build/faujasite/views/``, and ``make signoff`` builds them before the sign-off
runs. The views in the build are those of run route-19.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``faujasite.gds``
     - Merge it into the chip GDS. It holds the SRAM and cell layouts and
       fill cells but no metal fill, so the chip's fill step must cover the
       block.
   * - Abstract
     - ``faujasite.lef``
     - Place and route the chip top with it. It gives the outline, the pins
       and the obstructions from Metal1 to TopMetal1.
   * - Netlist
     - ``faujasite.v``
     - The scan-inserted netlist of the final layout, without fill cells, for
       gate-level simulation and flat timing.
   * - Parasitics
     - ``faujasite.spef``
     - The layout tool's nominal extraction with the kit's rules. For the slow
       corner set the header line ``*C_UNIT`` to ``1.12 PF`` in a copy, and for
       the fast corner to ``0.88 PF``, because sign-off times the slow corner
       on maximum RC and the fast corner on minimum RC. Typical uses it as it
       is. It holds 3 to 6 % more capacitance than sign-off's own extraction;
       ``make mode-timing`` writes the open timer's extraction, which equals
       sign-off's, to ``build/faujasite/final/open/faujasite.spef``.
   * - Timing models
     - ``faujasite_slow.lib``, ``faujasite_typ.lib``, ``faujasite_fast.lib``
     - Models of func at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C, each written with only its own corner loaded. Time the test modes
       flat with the netlist, the SPEF and their constraints.
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - The constraints of each mode, resolved on the final layout. Port delays
       count from the register clock pin named by ``-reference_pin``, which
       stands at the mean arrival.
   * - Scan definition
     - ``faujasite.scan``
     - The scan groups and chains with their ports, for pattern generation.
       The spare flops are in the chains.
   * - Spare list
     - ``faujasite_spares.tsv``
     - Every spare cell with its cell, place in um, orientation and, for a
       flop, its scan group, written by ``scripts/check_spares`` from the
       final DEF after it has checked the spares against those inserted.
   * - IR drop
     - ``doc/images/ir_vdd_func.png``, ``ir_vss_func.png``,
       ``ir_vdd_shift.png``, ``ir_vss_shift.png``
     - Maps of the static drop of each rail in each mode, drawn by ``make
       ir-maps`` from the sign-off's results of run signoff-21 and its shift
       run (route-19).
