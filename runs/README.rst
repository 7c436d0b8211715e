====
Runs
====

Every run that decided something is listed here, failed ones too. The figures come from the flow's
own reports (``build/LEVEL/reports``) at the SS corner, with an ideal clock, 5% derates and 30 ps of
setup uncertainty, on placement parasitics, unless a cell names another source. Only the r runs have
reached routing, so the hold, overflow and DRC columns of the placement runs stay empty. Cell counts
are placed instances without taps and fill. tile-r3 was built again from a clean checkout at
``206f6e1`` and gave the same sign-off figures, line for line (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 11 11 8 9 8 15

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area and cells
   * - tile-p1
     - tile loop, first version
     - detailed placement
     - -23.9
     - -0.045
     - not timed
     - not routed
     - not routed
     - 2,176 um2 after scan swap, 15,770 synthesized cells
   * - tile-p2
     - carry-save reciprocal product
     - detailed placement
     - +28.5
     - 0
     - not timed
     - not routed
     - not routed
     - 2,232 um2, 16,050 cells
   * - tile-p3
     - metric over two stages
     - detailed placement
     - +80.7
     - 0
     - not timed
     - not routed
     - not routed
     - 2,227.5 um2 synthesized, 17,903 placed cells, die 81.648 x 51.840 um
   * - tile-r1
     - as tile-p3
     - GDS
     - +126.1
     - 0
     - -12.0 ps (TNS -48.3 ps)
     - not recorded
     - 0 router violations, 0 antenna
     - as tile-p3, with the clock tree, hold buffers and fill
   * - tile-r2
     - as tile-p3, scan enable buffered
     - GDS
     - +128.5
     - 0
     - -5.2 ps (TNS -38.3 ps, 8 endpoints)
     - not recorded
     - 0 router violations
     - as tile-r1
   * - tile-r3
     - as tile-p3, 15 ps more hold margin on the input ports at global route
     - GDS, whole sign-off
     - +40.0 (sign-off)
     - 0
     - +7.9 ps at FF (sign-off)
     - none
     - 0 (sign-off)
     - 20,870 placed cells with fill excluded, utilization 64.7%
   * - top-p1
     - best-first reduction
     - detailed placement
     - -342.9
     - -78.4
     - not timed
     - not routed
     - not routed
     - 49,425 synthesized cells
   * - top-p2
     - as top-p1, port registers moved after global placement
     - detailed placement
     - -528.9
     - -123.1
     - not timed
     - not routed
     - not routed
     - as top-p1
   * - top-p3
     - per-bit minima reduction, port registers fixed first
     - detailed placement
     - -280.7
     - -72.0
     - not timed
     - not routed
     - not routed
     - 56,808 placed cells, die 749.088 x 197.640 um
   * - top-p4
     - selects registered per group of tiles
     - detailed placement
     - -57.9
     - -0.50
     - not timed
     - not routed
     - not routed
     - 50,152 synthesized, 55,967 placed cells, die 749.088 x 197.640 um
   * - top-p5
     - as top-p4, on the views of tile-r2, scan enable buffered
     - detailed placement
     - -6.9
     - -0.020
     - not timed
     - not routed
     - not routed
     - 50,396 synthesized cells, 10,431 flops
   * - top-r1
     - one leaf bank gate per tile, own clock trunk
     - clock tree, stopped in repair
     - -573.7 after the tree
     -
     - not timed
     - not routed
     - not routed
     - the tree builder cloned ten leaf bank gates
   * - top-r2
     - metric and bits gates per tile, broadcast register at the tile centre
     - global route, stopped in hold repair
     - +10.5 after repair at the tree
     - 0
     - +3.3 ps at the tree
     - none
     - not routed
     - 50,263 synthesized cells, 12,656 hold buffers at the tree
   * - top-r3
     - as top-r2, trunk nets renamed, hold at global route on placement parasitics
     - detailed route, stopped in the second pass
     - -56.4 at global route
     - -0.74
     - -31.4 ps (TNS -3.6 ns) at global route
     - none
     - 28,535 router violations after the first pass
     - as top-r2
   * - top-r4
     - as top-r3, placement density 0.2
     - GDS and a whole sign-off run (third detailed route, 14 threads, 3 h 47 min)
     - -78.0 (sign-off, SS)
     - -4.11
     - -22.1 ps at FF (sign-off)
     - none
     - 6 router violations (M4 spacing at the SRAM stack)
     - 11,170 hold buffers at the tree, 423 at global route
   * - top-r5
     - as top-r4, 2.16 um gap between stacked SRAMs
     - detailed route, stopped in the second pass
     - -45.1 at global route
     - -3.02
     - -38.2 ps at global route
     - none
     - 28,303 router violations after the first pass
     - 12,396 hold buffers at the tree, 180 at global route
   * - top-r6
     - as top-r5, new power grid and feed points, scan port bounds, slew repair after hold; ``make signoff`` from a clean checkout
     - GDS, whole sign-off, own checks and hand-off (3 h 31 min)
     - -67.9 (sign-off, SS)
     - -6.08
     - -43.4 ps at FF (sign-off)
     - none
     - 0 router violations
     - 12,392 hold buffers at the tree, 251 at global route
   * - top-r7
     - as top-r6, the tree of c12, and an ECO round with a session per mode (``80272e4``)
     - GDS, sign-off of the top and own checks (ECO round 44 min)
     - -37.3 (sign-off, SS)
     - -1.11
     - passes at FF; -0.3 ps at SS (sign-off)
     - none
     - 0 router violations
     - 9,890 hold buffers at the tree, 170 at global route, 1,394 in the ECO round
   * - tile-r4
     - as tile-r3, the flow of ``b22ef08`` (a clean clone, ``make signoff``)
     - GDS; ``SIGNOFF PASS ssfe_tile`` under the release bars in release 1.0
     - +40.1 (flow); +40.0 (sign-off)
     - 0
     - +7.9 ps at FF (flow, extracted, and sign-off)
     - none
     - 0 router violations
     - as tile-r3
   * - top-r8
     - as top-r7, the flow of ``b22ef08`` in the same clone as tile-r4
     - ECO round, stopped by DRT-1231 in its clean-up session
     - -22.8 after the round's route (flow, extracted, wires with shorts); -44.9 before
     - -0.39
     - -10.2 ps after the round's route (flow); -23.7 ps before
     - none at global route
     - 0 after detailed route; 4,757 after the ECO round's route
     - 621 hold buffers, 241 slew buffers and 6 tile tap delay changes in the ECO round
   * - top-r9
     - as top-r8 to detailed route; the ECO stage of ``53e3c6d`` (every net routed again, 15 ps setup
       margin); release 1.0
     - GDS, sign-off of both levels, own checks, hand-off (``SIGNOFF FAIL samosa_det``)
     - -132.8 (sign-off, SS); -44.9 before the round
     - -10.85
     - -11.2 ps at FF, 44 endpoints (sign-off)
     - none at global route
     - 0 after the ECO round's route (sign-off)
     - 71,803 placed cells at the top (sign-off count); 865 new cells in the ECO round
   * - tile-r5
     - as tile-r4; chains stitched by clock gate; the flow of ``f61be86``
     - GDS, sign-off (fails only its record check: cell area 2,550.2 against 2,634.7 um2)
     - +32.3 (global route); +35.1 (sign-off)
     - 0
     - +6.2 ps at FF (sign-off)
     - none
     - 0 (sign-off)
     - 19,712 placed cells (tile-r4: 20,870); 1,232 hold buffers at the tree (2,403); no SLVT
   * - top-r8b
     - as top-r8, repeated in a scratch clone on tile-r4's flow
     - global route (detailed route stopped for memory)
     - -35.3 (global route)
     - -0.76
     - -30.5 ps (global route)
     - none
     - not routed
     - 9,893 hold buffers at the tree
   * - top-s1
     - as top-r8b, chains stitched by clock gate (scratch)
     - clock tree
     - -3.7 after the tree
     - -0.007
     - +6.3 ps at the tree
     - not routed
     - not routed
     - 3,807 hold buffers at the tree
   * - top-s2
     - as top-r10, tile views taken at the top's edges with a 100 ps input limit (``e7d5830``, scratch)
     - global route
     - -8.5 (global route)
     - -0.013
     - +9.9 ps (global route)
     - none
     - not routed
     - 3,849 hold buffers at the tree; 1,349 SLVT (1.85%); 177 slew misses at global route
   * - top-s2b
     - as top-s2, setup repair at global route keeps the slew buffers, route setup margin 35 ps
       (scratch, global route again from top-s2's tree)
     - global route
     - +33.6 (global route)
     - 0
     - +10.0 ps (global route)
     - none
     - not routed
     - 2,823 SLVT (3.88%); 1 slew miss at global route (100.08 ps against 100 ps)
   * - top-r10
     - the flow of ``b1a7a49``: chains by clock gate, SLVT setup swaps, global route closed on its
       estimate, ECO round of the changed nets; tile-r5; from an empty folder, 10 threads
     - detailed route, sign-off before the ECO round (with ``f13bc86`` and ``a2e4864``); the ECO round stopped
       on DRT-1231
     - +12.2 (global route); -18.1 (sign-off before the ECO round, SS)
     - -0.041
     - +9.7 ps (global route); -0.6 ps at FF, 2 endpoints (sign-off)
     - none
     - 0 after detailed route (sign-off)
     - 64,398 placed cells (release 1.0: 71,803); hold buffers 3,745 at the tree and 631 at global
       route (top-r8 and top-r9: 9,893 and 805); 295 SLVT (0.5%); 120 slew misses at SS
   * - tile-r6
     - the flow of ``507c64b`` from an empty folder, 10 threads (release 1.1's candidate)
     - sign-off (SIGNOFF FAIL: record alone, cell area moved)
     - +28.8 (global route); +33.4 (sign-off)
     - 0
     - +8.1 ps at FF (extracted)
     - none
     - 0 after detailed route
     - 19,714 placed cells (tile-r5: 19,712); 1,618 hold buffers; no SLVT
   * - top-r11
     - the flow of ``507c64b`` on tile-r6, from an empty folder, 10 threads (release 1.1's candidate)
     - sign-off (SIGNOFF FAIL: slack, clocks, electrical, levels, record)
     - +35.0 (global route); -63.7 (extracted, before the ECO round); -6.2 (sign-off, 2 endpoints)
     - -0.012
     - +10.0 ps (global route); met at FF (sign-off)
     - none
     - 0 after the ECO round's clean-up
     - hold buffers 3,818 at the tree and 365 at global route, 60 in the ECO round; 2,074 SLVT
       (2.84%); 1 slew miss (103 ps at a tile pin); wire 1.628 m (release 1.0: 1.826 m)
   * - tile-r7
     - the flow of ``0af02d3`` and ``77880d6`` from tile-r6's placement, 10 threads (the record)
     - sign-off (SIGNOFF PASS, record written)
     - +28.8 (global route); +35.5 (flow's final); +33.4 (sign-off)
     - 0
     - +8.1 ps at FF (extracted)
     - none
     - 0 after detailed route
     - the same as tile-r6: 19,714 placed cells; 1,618 hold buffers; no SLVT
   * - top-r12
     - the flow of ``77880d6`` on tile-r7, from the floorplan, 10 threads (the record)
     - sign-off (SIGNOFF FAIL: clocks on a stale pending row alone; open: slack, electrical)
     - +35.1 (global route); -54.1 (extracted, before the ECO round); +16.8 (sign-off)
     - 0
     - -3.9 ps at FF on 2 SRAM write-data inputs (sign-off)
     - none
     - 0 after the ECO round's clean-up
     - 73,693 placed cells; hold buffers 3,856 at the tree, 571 at global route, 101 in the ECO
       round; 1,877 SLVT (2.55%); 1 slew miss (102.3 ps at a tile pin); clock slew 39.9 ps; wire
       1.630 m
   * - tile-r8
     - the flow of ``ae3caa4`` to ``e670d7d`` from an empty folder, 13 threads (the ECO at three corners)
     - sign-off (SIGNOFF PASS, record written)
     - +28.8 (global route); +33.2 (extracted, ECO stage); +33.4 (sign-off)
     - 0
     - +8.1 ps (extracted, three corners)
     - none
     - 0 after detailed route
     - the same as tile-r7; the ECO stage found no miss at SS, TT or FF
   * - top-r13
     - ``8c0b4b1`` (retire rule (a) at the acceptance); the flow of ``e670d7d`` on tile-r8, from
       synthesis, 13 threads
     - detailed route, stopped in its third pass after 3 h 8 min; resumed from its global route with
       the flow of ``9c05347``: sign-off (SIGNOFF FAIL: slack, electrical; record written)
     - -5.8 (global route, on the vector inputs); -76.3 (extracted, before the ECO round); -5.2
       (sign-off, 5 vector inputs)
     - -0.014; -5.15; -0.012
     - +8.7 ps (global route); -20.7 ps (extracted, before the ECO round); +9.1 ps (sign-off)
     - 4 register-port input buffers at SS (376 ps against 320)
     - 31,254 after pass 0, 3,975 after pass 1, 0 after pass 7 (3 h 42 min); 0 after the ECO round's
       clean-up
     - 50,541 synthesized cells (sign-off); hold buffers 3,819 at the tree, 1,007 at global route, 648
       in the ECO round; SLVT 890 (1.21%) at global route, 2,608 (3.5%) at the end; power 119.363 mW;
       wire 1.651 m
   * - top-r13b
     - top-r13 from its tree, with per-layer global-route adjustments (M2 0.5, M3 0.35, M5 to M7 0.15),
       14 threads (scratch)
     - global route, stopped in its repair
     - -346.8 (before repair; top-r13: -81.3)
     - -69.59
     - -39.6 ps before repair
     - none
     - not routed
     - leaf passes 50 min against 18
   * - top-r13c
     - top-r13's first ECO stage result, with the second ECO stage of ``fe29fae`` (one more round),
       12 threads
     - final stage; sign-off stopped in its DRC step once its timing was written
     - -3.2 (extracted, before the round); +10.2 (extracted, final stage); +8.9 (sign-off timing)
     - 0
     - +9.2 ps (extracted); +9.1 ps (sign-off timing)
     - the same 4 register-port input buffers at SS (376 ps against 320)
     - 70 after pass 0, 0 after pass 1 (3,006 s); 0 after the clean-up
     - 30 cells swapped to a faster threshold voltage, 5 slew buffers, 1 hold buffer
   * - top-r13d
     - top-r13's first ECO stage result, with the second ECO stage of ``b16983b`` (port buffers), 12
       threads
     - sign-off (SIGNOFF PASS, record written)
     - -3.2 (extracted, before the round); +8.9 (extracted, final stage); +9.8 (sign-off)
     - 0
     - +8.9 ps (extracted); +8.2 ps (sign-off)
     - none
     - 380 after pass 0, 8 after pass 1 (3,098 s); 0 after six clean-up passes (48 min)
     - as top-r13c, with 4 port buffers (BUFx2) and 2 more slew buffers (BUFx4) on the register ports;
       SLVT 2,638 (3.5%)

The records:

* ``tile-placement.rst``: the tile from tile-p1 to tile-p3, and its routed runs tile-r1 and tile-r2.
* ``top-placement.rst``: the top from top-p1 to top-p5, and what is still open.
* ``tile-signoff.rst``: the tile's run tile-r3 and its whole sign-off run.
* ``top-clock.rst``: the top's clock trunk, from the stock tree (c1) to the taps and balance of top-r3, the spread of
  top-r4's gated branches, the balance of each branch (c6 to c12, scratch) and the clock leaves split at global route.
* ``top-route.rst``: the top from synthesis to routing, runs top-r1 to top-r9, the post-route ECO's tests and the constraints of both modes in one session.
* ``ecos.rst``: each timing mode in an OpenROAD session of its own, in the tree, global-route and ECO stages.
* ``eco-reroute.rst``: the ECO round that routes only the changed nets, what the global router does on a routed
  database, and a forced round on the tile.
* ``top-ir.rst``: the top's static IR drop, its cause and the power grid and feed points that followed.
* ``own-checks.rst``: each of the project's own checks failing once on a bad input.
* ``port-reference.rst``: the port delays' reference register picked before the parasitics were read, the
  reading order that matches sign-off, and the ECO round and tile tap balance tried on top-r7's database.
* ``latency-trace.rst``: the workload's worst vector traced edge by edge on the RTL (``make latency-trace``), 54 cycles
  against the budget's 54 and the bound of 56.
* ``top-closure.rst``: the causes of release 1.0's top misses and their fixes, runs tile-r5, top-r8b, top-s1, top-s2,
  top-s2b, top-r10, tile-r6, top-r11, tile-r7, top-r12, tile-r8, top-r13, top-r13b, top-r13c and top-r13d, and the ECO route's DRT-1231 stops read
  on top-r10b.
* ``release-1.0.rst``: the release run of commit ``b8764ba``, its verdicts, own checks and hand-off listing.
