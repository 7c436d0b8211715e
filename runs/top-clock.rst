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
