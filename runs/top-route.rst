=======================
Top to routing, r1-r9
=======================

The top runs top-r1 to top-r3 start from synthesis on the RTL of ``3684808`` (top-r1 on that of
``801bcf7``), with the routed tile's views of tile-r3, and use the clock trunk of
``runs/top-clock.rst``. top-r1 and top-r2 ran on 8 threads, top-r3 on 12.

top-r1
======

top-r1 placed the top with one leaf bank gate per tile and stopped in the repair after the tree, at
setup -573.7 ps on the enable of a gate clone (``clone_1_u_leaf_bank.g_bank[0].g_tile[15]``). The
tree builder had cloned ten gates and left the clones outside the tree. The fixes are in
``runs/top-clock.rst``.

top-r2 and top-r3
=================

Placement with the broadcast register fixed at the centre of the tile pins cut the worst path of
global placement from -327.1 ps to -27.5 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 6_place (global placement)
     - -27.5 ps
     - -0.53 ns
     -
   * - 7_place (repair and detailed placement)
     - -29.0 ps
     - -0.079 ns
     -
   * - 8_cts, tree built and balanced
     - -170.8 ps
     - -7.26 ns
     - -144.0 ps
   * - 8_cts after setup repair
     - +10.5 ps
     - 0
     -
   * - 8_cts after hold repair (12,656 buffers)
     - -24.6 ps
     - -0.36 ns
     - +3.3 ps
   * - 9_groute before repair
     - -144.7 ps
     - -14.9 ns
     - -80.3 ps
   * - 9_groute after repair
     - -56.4 ps
     - -0.74 ns
     - -31.4 ps

The worst paths after the tree were the core reset's fanout into the clock gates' enables (about
-100 ps, the gates' clock pins arriving 150 ps ahead of the registers) and the broadcast to the east
tiles, and setup repair at the tree cleared them. Global routing found no overflow.

In top-r2 the hold repair at global route, on global-route parasitics, had found 2,235 endpoints and
ran for 40 minutes without printing a second line, because every inserted buffer is rerouted
incrementally. top-r2 was stopped there. top-r3 repairs hold at that stage on placement parasitics,
which found 137 endpoints, so the global-route estimate above still misses hold by 31.4 ps.

Detailed routing
================

The first pass of detailed routing took 60 minutes on 12 threads and left 28,535 violations, most
on M2 to M4 (M2: 6,861 end-of-line keep-outs and 3,318 shorts; M3 and M4 about 1,400 spacing
errors each). The wiring sat low: 587 mm on M2, 383 mm on M3, 451 mm on M4, but only 99 mm on M5,
162 mm on M6 and 1.2 mm on M7. The picture at global route (``samosa_det_groute.png``) shows the
spine's cells in three dense clusters (the R register sets in the west, the reduction in the middle
and the output buffer in the east) with nearly empty spine between them. The congestion map of the
first pass was not read before the run was stopped, so that the clusters cause the M2 violations is
a reading of the picture, not a measurement. The first optimization pass reached 20% in 15 minutes,
and the run was stopped there.

Placement density
=================

A scratch global placement of top-r3's scan database with a target density of 0.2 in place of 0.35
spread the spine's cells over its whole length (``samosa_det_place_density.png``) at the same worst
slack. The flow now places the top at 0.2, so the next run starts from that placement.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Density 0.35 (top-r3)
     - Density 0.2 (scratch)
   * - Setup WNS at SS
     - -27.5 ps
     - -27.5 ps
   * - Setup TNS
     - -0.53 ns
     - -0.30 ns

top-r4
======

top-r4 runs the flow of ``bc5e55e`` and later (placement density 0.2, the post-route ECO stage) on the
RTL of ``3684808`` with the views of tile-r3, on 8 threads up to global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 6_place (global placement)
     - -27.5 ps
     - -0.30 ns
     -
   * - 7_place (repair and detailed placement)
     - -16.0 ps
     - -0.21 ns
     -
   * - 8_cts, tree built and balanced (72 delay buffers)
     - -88.1 ps
     - -14.6 ns
     - -172.5 ps
   * - 8_cts after setup and hold repair (11,170 hold buffers)
     - -23.4 ps
     - -0.55 ns
     - +2.4 ps
   * - 9_groute before repair
     - -107.3 ps
     - -17.5 ns
     - -23.9 ps
   * - 9_groute after repair (86 slew buffers, 423 hold buffers)
     - -58.1 ps
     - -2.14 ns
     - -34.7 ps

The balance of the tree (``8_cts.log``) ends with the gated registers at 623.1 ps, the free ones at
623.0 ps and the tiles' registers at 623.5 ps at SS, on placement parasitics: the spread placement
lengthens the gated branches by about 45 ps against top-r3.

