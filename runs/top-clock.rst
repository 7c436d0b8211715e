======================
Top clock tree, c1-c5
======================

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
