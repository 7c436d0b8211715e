==============================
Samosa-DET integration notes
==============================

``samosa_det`` is the MIMO detector of one 100 MHz uplink carrier, delivered as a hard block with
its own layout, abstract and timing views. The baseband SoC places four copies, one per carrier.
Each copy has its own clocks, resets, streams and register port. The QR engine connects on the
west edge, the LDPC decoder on the east edge and the register host on the south edge. The path tile
``ssfe_tile`` is delivered too, because the top's GDS and netlist instantiate it sixteen times, but
you never place it yourself. You find the ports and the
register map in the Samosa-DET interface specification, and the function, floorplan and clocking in
the Samosa-DET specification.

The block is not signed off. Release 1.0 signs off the tile but not the top
(``runs/release-1.0.rst``). The clock, power and IR figures below come from release 1.0 (the top of
run top-r9, the tile of tile-r4), and the port figures and chain table from run top-r7, whose outline,
pins, supplies and chains release 1.0 keeps unchanged (all runs are described in
``runs/README.rst``). What stays open is listed under `What was not
checked`_ and, with its figures, in ``signoff/pending``.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``samosa_det``
     - ``ssfe_tile``
   * - Outline
     - 749.088 x 197.640 um
     - 81.648 x 51.840 um
   * - Signal pins
     - 726, on the west, east and south edges
     - 486, on the north edge
   * - Signal pin layers
     - M4 and M6 (west, east), M5 (``clk``), M7 (south)
     - M5 and M3
   * - Supply pins
     - M9 straps over the whole outline
     - M6 straps
   * - Obstructed in the abstract
     - M1 to M9, whole outline
     - M1 to M6, whole outline

You must route around the top, because its abstract obstructs all metal layers over the whole
outline. Its pins are 0.3 um deep at the die edge, and the north edge has none. The top's pins, as
placed in top-r7:

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 10 16

   * - Edge
     - Ports, in order
     - Layer
     - Spacing
     - Span
   * - West
     - from south to north: ``rmat_data[127:0]``, ``rmat_valid``, ``rmat_ready``, ``rmat_slot``,
       ``rmat_last``, ``vec_valid``, ``vec_ready``, ``vec_slot``, ``vec_group[6:0]``,
       ``vec_data[223:0]``, ``rmat_data[255:128]`` (494 pins)
     - M4 and M6, alternating
     - 0.39 um
     - y 2.364 to 195.280 um
   * - East
     - from south to north: ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_data[47:0]``
       (51 pins)
     - M4 and M6, alternating
     - 0.5 um
     - y 86.316 to 111.324 um
   * - South
     - ``clk``
     - M5
     -
     - x 404.796 um
   * - South, west of ``clk``
     - from west to east: ``rst_reg_n``, ``clk_reg``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]`` (81 pins)
     - M7
     - 0.5 um
     - x 360.208 to 400.208 um
   * - South, east of ``clk``
     - from west to east: ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[47:0]``,
       ``scan_out[47:0]`` (99 pins)
     - M7
     - 0.5 um
     - x 409.360 to 458.384 um

Pin order files
---------------

The floorplan writes each level's pin order to ``build/LEVEL/LEVEL.pins``, and ``make handoff``
copies it to ``build/handoff/LEVEL/LEVEL.pins``. Lines that begin with ``#`` are comments. In the
top's file each line gives the edge, the pin, its layer and the centre of the pin along the edge in
um (y on the west and east edges, x on the south edge), for example ``west rmat_data[0] M4 2.364``.
In the tile's file each line gives the index, the pin, its layer and its x position along the north
edge, from west to east. The positions lie on the routing tracks of their layers. The pin scripts
place the pins from the outline and the settings alone, and the positions stay fixed while the
outline is frozen.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Clock
     - Pin
     - Period
     - Relation
   * - ``clk``
     - south edge, M5, x 404.796 um
     - 1.111 ns (900 MHz)
     - core clock
   * - ``clk_reg``
     - south edge, M7, x 360.720 um
     - 5 ns (200 MHz) or slower
     - asynchronous to ``clk``
   * - both, mode ``shift``
     - as above
     - 10 ns
     - asynchronous to each other

