==============================
Samosa-DET integration notes
==============================

``samosa_det`` is delivered as a hardened block with its own timing views, abstract and layout, for
placement in the baseband SoC next to the QR engine and the LDPC decoder. The path tile
``ssfe_tile`` is delivered too, because the top's GDS and netlist instantiate it. You find the
ports and the register map in the Samosa-DET interface specification and the function, floorplan
and clocking in the Samosa-DET specification.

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
       constraints without their driving cell, so that no arc carries a port driver's delay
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
     - pin order, written by the pin scripts
   * - ``LEVEL.chains``
     - scan chains with their lengths and clock domains, written by the stitch scripts

Clocks
======

``clk`` (1.111 ns) enters on M5 at the middle of the south edge and ``clk_reg`` (5 ns) on M7 west of
it. The timing views count each path from the clock pin, and the insertion delay of the top is
stated below so that the SoC's tree can be balanced against it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``ssfe_tile``
     - ``samosa_det``
   * - Mean insertion delay at SS, from the clock pin
     - 207.2 ps (sign-off, with the port driver)
     - 577.3 ps (placement parasitics, run top-r3)
   * - Register skew at SS
     - 17.7 ps (sign-off)
     - not yet measured on a routed database
   * - Mean insertion delay at FF
     - 120.0 ps (sign-off)
     - not yet measured

The Liberty models carry the insertion delay as the clock pin's early and late clock tree paths. The
top's figures will be restated from its routed database.

Power
=====

The supply pins are the M9 straps of the top's mesh (2 um wide, a VDD and VSS pair every 10.8 um).
The SoC's grid must land on them. Sign-off feeds the top at a bump array over it: bumps every
43.2 um along x in three rows 65.9 um apart, VDD and VSS alternating and staggered from row to row,
each on a 20 um square pad that joins every M9 strap of its net under it (918 points, listed in
``signoff/samosa_det.feed.toml``). The top holds its 2% share of the IR drop only if your bump array
is at least this dense and its pads at least this large, because the kit's M9 is thin (about
0.4 ohm a square). The tile is fed at its M6 straps, where the top's M7 straps join them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``ssfe_tile``
     - ``samosa_det``
   * - Power on the workload, TT
     - 4.62 mW (sign-off)
     - not yet run
   * - Static IR drop
     - 0.31% (2.2 mV, limit 1%)
     - not yet run (limit 2%)

Scan
====

The top has 48 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the 70 flops of the
``clk_reg`` domain and chains 1 to 47 the ``clk`` domain, each at most 1,200 flops, with the tiles'
four chains each joined into them. Every stage of a chain inverts the shifted bit (the kit's scan flop
has only QN), so a chain of odd length inverts the pattern. ``scan_en`` selects the shift path and
opens every clock gate, and ``scan_mode`` bypasses the reset synchronizers. In mode ``shift`` both
clocks run at 10 ns.

In functional use you must hold ``scan_en`` and ``scan_mode`` at 0. The chain ports then carry
nothing, and the functional constraints give them no budget. They only bound each chain port to
one ``clk`` period, without a hold check, so you need not time them in functional mode.

Corners and derates
===================

The views cover the kit's SS, TT and FF corners. Sign-off times them with 5% OCV on cells and nets,
30 ps setup and 8 ps hold uncertainty. The SRAM has a typical view only, and the constraints derate
it by 10% early and late, and by a further factor of 1.4 late at SS.