The picture at global route (``samosa_det_groute_r4.png``, drawn from ``9_groute.odb`` by
``scripts/layout_boxes.tcl`` and ``scripts/layout_image.py``, as make's picture rules do) shows the
spine's cells spread over its whole length, with no cluster like top-r3's.

The first detailed route of top-r4 was killed by the kernel at 70% of its first pass (47 minutes,
17,932 violations so far, 22.9 GB), when test runs of the ECO stage beside it took the rest of the
memory. It was started again on 11 threads with nothing large beside it. Its first pass took
65 minutes and left 29,136 violations, about as many as top-r3's 28,535, so the spread placement
did not cut them; the wiring again sits low: 525 mm on M2, 373 mm on M3, 508 mm on M4, 92 mm on
M5, 275 mm on M6 and 0.7 mm on M7 (1,773 mm in all). The second pass came down to 12,933 at 70%,
and the run was stopped there, after 2 hours 30 minutes of detailed routing: at the tile's pace (its
route took about four times its first pass) it would have needed about two more hours, and then
fill, GDS and a whole sign-off run, which did not fit in the time left.

The third start, on 14 threads with the flow of ``d170856`` (a DRC report after every pass; the
routing itself as before), ran to the end: 3 hours 47 minutes of detailed routing.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 29,136
     - 60.8 min
   * - 1
     - 3,358 (M2 end-of-line keep-out 1,059, M3 spacing 397, M2 recheck 347)
     - 86.1 min
   * - 2
     - 1,627
     - 34.2 min
   * - 3, 4, 5
     - 49, 15, 15
     -
   * - 6 to 60
     - 6
     -

The 6 left (``10_route_drc.rpt``) are all M4 metal spacing, one at each stacked SRAM: the wire on
``read_data[0]`` of one SRAM against the obstruction of the SRAM below it, at x 27.07 um and
36.72 um, y 56.83, 98.83 and 140.83 um. Passes 6 to 60 did not move them, so they point to the floorplan (the gap between stacked SRAMs
at their pin edge), not to more passes; that was not tried.

The rest of the flow then took 16 minutes: the ECO stage (report only) on the extracted top read
func setup -78.0 ps (TNS -4.12 ns), hold -22.1 ps (TNS -0.84 ns), 220 slew misses, and shift hold
-10.5 ps; then fill, extraction and the GDS (``make top-gds``). The routed picture is
``samosa_det_routed_r4.png`` (``make build/samosa_det/routed.png``).

Post-route ECO
==============

The ECO stage (``flow/eco.tcl``, stage ``11_eco``) was developed on copies of tile-r3's routed
database in scratch folders, with the tile's clock uncertainty raised so that the tile misses
(the tile itself passes and keeps its database; see below). The figures are those scratch runs'.

- On tile-r3 as it is, the stage read setup +39.9 ps and hold +7.9 ps on its extracted parasitics,
  against sign-off's +40.0 ps and +7.9 ps, and passed the database on byte for byte.
- With the extraction (``extract_parasitics``) in the ECO's own session, the detailed router read
  the routing as hundreds of thousands of violations: 225,680 at 30% of the first pass on tile-r3
  unchanged (extraction, global route, detailed route), against 39 without the extraction, and
  565,618 and 570,104 at the end of the first pass after repairs with 1,274 and 909 new cells, each
  ending in a crash. The stage now extracts in a session of its own (``flow/extract.tcl``).
- With that, a repair at hold uncertainty 18 ps and setup 75 ps with the stage's margins (121 new
  cells, 128 nets changed) routed with 119 violations after the first pass, against 4,994 in
  tile-r3's own first pass. The router then stopped with DRT-1231 on a pin without an access point
  (``gen_context[3].store.residual[200]_reg/D``); the stage now takes that net's wires off and
  routes again, up to ten times, and did so here.