The port budgets count from the mean clock arrival at the top's registers, not from the clock pin.
Balance your tree so that each copy's ``clk`` pin is reached earlier than the registers at the far
end of its streams by the block's mean insertion delay, so that registers on both sides see the same
edge. The Liberty views carry the insertion delay as the earliest and latest clock tree paths of
each clock pin, and the registers' mean insertion of each clock as a comment after the library
line (``/* mean register clock insertion of clk: ... ps */``), taken in the view's own session at
the view's clock edge. Balance to the mean: the latest path lies well after it (the tile's view:
214.3 ps at SS against a mean of 195.1 ps).

.. list-table:: Clock figures of release 1.0 (sign-off, unless another source is named)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean register arrival
     - 606.2 ps
     - 457.5 ps
     - 372.5 ps
   * - ``clk``, earliest and latest clock tree path of the Liberty view (rising edge)
     - 520.1, 645.5 ps
     - 392.4, 499.7 ps
     - 319.6, 414.0 ps
   * - ``clk_reg``, mean register arrival
     - 150.7 ps
     - 109.0 ps
     - 86.5 ps
   * - Worst of 570 ``clk`` port registers from the mean (limit 55.6 ps)
     - 34.1 ps
     - 26.7 ps
     - 24.8 ps
   * - Worst of 63 ``clk_reg`` port registers from the mean (limit 250 ps)
     - 1.3 ps
     - 1.2 ps
     - 1.3 ps
   * - Tiles' registers from the top's ``clk`` mean (project's clock tree check, limit 30 ps)
     - -21.5 to +14.1 ps
     - not measured
     - -9.4 to +11.9 ps
   * - Worst register clock slew (limit 60 ps at TT)
     - not judged
     - 63.3 ps, 1 pin over
     - not judged

The tile's own tree gives a mean register arrival of 207.2 ps at SS and 120.0 ps at FF with the
constraints' BUFx2 on its clock pin (sign-off, tile-r3), or 186.3 ps and 110.9 ps behind the top
trunk's BUFx12 (project's clock tree check, release 1.0).

Resets
======

Both resets are active low and asynchronous at the pins. You can assert and release them at any
time. Each pin is sampled by a four-flop synchronizer (``reset_sync``) in its own clock domain, and
``rst_reg_n`` by one in each domain. Because the kit's scan flops have no asynchronous reset, the
logic behind them uses synchronous reset, and the asserting edge is synchronized as well as the
releasing one. The synchronized reset changes at the fourth edge of the domain's clock after the pin
changes, and the registers behind it take the reset at the fifth, so the clocks must run while a reset
is asserted.

Hold ``rst_n`` low for at least two ``clk`` periods and ``rst_reg_n`` for at least five ``clk_reg``
periods. At power-up, hold both low together for at least five ``clk_reg`` periods.

In the next table E1 and R1 are the first ``clk`` edges after ``rst_n`` falls and rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - At the ports
   * - ``rst_n`` falls
     - ``vec_ready`` and ``rmat_ready`` are 0 from cycle E4. A vector or R word can still transfer
       at edges E1 to E4, and an LLR word up to edge E5. The core is cleared at edge E5,
       which drops everything taken before. ``llr_valid`` is 0 from cycle E5.
   * - ``rst_n`` rises
     - The core leaves reset in cycle R4. ``rmat_ready`` is 1 from cycle R5, and the first R word
       can transfer at edge R6. A register request that waited through the reset is performed from
       cycle R4, and ``reg_ack`` rises within six ``clk_reg`` cycles of it. No vector is taken until
       your host sets CONTROL.enable again.
   * - ``rst_reg_n`` falls
     - ``reg_ack`` can still rise at the first four ``clk_reg`` edges and complete the access under
       way. From the fifth ``clk_reg`` edge, ``reg_ack`` and ``reg_rdata`` are 0 until a new access
       completes. Lower ``reg_req`` when you assert ``rst_reg_n`` and treat the access under way as
       lost.
   * - ``rst_reg_n`` rises
     - The handshake leaves reset at the fourth edge of each clock. A request that is already
       raised is then served, because ``reg_req`` is a level, and ``reg_ack`` rises within six
       ``clk_reg`` cycles of the fourth ``clk_reg`` edge.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - the vectors in flight (their remaining words are never sent), both SRAM halves, the output
       buffer and its credit, the counters, and the configuration (CONTROL.enable 0, LLR_FORMAT
       shift 0 and clip 127, PATH 0)
     - the register handshake. An access performed before the reset is acknowledged normally, and a
       request not yet performed is held and performed after it.
   * - ``rst_reg_n``
     - the register handshake on both sides
     - the configuration, the counters and the traffic

