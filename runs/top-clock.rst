=======================
Top clock tree, c1-c12
=======================

The top's clock was developed on scratch copies of the placed top (top-p5, then the placement of
top-r2), each run of ``flow/cts.tcl`` stopped after the tree and its balance, before any repair.
Figures are at SS on placement parasitics, with clock wires estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 26

   * - Run
     - Tree
     - Setup
     - Hold
     - Register arrivals
   * - c1
     - stock tree builder on the whole clock, tiles and SRAMs among its sinks
     - -462.9 ps
     - -231.1 ps
     - issue controller 1,004 ps, tile pins 442 ps
   * - c2
     - own trunk to the tiles, stock tree for everything else from the trunk's entry buffer
     - -230.4 ps
     - -375.8 ps
     - mean 665 ps, clock gates from 280 ps, west port registers 1,002 ps
   * - c3
     - trunk with a gate, a register and a tile tap in each column, taps and gated nets built by
       the tree builder, balance by delay buffers
     - -115.1 ps
     - -233.3 ps
     - gated 620 ps, free 626 ps, tiles 624 ps, leaf bank registers 760 ps
   * - c4
     - as c3, one leaf bank gate per tile
     - -584.9 ps
     - -465.0 ps
     - tree builder cloned ten leaf bank gates, clones outside the tree
   * - c5
     - as c4, gates and taps held in place while the tree is built
     - -137.6 ps
     - -227.5 ps
     - gated 610 ps, free 616 ps, tiles 624 ps, leaf bank registers up to 811 ps

c1 and c2
=========

The stock tree builder put the tiles and SRAMs on a macro tree of their own and balanced it coarsely
against the registers, and it treats the 88 clock gates the same way. In c2 the tiles already hang on
the trunk, but the gates' clock pins still arrived at 280 ps and their registers at 600 to 700 ps, so
every gate's enable lost some 400 ps (setup -230.4 ps at ``u_leaf_bank.g_bank[0].u_gate.gate/ENA``).
The west port registers were reached through four wire repeaters behind a leaf 100 um away::

   62.5  748.7 ^ wire23764/Y (BUFx10_ASAP7_75t_L)
   61.4  810.2 ^ wire23763/Y (BUFx24_ASAP7_75t_L)
   95.9  906.0 ^ wire23762/Y (BUFx24_ASAP7_75t_L)
   96.2 1002.3 ^ clkbuf_leaf_120_clk_regs/Y (BUFx8_ASAP7_75t_L)

c3 to c5
========

From c3 on, every clock gate and every free register is moved to the tap of its nearest column, and
the tree builder gets only the taps and the gated nets (``-clk_nets``). A gated net is then not
balanced against the others, which left two faults. A leaf bank had one gate for 1,056 registers
spread over the whole spine, clocked 190 ps after the others (c3), so the RTL got one gate per tile.
The tree builder then cloned ten of those gates whose registers lay in two far apart groups, and
left the clones on nets outside the tree it balanced (c4: a clone's clock to its output took
460 ps). Held in place (FIRM), a gate or tap buffer is not cloned (c5), and the flow now stops if a
clone appears. The two groups were the metric registers by the reduction and the bit registers by
their tile's pins, up to 300 um apart (c5: g_tile[7] at 811 ps), so each tile now has a metric gate
and a bits gate in each bank.

c5 also showed the broadcast register at the west end, 600 um from the east tiles, because it
follows its many inputs there::

   Startpoint: u_issue_ctrl.bc_vector[170]_reg
   Endpoint: g_tile[7].u_tile
                                -137.6   slack (VIOLATED)

Registers that drive only tile inputs are now fixed at the centre of the pins they drive before
global placement (``scripts/block_registers.tcl``, 393 registers), as the port registers are.

Runs top-r2 and top-r3 carry all of these. Their tree and balance gave::

   cts: 8258 gated and 2103 free registers, 70 on no tap
   cts: free round 4, gated 578.7 ps, free 574.0 ps, top 577.8 ps, tiles 550.2 ps
   cts: tiles round 1, gated 578.2 ps, free 573.6 ps, top 577.3 ps, tiles 575.2 ps
   cts: trunk balanced with 40 delay buffers

The 70 registers on no tap are the ``clk_reg`` domain, which has its own tree from its pin.

top-r4: spread between gated branches
=====================================