- That round met timing on its re-extraction (setup -5.1 ps to +6.0 ps, hold -2.1 ps to +2.8 ps),
  but the router kept 103 violations through 64 passes, mostly spacing between clock nets and the
  supply rails at clock pins (``11_eco_route_drc.rpt``). Holding every cell on a clock net
  do-not-touch then stopped the hold repair (RSZ-3009: insert_buffer failed on a register's output).
  The stage now holds the clock nets and the cells that drive them, lets registers change threshold
  voltage but not size, and keeps the clock nets' wires. Its rerun of this test (119 new cells)
  routed the first pass at 473 violations and ended after 64 passes at 111: 76 metal spacing,
  21 shorts, 9 end-of-line keep-outs, mostly between clock nets (``clknet_0_clk_regs``,
  ``delaynet_3_clk``, ``clknet_0_gen_context[1].store.metric_clk``) and the supply rails, so the
  routed clock wires, not the repair, carry them. Timing after the round: hold +1.5 ps, setup
  -11.5 ps at one endpoint (``in_vector[212]_reg/D``, -5.1 ps before). Rerouting the unchanged
  tile (test above) had shown 39 violations at 30% of its first pass, which may be the same kind;
  that was not read out. The ECO round does not yet leave a clean route, so no level of record
  runs it.

Two causes of those violations were then found on the same test (tile-r3's routed database with
the clock uncertainty raised to 75 ps for setup and 18 ps for hold, 3 threads):

- Routing the unchanged tile again in a new session, with no repair, gave 74 metal spacing violations
  after the first pass, all on M1 and M2 between the supply rails and the clock nets that carry the
  tree's non-default rule (``clknet_0_clk_regs``, ``delaynet_3_clk`` and others). With the 26
  non-default rules taken off first, the same route ended its first pass with 0. The clock wires are
  not routed again in an ECO, so the stage now takes the rules off before it routes (``90a26b8``).
  The repair round then ended at 34 violations (shorts on M2 and a few end-of-line and cut spacing
  errors on the nets of the new buffers) in place of 111.
- Taking the wires off the 45 signal nets named in those 34 violations and routing again in the same
  session gave 206, 37 and then 34 again, three times over. The same step in a new session, from the
  written database, gave 172, 3 and 0. The stage now runs that step in a session of its own
  (``flow/eco_clean.tcl``), and the test round ends with no router violation, setup -12.1 ps at one
  endpoint (-5.1 ps before) and hold +1.2 ps (-2.1 ps before), in about 30 minutes on 3 threads.

Because the cleanup writes the database from another session, the stage allowed one round only. Since
``5bb8dc8`` every round starts from the database that the one before it wrote, and more rounds are
allowed (``runs/ecos.rst``).

The top does not run a repair round yet (``eco_rounds 0``): a round goes through the router's whole
first pass again, which at the top takes most of an hour, so the stage only reports the top's misses
on its extracted parasitics (``11_eco.txt`` and ``11_eco_paths_func.rpt``, ``11_eco_paths_shift.rpt``).

Layer adjustment at global route
================================

Two global routes of top-r4's clock-tree database (``8_cts.odb``, before the repair at global
route), in scratch sessions of one thread, compare the flow's adjustment of 0.25 on every layer with
0.5 on M2 and 0.4 on M3. Both end without overflow.

.. list-table::
   :header-rows: 1

   * - Layer (direction)
     - Demand, 0.25 everywhere
     - Usage
     - Demand, M2 0.5, M3 0.4
     - Usage
   * - M2 (horizontal)
     - 933,105
     - 45.2%
     - 675,228
     - 49.4%
   * - M3 (vertical)
     - 614,866
     - 23.6%
     - 593,502
     - 29.8%
   * - M4 (horizontal)
     - 892,440
     - 44.5%
     - 1,024,577
     - 51.1%
   * - M5 (vertical)
     - 164,553
     - 8.4%
     - 281,542
     - 14.3%
   * - M6 (horizontal)
     - 483,072
     - 37.1%
     - 605,033
     - 46.5%
   * - M7 (vertical)
     - 654
     - 0.05%
     - 3,548
     - 0.27%
   * - Total
     - 3,088,690
     - 27.5%
     - 3,183,430
     - 32.0%

The tighter M2 takes 28% of the demand off M2 for 3% more in all, but the global route took 22.5
minutes against 5.7 (more passes to clear overflow on the way). M7 stays nearly empty either way: the
spine is long and low, so its wiring is horizontal, and M7 runs vertically. Whether the change cuts
the detailed router's M2 violations was then judged on a first pass: a scratch detailed route of
top-r4's ``9_groute.odb``, guides made again at M2 0.5 and M3 0.4, on 11 threads, stopped after the
first pass.

.. list-table::
   :header-rows: 1

   * - First pass of detailed routing
     - 0.25 everywhere (top-r4)
     - M2 0.5, M3 0.4 (scratch)
   * - Violations in all
     - 29,136
     - 25,208
   * - M2: end-of-line keep-out, short, end-of-line, recheck
     - 7,587, 3,272, 1,646, 2,088
     - 4,986, 1,560, 891, 2,254
   * - M4: short, metal spacing
     - 1,438, 1,456
     - 1,819, 1,745
   * - Wire on M2, M4, M5, M6 (mm)
     - 525, 508, 92, 275
     - 387, 574, 161, 344
   * - Wire in all (mm)
     - 1,773
     - 1,819
   * - Time of the pass
     - 65 min
     - 68.5 min