A typical bring-up is:

1. Start ``clk`` and ``clk_reg``, and hold ``rst_n`` and ``rst_reg_n`` low together for at least
   five ``clk_reg`` periods.
2. Release both resets, in either order.
3. Write PATH_t for every tile and LLR_FORMAT while CONTROL.enable is 0, then set CONTROL.enable.
4. Give every slot whose R you write at least one vector, and offer a slot's first vector only
   after its first R word has transferred. In normal operation a half is released only by the first
   vector of the next slot, and a first vector offered earlier gives eight words of zero LLRs or
   runs on an older slot's R of the same tag.

With ``scan_mode`` at 1 a reset bypasses its synchronizer and acts at the next edge of its clock.
The edges at each port are given in the Samosa-DET interface specification, section Resets at the
ports.

Port budgets
============

A budget counts from the mean clock arrival at the top's registers of the port's clock, at each
corner. The external delay is what your side may take, from that edge to the pin for an input, and
from the pin to the edge at your register, setup included, for an output. The block keeps the
period less the external delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 15 41 10 12 10 12

   * - Interface
     - Ports
     - Clock
     - External, max
     - External, min
     - Left inside
   * - Vector stream
     - ``vec_valid``, ``vec_data``, ``vec_group``, ``vec_slot`` in, ``vec_ready`` out
     - ``clk``
     - 722 ps
     - 0
     - 359 ps
   * - R stream
     - ``rmat_valid``, ``rmat_data``, ``rmat_slot``, ``rmat_last`` in, ``rmat_ready`` out
     - ``clk``
     - 500 ps
     - 0
     - 581 ps
   * - LLR stream
     - ``llr_ready`` in, ``llr_valid``, ``llr_data``, ``llr_last`` out
     - ``clk``
     - 444 ps
     - 0
     - 637 ps
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``clk_reg``
     - 2 ns
     - 0
     - 2.97 ns

The hand-off constraints express the mean as ``-reference_pin`` on the clock pin of the register
whose arrival lies nearest that corner's mean. Each file carries the budget of its own corner.
The register changes with the corner and with the layout. In release 1.0's functional files it is
``u_issue_ctrl.g_set[2].g_word[1].stored[179]_reg/CLK`` at SS and
``u_issue_ctrl.g_set[3].g_word[0].stored[20]_reg/CLK`` at FF for ``clk``, and
``u_reg_block.reg_rdata[24]_reg/CLK`` at both for ``clk_reg``. Take the names from the files that come with your copy. The committed constraints in
``constraints/`` find the register only when they are read, through a script of the sign-off
command, so use the hand-off files in your own flow.

Because all minimum delays are 0, the block assumes that an input holds until the edge reaches its
mean register arrival. It guarantees only that an output does not change before that edge plus the
8 ps hold uncertainty. Your receiving registers must meet their own hold time on your side. Every
port register lies within the kit's port skew of the mean (5% of the period, 55.6 ps for ``clk`` and
250 ps for ``clk_reg``), which sign-off checks.

Data inputs go straight into a register beside their pin, and the outputs come straight from
registers. ``vec_valid``, ``rmat_valid`` and ``llr_ready`` pass a few gates into the load enables of
their port registers. The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and
4 fF on each output. The Liberty views leave the driving cell out, and your timing uses your own
drivers.

.. list-table:: Port figures of top-r7 (sign-off)
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Worst
   * - Input setup at SS
     - -37.3 ps on ``vec_data[124]`` (113 endpoints, TNS -1.11 ns, all vector inputs)
   * - Output setup at SS
     - +119.0 ps on ``vec_ready``
   * - Output hold at FF
     - +35.0 ps on ``llr_last``

The vector inputs therefore did not hold their 722 ps budget at SS in top-r7. In release 1.0 the
port paths are not among the setup misses, which lie inside the reduction (-132.8 ps at SS); the
block meets setup at TT (+107.4 ps) and FF (+156.6 ps). Port slacks of release 1.0 were not read out
one by one.