top-r4 (placement density 0.2) balanced the means (gated 623.1 ps, free 623.0 ps, tiles' registers
623.5 ps, 72 delay buffers), but the means hide a wide spread between gated branches. The worst
hold path after the tree (``8_cts_tree_hold.rpt``, SS, placement parasitics) runs from a leaf bank
register to an output buffer register, clocked 257 ps apart::

   Startpoint: u_leaf_bank.g_bank[1].g_tile[15].tile_bits[13]_reg
   Endpoint: u_llr_output.g_row[32].stored[5]_reg
    41.2  424.7 ^ u_leaf_bank.g_bank[1].g_tile[15].u_bits_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
     0.7  497.4 ^ u_leaf_bank.g_bank[1].g_tile[15].tile_bits[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
   109.2  578.1 ^ u_llr_output.g_row[32].u_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
    85.6  663.7 ^ clkbuf_0_u_llr_output.g_row[32].row_clk/Y (BUFx12_ASAP7_75t_L)
    13.3  754.0 ^ u_llr_output.g_row[32].stored[5]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                -172.5   slack (VIOLATED)

The output buffer's row gate, an ICGx1, takes 109 ps to its output and the first buffer below it
86 ps, so its registers sit about 130 ps after the mean and the leaf bank's about 125 ps before it.
The hold repair after the tree then put in 11,170 buffers (about 13% of the top's cells), which
lengthen detailed routing. What the next tree needs: gates sized to their load, and a balance of
each gated branch against the mean rather than of the means alone. (The spread was read from this
path; the arrivals of every gate's registers were not tabulated.)

c6: balance of each gated branch (scratch)
==========================================

``scripts/clock_balance.tcl`` can now balance each gated branch against the mean of all registers,
after the balance of the means (setting ``clock_branch_balance``, off in the flow). A branch whose
registers come late gets the next larger clock gate, up to ICGx5, while it stays late; one whose
registers come early gets delay buffers (BUFx4) ahead of the gate's clock pin, one for each 20 ps of
the gap, and the rounds repeat until every branch lies within the trunk's tolerance (8 ps) or
nothing more can change. The free registers are then balanced against the gated ones again, and the
tiles against the top.

Measured in a scratch run of ``flow/cts.tcl`` and ``flow/groute.tcl`` on one thread, from top-r4's
``7_place.odb``, with the balance switched on (SS, placement parasitics at the tree). Before it,
the 150 gated branches spread over 217.6 ps; the means by kind of gate, from a table of each gate's
registers written from top-r4's ``8_cts.odb`` in a scratch session:

.. list-table::
   :header-rows: 1

   * - Gates (top-r4)
     - Gates
     - Registers
     - Buffers a gate
     - Gate clock pin
     - Registers' mean
   * - reduction rank gates
     - 2
     - 240
     - 32
     - 430.5 ps
     - 611 to 612 ps
   * - leaf bank metric gates
     - 32
     - 576
     - 3.9
     - 425.3 ps
     - 490 to 595 ps
   * - leaf bank bits gates
     - 32
     - 1,536
     - 7.8
     - 427.8 ps
     - 520 to 584 ps
   * - register block path gates
     - 16
     - 256
     - 3.7
     - 424.5 ps
     - 496 to 602 ps
   * - issue controller word gates
     - 12
     - 2,944
     - 25.2
     - 423.3 ps
     - 623 to 671 ps
   * - output buffer row gates
     - 55
     - 2,695
     - 8.4
     - 446.2 ps
     - 641 to 707 ps

Inside a branch the registers lie within 6 ps of each other, except the issue controller's words
(61 ps). The gates' clock pins all arrive within about 25 ps; the spread comes from what lies below
the gates: an ICGx1 driving eight or nine buffers (output rows) against three or four (metric and
path gates).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r4 (means only)
     - c6 (each branch)
   * - Spread between gated branches
     - 217.6 ps
     - 35.5 ps, after 7 rounds
   * - Delay buffers in the clock
     - 72
     - 489
   * - Clock gates by size, ICGx1/x2/x3/x4/x5
     - 150/0/0/0/0
     - 19/73/40/3/15
   * - After the tree: setup, hold
     - -88.1 ps, -172.5 ps (TNS -102.0 ns)
     - -86.4 ps, -148.8 ps (TNS -69.5 ns)
   * - After repair at the tree: setup, hold, hold buffers
     - -23.4 ps, +2.4 ps, 11,170
     - -2.1 ps, +1.3 ps, 7,054
   * - Global route, after its repair: setup, hold
     - -58.1 ps (TNS -2.14 ns), -34.7 ps
     - -112.4 ps (TNS -9.08 ns), -17.5 ps

The worst hold after the tree is no longer between gated branches but at the R input ports
(``rmat_data[97]`` to ``u_rmat_input.word_data[97]_reg``): the port delay counts from a register
near the mean (early, with the 0.95 derate, at 589 ps), and the capturing register sits at 730 ps,
on a leaf of the free registers' tree that also clocks two SRAMs. The worst setup path at global
route runs between two free registers of the reduction on different column taps
(``u_reduction.choice_select[1][4]_reg`` clocked at 724.5 ps, ``difference_negative[5]_reg`` at
567.9 ps after the period), over a net with a 154 ps wire. So the free registers' column trees
spread as the gated branches did, which the balance of their mean hides; the next step is to treat
each free register tap and each leaf that clocks an SRAM as a branch as well. Until setup at global
route is back, the balance stays off in the flow.

c7 to c12: a branch for every tap, gate and macro (scratch)
============================================================

These runs start from one placement of the top (``7_place.odb`` of the flow at ``206f6e1``: setup
-35.8 ps, TNS -2.32 ns), with the routed tile views of that flow. Each runs ``flow/cts.tcl`` and
``flow/groute.tcl`` unchanged apart from a copy of the tree's database written after the balance. The
first column, r5-base, is the flow of ``206f6e1`` itself on the same placement. The tree's figures were
read from that copy with ``mean_clock_arrival`` and the clock pins' slews, on placement parasitics with
clock wires on M5 as the stage sees them, and again on ``9_groute.odb`` after a global route in the
reading session.

What r5-base showed
-------------------

At SS after the balance of means, the gated branches and the register taps spread from 494.6 to
703.5 ps around a mean of 625.0 ps. The eight SRAMs, hung on four leaves of the west column's register
tree, came 93 to 139 ps after the mean, and the 22 registers on each of those leaves had edges of up to
195 ps at TT. The west port registers sat on the same tap, 100 um from it, and 24 of 570 port registers
were outside 55.6 ps of the mean (up to +63.5 ps). The rest of the slow edges at TT were leaves of the
tree builder that drive 8 to 20 registers over 83 to 110 um (``clknet_2_1_0_u_llr_output.g_row[33].row_clk``,
14 registers, 31 ps at its driver and 70 ps at the far register).

Changes
-------

- c7: each end of the spine gets a register tap of its own, beyond the tile rows, reached by a run
  from the end column: the west one takes the 516 port registers in the west strip, the east one
  the 51 at the east end. The SRAM clock pins get two taps from the west run, four pins each. The
  balance treats every register tap, clock gate, SRAM tap and tile tap as a branch and brings its
  mean to the mean of all registers: an early branch gets delay buffers ahead of it, a late gate is
  sized up. Leaf buffers whose far register sees more than 70 ps at SS get a second buffer of the
  same size over half of their registers. The tile's insertion delay is the view's latest clock tree
  path (191.2 ps at SS) in place of the midpoint of earliest and latest (178.6 ps), because the tile's
  registers sit at 186.3 ps on average when its clock pin is driven by a BUFx12.
- c8: one SRAM tap for each macro (four SRAMs on a BUFx12 still gave 143 ps at TT), and leaves split
  at 55 ps at SS, because a wire-bound edge is nearly as slow at TT as at SS.
- c9: the registers and gates of a module join the column nearest the module's centre, if that
  column lies within 129 um of them. The reduction straddles the trunk's root between columns 3 and
  4, so its paths had only the first 125 ps of the clock in common.
- c10: a late branch first loses its own delay buffers. c9 had left three register taps 18 to 30 ps
  late, since delay could only be added.
- c11 (stopped at the tree) and c12: steps of 24 ps, the delay of a BUFx4 ahead of a tap, with a
  tolerance of half a step, and a branch that would step back over the mean is settled on the nearer
  of its last two states. c10 had toggled one buffer in and out from its third round to its twelfth.

The balance of c12 ends after 6 rounds::

   cts: 8 macro clock taps
   cts: leaf pass 0, 175 leaves over 55 ps split
   cts: balance round 6, mean 623.6 ps, registers -6.4 to +12.1, tiles -11.9 to +11.9, macros -11.7 to +4.5, gates -23.8 to +13.1, 325 delay buffers, 100 gates sized

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5-base
     - c7
     - c8
     - c9
     - c10
     - c12
   * - After the tree: setup, hold (TNS)
     - -130.4, -169.3 ps (-106.5 ns)
     - -91.3, -82.6 ps (-45.2 ns)
     - -91.8, -92.4 ps (-43.8 ns)
     - -106.7, -82.9 ps (-40.6 ns)
     - -93.8, -84.9 ps (-41.1 ns)
     - -95.9, -88.5 ps (-41.9 ns)
   * - Delay buffers in the clock, gates sized
     - 72, 0
     - 701, 383 steps
     - 717, 354 steps
     - 411, 155 steps
     - 358, 88
     - 325, 100
   * - After repair at the tree: setup, hold
     - -21.8, -5.0 ps
     - +5.8, -15.5 ps
     - +7.5, +5.7 ps
     - +2.3, +6.2 ps
     - +5.4, +6.4 ps
     - +6.5, +5.6 ps
   * - Hold buffers at the tree
     - 12,396
     - 10,468
     - 10,309
     - 9,912
     - 9,807
     - 9,894
   * - Global route before repair: setup (TNS), hold
     - -127.5 ps (-18.1 ns), -34.2 ps
     - -155.0 ps (-52.6 ns), -32.0 ps
     - not run
     - not run
     - -102.1 ps (-31.8 ns), -33.6 ps
     - -94.1 ps (-26.0 ns), -26.2 ps
   * - Global route after repair: setup (TNS), hold (TNS)
     - -45.1 ps (-3.02 ns), -38.2 ps (-0.74 ns)
     - -32.0 ps (-1.55 ns), -23.2 ps (-0.52 ns)
     - not run
     - not run
     - -16.9 ps (-0.12 ns), -50.2 ps (-15.5 ns)
     - -33.0 ps (-0.63 ns), -28.1 ps (-2.57 ns)

The tree itself, on placement parasitics (the tree's database) and on global-route parasitics
(``9_groute.odb``). The port registers are the 570 flops reached from a data port through
combinational cells, and the tile offsets add the tile's mean register arrival as the project's clock
tree check measures it (207.2 ps at SS, 151.4 ps at TT, 120.0 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - r5-base, tree
     - c12, tree
     - r5-base, global route
     - c10, global route
   * - Branch means at SS
     - 494.6 to 703.5 ps
     - 599.8 to 636.7 ps
     - not read
     - 624.6 to 738.6 ps
   * - Port registers from the mean at SS
     - -38.7 to +63.5 ps, 24 outside
     - -10.6 to +15.2 ps, 0 outside
     - not read
     - -36.6 to +51.9 ps, 0 outside
   * - Port registers from the mean at TT
     - -22.6 to +56.7 ps, 2 outside
     - -6.7 to +16.5 ps, 0 outside
     - -39.7 to +64.1 ps, 20 outside
     - -28.7 to +53.4 ps, 0 outside
   * - SRAM clock pins from the mean at SS
     - +92.9 to +138.7 ps
     - -11.7 to +4.5 ps
     - not read
     - not read
   * - Clock pin slew at TT: pins over 60 ps, worst
     - 143, 194.9 ps (SRAM)
     - 0, 57.9 ps
     - 810, 235.7 ps (SRAM)
     - 101, 89.1 ps (output buffer rows)
   * - Tiles from the mean at SS (at FF)
     - +26.3 to +27.9 ps
     - +4.1 to +27.8 ps
     - not read
     - -21.8 to +27.2 ps (-17.8 to +22.0 ps)

What was found
--------------

The per-branch balance holds the port registers and the SRAMs at the mean and takes the slow SRAM
leaves out, and the setup at global route after repair is better than r5-base's in every run
(c12: -33.0 ps against -45.1 ps). The hold buffers fell by a fifth, not more. At the tree, 5,816 of
c8's endpoints lay under the 10 ps hold margin, against 5,629 in r5-base, but the worst scan input
missed by 39.3 ps against 169.3 ps. Of those endpoints 5,090 are scan inputs (``SI``), 519 the port
registers' ``D`` and 207 SRAM inputs. A scan input takes the previous flop's output with no logic
between them, and the chains are stitched by location, so neighbours in a chain often hang on
different branches. The 5% derate on the clock paths that they do not share then outweighs the hop::

   Startpoint: u_leaf_bank.g_bank[0].g_tile[3].tile_bits[36]_reg
   Endpoint: u_leaf_bank.g_bank[1].g_tile[3].tile_bits[45]_reg
   605.4 ^ u_leaf_bank.g_bank[0].g_tile[3].tile_bits[36]_reg/CLK (SDFHx1_ASAP7_75t_L)
   663.2 v u_leaf_bank.g_bank[1].g_tile[3].tile_bits[45]_reg/SI (SDFHx1_ASAP7_75t_L)
   701.2 ^ u_leaf_bank.g_bank[1].g_tile[3].tile_bits[45]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -14.2   clock reconvergence pessimism
   -39.3   slack (VIOLATED)

A port register's hold counts from a reference register near the mean, early, against its own
clock, late, with no common path credited, so each of them misses by about 80 ps at SS at the tree
whatever the balance. The clock tree alone therefore cannot cut the hold buffers much further. The
scan stitching would have to follow the clock branches.

The balance is made on placement parasitics, and global routing moves it. On c10's global route the
branch means spread over 114 ps at SS (the register block's path gates at +68 and +76 ps, the west
port tap at +45 ps), the west trunk's first repeater took 70.3 ps at FF (late) against 36.8 ps (early) for
the east one, and the port registers reach +53.4 ps at TT, just inside 55.6 ps. The slow edges at TT on
the global route are all on leaves of the output buffer's rows (101 pins, up to 89.1 ps), which
read under 55 ps at the tree. That is also why the hold at global route after repair got worse in
c10 (the vector port registers, -50.2 ps at FF). The next step is to balance and
split the leaves on global-route parasitics of the clock nets, which these runs did not do.

The tiles stay within 30 ps of the mean at SS and FF on both parasitics, but only just by the
project's check, because its tile figure is timed with the tile SDC's BUFx2 driving cell on the
clock port: 207.2 ps at SS, where a BUFx12 drive gives 186.3 ps and the view's clock tree paths are
166.0 and 191.2 ps. The balance aims at 191.2 ps, so the check reads each tile about 16 ps later than
the balance does.

Not run: a detailed route of any of these trees, the sign-off clocks check and the project's clock
tree check on a routed database, and the shift mode's figures beyond the flow's own repair.

Clock leaves split again at global route (top-r7 placement)
============================================================

top-r7 routed the tree of c12 (``runs/top-route.rst``). On its ``9_groute.odb``, timed at TT on the
global route, 81 register clock pins were still over 60 ps. All but one lay on the leaves of the
output buffer's row gates (``clknet_2_1_0_u_llr_output.g_row[52].row_clk``, 9 pins, 15 loads on a
BUFx12), which read under 55 ps on the tree's estimate. The SRAM clock pins read 21 to 23 ps.

The global-route stage now starts with a session of its own (``flow/groute_leaves.tcl``) that routes
the tree's database globally and splits every leaf whose slowest register edge passes
``route_leaf_slew_ps`` (50 ps at SS) on that route, with the same split as the tree stage
(``scripts/clock_leaves.tcl``), then legalizes and routes again, up to three times. The margin of
10 ps below the limit is left for extraction. In the same session as the repairs, the estimator
stopped with EST-0104 on the first ``repair_design`` after a split. The tile does no second split,
since its clock pins stay under 60 ps at TT after extraction (tile-r3).

Moving the split out of ``scripts/clock_balance.tcl`` left the top's tree unchanged: ``8_cts.odb``
rebuilt from top-r7's placement was identical byte for byte. The stage was then run from top-r7's
placement with the flow of ``bae8c9e`` (which also has the shift mode in a session of its own,
``runs/ecos.rst``), on 3 threads, with top-r7's tile views. Figures at TT are read with all clock
pins on the global route of ``9_groute.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r7 (``f0c9b11``)
     - ``bae8c9e``
   * - Leaves split at global route
     - none
     - 168, 7 and 5 over three passes
   * - Register clock pins over 60 ps at TT
     - 81 (up to 89 ps at the LLR row leaves)
     - 1 (``clknet_1_1_0_clock_registers_2_net``)
   * - Before repair: setup (TNS), hold (TNS)
     - -136.5 ps (-25.8 ns), -32.6 ps (-7.42 ns)
     - -105.9 ps (-35.0 ns), -29.5 ps (-1.45 ns)
   * - Shift mode, hold before and after its repair
     - not seen alone
     - +5.4 ps, +10.0 ps
   * - After repair: setup (TNS), hold (TNS)
     - masked by the modes' leak, -30.4 ps (-0.30 ns)
     - -31.7 ps (-0.33 ns), -23.7 ps (-2.66 ns)
   * - Hold buffers at global route
     - 170
     - 853 and 1

The tree stage of ``bae8c9e`` on the same placement gave setup +3.3 ps and hold +5.6 ps after
repair, and its shift session found and repaired one hold miss of -18.4 ps that the functional
session had not seen.

Not run: a detailed route of this global route, and the sign-off clocks check on it. The hold at
global route is repaired on placement parasitics at the top, and the split leaves move the arrivals
that it was repaired for, which may explain the larger hold TNS.