The tighter M2 cuts the M2 violations by 30% and all of them by 13%, for 2.6% more wire and more
violations on M4; the pass takes as long. It is a step, not a cure: the count after the first pass
is still five times the tile's.

top-r5
======

top-r5 is the first top built on a faster machine (the tile reached GDS in 17 minutes on 8 threads,
against about 40 before), with the flow of ``206f6e1``: top-r4's flow with a 2.16 um gap between
stacked SRAMs, so that the wire to each ``read_data[0]`` pin clears the SRAM below. The tile was
rebuilt first from the same flow and gave tile-r3's sign-off figures exactly (setup +40.0 ps, hold
+7.9 ps, 4,994 violations after its router's first pass, as before), so placement and routing
repeat from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 6_place (global placement)
     - -115.3 ps
     - -2.32 ns
     -
   * - 7_place (repair and detailed placement)
     - -35.8 ps
     - -2.32 ns
     -
   * - 8_cts, tree built and balanced
     - -130.4 ps
     - -28.7 ns
     - -169.3 ps
   * - 8_cts after setup and hold repair (12,396 hold buffers)
     - -21.8 ps
     - -0.54 ns
     - -5.0 ps
   * - 9_groute before repair
     - -127.5 ps
     - -18.1 ns
     - -34.2 ps
   * - 9_groute after repair (164 slew buffers, 180 hold buffers)
     - -45.1 ps
     - -3.02 ns
     - -38.2 ps

The gap moves the SRAM stack, and global placement came out different: its worst path was the idle
flag of the register block (``u_llr_output.llr_valid_reg`` to ``u_reg_block.idle_seen_reg``,
-115.3 ps), which repair cleared, and after repair the reduction's own paths were worst
(``u_reduction.choice_select[0][0]_reg`` to ``difference_magnitude[2][17]``, -35.8 ps, against
-16.0 ps in top-r4). At global route the slack was 13 ps better than top-r4's.

The stages took 9 minutes to detailed placement, 7 for the tree and 20 for global routing, on
8 threads beside other runs. The detailed router's first pass took 42 minutes and left 28,303
violations (top-r4: 29,136). top-r5 was stopped in the second pass, so that top-r6 could start
with the power grid, the constraints and the repair below; its routing at the SRAM stack was not
judged.

Slew after global route
-----------------------

top-r5's global route ended with 192 pins over the slew limit on the routed estimate, most of them
on scan inputs and on gates behind hold buffers, for example::

  u_issue_ctrl.g_set[3].g_word[0].stored[138]_reg/SI  320.00  409.69  -89.69 (VIOLATED)

The stage repairs slew before setup and hold, and at the top the hold buffers are sized on placement
parasitics. A second ``repair_design`` on the routed estimate, after the hold repair, was tried on a
copy of ``9_groute.odb``: it found 96 nets, inserted 74 buffers and left 53 pins over the limit, with
setup (-40.6 ps) and hold (-38.5 ps) unchanged. The stage now ends with it (``84fa5a3``).

Both modes in one flow session
------------------------------

The tree and global-route stages repair hold in both modes in one session, reading the functional
constraints, then the shift constraints, then the functional ones again. ``read_sdc`` adds to what the
session holds, and an input delay with a reference pin can be neither replaced nor unset (the
``at_mean_arrival`` helper stops with an error where that is tried). Since the functional
constraints bound the scan ports by ``set_max_delay`` with no hold check in place of port delays
(``586a48f``), the two modes now leak into each other. Read on top-r5's ``9_groute.odb`` at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - func alone
     - shift alone
     - shift after func
     - func after shift
   * - to ``scan_out[4]``, setup slack
     - +297.4 ps
     - +2,357.8 ps
     - -6,702.6 ps
     - -6,702.6 ps
   * - from ``scan_in[5]``, hold slack
     - no check
     - +425.1 ps
     - no check
     - no check