The other ports carry no budget:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - Mode ``func``
     - Mode ``shift``
   * - ``rst_n``, ``rst_reg_n``
     - at most 1.111 ns, no hold check
     - at most 10 ns, no hold check
   * - ``scan_en``, ``scan_mode``
     - held at 0 (input delay 778 ps)
     - held at 1 (input delay 7 ns)
   * - ``scan_in``, ``scan_out``
     - at most 1.111 ns, no hold check
     - 7 ns, minimum 0, from the mean of the chain's clock

In mode ``shift`` the stream and register ports also have 7 ns (70% of the 10 ns period) with a
minimum of 0.

Power
=====

The supply pins are the M9 straps of the top's mesh, 2 um wide and running the full height of the
die (y 0.531 to 197.109 um), a VDD and VSS pair every 10.8 um with the two straps 1 um apart. The
top-r7 abstract has 70 VDD and 71 VSS straps, the first VSS strap starting at x 1.432 um and the
first VDD strap at x 4.432 um. Your grid must land on them. The tile is fed at its M6 straps,
where the top's M7 straps join them.

Sign-off feeds the top from a bump array over it, with the supplies ideal at the bumps:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bump array
     - Assumed
   * - Pitch along x
     - 43.2 um, the first column at x 21.6 um
   * - Rows
     - 3, at y 32.94, 98.82 and 164.70 um
   * - Nets
     - VDD and VSS alternating along a row and from row to row, 26 VDD and 25 VSS bumps
   * - Pad
     - 20 um square, joined to every M9 strap of its net under it, fed every 2.5 um across the pad
   * - Feed points
     - 468 VDD and 450 VSS, listed in ``signoff/samosa_det.feed.toml`` (``make feed-points``)

The kit's M9 is thin (about 0.4 ohm a square), so the top holds its share of the drop only if your
bump array is at least this dense and its pads at least this large. Any drop in your package and
bumps comes on top of the block's.

The static IR limit is 3% per rail, shared as 2% for the top (14 mV at 0.7 V) and 1% for the tile
(7 mV), because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (TT, workload run)
     - ``samosa_det``
     - ``ssfe_tile``
   * - Power
     - 119.5 mW with the 16 tiles and 8 SRAMs, 100% of 240,310 pins annotated (release 1.0)
     - 4.62 mW, 100% of 67,517 pins annotated (release 1.0)
   * - Tiles and SRAMs, within the top's power
     - 106.3 mW: 16 x 4.62 mW and the SRAMs' 32.4 mW (release 1.0)
     -
   * - Static IR drop, VDD and VSS
     - 1.55% and 1.25% (release 1.0), against 2%
     - 0.31% at worst, fed at the M6 pins (release 1.0)

Sign-off counts each SRAM at its Liberty power plus 1.5 mW (``macro_mw`` in
``signoff/samosa_det.limits.toml``), 4.05 mW a macro, and each tile at the power of the tile's own
sign-off run on its workload (4.62 mW). The rest of the 119.5 mW, 13.2 mW, is the top's own cells. Top-r7's
45.3 mW left the tiles out, because its tree had run no sign-off of the tile. These figures rest on
the SRAM's typical view with its assumed 1.5 mW, and on activity from a run without cell delays.
They are estimates.

Scan
====

The top has 48 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each chain holds one clock
domain. Chain 0 holds the 70 flops of the ``clk_reg`` domain and is shifted by ``clk_reg``. Chains 1
to 47 hold the ``clk`` domain, into which the tiles' 64 chains are joined whole. The stitch follows
the placement, and the lengths change with every layout. Take them from the chains file of your
copy.

.. list-table:: Chains of top-r7
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops
     - Tile chains
   * - 0
     - ``clk_reg``
     - 70
     - none
   * - 1 to 47
     - ``clk``
     - 50 to 1,001 each, 42,313 in all
     - 0 to 2 each, 64 in all

To shift, hold ``scan_en`` and ``scan_mode`` at 1 and both resets at 1, and run ``clk`` and
``clk_reg`` at 10 ns. ``scan_en`` selects the shift path and opens all clock gates, in the tiles
too. ``scan_mode`` bypasses the reset synchronizers, and a reset pin at 0 would clear the logic at
the next edge. The two clocks need no phase relation while shifting, because no chain crosses
between them, and the chains have no lockup latches. Every stage inverts the shifted bit (the kit's
scan flop has only QN), so a chain of odd length delivers its pattern inverted. A bit at
``scan_in[k]`` appears at ``scan_out[k]`` after as many edges of the chain's clock as the chain has
flops. No chain ends on the first stage of a synchronizer.

