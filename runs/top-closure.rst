==========================================
Closure at the causes: tile-r5 and top-r10
==========================================

Release 1.0 signed off the tile and not the top. Its top needed a large post-route repair, and the
ECO round that routed every net again detoured critical nets. This record follows the runs that
removed those causes: tile-r5 and top-r10, both on the RTL of ``3684808``. Each section gives the
cause, the fix and the figures before and after. A repeat of top-r8's flow up to global route in a
scratch clone (top-r8b) gave top-r8's figures again (setup -35.3 ps, hold -30.5 ps at global
route), and a scratch run of that flow with only the new scan stitch (top-s1) separates the stitch
from the other changes.

Scan chains along the clock gates
=================================

The chains were cut from the placed flops by slab. In the functional mode the scan input's hold
check of ``SDFHx1`` has no condition, so every scan hop is timed for hold, and OpenSTA credits no
common clock path below the point where two branches part. Every one of the tile's 1,151 scan
inputs under the 10 ps hold margin at the tree was a hop between flops on different leaves, 1,139
of them between trees of different clock gates. With launch and capture clocks made equal, the
failing hops kept 13.9 to 27.1 ps of slack, so the misses came from the branches, not from the
cell.

Both stitch scripts now keep the flops of one clock gate together (the net at their clock pin,
and at the top also their module, whose registers join one trunk tap), take the gates west to
east, and lay each gate's part of a chain in columns as wide as its flops' spacing. Chain lengths,
domains and the synchronizer rule are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tile, hold buffers at the tree (tile-r4, tile-r5)
     - 2,403, of them 1,178 on scan hops
     - 1,232, of them 11 on scan hops
   * - Tile, chain changes between clock gates
     - 1,411
     - 9
   * - Top, scan wire at placement (top-r8b, top-s1)
     - 171,509 um, 670 hops over 50 um
     - 92,519 um, 156 hops over 50 um
   * - Top, hold buffers at the tree (top-r8b, top-s1, top-r10)
     - 9,893, of them 6,475 on scan hops
     - 3,807 (top-s1); 3,749 (top-r10), of them 291 on scan hops

A first top version ordered each gate's part by height alone and took the scan wire to
381,397 um. The columns brought it to 92,519 um. The longer hops that remain load a few critical
registers: top-s1 read -72.8 ps after placement repair where top-r8b read -35.8 ps, on
``u_reduction.choice_select[1][5]_reg``, whose output also drives a scan input 67 um away. The
setup repair at the tree recovers it (top-s1 -3.7 ps, top-r10 +1.7 ps after the tree).

Most of the hold buffers that are left serve input ports, at both levels (below).

.. list-table::
   :header-rows: 1

   * - Hold buffers at the tree, by what they serve
     - top-r8b
     - top-r10
     - tile-r5
   * - input port to register
     - 2,965
     - 2,477
     - 1,221
   * - scan hop
     - 6,475
     - 291
     - 11
   * - register, logic or macro output to register or macro
     - 453
     - 981
     - 0
   * - in all
     - 9,893
     - 3,749
     - 1,232

Input ports at the fast corner
==============================

Read on top-r8b's tree at FF (placement parasitics), ``vec_data[124]`` to
``u_vec_input.vector[124]_reg`` has the reference register
``u_issue_ctrl.g_set[0].g_word[2].stored[62]_reg`` clocked at 352.2 ps (early) and the port register
at 407.6 ps (late). Of that difference, 20.7 ps is the derate on the trunk that both share up to
``clock_trunk_0_0_1``, which the timer does not credit for a delay counted from a reference pin.
About 17 ps is the port register's real lateness, behind the two delay buffers that the balance put
on the west register tap, and the rest is the derate below the point where the branches part. With
8 ps of uncertainty, 5.9 ps of hold time and the 10 ps margin, the path needs five hold buffers and
the port buffer, and ends at +21.0 ps. The minimum input delay of 0 is the specification's, so
only the port registers' clock can move. That change was not made in this round.

Library views
=============

The fast RVT library of simple cells is a later edition than the slow and typical ones. For the
XOR2 and XNOR2 cells (xp5, x1, x2) and HAxp5 it adds an arc from each input without a condition,
beside the conditional arcs. A session with both corners builds its timing graph from the slow
cell and drops those arcs at the fast corner (STA-1111), so hold through the x1 and xp5 cells
reads up to 2 ps better there than with the fast corner alone, which is how sign-off times it
(XOR2x1_R: 42.46 against 40.45 ps on a two-flop test). No level holds any of the seven cells.
The xp5 cells were barred already, and repair now keeps off the x1 and x2 ones (``3fda309``, after
top-r10). The kit's two file names of that library are one file, which the flow read twice.

Tile clock port driver
======================

Sign-off's constraint check accepts no port driver above drive 8. With the clock port driven by
the trunk's BUFx12 in the tile SDC and in the tile's sign-off configuration:

::

    fail driver/func: clk: BUFx12_ASAP7_75t_L is no mid-size cell (drive 8 at most)
    fail driver/shift: clk: BUFx12_ASAP7_75t_L is no mid-size cell (drive 8 at most)

A named entry after the configuration's ``"*"`` port entry cannot change the driver
(``clk: driven by BUFx12_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L``). The tile SDC
therefore keeps the BUFx2, which gives the clock root a slower edge than the trunk does, the views
are written without driving cells, and the clock tree check drives the port from a BUFx12.

SLVT as the setup lever
=======================

Setup repair at the tree, at global route and in the ECO round may now swap cells to SLVT on the
top. SLVT stays dont_use everywhere else, so design repair and hold buffers never take it, and the
stage stops if the share passes 10% of the top's cells. The ECO round repairs setup by swaps
alone first, which change no footprint and so no wire, then by sizing.

On copies of tile-r4's global-route database with a raised setup margin (scratch, one thread), a
repair of 100 ps by swaps alone used 656 SLVT cells (3.1%) and no other change, where the repair
without SLVT inserted 50 buffers and resized 940 cells. Leakage at TT rose from 17.83 to 22.35 uW
(SS: 175.9 to 202.7 uW), and total power at TT by less than 0.1%. A hold repair after the swaps
added four or five buffers and no SLVT cell.