So the shift mode's hold repair in those stages does not see the scan inputs' hold paths, and the
stages' own reports after the second functional read show the shift mode's 7 ns output delay against
the functional bound (top-r6's ``8_cts``: setup -6,716.6 ps at ``scan_out[4]``). Sign-off reads every
mode in a session of its own and is not affected. The repair needs each mode in a session of its own
in the flow as well, which the flow now does (``runs/ecos.rst``).

top-r6: make signoff from a clean checkout
==========================================

top-r6 is one ``make signoff NUM_THREADS=10`` in a fresh clone of ``cde6c67``: the flow of top-r5
with the power grid and feed points of ``runs/top-ir.rst``, the functional bounds on the scan ports
and the sign-off configuration of the logic checks, and the slew repair after hold. It rebuilt the
tile (17 minutes, the same sign-off figures as tile-r3, ``SIGNOFF PASS ssfe_tile``) and the top,
then ran sign-off on both, the project's own checks and the hand-off, in 3 hours and 31 minutes
in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to detailed placement
     - 10 min
     - setup -35.8 ps (TNS -2.32 ns)
   * - Clock tree
     - 8 min
     - 12,392 hold buffers; setup -21.8 ps after repair, hold -5.0 ps
   * - Global route
     - 15 min
     - hold -35.1 ps; 160 and 75 slew buffers, 251 hold buffers
   * - Detailed route
     - 1 h 40 min
     - 27,877, 3,403, 1,501, 19, 4, 4 and 0 violations after passes 0 to 6
   * - ECO report, fill, extraction, GDS
     - 8 min
     - flow extraction: setup -67.9 ps, hold -43.4 ps, 222 slew misses
   * - Sign-off of the top
     - 35 min
     - 23 passed, see below

The gap between stacked SRAMs removed top-r4's six M4 spacing violations, and the router ended
clean after its seventh pass. Its last four violations, cleared in pass 6, were a short of a signal
wire to tile 10's obstruction on M6 and a clock wire's spacing to VSS on M3. (The flow's own
reports of ``8_cts`` and ``9_groute`` show setup near -6.7 ns at the scan outputs. That is the
leak between modes described above, not a path of either mode.)

Sign-off of the top (``SIGNOFF FAIL samosa_det: 23 passed; failed: routing, ir, record; open:
slack, clocks, electrical``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-r4
     - top-r6
   * - routing
     - 6 router violations
     - 0 (fails only on its pending row, since removed)
   * - ir
     - 8.73% VDD, 9.26% VSS
     - 1.29% VDD, 1.27% VSS, against 2% (fails only on its pending row, since removed)
   * - equiv, rtl, structure, crossings, sdc
     - fail
     - pass
   * - setup at SS
     - -78.0 ps, 147 endpoints
     - -67.9 ps, 338 endpoints (TNS -6.08 ns)
   * - hold at FF
     - -22.1 ps, 157 endpoints
     - -43.4 ps, 398 endpoints, scan SI paths
   * - port skew at SS
     - 104.8 ps, 290 of 597 registers
     - 96.3 ps, 554 of 570 registers, against 55.6 ps
   * - clock slew at TT
     - 107.9 ps, 261 pins
     - 132.6 ps, 352 pins, against 60 ps
   * - slew at SS
     - 220 pins
     - 222 pins (worst 0.442 ns against 0.32 ns)
   * - record
     - pass
     - fails on the exceptions (19 against 16) and their endpoints (2,700 against 2,556), which the
       scan ports' bounds added

The slew repair after hold cut the misses on the global-route estimate, but not after extraction
(222 pins against 220), so the misses lie where the estimate and extraction differ. The tree of
top-r6 is still top-r4's: the new balance of ``runs/top-clock.rst`` (c12) came in after this run.

top-r7: the tree of c12 and the first ECO round
===============================================

top-r7 is the flow of ``f0c9b11`` (the tree of c12, ``runs/top-clock.rst``) up to the detailed route,
then the ECO stage with a session per mode (``runs/ecos.rst``) and one repair round, in a clone with
top-r6's build, on 10 threads. The tile's tree stage ran again and wrote the same database, so the
tile and its views are top-r6's. The ECO stage that made the figures below is the one of
``80272e4``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Clock tree
     - 9 min
     - 9,890 hold buffers (top-r6: 12,392); hold +5.6 ps after repair
   * - Global route
     - 10 min
     - hold -30.4 ps (TNS -0.30 ns); 156 and 82 slew buffers, 170 hold buffers
   * - Detailed route
     - 1 h 45 min
     - 28,974, 3,471, 1,473, 23, 8, 8 and then 1 violation until 0 after pass 13
   * - ECO round
     - 44 min
     - 1,428 new cells, 1,760 nets changed; router 12,492, 464, 259, 0
   * - Fill, extraction, GDS
     - 10 min
     -

The ECO stage first failed twice, and each fault was fixed before the round that counts:

- The routing session routed globally before legalization, and 13 hold buffers of the repair over
  the tiles' obstructions left global routing congested (GRT-0116). It now legalizes first
  (``0aa486d``).
- With the stock setup repair, the round read -2.0 ps at the repair and -93.0 ps after routing
  (TNS -5.08 ns), worse than before it. A clone placed by the repair put
  ``u_reduction.choice_select[1][3]_reg/QN`` on a 12.6 fF net with a 166 ps edge. The setup repair
  of a round now only sizes, swaps threshold voltage and swaps pins (``80272e4``).

The round, on the flow's extraction (``11_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Before (r0)
     - After (r1)
   * - func, setup
     - -44.2 ps (TNS -0.42 ns)
     - -8.6 ps (TNS -0.07 ns), ``u_vec_input.vector[124]_reg/D``
   * - func, hold
     - -44.4 ps (TNS -14.1 ns)
     - -4.9 ps (TNS -0.11 ns), ``u_vec_input.vector[96]_reg/D``
   * - shift, hold
     - -22.7 ps (TNS -0.50 ns)
     - +3.7 ps
   * - slew
     - 200 pins
     - 10 pins

The functional session fixed 153 slew misses (122 cells resized, 34 buffers), resized 39 cells for
setup (to +5.1 ps on its estimate) and added 1,391 hold buffers. The shift session added 3.

Sign-off of the top on top-r7 (``signoff run signoff/samosa_det.toml -j 8 --record`` in the clone):

.. list-table::
   :header-rows: 1

   * - Check
     - top-r6
     - top-r7
   * - setup at SS
     - -67.9 ps, 338 endpoints (TNS -6.08 ns)
     - -37.3 ps, 113 endpoints (TNS -1.11 ns), ``vec_data`` inputs to ``u_vec_input.vector``
   * - hold
     - -43.4 ps at FF, 398 endpoints
     - passes at FF and TT; -0.3 ps at SS on one scan input in ``u_reg_block``
   * - port skew at SS
     - 96.3 ps, 554 of 570 registers
     - passes (limit 55.6 ps)
   * - clock slew at TT
     - 132.6 ps, 352 pins
     - 82.0 ps, 32 pins (``u_llr_output.g_row[23]``)
   * - slew at SS
     - 222 pins, worst 0.442 ns
     - 10 pins, worst 0.366 ns (``place23855/Y``)
   * - routing, IR, DRC, LVS and the logic checks
     - pass
     - pass (IR 1.47% VDD, 1.27% VSS)

The run ended ``SIGNOFF FAIL samosa_det: 24 passed; failed: levels; open: slack, clocks, electrical``.
The levels check failed because the clone had run no sign-off of the tile itself, which ``make
signoff`` does first. After a sign-off run of the tile in the clone (``SIGNOFF PASS ssfe_tile``), the
levels check alone passed (``--only levels``). Power read 45.3 mW against top-r6's 118.7 mW. The whole difference
lies in the macros' figure (32.4 against 106.3 mW), with the cells' internal, switching and leakage
power within 2%; its cause was not read out.

The setup miss that is left is the vector inputs. Their path from ``vec_data[124]`` holds nine hold
buffers (about 300 ps at SS) ahead of the register, inside a budget of 389 ps. Sign-off counts the
port delay from ``u_reduction.choice_one[41]_reg/CLK`` (647 ps), while the flow's own timing of the
same path read -8.6 ps, so the flow's reference for the port delays differs from sign-off's by about
29 ps. The ECO's sessions read the SDC before the SPEF, so ``at_mean_arrival`` picks its reference
on unannotated wires, which is the likely cause; it is not yet confirmed.

top-r8: the whole flow of the head, from a clean clone
=====================================================

top-r8 is ``make -j2 signoff NUM_THREADS=10 SIGNOFF_FLAGS=--release`` in a fresh clone. The clone was
taken at ``d9aac8c`` and brought forward between stages, each time before the stages that the new
commits touched had started, so that every stage ran on the inputs of ``b22ef08`` (stages rerun on a
change of their inputs' content). Its tile is tile-r4. Stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures of the flow
   * - Tile, to GDS and views
     - 27 min, its global route run twice (EST-0104, below)
     - setup +40.1 ps, hold +7.9 ps; the ECO stage found no miss (as tile-r3)
   * - Top synthesis to detailed placement
     - 9 min
     - -35.8 ps (TNS -2.32 ns) after repair
   * - Clock tree
     - 9 min
     - 175, 5 and 0 leaves split; balance as top-r7 (tiles -11.9 to +11.9 ps); setup +6.5 ps, hold +5.6 ps
   * - Global route
     - 29 min
     - leaves split again 167, 6 and 5 times; setup -35.3 ps (TNS -0.76 ns), hold -30.5 ps (TNS -1.90 ns)
   * - Detailed route
     - 1 h 46 min (5 min of it held while another run used the memory)
     - 29,641, 3,420, 1,511, 41, 12, 12, then 1 until 0 after pass 14
   * - ECO round
     - 2 h 36 min, stopped
     - the clean-up session stopped on DRT-1231 (below), and with it the stage and ``make signoff``

Three faults showed on the way, and the first two were fixed before the stages they stopped ran
again:

- The tile's global-route legalization stopped with EST-0104 after the placement estimate that the
  SDC had been read on (``runs/port-reference.rst``); fixed in ``7c251b7``.
- The ECO's slew repair, now with a 15% margin, stopped with ``RSZ-3006 Failed to insert buffer
  before loads`` where the net ahead of a held clock gate's enable
  (``u_leaf_bank.g_bank[0].g_tile[14].u_bits_gate.gate/ENA``) needed a buffer. The gates are freed
  during the slew repair since ``b22ef08``, with their clock nets still held.
- The round's detailed route stopped three times with ``DRT-1231`` (a scan pin without an access
  point, on ``u_issue_ctrl.bc_vector[174]_reg/SE``, ``u_reduction.choice_zero[4]_reg/SE`` and
  ``u_reg_block.counter[5][26]_reg/SI``), each at the start of its third pass, and every retry
  routed the round from its first pass again (about 25 minutes each). The fourth route ended its
  64 passes at 4,757 violations (shorts on M2, M4 and M6 and cut spacing on V3 and V5), which no
  pass after the second reduced. The clean-up session took the wires off 1,524 nets and routed
  them again (21,847 and 807 violations after its first two passes), then stopped at the start of
  its third pass with ``DRT-1231`` on ``u_leaf_bank.g_bank[1].g_tile[8].tile_bits[46]_reg/SI``.
  That session has no retry, so the ECO stage failed, and ``make signoff`` stopped before the
  finish, the sign-off runs, the own checks and the hand-off. Every failing pin is the SE or SI
  pin of a scan flop that the round did not touch, and each stop came at the start of a third pass.
  The cause was not found.

The round, on the flow's extraction, before it:

.. list-table::
   :header-rows: 1

   * - ``11_eco.txt``, r0
     - top-r7 (SDC read first)
     - top-r8 (SPEF read first)
   * - func setup
     - -44.2 ps (TNS -0.42 ns)
     - -44.9 ps (TNS -0.42 ns)
   * - func hold
     - -44.4 ps (TNS -14.1 ns)
     - -23.7 ps (TNS -3.28 ns)
   * - shift hold
     - -22.7 ps
     - -13.8 ps (TNS -0.13 ns)
   * - slew
     - 200 pins
     - 192 pins

Its functional repair session balanced the tile taps from -27.7 to +29.0 ps of the registers'
mean (191.2 ps of tile insertion from the view) to -3.8 to +11.2 ps on the unextracted new wires,
with a BUFx4 added ahead of the taps of columns 4, 5 and 7 and one taken away from columns 0 and 1.
It then repaired 622 slew misses (417 cells resized, 241 buffers), resized 94 cells for setup to
+5.0 ps on its view and added 621 hold buffers; the round brought 865 new cells.

The database that the round's routing wrote (``11_eco_r1.odb``, with its 4,757 violations) was
extracted and timed by the stage's own scripts in a scratch folder on 8 threads:

.. list-table::
   :header-rows: 1

   * - ``eco r1``
     - top-r7, read SDC first
     - top-r8, read SPEF first, before the clean-up
   * - func setup
     - -8.6 ps (sign-off: -37.3 ps on the vector inputs)
     - -22.8 ps (TNS -0.39 ns, 23 endpoints), ``u_llr_output.g_row[47].stored[28]_reg/D``
   * - func hold
     - -4.9 ps (TNS -0.11 ns)
     - -10.2 ps (TNS -11.7 ps)
   * - shift hold
     - +3.7 ps
     - -10.2 ps (one endpoint)
   * - slew
     - 10 pins
     - 2 pins

The vector inputs are no longer among the 20 worst setup endpoints. Most of what is left is bit 28
of the output buffer's rows. These figures rest on wires with shorts in them and were not judged by
sign-off, and the tile alignment after the balance was not measured.

The clean-up session now retries on DRT-1231 as the routing session does (``0788c19``,
``be32334``). It was run on the round's routed database in a scratch folder on 14 threads. The
first try of the fix looked the pin up only by its unescaped name and stopped on it. With the
escaped name first, the session took the wires off ``net34343`` at the same stop (after 21,847 and
807 violations) and routed again. That second try passed the stop and went 26,113, 1,808, 524 and
then 490 to 492 violations for its remaining passes, which again no pass reduced. The third try took
the wires off the 265 nets left in violation and was still routing when this record was written, so
the clean-up has not converged on this database. The passes that stop improving, in the round's
routing and in both clean-up tries, are the fault to find next.

top-r9: the ECO round routing every net again
=============================================

top-r9 takes top-r8's databases up to the detailed route (``10_droute.odb``, 0 violations) in a fresh
clone of ``b8764ba`` and runs the ECO stage of ``53e3c6d`` on 14 threads: the round as in top-r8, with
15 ps of setup margin in place of 5, and every signal net's wires taken off before the round's
detailed route (``eco_reroute all``), the clock nets with their non-default rules. The tile is
tile-r4's. The first try of the stage was stopped 15 minutes into its route by the kernel's
out-of-memory killer, when a text command beside it took 22 GB; the stage was run again from its
start.

The round's sessions repeated top-r8's: the tile taps balanced from -27.7..+29.0 ps to
-3.8..+11.2 ps (predicted), 622 slew misses repaired (417 cells resized, 241 buffers), 142 cells
resized and 11 pins swapped for setup to +15.0 ps on the session's view (r0 parasitics), 621 hold
buffers, and 135 slew buffers in the shift session: 865 new cells and 1,899 changed nets. Its
detailed route went 30,412, 3,630, 1,766, 67, 8, 8 and 0 violations after passes 0 to 6, in
1 h 21 min, with no DRT-1231 stop; the clean-up session found nothing to do. So routing every
net again ends clean where routing only the changed ones did not.

Timing did not hold, though. The stage's own extraction after the round (``11_eco.txt``):

.. list-table::
   :header-rows: 1

   * - ``eco``
     - r0 (top-r8's route)
     - r1 (every net routed again)
   * - func setup
     - -44.9 ps (TNS -0.42 ns)
     - -132.8 ps (TNS -10.84 ns), ``u_reduction.difference_magnitude[2][17]_reg/D``
   * - func hold
     - -23.7 ps (TNS -3.28 ns)
     - -11.2 ps (TNS -0.13 ns)
   * - shift hold
     - -13.8 ps
     - -11.2 ps (TNS -13.9 ps)
   * - slew
     - 192 pins
     - 162 pins

The worst path, ``u_reduction.choice_select[0][1]_reg`` to ``difference_magnitude[2][17]``, was
timed on both databases with the stage's own scripts: +56.9 ps on top-r8's route and -132.8 ps on
top-r9's, with every cell and location the same. The net ``_13520_`` from ``_50022_`` (OAI22x1) to
``place23636`` grew from 73.4 um (M2 32.3, M3 15.3, M4 25.8 um) to 118.8 um (M2 57.0, M3 59.9,
M4 1.8 um), 14.7 fF to 23.6 fF, and the OAI22x1 took 251 ps in place of 134 ps; the fanout net of
``place27430`` grew from 94.9 to 142.2 um. Over all nets the extracted capacitance rose by 2%
(321.4 to 327.9 pF on the nets of both), so the route is about as long in all, but a few long
nets on critical paths were detoured onto M2 and M3. A global route of ``10_droute.odb`` with all
wires off, once without and once with the functional SDC read (as ``flow/droute.tcl`` does), gave
the same guides for those nets (``_13520_`` 61.0 um, 58.1 of it on M4), so the detour is the
detailed router's, not the guides'. Why the second detailed route of the same placement left the
guides on these nets and the first did not was not found.

Sign-off of top-r9, in the release run (``runs/release-1.0.rst``): setup -132.8 ps at SS (236
endpoints, TNS -10.85 ns); hold -11.2 ps at FF (44 endpoints, SRAM address inputs) and -2.8 ps at
TT (one scan input); slew 162 pins at SS (worst ``place25407/A``, 0.547 ns against 0.32 ns, a
buffer of the tile broadcast nets); clock slew at TT 63.3 ps on one pin (top-r7: 82.0 ps on 32);
port skew, IR drop, routing, DRC, LVS and the logic checks pass. The project's clock tree check
passes for the first time: the tiles sit at -21.5 to +14.1 ps from the top's mean at SS and -9.4 to
+11.9 ps at FF (top-r7: -34.7 to +28.5 ps at SS), so the round's tap balance held through the
new route. Flat timing fails with the setup miss (-231.0 ps at SS, 333 endpoints) and hold at FF
(-11.2 ps, 45 endpoints).

What is open
============

The best signed-off timing of the top is still top-r7's (setup -37.3 ps at SS, 10 slew misses). The
round of top-r7 routed only the changed nets and ended clean; the same kind of round on top-r8's
route stopped on DRT-1231 and held thousands of violations, and routing every net again on top-r9
ended clean but detoured critical nets (setup -132.8 ps, 162 slew misses). What is left, in the
order of the next run:

- a round that routes the changed nets on their incremental global route and keeps every other
  wire (``global_route -start_incremental`` and ``-end_incremental`` around the legalization), to
  be judged at its first passes against top-r8's stalls; or a second round on top-r9's clean route
  that only sizes and swaps threshold voltage, which needs no new routing for a swap,
- chains stitched along the clock branches, since most of the tree's hold buffers are scan inputs
  between registers on different branches (not changed since top-r7),
- the tile SDC's clock port drive (BUFx2, where the trunk drives a BUFx12), which only the clock
  tree check corrects so far.