The chains file (``build/handoff/samosa_det/samosa_det.chains``) has one line a chain with the
chain, its flops, its clock domain and the number of tile chains joined into it. The tile's file
gives each of its four chains with its flops and its first and last flop.

In functional use you must hold ``scan_en`` and ``scan_mode`` at 0. The chain ports then carry
nothing, and you need not time them in functional mode.

Only the shift is checked. The project's scan shift simulation pushed a random pattern through each
chain of the routed top-r7 and its tile, and all 48 chains of the top and the 4 of the tile passed.
The hand-off has no capture mode, and no test patterns were generated.

Hand-off views
==============

``make handoff`` builds both levels to GDS and collects their views under ``build/handoff/LEVEL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, streamed with the kit's layer map. The top's GDS holds the tile's layout. The SRAM
       ``fakeram_256x64`` has no layout in the kit, so its cells are empty in the top's GDS.
   * - ``LEVEL.lef``
     - abstract, pins and obstructions, from the routed database
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models at SS, TT and FF, each written in a session with that corner alone and from the
       constraints without their driving cell, so that no arc carries a port driver's delay. The
       tile's views, from the flow after release 1.0, take its data inputs at 100 ps edges (SS, TT)
       and at ideal ones (FF), its clock pin at the edge of the top's taps, and carry
       ``max_transition : 100`` on each data input. They carry no power data, and their area
       attribute is not the outline, which the LEF gives.
   * - ``LEVEL.v``
     - final netlist, with fill and tap cells left out
   * - ``LEVEL.spef``
     - parasitics of the routed database (OpenRCX, the kit's single rule set)
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of modes ``func`` and ``shift`` at SS, TT and FF, in plain SDC, written from the
       routed database. Each port delay counts from the clock pin of the register whose arrival
       lies nearest the level's mean register arrival at that corner (``-reference_pin``), so the
       port budgets follow the level's own clock tree. The SRAM's derate is the corner's own.
       The project's flat timing check reads the top's functional files.
   * - ``LEVEL.pins``
     - pin order, written by the pin scripts (see `Pin order files`_)
   * - ``LEVEL.chains``
     - scan chains with their lengths and clock domains, written by the stitch scripts

Corners and derates
===================

The views cover the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) corners.
Sign-off times them with 5% OCV on cells and nets, 30 ps setup and 8 ps hold uncertainty. The SRAM
has a typical view only, and the constraints derate it by 10% early and late, and by a further
factor of 1.4 late at SS.

A view keeps one delay an arc, the one of late analysis. The top's constraints therefore give the
tile's view an early cell derate of 0.89 in place of 0.95: flat timing of top-r11 read the tile's
early clock-to-output at 0.897 of the view's arc at SS and FF. The top's own views are written
the same way, so their outputs' early delays lie below the arcs too; that share was measured for the
tile's view only.

What was not checked
====================

* The SRAM comes as a typical Liberty view and a LEF, with no layout. DRC and LVS took it as its LEF
  pins, and every figure that rests on it is an estimate: the timing of SRAM paths, the SRAM power
  and the IR drop.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted
  no device, at both levels, and the top's run traced the tiles to their pins without looking
  inside them.
* The DRC deck ran on 300 of the top's 1,500 windows and on 36 of the tile's 54 windows (release
  1.0). Markers in the rules that stock blocks break too (217,004 at the top, 12,177 in the tile)
  were not judged. The kit has no antenna rules.
* Release 1.0's top misses setup at SS by up to 132.8 ps (236 endpoints, inside the reduction), hold
  at FF by 11.2 ps on 44 SRAM address inputs and at TT by 2.8 ps on one scan input, the slew limit
  on 162 pins at SS, and the clock slew limit at TT on one pin (63.3 ps). Flat timing across both
  levels misses setup at SS by 231.0 ps. Its Liberty views carry that timing. The latest top, of run
  top-r13d (not released), passes sign-off (setup +9.8 ps at SS, hold +8.2 ps at FF) and flat
  timing (``runs/top-closure.rst``); it is not a release, and its views are not in release 1.0's
  hand-off folder.
* Release 1.0's hand-off folder holds every view of both levels, with the plain SDC files for each
  mode and corner (listed in ``runs/release-1.0.rst``). Flat timing reads those SDC files.