top-r10 used 100 SLVT cells at the tree and 295 after global route (0.46% of 63,919 cells).

Global route with timing met
============================

top-r8 entered detailed routing with setup at -35.3 ps and hold at -30.5 ps on the routed estimate,
because the top's hold repair there runs on placement parasitics, and the legalization and slew
repair that follow it are not timed again. The global-route stage now repairs setup with 20 ps of
margin (10 ps more than at the tree, the estimate-to-extraction difference of top-r8: -35.3
against -44.9 ps), and after the legalization it repairs setup and hold once more on the routed
estimate.

.. list-table::
   :header-rows: 1

   * - Global route
     - top-r8b
     - top-r10
   * - Before repair
     - -114.9 ps, hold -25.9 ps
     - -95.7 ps, hold -15.4 ps
   * - Hold buffers
     - 805
     - 152, and 479 on the routed estimate
   * - At the end of the stage (SS setup, FF hold)
     - -35.3 ps (TNS -0.76 ns), hold -30.5 ps (TNS -1.90 ns)
     - +12.2 ps, hold +9.7 ps
   * - Slew over the limit on the routed estimate
     - not recorded
     - 36 pins, worst 354 ps against 320 ps

Tile views and the edges at the tile pins
=========================================

Release 1.0's flat timing read -231.0 ps where the top read -132.8 ps, on a broadcast into a tile.
The tile's views give every input constraint and the clock insertion as a single value
(``write_timing_model``), taken in a session without driving cells, so at ideal edges. The top
does not keep to that: on top-r10's global-route estimate the tiles' broadcast inputs see edges of
300 ps (median) to 1,100 ps at SS, and the clock pins about 60 ps, because the tile's Liberty sets
no limit on its input pins and nothing repairs them.

.. list-table::
   :header-rows: 1

   * - Tile pins, top-r10 global route, SS
     - Pins
     - Median edge
     - Worst edge
   * - ``bc_vector``
     - 3,584
     - 341.6 ps
     - 1,121.9 ps
   * - ``bc_column``
     - 2,240
     - 305.3 ps
     - 1,104.0 ps
   * - ``path_child``
     - 256
     - 199.0 ps
     - 470.7 ps
   * - ``clk``
     - 16
     - 61.7 ps
     - 66.2 ps

The views are now taken with the edges that the top gives: data inputs at 100 ps in the slow and
typical views and at ideal edges in the fast one (the most hold), the clock pin at the taps' edge
(60, 55 and 50 ps at SS, TT and FF, read on the same estimate), and each data input carries
``max_transition : 100`` in the view, so that the top's design repair and sign-off keep to it. On
tile-r5's routed database this moved the slow view's setup constraints by +12.2 to +14.2 ps and its
clock insertion from 198.8 to 214.6 ps, and the fast view's hold constraints by +8.6 to +9.1 ps.

A scratch run of the top on those views (top-s2: the flow of ``e7d5830``, tile-r5 with the new
views, to global route, 4 threads) placed 683 buffers in 166 nets for the new limit and read +4.7 ps
after placement (top-r10: -21.2 ps). At the end of global route it read setup -8.5 ps (TNS
-12.6 ps) and hold +9.9 ps with 1,349 SLVT cells (1.85%), and 177 pins over their slew limit, among
them tile pins at up to 463 ps against 100 ps. The repair at global route does not yet bring every
tile pin under the limit, so this fix is not finished, and flat timing on a routed top with it was
not run.

top-r10: detailed route and the ECO round
=========================================

top-r10 is the flow of ``b1a7a49`` (tile-r5 and the top with every change above) in a clone on
10 threads, the top from synthesis to detailed route in 2 hours 25 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures of the flow
   * - Synthesis to detailed placement
     - 13 min
     - -21.2 ps (TNS -0.15 ns) after repair
   * - Clock tree
     - 7 min
     - 3,745 hold buffers, 100 SLVT cells; setup +1.7 ps, hold +7.6 ps
   * - Global route
     - 26 min
     - 631 hold buffers, 295 SLVT cells; setup +12.2 ps, hold +9.7 ps; 36 slew misses
   * - Detailed route
     - 1 h 37 min
     - 27,150, 2,987, 1,431, 23, 4, 4 and 0 violations after passes 0 to 6

On the stage's own extraction after detailed route (``11_eco.txt``, r0) the top read setup
-18.1 ps at SS on four endpoints (TNS -41.3 ps, ``u_reduction.g_rank[0].order[53]_reg``), hold
-0.3 ps at FF on two port registers (``u_rmat_input.word_data[253]_reg``, TNS -0.4 ps) and 120
slew misses. top-r8's round started from -44.9 ps and -23.7 ps (TNS -3.28 ns).

The ECO round then repaired 245 new cells and 352 resized or swapped ones (921 changed nets, 304
SLVT cells in all), most of them for the slew misses with their 15% margin. Its route stopped in the
changed nets' first pass on DRT-1231 at ``u_issue_ctrl.bc_vector[175]_reg/SE``, as top-r8's round
had at ``bc_vector[174]_reg/SE``. That register and its neighbours had not moved: the broadcast
registers are fixed at the centre of the tile pins that they drive and are packed densely there, and
the pin's own net, the scan enable branch of 82 of them, was one that the round had changed. The
retry took that net's wires off and routed the changed nets again, and its first pass read 28,150
violations where the stopped one had read 2,572 at 20%. The access-point check after the first step
then took the wires off 4,678 nets to the SRAMs and tiles, whose pins keep no access points, and the round was stopped and
started again with that check fixed (``f13bc86``). It stopped
on the same pin, and its retry was still in its second pass when the round was stopped for the
session's time, so top-r10 has no ECO result.

A scratch round on the same database with the slew repair's 15% margin taken off (top-r10b)
changed fewer cells: 166 new cells, 263 legalized and 355 changed nets. It stopped on the same pin
at 10% of the changed nets' first pass. In ``10_droute.odb`` that pin, like every pin of its
neighbours, has a preferred access point, and the stop comes in a session where every other net
keeps its wires, so the router's pin access of the ECO session, not the placement, fails there.
Its cause inside the router was not found.

