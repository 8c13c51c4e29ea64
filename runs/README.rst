Runs
====

``signoff.csv`` holds the main sign-off figures and is written by ``signoff
run signoff/faujasite.toml --record``, which a release run cannot do. Its
``faujasite`` rows now hold the figures of release 3.0 from run signoff-21r
on the build of route-19 (``--only bench,size,placement,routing,power,slack,
sdc,constrained,exceptions --record``), and its ``faujasite-eco`` rows those
of release 2.2's metal fix from run signoff-14r. Release 2.1's figures came
from run signoff-11r on the build of route-14. Release 2.0's
figures came from run signoff-9r on route-11 and release 1.1's from
signoff-5 and a run of its own on route-9.

Each row is one run of the flow at full size. A run that decided something
has a record of its own in this folder. Slack is at the slow corner
(1.08 V, 125 C) with the flow constraints, 5 % derates and 0.23 ns of setup
uncertainty; from route-5 on, on maximum RC as sign-off times it, before that
on nominal wires; from route-14 on, the worst over the constraints of the
three modes as the ECO reads them. Runs before clock tree synthesis use ideal
clocks, so hold is not reported there. Areas are cells and macros, after the scan swap.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / utilization
     - Record
   * - place-1
     - LANES = 4
     - placement
     - -0.47
     - -7.0
     - not run
     - not run
     - not run
     - 196,515 / 78.3 %
     - :doc:`lanes`
   * - place-3
     - LANES = 4
     - placement
     - -1.04
     - -1,631
     - not run
     - not run
     - not run
     - 188,557 / 62.1 %
     - :doc:`lanes`
   * - place-6
     - LANES = 2
     - placement
     - -1.27
     - -1,572
     - not run
     - not run
     - not run
     - 133,298 / 63.3 %
     - :doc:`first_placement`
   * - route-1
     - LANES = 2
     - detailed routing
     - -1.76
     - -88.4
     - 0.092
     - none
     - 32
     - 66.3 %
     - :doc:`first_route`
   * - route-2
     - LANES = 2
     - detailed routing
     - -1.96
     - -58.0
     - 0.073
     - none
     - 0
     - 66.7 %
     - :doc:`second_route`
   * - route-2, line buffers east
     - LANES = 2
     - global routing
     - -9.48
     - -3,973
     - -0.68
     - 7 % over 100 %
     - not run
     - not measured
     - :doc:`second_route`
   * - route-2, east band at 50 %
     - LANES = 2
     - global routing
     - not timed
     - not timed
     - not timed
     - overflow
     - not run
     - not measured
     - :doc:`second_route`
   * - route-3
     - LANES = 2, long paths split
     - GDS and views
     - -0.20 (flow's reset bound)
     - -0.20
     - 0.092
     - none
     - 0
     - 139,465 / 64.7 %
     - :doc:`signoff_first`
   * - signoff-1
     - as route-3
     - sign-off, ended by memory before DRC
     - -0.715
     - -4.19
     - met
     - none
     - not run
     - 57,518 endpoints
     - :doc:`signoff_first`
   * - route-4
     - as route-3
     - ECO, GDS and views
     - -0.20 (flow's reset bound)
     - -0.20
     - 0.101
     - none
     - 0
     - 66.6 %
     - :doc:`signoff_first`
   * - drc-1
     - as route-4
     - sign-off DRC alone (kit's main rules, four jobs)
     - not timed
     - not timed
     - not timed
     - none
     - 0 (3 of 3 items, 1,563 s)
     - 66.6 %
     - :doc:`outline`
   * - eco-trial
     - as route-4
     - routed repair on route-4's routed database
     - 0.126 (maximum RC)
     - 0
     - 0.105
     - none
     - not run
     - not measured
     - :doc:`outline`
   * - route-5, route-5b
     - frozen
     - global routing at the 62 % outline, middle band 300 um
     - not routed
     - not routed
     - not routed
     - up to 150 %
     - not run
     - 62.0 %
     - :doc:`outline`
   * - route-5c
     - frozen
     - ECO, flow of route-4 at the 62 % outline
     - -1.793
     - -216
     - 0.094
     - none
     - 0
     - not measured
     - :doc:`outline`
   * - route-5d
     - frozen
     - ECO, new wire model at route-4's outline
     - 0.141
     - 0
     - 0.085
     - none
     - 0
     - 64.7 %
     - :doc:`outline`
   * - route-6
     - frozen
     - ECO, GDS and views at the 62 % outline, middle band 347 um
     - 0.242
     - 0
     - 0.084
     - none
     - 0
     - 139,465 / 62.1 %
     - :doc:`outline`
   * - signoff-3
     - as route-6
     - whole sign-off
     - 0.026
     - 0
     - 0.060
     - none
     - 0 (3 of 3 items)
     - 223,510 endpoints
     - :doc:`outline`
   * - route-7
     - frozen
     - ECO with the clock pin buffer, GDS and views
     - 0.243
     - 0
     - 0.109
     - none
     - 0
     - 139,465 / 62.1 %
     - :doc:`outline`
   * - signoff-4
     - as route-7
     - whole sign-off, SIGNOFF OPEN (goals only)
     - 0.024
     - 0
     - 0.095
     - none
     - 0 (3 of 3 items)
     - 223,510 endpoints
     - :doc:`outline`
   * - shift-ir
     - as route-7
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 72.5 mW, 0.25 % drop
     - :doc:`outline`
   * - cts-1
     - frozen
     - ECO of route-7 replayed, hold repair of missed ends only
     - 0.243
     - 0
     - 0.101
     - none
     - not run
     - 15 hold buffers in place of 1,106
     - :doc:`clock_tree`
   * - route-8
     - frozen
     - flow constraints with the register-port bound, clock tree to the
       slew limit, ECO, GDS and views (run cts-2 gave the same layout)
     - 0.078
     - 0
     - 0.084
     - none
     - 0
     - 139,465 / 62.1 %
     - :doc:`clock_tree`, :doc:`closure`
   * - signoff-5
     - as route-8
     - whole sign-off, SIGNOFF FAIL (rst_n port buffer)
     - 0.056
     - 0
     - 0.068
     - none
     - 0 (3 of 3 items)
     - 223,514 endpoints, 269.1 mW
     - :doc:`closure`
   * - signoff-5-shift
     - as route-8
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 73.6 mW, 0.26 % drop
     - :doc:`closure`
   * - route-9
     - frozen
     - route-8 with a buffer at ``rst_n`` by the ECO, built by ``make
       signoff`` in a clean clone, GDS, views and mode timing
     - 0.078
     - 0
     - 0.084
     - none
     - 0
     - 139,465 / 62.1 %
     - :doc:`closure`
   * - signoff-6
     - as route-9
     - release sign-off, SIGNOFF PASS
     - 0.056
     - 0
     - 0.068
     - none
     - 0 (3 of 3 items)
     - 223,514 endpoints, 269.1 mW
     - :doc:`closure`
   * - signoff-6-shift
     - as route-9
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 73.6 mW, 0.26 % drop
     - :doc:`closure`
   * - signoff-7
     - as route-9
     - whole sign-off again with sign-off 1.6d, unchanged project (commit
       18c482a), SIGNOFF PASS, 29 passed
     - 0.056
     - 0
     - 0.068
     - none
     - 0 (3 of 3 items)
     - 223,514 endpoints, 269.1 mW
     - :doc:`closure`
   * - signoff-7-shift
     - as route-9
     - power and IR drop in shift mode, sign-off 1.6d
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 73.6 mW, 0.26 % drop
     - :doc:`closure`
   * - route-9, rebuilt
     - frozen
     - ``make signoff`` in a clean clone at commit 4bb9420, the same
       netlist and DEF as route-9 byte for byte
     - 0.078
     - 0
     - 0.084
     - none
     - 0
     - 139,465 / 62.1 %
     - :doc:`closure`
   * - signoff-8
     - as route-9
     - release sign-off of release 1.1 (two-port port check in the bench),
       SIGNOFF PASS, 30 passed with the lock
     - 0.056
     - 0
     - 0.068
     - none
     - 0 (3 of 3 items)
     - 223,514 endpoints, 269.1 mW
     - :doc:`closure`
   * - signoff-8-shift
     - as route-9
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 73.6 mW, 0.26 % drop
     - :doc:`closure`
   * - place-10a
     - frozen, clock gates in synthesis
     - placement on the outline of release 1.1, to size the outline
     - 0.133
     - 0
     - not run
     - not run
     - not run
     - 97,255 / 58.0 % (4.250 mm2 placed)
     - :doc:`clock_gating`
   * - cts-10a
     - as place-10a
     - clock tree, failed: a 400 um wire limit on every clock net put 165
       buffers into the register tree (registers 3.959 to 6.812 ns)
     - -2.811
     - -10,197
     - not reported
     - not run
     - not run
     - 62.0 %
     - :doc:`clock_gating`
   * - route-10
     - as place-10a
     - detailed routing and ECO on the new outline, ECO on its own
       extraction, then on the open one
     - 0.141 (own), 0.021 (open)
     - 0
     - 0.099
     - none
     - 0
     - 97,255 / 62.0 %
     - :doc:`clock_gating`
   * - signoff-9a
     - as route-10, ECO on its own extraction
     - ``--only slack,electrical,clocks,power,ir``, 5 passed
     - 0.016
     - 0
     - 0.112
     - none
     - not run
     - 164.9 mW, 0.63 % drop
     - :doc:`clock_gating`
   * - route-11
     - as route-10
     - ``make signoff`` in a clean clone at commit a17c4f9
     - 0.021
     - 0
     - 0.099
     - none
     - 0
     - 97,255 / 62.0 %
     - :doc:`clock_gating`
   * - signoff-9
     - as route-11
     - release sign-off of release 2.0, passes 29 checks and fails only the record check against the figures of release 1.1
     - +0.018
     - 0
     - +0.112
     - none
     - 0 (3 of 3 items)
     - 235,031 endpoints, 164.9 mW
     - :doc:`clock_gating`
   * - signoff-9-shift
     - as route-11
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 71.0 mW, 0.26 % drop
     - :doc:`clock_gating`
   * - signoff-9r
     - as route-11
     - ``--only bench,size,placement,routing,exceptions,slack,power
       --record`` and ``--only constrained --record`` (for
       ``timed_endpoints``), which renewed ``signoff.csv`` after signoff-9
       failed its record check on the figures of release 1.1
     - 0.018
     - 0
     - 0.112
     - none
     - not run
     - 164.9 mW
     - :doc:`clock_gating`
   * - route-12
     - as route-11
     - ``make signoff`` in a clean clone at commit e990dcc, whose flow
       inputs equal a17c4f9's
     - 0.021
     - 0
     - 0.099
     - none
     - 0
     - 97,255 / 62.0 %
     - :doc:`clock_gating`
   * - signoff-10
     - as route-12
     - release sign-off of release 2.0, SIGNOFF PASS, 30 passed, the record
       check among them; every figure equals signoff-9's
     - +0.018
     - 0
     - +0.112
     - none
     - 0 (3 of 3 items)
     - 235,031 endpoints, 164.9 mW
     - :doc:`clock_gating`
   * - signoff-10-shift
     - as route-12
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 71.0 mW, 0.26 % drop
     - :doc:`clock_gating`
   * - spare-1
     - as route-11, with 166 spare clusters
     - placement on the outline of release 2.0
     - not kept
     - not kept
     - not run
     - none
     - not run
     - 4.310 mm2 placed / 62.8 %
     - :doc:`spare_cells`
   * - spare-2
     - as spare-1
     - ECO and GDS on a die 3,180 um wide; setup missed on ``scan_in[12]``
       into a register-port flop behind its hold buffers
     - -0.054
     - -0.054
     - 0.076
     - none
     - 0
     - 4.291 mm2 placed / 61.6 %
     - :doc:`spare_cells`
   * - route-13
     - as spare-1
     - ECO and GDS on the die of 3,170 um, no chain starting on a
       register-port flop
     - 0.766
     - 0
     - 0.101
     - none
     - 0
     - 97,255 / 62.1 %
     - :doc:`spare_cells`
   * - signoff-11p
     - as route-13
     - ``--only`` every timing, logic and layout check but gatesim, drc and
       lvs: all passed (gatesim stopped unfinished)
     - passed
     - 0
     - passed
     - none
     - not run
     - not recorded
     - :doc:`spare_cells`
   * - route-14
     - as route-13
     - ECO with the constraints of every mode at both corners
     - 0.823
     - 0
     - 0.104
     - none
     - 0
     - 97,255 / 62.1 %
     - :doc:`spare_cells`
   * - drc-1
     - as route-13
     - ``make drc-extra``: the kit's extra DRC rules; stopped after 90
       minutes with the flat deck unfinished
     - not timed
     - not timed
     - not timed
     - none
     - 0 markers in every deck that ended
     - not recorded
     - :doc:`spare_cells`
   * - signoff-11r
     - as route-14
     - ``--only size,placement,routing,power,lvs,slack,sdc,constrained,
       exceptions --record``, which renewed ``signoff.csv``; all passed
     - +0.823
     - 0
     - +0.104
     - none
     - not run
     - 236,691 endpoints, 168.7 mW
     - :doc:`spare_cells`
   * - route-15
     - as route-14
     - ``make signoff`` in a clean clone of main (flow at commit 6a68de5);
       the same netlist and DEF as route-14
     - 0.823
     - 0
     - 0.104
     - none
     - 0
     - 97,255 / 62.1 %
     - :doc:`spare_cells`
   * - signoff-12
     - as route-15
     - release sign-off of release 2.1, SIGNOFF PASS, 30 passed, the record
       check against signoff-11r's figures among them (103 minutes)
     - +0.823
     - 0
     - +0.104
     - none
     - 0 (3 of 3 items)
     - 236,691 endpoints, 168.7 mW
     - :doc:`spare_cells`
   * - signoff-12-shift
     - as route-15
     - power and IR drop in shift mode
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 72.2 mW, 0.29 % drop
     - :doc:`spare_cells`
   * - drc-2
     - as route-15
     - the extra DRC rules beside signoff-12; the kernel stopped a deck for
       memory
     - not timed
     - not timed
     - not timed
     - none
     - failed, no marker
     - not recorded
     - :doc:`spare_cells`
   * - drc-3
     - as route-15
     - the extra DRC rules after signoff-12
     - not timed
     - not timed
     - not timed
     - none
     - 0 markers, drc PASS (6,420 s)
     - not recorded
     - :doc:`spare_cells`
   * - fix-6
     - release 2.1 with eco/release-2.2.patch
     - metal fix on route-15 (rebuilt at commit 81c059a), six rounds, no
       router violation
     - -0.413 (signoff-13r)
     - not recorded
     - not recorded
     - none
     - 0
     - 34 spares taken
     - :doc:`metal_fix`
   * - signoff-13r
     - as fix-6
     - whole sign-off run with ``--record``, stopped after the timing checks;
       frozen, equiv, bench, antenna and electrical passed, slack and
       parasitics failed
     - -0.413
     - -0.860
     - passed
     - none
     - not run
     - 91,959 cells in the final netlist
     - :doc:`metal_fix`
   * - fix-7
     - as fix-6, with the loss XOR of its own
     - metal fix on route-15, two rounds, no router violation
     - see fix-8
     - see fix-8
     - see fix-8
     - none
     - 0
     - 36 spares taken
     - :doc:`metal_fix`
   * - fix-8
     - as fix-7
     - fix-7's routing spliced again with the joins of commits 0a535e3 and
       e98a77e
     - -0.177 (check-9)
     - -0.217
     - +0.104
     - none
     - 0 (rule check of the changed area)
     - 36 spares taken, 95 nets changed, four masks
     - :doc:`metal_fix`
   * - check-9
     - as fix-8
     - sign-off checks frozen, parasitics and slack on fix-8 (check-8, on
       the first splice, added equiv, structure, antenna and electrical,
       which passed)
     - -0.177
     - -0.217
     - +0.104
     - none
     - not run
     - 0 cells added, removed, resized or moved
     - :doc:`metal_fix`
   * - fix-9
     - as fix-8
     - metal fix with the AND bits mapped by slack (commit 16de5e4), two
       rounds, no router violation
     - +0.109 (check-10)
     - 0
     - +0.104
     - none
     - 0 (rule check); antenna failed on one moved net
     - 36 spares taken, 100 nets changed
     - :doc:`metal_fix`
   * - check-10
     - as fix-9
     - ``--record --only`` of 14 checks, stopped at the antenna failure;
       slack, frozen, parasitics and electrical passed
     - +0.109
     - 0
     - +0.104
     - none
     - antenna failed (ratio 280, at most 200)
     - not recorded
     - :doc:`metal_fix`
   * - fix-10
     - as fix-8
     - metal fix with the antenna check in its loop (commit e470b22), three
       rounds, no router violation or antenna break
     - +0.103 (signoff-14r)
     - 0
     - +0.104
     - none
     - 0 (rule check)
     - 36 spares taken, 99 nets changed, four masks
     - :doc:`metal_fix`
   * - signoff-14r
     - as fix-10
     - ``--record --only`` of the 14 checks that give the main figures and
       the fix's frozen, equiv, electrical, structure and antenna; all
       passed
     - +0.103
     - 0
     - +0.104
     - none
     - not run
     - 97,290 cells after synthesis, 168.682 mW
     - recorded
   * - signoff-15
     - as fix-10
     - ``make signoff`` in a clean clone of commit 0dbb447: rebuild, hash
       hold and fix passed; the release-run part ran only a power check (a
       comma in the part's command); exit 2 at the IR maps
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 3,270 s in all
     - not recorded
   * - check-11
     - as fix-10
     - ``--only mutants,coverage,gatesim,rtl`` on the fix in the working
       tree; all four passed (rtl in 1,185 s)
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - mutants 28 of 30 and 18 of 20
     - not recorded
   * - signoff-16
     - as fix-10
     - ``make signoff`` in a clean clone of commit e2328e7, empty build:
       release run SIGNOFF FAIL, 30 checks passed, the register check failed
       after 93 minutes (no register of the RTL's arrays paired); exit 2
     - +0.103
     - 0
     - +0.104
     - none
     - main rules pass, LVS pass
     - 8,525 s in all; shift 72.248 mW
     - record 20 of 20
   * - drc-4
     - as fix-10
     - the kit's extra DRC rules on the fix's GDS, started by hand in
       signoff-16's clone with ``make signoff``'s arguments
     - not timed
     - not timed
     - not timed
     - none
     - killed: the kernel stopped the flat deck (extra0) for memory after 85 minutes; drc FAIL, 2 of 3 items
     - not recorded
     - not recorded
   * - signoff-17
     - as fix-10
     - ``make signoff`` again in signoff-16's clone at commit f4e83ae
       (``patience = 8``): release run SIGNOFF PASS, 31 checks; project
       checks and IR maps passed; stopped in the extra DRC part
     - +0.103
     - 0
     - +0.104
     - none
     - main rules pass, LVS pass; extra rules not completed
     - 6,908 s release part; func 168.68 mW, shift 72.25 mW
     - record 20 of 20
   * - route-16a
     - release 3.0 (commit 005b231)
     - full flow on release 2.1's outline (3,170 um); placement measured
       62.97 %, outside the band of 61.5 to 62.5 %; stopped in the ECO
     - +0.315 (routed)
     - 0
     - +0.082 (routed, fast)
     - none
     - 0
     - 98,453 cells after synthesis (97,283 before the repairs); 62.97 %
     - :doc:`repairs`
   * - place-16b
     - as route-16a
     - outline 3,194 x 2,281.43 um; detailed placement stopped 47 sites
       short in the 40 x 60.5 um fence of the output registers
     - not timed
     - not timed
     - not run
     - 0.0988
     - not run
     - 62.5 % (detailed placement's figure)
     - :doc:`repairs`
   * - route-16
     - release 3.0 (commit 77004cd)
     - full flow on the new outline with the fence sized by its registers
       (117.2 um tall); ECO and GDS
     - +0.681
     - 0
     - +0.107
     - none
     - 0
     - 98,453 cells after synthesis; 61.73 % placed
     - :doc:`repairs`
   * - check-12
     - as route-16
     - ``--only lock,design,bench,coverage`` and ``--only mutants`` on the
       working tree of commit 005b231; all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - lines 98.6 %, branches 98.2 %; mutants 27 of 30 and 16 of 20
     - :doc:`repairs`
   * - check-13
     - release 3.0 (commit b8a91ad)
     - ``--only lock,design,bench,coverage,mutants`` in the working tree;
       all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - lines 98.9 %, branches 98.4 %; mutants 27 of 30, 18 of 20 (95 still
       survives)
     - :doc:`repairs`
   * - check-14
     - release 3.0 (commit b3638b1)
     - ``--only lock,design,bench`` and ``--only mutants`` with the extended
       ``long_stall`` run; all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - mutants 27 of 30, 19 of 20 (survivors 11, 20, 29, 98)
     - :doc:`repairs`
   * - signoff-18
     - release 3.0 (commit 03aaa59)
     - ``make signoff`` in a clean clone, empty build: layout 883 s (the same
       DEF as route-16), release run SIGNOFF FAIL with 29 checks passed and
       the record check failed (``runs/signoff.csv`` holds release 2.2's
       figures); shift power and IR and the views passed; exit 2
     - +0.682
     - 0
     - +0.106
     - none
     - main rules pass, LVS pass
     - 98,443 cells after synthesis; func 172.0 mW, shift 73.2 mW; 12,614 s
       release part
     - not recorded
   * - drc-5
     - as signoff-18
     - the kit's extra DRC rules on signoff-18's GDS (``make drc-extra-run``
       by hand in its clone, from the release run's last hour on)
     - not timed
     - not timed
     - not timed
     - none
     - extra1, extra2, extra4 and extra5 0 markers; extra0 (the flat deck,
       107 minutes of processor time so far), extra3 and the rest still
       running at this commit
     - not recorded
     - not recorded
   * - checks-18
     - as signoff-18
     - ``make checks`` and ``make ir-maps`` on signoff-18's build after its
       release part
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - all passed: scan 3,829 captured bits, BIST faults 11 of 11, macro
       clock lead 1.245 ns
     - not recorded
   * - check-15
     - release 3.0 with the second round of repairs (commit fe6efe1's RTL
       and bench)
     - ``--only lock,design,bench`` and ``--only mutants`` in the working
       tree; ``make formal``; all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - bench 16 of 16 (43 s of runs); mutants 28 of 30, 19 of 20
       (survivors 11, 29, 98, each proved)
     - :doc:`repairs`
   * - route-17
     - release 3.0 (commit fe6efe1)
     - ``make flow-final`` in a clean clone with an empty build, 893 s
     - +0.875
     - 0
     - +0.094
     - none
     - 0
     - 98,509 cells after synthesis; 61.80 % placed; 166 spare clusters
     - :doc:`repairs`
   * - signoff-19r
     - as route-17
     - ``--record --only bench,size,placement,routing,power,slack,sdc,
       constrained,exceptions`` on route-17's build, 8 jobs, 2,472 s; all
       nine passed and renewed ``signoff.csv``
     - +0.849
     - 0
     - +0.093
     - none
     - not run
     - func 173.4 mW; 241,900 timed endpoints; 8.571 m of wire
     - ``signoff.csv``
   * - signoff-19
     - as route-17 (commit 66c16be)
     - ``make signoff`` in a clean clone: layout up to date (route-17 was
       built in the same clone), release run with shift power, IR and views;
       22 checks passed and electrical failed (3 pins over the slew limit on
       one net), then the kernel stopped the release run for memory after
       8,630 s, beside the project's CI and other runs; exit 2
     - +0.849
     - 0
     - +0.093
     - none
     - main rules pass, LVS pass
     - shift 74.19 mW, IR 0.249 % VDD, 0.245 % VSS
     - not recorded
   * - drc-6
     - as route-17
     - the kit's extra DRC rules (``make drc-extra-run`` in signoff-19's
       clone), twice; the kernel stopped them for memory both times
     - not timed
     - not timed
     - not timed
     - none
     - extra1 0 markers; the rest stopped
     - not recorded
     - not recorded
   * - route-18
     - release 3.0 (commit 3662d0f)
     - the ECO again on route-17's database with the long-net step: one
       ``buf_1`` sized to ``buf_4``, 569 s
     - +0.875
     - 0
     - +0.093
     - none
     - 0
     - 98,509 cells after synthesis; 61.80 % placed
     - :doc:`repairs`
   * - signoff-20e
     - as route-18
     - ``--only electrical,slack,routing,antenna,drc,lvs`` on route-18's
       build (main rules and, outside a release run, the kit's extra
       rules), 4 jobs
     - +0.875
     - 0
     - +0.093
     - none
     - LVS pass; main rule tables and extra1 to extra5 0 markers in their
       result files; extra0 unfinished, so no drc verdict
     - electrical 28 of 28, slack 51 of 51, LVS 11 of 11, routing 6 of 6,
       antenna pass
     - not recorded
   * - signoff-20p
     - as route-18
     - ``--only power,ir`` on route-18's build, 2 jobs, 3,045 s
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - func 173.4 mW; IR 0.486 % VDD, 0.605 % VSS
     - not recorded
   * - checks-20
     - as route-18
     - ``make checks`` on route-18's build (after the assertion change of
       commit 34b434c; the first try failed the reset X check on the RTL),
       136 s; ``make equivalence`` (equiv-20) passed in 86 s
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - all passed: scan 3,824 captured bits, BIST faults 11 of 11, macro
       clock lead 1.206 ns
     - not recorded
   * - check-16
     - commit 34b434c's RTL and bench
     - ``--only lock,design,bench`` and ``--only coverage``; ``make formal``;
       all passed
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - bench 16 of 16; lines 99.0 %, branches 98.5 %
     - not recorded
   * - queue-21
     - commit 443be9e's RTL and bench, ``LANES = 2`` and 4
     - scratch builds of the bench with a monitor of each lane FIFO's event
       queue, runs ``flushruns`` and ``long_stall``; the lane FIFO unit
       bench at both lane counts; ``--only lock,design,bench`` (bench-21)
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - queue peak 34 (``LANES = 2``) and 15 (``LANES = 4``), no byte
       refused; unit bench passes; bench 16 of 16, 52 s
     - :doc:`repairs`
   * - route-19
     - release 3.0 (commit 1ed89f3)
     - ``make flow-final`` on the main build, 8 threads: synthesis 14 s,
       placement 32 s, clock tree 123 s, route 44 s, ECO 446 s, final 17 s
     - +0.460
     - 0
     - +0.072
     - none
     - 0
     - 105,414 cells after synthesis; 62.14 % placed; 173 spare clusters;
       scan groups 2.5 % apart
     - :doc:`repairs`
   * - signoff-21r
     - as route-19
     - ``--record --only bench,size,placement,routing,power,slack,sdc,
       constrained,exceptions`` on route-19's build, 8 jobs, about 28
       minutes; all nine passed and renewed ``signoff.csv``
     - +0.460
     - 0
     - +0.072
     - none
     - not run
     - func 175.95 mW; 253,491 timed endpoints; 9.376 m of wire
     - ``signoff.csv``
   * - signoff-21
     - as route-19 (commit 38f80c5)
     - ``make signoff`` in a clean clone with an empty build, alone on the
       machine: layout 542 s (the same DEF as route-19), release run with
       shift power, IR and views 19,028 s, SIGNOFF PASS (30 passed); project
       checks 103 s and IR maps 2 s, both passed; the extra DRC part was
       still running at the last commit
     - +0.460
     - 0
     - +0.072
     - none
     - main rules pass, LVS 11 of 11; extra rules no result
     - func 176.0 mW, IR 0.52 % VDD, 0.55 % VSS; shift 79.3 mW, IR 0.25 %
       VDD, 0.24 % VSS; mutants 28 of 30 and 19 of 20; gate-level 24 of 24;
       scan 3,838 bits, BIST 11 of 11, macro clock lead 1.585 ns
     - compared, 20 of 20 within 2 %
   * - equiv-21
     - as route-19
     - ``make equivalence`` on route-19's final netlist, 37 s;
       ``tests/formal/mutant_98/run`` with each of its four failing variants
       (formal-21), all failed as they must, and the proof itself passes
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - EQUIVALENT
     - not recorded
   * - bench-22
     - release 3.0's RTL with commit 65dd280's bench (``firstdrop`` in the
       ``errors`` test)
     - scratch builds of the bench on the RTL and on the RTL with
       ``rtl/pixel_distributor.sv`` line 148 inverted (``if (!(last))``),
       test ``errors``; ``make bench-ci``, 8 jobs, 707 s
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - RTL: 12 of 12 checks; line 148 inverted: ``firstdrop`` 761 of 881
       words mismatched, from the first header (frame start clear), where
       the ``errors`` case alone passes. bench-ci: lock, design, bench 16 of
       16 (63 s of runs), coverage 99.0 % lines and 98.5 % branches,
       mutants 28 of 30 and 19 of 20 (survivors 11, 29, 98)
     - not recorded
   * - gatesim-23
     - as route-19 (commit 7f26bfc's bench)
     - clean clone: ``make flow-final`` (17 minutes), then ``signoff run --only gatesim``, 12 jobs, 7,120 s,
       alone on the machine
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - gatesim 24 of 24 passed; the ``errors`` test (with ``firstdrop``)
       passed on the synthesis and final netlists, four seeds each
     - not recorded
