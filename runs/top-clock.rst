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