Its retry (try 2, 1,811 s for the changed nets' two passes on 10 threads) read 8,756 and 717
violations, and the access-point check then found no pin without one. The repair passes read 948
after each of their first two passes (about 15 minutes a pass) and the round was stopped there.

Sign-off before the ECO round
=============================

To read the routed top without the round, ``11_eco.odb`` was made a copy of ``10_droute.odb`` in a
scratch copy of the build, and the finish stage, the GDS and sign-off ran on it (``b1a7a49`` with
the access-point fix of ``f13bc86`` and the SLVT fill of ``a2e4864``). The finish stage had stopped
on the first try with ``DPL-0050 No fillers found for SLVTN``: rows beside SLVT cells take SLVT
fill, which the top's fill list lacked.

``SIGNOFF FAIL samosa_det: 25 passed; failed: clocks, levels, record; open: slack, electrical``.
The clocks check failed only on its pending row, under which nothing failed (the row is removed),
levels because tile-r5's own run failed its record check, and record because the figures moved from
release 1.0's.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - release 1.0 (top-r9)
     - top-r10 before its ECO round
   * - Setup at SS
     - -132.8 ps, 236 endpoints, TNS -10.85 ns
     - -18.1 ps, 4 endpoints, TNS -41.3 ps
   * - Hold at FF
     - -11.2 ps, 44 SRAM address inputs
     - -0.6 ps, 2 endpoints (``rmat_data[253]`` and one more port input)
   * - Slew over the limit at SS
     - 162 pins
     - 120 pins, worst 0.492 ns against 0.32 ns
   * - Clock slew at TT
     - 63.3 ps on one pin (limit 60)
     - 59.1 ps
   * - Port skew at SS
     - 34.1 ps
     - 37.4 ps (limit 55.6)
   * - Static IR drop
     - 1.55%
     - 1.54%
   * - Placed cells, cell area, wire
     - 71,803 cells, 9,856.5 um2, 1,825,785 um
     - 64,398 cells, 9,303.2 um2, 1,683,765 um
   * - Power (workload, TT)
     - 119.5 mW
     - 118.9 mW
   * - Flat timing (own check)
     - -231.0 ps at SS, -11.2 ps at FF
     - -44.3 ps at SS (8 endpoints, ``u_issue_ctrl.bc_vector[194]_reg`` into tile 0), -0.6 ps at FF
   * - SLVT share (own check)
     - 0%
     - 0.5% (295 cells); tile 0%

DRC, LVS, routing, IR, equivalence, the logic checks and power pass. No SRAM input is among the hold
misses. The flat timing's worst path is a broadcast into a tile, 26.2 ps worse than the top reads
on the tile's views, the gap of the tile views and the edges at the tile pins above.

Slew buffers at global route
============================

top-s2's global route ended with 177 pins over their slew limit, among them tile inputs at up to
463 ps against 100 ps. The stage's log gives the cause: design repair placed 175 buffers for slew,
and the setup repair right after it removed 116 buffers.

::

    [INFO RSZ-0038] Inserted 175 buffers in 140 nets.
    [INFO RSZ-0059] Removed 116 buffers.
    timing 9_groute: setup WNS -8.5 ps, TNS -12.6 ps

On a fresh global route of top-s2's database, design repair alone took the 112 misses (109 of them
tile pins, worst 267 ps) to none with 155 buffers. Both setup repairs at global route, and the ECO
round's sizing, now keep every buffer (``-skip_buffer_removal``). The top's setup margin at global
route is now 35 ps, top-r10's difference between that estimate and extraction (+12.2 against
-18.1 ps) and 5 ps more. Run again from top-s2's tree with both changes (top-s2b, 4 threads):

.. list-table::
   :header-rows: 1

   * - End of global route
     - top-s2
     - top-s2b
   * - Setup at SS, hold at FF
     - -8.5 ps, +9.9 ps
     - +33.6 ps, +10.0 ps
   * - Pins over their slew limit
     - 177, worst 463 ps against 100 ps
     - 1, 100.08 ps against 100 ps
   * - SLVT cells
     - 1,349 (1.85%)
     - 2,823 (3.88%)

DRT-1231 in the ECO route
=========================

Three probes on top-r10b's repaired database (the round with the slew margin off) narrowed the stop
at ``u_issue_ctrl.bc_vector[175]_reg/SE``:

- Its net (``net29288``, the scan enable of 82 broadcast registers) is not among the 521 nets that
  the round routes again. It keeps its wires and its shape, driver and loads unchanged.
- A ``pin_access`` run in the routing session, after legalization, gave every one of the 216,043
  standard-cell pins on nets that keep their wires the same preferred access point as the first
  route. With that pin access written before the global route, and ``detailed_route
  -no_pin_access``, the route still stopped on the same pin at 20% of its first pass.
- A new session that took that net's wires off before routing passed the point of the stop (470
  violations at 20%, 4,237 at 60% of the first pass, stopped there). The high count of the first
  pass also comes in a new session, so it is not what the retry in the same session added.

The stop thus comes from a wire that the net keeps, not from the pin's access points, and the
router's reason inside its first pass was not found. An ECO route that stops on DRT-1231 now takes
that net's wires off, writes its database and ends, and a new routing session goes on from it,
routing only the nets without wires, up to four sessions. The repair step after the changed nets'
passes ends after eight passes, since top-r10b held 948 violations at about 15 minutes a pass, and
the clean-up session takes what is left.

tile-r6 and top-r11 from an empty folder
========================================

tile-r6 and top-r11 are one ``make -j2 signoff NUM_THREADS=10 SIGNOFF_FLAGS=--release`` of
``507c64b`` in a fresh clone with an empty build folder, started at 05:50 UTC, so the flow of every
change above, release 1.1's candidate.

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-r6
     - top-r11
   * - Detailed placement
     - +81.5 ps
     - +11.2 ps
   * - Clock tree (setup at SS, hold at FF)
     - +46.8 ps, +9.7 ps, 1,232 hold buffers
     - +4.4 ps, +7.8 ps, 3,818 hold buffers, 19 SLVT
   * - Global route, before repair
     - -9.9 ps, hold +8.1 ps
     - -142.5 ps, hold -9.8 ps
   * - Global route, end
     - +28.8 ps, +10.0 ps, 379 hold buffers
     - +35.0 ps, +10.0 ps, 365 hold buffers, 1,909 SLVT (2.63%), no slew miss
   * - Detailed route
     - 4,799, 870, 598, 57, 14, 14, 0 violations
     - 29,811, 2,895, 1,334, 37, 10, 10, 0 violations (2 hours)
   * - ECO stage, extracted (r0)
     - setup +35.5 ps, hold +8.1 ps, no slew miss: passes unchanged
     - setup -63.7 ps (TNS -2.11 ns), hold -3.3 ps, 37 slew misses

top-r11's worst paths after detailed route are broadcasts into the tiles at the ends of the rows,
``g_tile[15].u_tile/bc_vector[97]`` at -63.7 ps, then tiles 7 and 0. On the global-route estimate
the same path read +45.3 ps, so the estimate-to-extraction difference on these paths grew from
top-r10's 30 ps (on the reduction) to 109 ps. The path runs through a chain of seven repeaters that
design repair placed at placement (``place48019`` to ``place48013``, BUFx3 and BUFx2, RVT), about
100 um apart along the spine, and the long segments carry more capacitance extracted than
estimated:

.. list-table::
   :header-rows: 1

   * - Segment driver
     - Global-route estimate
     - Extracted (r0)
   * - ``place48018`` (BUFx2)
     - 17.1 fF, 98.6 ps
     - 24.3 fF, 117.3 ps
   * - ``place48016`` (BUFx2)
     - 16.6 fF, 75.3 ps
     - 20.5 fF, 80.9 ps
   * - ``place48014`` (BUFx2)
     - 16.7 fF, 83.5 ps
     - 24.0 fF, 96.2 ps
   * - Data arrival at the tile pin
     - 1,410.8 ps, 619 ps after the register's output
     - 1,512.1 ps, 712 ps after the register's output

Setup repair at global route saw these paths with margin and left the weak repeaters alone.

The ECO round repaired on the extracted parasitics: 187 buffers for slew (186 pins under the 15%
margin), 165 threshold-voltage swaps for setup (+15.3 ps on its estimate, no sizing needed) and 60
hold buffers. Its route took the 493 changed and new nets in two passes (2,710 and 185 violations,
1,662 s) without a DRT-1231 stop, and the repair step held 185 violations from its fourth pass to
its eighth (1,655 s). The clean-up session took the wires off the 180 nets named in them and
ended clean (1,291, 39, 37 and 0 violations). Extracted again (r1), the top read setup -6.2 ps (TNS
-11.8 ps), hold +1.0 ps and one slew miss, and with one round the stage went on to the finish:

::

    eco r1 func: setup WNS -6.2 ps TNS -11.8 ps, hold WNS 1.0 ps TNS 0.0 ps, slew 1, cap 0
    eco: left after 1 rounds: func setup, func electrical, shift electrical

The round's swaps had taken the top to +15.3 ps on the extracted wires, so the route of the 493
changed nets, most of them the slew buffers', cost 21.5 ps. The round's setup margin is now 35 ps
(``3d2d1b1``, after this run).

Sign-off of tile-r6 and top-r11
===============================

The run's ``make signoff`` with the release bars ended at 11:24 UTC (5 hours 34 minutes):

::

    SIGNOFF FAIL ssfe_tile (not signed off): 27 passed; failed: record
    SIGNOFF FAIL samosa_det (not signed off): 25 passed; failed: slack, clocks, electrical, levels, record

The tile fails only its record (cell area 2,550.4 um2 against the recorded 2,634.7), so it needs a
run with ``--record``; setup +33.4 ps at SS, hold +8.1 ps at FF, power 4.607 mW, IR 0.32%. The top
fails levels because of the tile's record, and record on its moved setup and wire figures.

.. list-table::
   :header-rows: 1

   * - Top check
     - top-r11
   * - slack
     - setup -6.2 ps at SS on 2 of 28,214 endpoints (TNS -11.8 ps),
       ``u_issue_ctrl.bc_column[98]_reg`` into ``g_tile[7]``; hold passes
   * - electrical
     - one pin over its limit at SS, ``g_tile[4].u_tile/bc_recip[0]`` at 103 ps against 100 ps
   * - clocks
     - clock slew at TT 75.7 ps on 2 of 10,431 pins (``u_reduction.window_bits[1][11]_reg/CLK``)
       against 60 ps
   * - routing, DRC, LVS, IR, power, equivalence, gate-level simulation, constraints
     - pass; wire 1.628 m
   * - own checks
     - four-state run, scan shift (both levels), SLVT share and channels pass; the clock tree
       check fails (4 tiles more than 30 ps from the top's mean at SS, worst -36.3 ps); flat timing
       fails (setup -9.7 ps at SS on 4 endpoints, hold -6.1 ps at FF on 49 endpoints, worst
       ``g_tile[10].u_tile/leaf_bits[43]_reg`` to its leaf bank register)
   * - hand-off
     - ``make handoff`` wrote both levels' views under ``build/handoff``

.. figure:: samosa_det_routed_r11.png

   top-r11 after its ECO round (``make build/samosa_det/routed.png``): SRAMs at the west end, the
   two mirrored rows of tiles and the spine logic between them.

The clock slew miss is new against top-r10 (59.1 ps), and the flow's check of the leaves at global
route did not see it; it was not read further. The flow's own floorplan check counts threshold
voltages on the placed database, before any setup swap, so its "SLVT 0.0%" line says nothing of
the routed top.

Three causes read on top-r11
============================

The clock slew miss, the clock tree check and flat timing's hold miss at FF were read on top-r11's
databases and views, after its sign-off.

**A register on a branch net.** ``u_reduction.window_bits[1][11]_reg`` hangs on
``clknet_1_0_0_clock_registers_2_net``, a BUFx12 net that also drives 13 leaf buffers, 45 um from its
driver; it read 75.7 ps at TT. It sits there in the tree's own database (``8_cts.odb``) and stays to the
end. The leaf split at the tree and at global route passed over it, because it takes only nets with four
registers or more. Such registers now get a leaf buffer of their own, of the kind that the net's leaf
buffers are, fed by the same net (``scripts/clock_leaves.tcl``). On ``8_cts.odb`` at the placement
estimate, the split put this register and two other such ones behind a new BUFx8 each.

**The tile's insertion delay in the balance.** The tree's balance and the ECO round's tap balance placed
the tiles' registers at the top's mean with the view's latest clock tree path, 214.3 ps at SS
(``eco balance: register mean 603.6 ps at SS, tile insertion 214.3 ps``), while the tile's registers'
mean is 187.0 ps (the clock tree check, BUFx12 at the tile's clock port) and 195.1 ps in the view's own
session, at the 60 ps clock edge that the view is written with. The tiles therefore sat 13 to 36 ps
ahead of the top's mean, and the four worst failed the clock tree check. Each view now carries its
registers' mean clock insertion as a comment (``/* mean register clock insertion of clk: ... ps */``),
which both balances read. Tiles that sit later gain setup on the broadcasts into them, where top-r11's
last two misses were.

**The view's clock-to-output in early analysis.** The timing model keeps one delay an arc, the late
one, and the parent's early derate (0.95) applies to it. On the worst flat hold path at FF
(``g_tile[10].u_tile/leaf_bits[43]_reg`` to its leaf bank register) the tile's arc read 159.4 ps flat,
from its clock pin, against 177.6 ps in the FF view at the same load; at SS 278.2 against 310.0 ps. Both
are 0.897 of the view's arc: the early derate and an early-to-late ratio of 0.944 inside the tile
(smaller pin capacitances and the other edge in early analysis). With 0.95 the top read that path at
+1.3 ps and flat timing at -6.1 ps. The top's SDCs now give the tile's view an early cell derate of
0.89; on top-r11's routed database at FF that path then reads -11.6 ps, the top's worst hold -18.6 ps
on 118 endpoints, for the flow to repair. The view's late arc keeps the general late derate, which
matches flat timing's late clock-to-output.

tile-r7 and top-r12
===================

The three fixes above, the slew margin at global route and the ECO setup margin of 35 ps went into one
run: ``make -j2 signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record`` in a clone of ``0af02d3``, its build
folder holding tile-r6's stage databases and the top's synthesis from a start of ``2b15d93`` two
minutes before (the same synthesis inputs; that start was stopped at the top's floorplan), 15:28 to
22:05 UTC. The clone took ``77880d6``
(the slew margin and the ECO route's five passes) at 15:29, while the tile's global route had just
started on the script before it; for the tile that script and the new one run the same commands
(its margin is 0%). The tile was built again from its tree (its stage inputs had changed), and the
top from its floorplan.

tile-r7 repeats tile-r6: global route +28.8 / +10.0 ps, the ECO found no miss, final setup +35.5 ps
and hold +8.1 ps, and ``signoff run --record`` wrote the same figures (``SIGNOFF PASS ssfe_tile``,
27 passed). Its views give the registers' mean clock insertion as 195.07 ps at SS, 145.75 ps at TT and
116.89 ps at FF.

.. list-table::
   :header-rows: 1

   * - Top stage
     - top-r11
     - top-r12
   * - tree: leaves split; balance, tiles from the registers' mean
     - 102 + 3; -8.4 to +10.8 ps (latest path)
     - 105 + 3; -8.8 to +0.9 ps (registers' mean)
   * - tree: hold buffers; timing after repair
     - 3,818; +4.4 / +7.8 ps
     - 3,856; +4.4 / +7.4 ps
   * - global route: slew buffers (margin); hold buffers
     - 49 + 25 (0%); 173 + 192
     - 307 + 135 (20%); 177 + 394
   * - global route: setup / hold on the routed estimate; SLVT
     - +35.0 / +10.0 ps; 1,909
     - +35.1 / +10.0 ps; 1,392 (1.90%)
   * - detailed route
     - 29,811 to 0, 2 h
     - 29,305 to 0, 2 h 26 min (16:40 to 19:06; CI shared the machine for 13 minutes)
   * - extracted, before the ECO round
     - setup -63.7 ps (TNS -2.11 ns), hold -3.3 ps, 37 slew misses
     - setup -54.1 ps (TNS -0.70 ns), hold -7.4 ps (TNS -0.15 ns), 17 slew misses
   * - ECO round: cells
     - 187 slew buffers, 165 VT swaps, 60 hold buffers
     - 88 slew buffers, 485 VT swaps, 101 hold buffers; repair to +35.1 ps setup, +3.1 ps hold
   * - ECO round: route
     - 2,710 / 185 in two passes, 185 held for nine more, clean-up to 0
     - 1,397 / 71 in two passes (2,096 s), 142 to 71 in six more (1,998 s), clean-up of 93 nets to 0
   * - after the round
     - setup -6.2 ps, hold +1.0 ps, 1 slew miss
     - setup +16.8 ps, hold -3.9 ps, 1 slew miss

The round's worst paths before its repair were again broadcasts into the end tiles 7 and 15. The
round took setup to +35.1 ps on the extracted wires by threshold-voltage swaps alone and read +16.8 ps
after its route. Its hold repair reached +3.1 ps, and after the route two SRAM write-data inputs that
the round had not touched read -3.9 ps at FF (``u_rmat_input.word_data[136]_reg`` through
``place40619`` to ``wd_in[8]`` of ``u_rstore.g_half[0..1].g_macro[2]``). Read at FF on the databases
before and after the round: the clock paths moved by under 0.5 ps, while the register's output net
``_10462_`` (to the scan input of ``word_data[135]_reg`` and to inverter ``_62758_``, 37 um away), whose
connections the round left as they were, went from 10.95 to 6.95 fF. Its clock-to-output fell from
51.9 to 44.5 ps and the inverter from 13.3 to 10.0 ps, which took the path from +7.75 to -3.86 ps. The
round routed that net again without changing it; whether in the clean-up session's 93 nets was not
read. A repair margin of 10 ps would not have covered that move (11.6 ps). The one slew miss is a tile 4 input again, ``bc_column[122]`` at 102.3 ps,
on a 41 um net from a placement repair buffer (``place44267``, BUFx6f); whether the round rerouted it
was not read. After the run the round's hold margin became 10 ps, and its violations step runs only
where nets were taken off, since neither run's step lowered the count (``1e856c7``); neither is run,
and the margin alone would not have saved the net above.

Sign-off, with ``--record``:

::

    SIGNOFF PASS ssfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL samosa_det (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top check
     - top-r12
   * - slack
     - setup +16.8 ps at SS (met); hold -3.9 ps at FF on 2 of 28,161 endpoints (TNS -7.2 ps), open
   * - electrical
     - one pin at SS, ``g_tile[4].u_tile/bc_column[122]`` at 102.3 ps against 100 ps, open
   * - clocks
     - every item passes (clock slew 39.9 ps at TT against 60, was 75.7); the check fails only on
       the pending row for clock slew, which nothing failed under any more (removed since)
   * - levels, routing, DRC, LVS, IR, power and the rest
     - pass; IR drop 1.38%, power 119.131 mW, wire 1.630 m, 73,693 placed cells, cell area
       9,929.0 um2
   * - own checks
     - four-state, scan shift (both levels), SLVT share, channels and the clock tree pass (tiles
       -22.7 to -2.3 ps from the top's mean at SS, -13.0 to +1.2 ps at FF); flat timing fails on
       the same two hold endpoints at FF (-3.9 ps), with setup +15.4 ps at SS and hold +12.3 ps at SS
   * - hand-off
     - ``make handoff`` wrote both levels' views

Flat timing now agrees with the top: the same worst hold endpoint and value at FF, and setup within
1.4 ps at SS (top-r11: 3.5 ps apart, and a hold miss that the top did not see). From the tiles to the
top, hold reads +6.7 ps at FF (top-r11: -6.1 ps).

.. figure:: samosa_det_routed_r12.png

   top-r12 after its ECO round (``make build/samosa_det/routed.png``).

tile-r8 and top-r13
===================

Four changes went into one run from an empty build folder: retire rule (a) decided at the acceptance
in the top's vector input (``8c0b4b1``), the post-route ECO and the final report timed at SS, TT and
FF (``ae3caa4``), a second ECO round with small margins where the first leaves a miss (``5b325dd``;
the top's settings allow one round since ``74e7aed``), and flat timing judging hold at SS as well
(``0638e3f``). The run was ``make -j2 tile-droute top-synth NUM_THREADS=13`` in a clone of
``ae3caa4`` (08:26 to 09:00 UTC), then ``make -j2 signoff NUM_THREADS=13 SIGNOFF_FLAGS=--record`` of
``e670d7d`` from 09:10. A start at 09:01 on 12 threads had built the tile's ECO stage, final stage,
GDS and views, and was stopped in the top's power grid. The clone took the testbench, document and
pending-list commits up to ``1a64765`` at 11:20 and ``74e7aed`` at 12:20, before any stage that reads
them.

tile-r8 is tile-r7 again: global route +28.8 / +10.0 ps, and the ECO stage, now at three corners,
found no miss (setup +33.2 ps, hold +8.1 ps, no slew or capacitance miss) and passed the routed
database on unchanged. ``signoff run signoff/ssfe_tile.toml --record`` (2 threads, beside the top's
detailed route) gave ``SIGNOFF PASS ssfe_tile: 27 passed`` with tile-r7's figures (setup +33.4 ps,
hold +8.1 ps, 4.6067 mW, 17,709 synthesized cells).

The top (50,565 synthesized cells) reached detailed route in 1 hour 36 minutes:

.. list-table::
   :header-rows: 1

   * - Top stage
     - top-r12
     - top-r13
   * - tree: balance, tiles from the registers' mean; delay buffers
     - -8.8 to +0.9 ps
     - -7.4 to +10.9 ps; 284
   * - tree: hold buffers; timing after repair
     - 3,856; +4.4 / +7.4 ps
     - 3,819; +7.7 / +8.5 ps
   * - global route: setup before and after repair; SLVT
     - +35.1 ps after repair; 1,392
     - -81.3 ps, +29.5 ps; 364, then 890 (1.21%) after legalization
   * - global route: hold buffers (route, legalization)
     - 177 + 394
     - 164 + 843
   * - global route, end: setup / hold on the routed estimate
     - +35.1 / +10.0 ps
     - -5.8 ps (TNS -14.1 ps) / +8.7 ps
   * - detailed route
     - 29,305 to 0 in 2 h 26 min
     - 31,254 after pass 0 (68 min), 3,975 after pass 1 (103 min), 3,301 at 30% of pass 2; stopped

The last hold repair at global route (843 buffers against 394) took setup to -5.8 ps on the vector
inputs. The worst path is ``vec_data[127]`` through seven hold buffers into
``u_vec_input.vector[127]_reg``. Its input delay counts from the register clock pin that the
constraints pick as nearest the mean when they are read. Read on ``9_groute.odb`` with the routed
estimate:

.. list-table::
   :header-rows: 1

   * - Clock arrival (ps)
     - SS
     - FF
   * - registers' mean (``mean_clock_arrival``, one corner in the session)
     - 638.0
     - 386.9
   * - reference pin, session with SS alone (``u_rloader.word_select[2]_reg``), late arrival
     - 676.5
     -
   * - reference pin, the flow's session with SS and FF (``stored[154]_reg`` of ``u_issue_ctrl``):
       late arrival at SS (setup), early at FF (hold)
     - 677.7
     - 363.0
   * - capture register ``u_vec_input.vector[127]_reg``: early arrival at SS (setup), late at FF
       (hold)
     - 615.3
     - 437.8
   * - capture register, midpoint of its early and late arrivals, against the mean
     - +18.2
     - +25.8

The arrivals in a path report carry the constraints' 5% early and late derates on the clock paths:
setup launches from the reference pin's late arrival and captures on the register's early one, and
hold the other way round, which puts about 62 ps at SS and 75 ps at FF between launch and capture
for registers near the mean. A session with SS alone picks another reference pin, whose late arrival
is within 1.2 ps of the two-corner pick's, so the flow reads these ports as sign-off does. (This
record first set the late and early arrivals against the mean, and read them as the pick sitting
40 ps after the SS mean and the register 74 ps after the FF mean; that was the derates.) On the
midpoint of the early and late arrivals, which the mean uses, the 572 port registers of ``clk`` lie
within -23.4 to +26.6 ps of the mean at SS and -19.0 to +27.9 ps at FF, inside the 55.6 ps of
sign-off's clocks check (read per corner in one-thread sessions during top-r13's resumed detailed
route). The -5.8 ps is the port budget itself: with a minimum input delay of 0, hold at FF needs
about 89 ps of data path after the reference's early arrival (452.0 against 363.0 ps), which the hold
buffers give as about 230 ps at SS, where the 722 ps input budget leaves about 280 ps for the whole
path after the derates.

The detailed route was the slowest so far, and at that pace the run would not have reached sign-off
within the working session, so it was stopped at 13:55 after 3 hours 8 minutes. A global route of
the stopped run's ``9_groute.odb`` with the flow's settings (a quarter of every layer held back) gave
this use of each layer's tracks, without overflow after the router's extra iterations:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2 (H)
     - M3 (V)
     - M4 (H)
     - M5 (V)
     - M6 (H)
     - M7 (V)
   * - Usage
     - 42.0%
     - 23.5%
     - 41.6%
     - 7.6%
     - 32.3%
     - 0.2%

The long die sends most wire east to west, so the horizontal layers carry it, and M2, which also
holds every cell's pin access, carries the most.

A scratch run, top-r13b, tried to take load off M2 for the detailed router: top-r13's databases up to
the tree, with per-layer adjustments of 0.5 on M2, 0.35 on M3 and 0.15 on M5 to M7 after the flow's
0.25 (``route_layer_adjustments`` in the top's settings, empty in the flow), from 13:55 on 14 threads.
Its global route took the leaf passes 50 minutes against top-r13's 18, and read setup -346.8 ps (TNS
-69.59 ns) and hold -39.6 ps before repair, against -81.3 ps (TNS -2.84 ns) and -9.9 ps. The nets
took detours, so the run was stopped in that repair and the flow keeps one adjustment for every layer.
Its detailed route was not reached.

top-r13 resumed: detailed route and the ECO round
=================================================

The stopped run's ``9_groute.odb`` was routed in detail from 15:57 on 13 threads, with the flow of
``9c05347``. The flow's changes since ``74e7aed`` add loops over the empty per-layer route adjustments
to the routing scripts, leave the last ECO round's timing to the final stage and run the tile's sign-off
beside the top, so the stage checksums were brought up to date without running the tree and global
route again. The tile's sign-off ran beside the route on 2 threads and passed with tile-r8's figures.

The detailed route repeated the stopped run's counts after the first two passes and reached zero in
3 hours 42 minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 31,254
     - 3,975
     - 1,908
     - 50
     - 17
     - 17
     - 8
     - 0

Passes 0, 1 and 2 took 65, 83 and 40 minutes, and the rest, with the guides and pin access, 33.

The 3,975 violations left after the stopped run's second pass are 80% between signal nets, and half of
them (1,945) lie between x = 300 and 450 um, the middle of the spine (which cells' nets they are was not read). M2 end-of-line keep-out (1,065) and M3 spacing (533) lead.
The wire is 1.652 m.

On the ECO stage's extraction the top read, before its round:

::

    eco r0 func: setup WNS -76.3 ps TNS -5147.9 ps, hold WNS -20.7 ps TNS -105.5 ps, slew 21, cap 0
    eco r0 shift: setup WNS 2193.8 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -55.6 ps, slew 21, cap 0

The worst setup paths are broadcasts into the end tiles 7 and 15 (``g_tile[15].u_tile/bc_vector[80]``
at -76.3 ps), as on top-r11. The tiles' clock taps read -29.0 to +49.0 ps from the registers' mean at
SS, so the round's balance took out seven delay buffers and added one (-13.1 to -1.1 ps before the new
wires were extracted). Its repair put in 101 slew buffers, swapped 1,718 cells to a faster threshold
voltage (setup +35.0 ps on the extracted wires) and added 648 hold buffers, most of them on the vector
inputs (hold +9.8 ps), and 2 more in the shift mode. The route of the 739 changed and 752 new nets took
two passes in 3,022 s (2,508 and 241 violations), and the clean-up session took the wires off 270 nets.

The clean-up session's first pass reported 1,801 violations, and its next three 120, 45 and 0, so
the ECO stage ended at 21:55 after 2 hours 6 minutes. The final stage's report at SS, TT and FF:

::

    timing final: setup WNS -3.2 ps, TNS -4.3 ps
    timing final: hold WNS 9.2 ps, TNS 0.0 ps

with two vector inputs missing setup (``vec_data[113]`` and ``vec_data[97]``) and four input buffers
of register ports over the 320 ps slew limit at SS.

Sign-off of top-r13
===================

The top's sign-off ran from about 22:00 beside the own checks and the hand-off. Its failed items:

.. list-table::
   :header-rows: 1

   * - Item
     - top-r13
   * - ``setup/func/SS``
     - -5.2 ps on 5 of 28,212 endpoints (TNS -11.5 ps), ``vec_data[144]`` to
       ``u_vec_input.vector[144]_reg``
   * - ``slew/func/SS``, ``slew/shift/SS``
     - 4 pins over 0.32 ns, the input buffers of ``reg_addr[8]``, ``reg_wdata[1]``, ``reg_addr[11]``
       and ``reg_addr[10]`` (``input52971/A`` at 0.376 ns)
   * - ``pending/hold/func/FF``
     - top-r12's pending row, which nothing fails under any more (hold passes)

Hold (+9.1 ps), clocks (16 of 16), routing, DRC, LVS, IR, power (119.363 mW), levels, exceptions,
constraints, gate-level simulation and the bench pass. The run ended
``SIGNOFF FAIL samosa_det (not signed off): 27 passed; failed: slack, electrical`` at 23:00 and wrote its
figures to the record (``runs/signoff.csv``), the wire at 1.651 m. The pending rows are now keyed to
the three failed items. With them, ``signoff run --only slack,electrical`` on the same layout (6
threads, 23:02 to 23:08) reads ``OPEN electrical`` and ``OPEN slack`` (35 of 36 items, the stale row
gone) and ends ``SIGNOFF PARTIAL samosa_det (not signed off): 0 passed; open: slack, electrical``.
The whole sign-off was not run again.

The setup miss lies on the vector inputs, whose budget the global-route record above describes. The
ECO round's setup repair read +35.0 ps on the extracted wires, its hold repair then put 648 buffers
on mostly these inputs, and after the round's route sign-off reads -5.2 ps. How the 40 ps divide
between the hold buffers and the new wires was not read. The four register ports'
pins sit on the south edge between the middle tiles, about 59 um from their input buffers in the
spine. The detailed route took these nets through many short M2 to M4 segments (``reg_wdata[1]``: 17
on M2 and 23 on M3), where neighbours such as ``reg_addr[9]`` took a few, and the ECO round left their
wires as they were. Why the round's slew repair, which found 110 misses with its margin and added 101
buffers, did not mend these four was not read.

The own checks on top-r13: the four-state run, scan shift at both levels, the SLVT share (top 3.5%,
2,608 of 74,848 cells; tile 0%), the clock tree (tiles' registers -20.9 to -8.0 ps from the top's mean
at SS and -17.7 to +5.3 ps at FF, limit 30 ps) and the channels pass. Flat timing fails on setup at
SS with the top's own 5 endpoints (-5.2 ps, TNS -11.5 ps) and passes hold at SS (+26.6 ps) and FF
(+7.0 ps). Given top-r13's hand-off constraints with a hold uncertainty of 200 ps
added at SS alone, the check fails on hold at SS (-165.4 ps on 61,033 endpoints) while hold at FF
stays at +7.0 ps, so its SS hold judgment is seen to fail. The hand-off views of both levels were
written (``make handoff``).

.. figure:: samosa_det_routed_r13.png

   top-r13 after its ECO round (``make build/samosa_det/routed.png``).

top-r13c: a second ECO round on top-r13
=======================================

The five setup endpoints of top-r13 are vector inputs whose paths carry the hold buffers of their
zero minimum input delay. Timed on sign-off's parasitics of top-r13 in one-corner sessions, their hold
slack at FF was +24.9 to +28.2 ps (``vec_data[144]``: setup -5.2 ps at SS, hold +28.2 ps at FF, +66.0 ps
at TT), and a three-corner session on the ECO stage's own extraction read the same within 0.7 ps. The
hold repair had therefore left room on them, and a round of threshold-voltage swaps can trade it for
setup without moving a wire.

The four register-port inputs over the slew limit have their pins on the south edge over tile 3
(x = 366 to 369 um; the tile spans 321.0 to 402.6 um), and their input buffers sit in the spine above
the tile. A route from such a pin runs east along the die's edge to the channel between tiles 3 and 4,
up the channel and back west along the spine, about 130 um, mostly on M2 and M3. The input buffers of
the other register ports on that stretch of the south edge read 199 to 302 ps at SS (the flow's
extraction of top-r13c below), and two of them
carry a repeater at the channel's mouth from the global-route stage (``reg_addr[9]``: 183 ps there).
The four failing nets were routed again in the first round's clean-up session and went further round,
``reg_addr[8]`` up the channel to y = 93.6 um and back, about 200 um.

The flow's second ECO stage (``12_eco``, commit ``fe29fae``) times the first stage's result and runs
one more round with the small margins (setup 10 ps, hold 3 ps). It ran on top-r13's ``11_eco.odb`` from
about 00:53 with 12 threads, the first stage's checksum brought up to date by hand, since its change leaves
the first stage's rounds as they were (the tile's ``final.odb`` and views came out byte for byte
the same). Its report::

    eco r1 func: setup WNS -3.2 ps TNS -4.3 ps, hold WNS 9.2 ps TNS 0.0 ps, slew 4, cap 0
    eco r1 shift: setup WNS 2198.1 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps, slew 4, cap 0
    eco round 2: func setup, func electrical, shift electrical
    eco round 2: 6 new cells, 6 cells legalized, 6 nets changed, 6 new nets, 0 nets left without wires
    eco round 2: changed nets, 3006 s, violations after each pass: 70 0
    eco round 2: eco clean: 0 violations left

Its setup repair swapped 30 cells on 21 endpoints to a faster threshold voltage (WNS -3.2 to +10.8 ps
on the extracted wires), and the hold repair that follows it put one buffer in. Its slew repair put 5
buffers on 12 nets and left the four port nets as they were. The detailed router's first pass over
the whole die took most of the round's 3,006 s, for 12 nets. The final stage read::

    timing final: setup WNS 10.2 ps, TNS 0.0 ps
    timing final: hold WNS 9.2 ps, TNS 0.0 ps

with the same four slew misses. Sign-off of this result was started and stopped in its DRC step,
once its timing was written: setup +8.9 ps at SS, hold +9.1 ps at FF, and the same four pins over the
slew limit at SS (``input52971/A`` at 0.376 ns). No verdict was reached on this layout.

``repair_design`` plans its buffers on the straight line between a net's pins, which crosses the tile,
and reads no miss there. The next round therefore places a buffer for such a port itself (commit
``b16983b``): at the spine end of the channel beside the macro that the pin lies over, on the side
nearer the pin, so that the port drives the way through the channel and the buffer the rest. A test
session on the round's result put all four at (405.1, 56.5) um, before legalization.

What is open
============

- ``setup/func/SS``: -5.2 ps on five vector inputs of top-r13 (``signoff/pending``).
- ``slew/func/SS`` and ``slew/shift/SS``: four register-port input buffers at up to 0.376 ns against
  0.32 ns on top-r13 (``signoff/pending``).
- Flat timing fails on setup at SS on the same five endpoints (``signoff/pending``, ``flat_timing``).
- Release 1.1 is not made.
