===============================
Tile placement and first route
===============================

The tile was taken through synthesis, floorplan, taps, power grid, scan swap and stitch, global
placement, repair_design and detailed placement three times on successive RTL. Each run used the
flow under ``make tile`` with 8 threads, at the SS corner with an ideal clock, 5% derates, 30 ps of
setup uncertainty and port delays at 70% of the period.

Cause and fix
=============

In tile-p1 the worst path ran from the axis error register into the squared distance of the metric
term::

   Startpoint: error_im[7]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: distance[13]_reg (rising edge-triggered flip-flop clocked by clk)
                                -23.9   slack (VIOLATED)

The loop itself was within a few picoseconds of the same limit. The RTL was changed in two steps.
For tile-p2 the reciprocal product became a carry-save tree with one final adder in the slice
stage. For tile-p3 the metric term moved to stages of its own (the squared distance in stage 5, the
term and saturating add in stage 6, in ``tile_distance`` and ``tile_metric``), which keeps the leaf
at 35 cycles after the layer-8 step because the leaf register now loads from stage 6. In tile-p3 the
worst path is in the first stage::

   Startpoint: vector_load_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: cancelled[33]_reg (rising edge-triggered flip-flop clocked by clk)
                                 80.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-p1
     - tile-p3
   * - Synthesized cells
     - 15,770
     - 17,709
   * - Flops (all scan)
     - 1,858
     - 1,997
   * - Setup WNS after detailed placement
     - -23.9 ps
     - +80.7 ps
   * - Setup TNS
     - -44.6 ps
     - 0
   * - Die
     - 78.192 x 49.680 um
     - 81.648 x 51.840 um

tile-r1
=======

The tile-p3 database was taken through the clock tree, global route, detailed route, fill, OpenRCX
extraction and GDS (``make tile-gds``), with setup and hold repaired at SS and FF in both modes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (SS and FF)
   * - Clock tree, before repair
     - +45.9 ps
     - -34.0 ps (TNS -8.9 ns)
   * - Clock tree, after repair (10 ps hold margin)
     - +46.0 ps
     - +8.6 ps
   * - Global route, before repair
     - -18.5 ps
     - +7.9 ps
   * - Global route, after repair
     - +27.7 ps
     - +9.3 ps
   * - Detailed route, fill, extraction
     - +126.1 ps
     - -12.0 ps (TNS -48.3 ps)

The detailed router ended with ``Number of violations = 0`` after 38.5 minutes at 8 threads, and
the antenna check found 0 net and 0 pin violations. The extracted hold came out 21 ps below the
global-route estimate, so the global-route hold repair now takes a 30 ps margin
(``route_hold_margin_ps``); see tile-r2. The clock
insertion delay in the routed tile's SS view is 199 ps.

tile-r2
=======

A post-route hold stage on the extracted wires was tried after tile-r1 and left 319,527 router
violations, so it was dropped. Instead the placement repair now lifts the case analysis on
``scan_en`` before ``buffer_ports`` and ``repair_design``, which skip a constant net, so the scan
enable is buffered like any other input. The tile was then routed again (``make tile-gds``, detailed
route 28 minutes at 8 threads, 0 violations).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r1
     - tile-r2
   * - Setup WNS after extraction
     - +126.1 ps
     - +128.5 ps
   * - Hold WNS after extraction (SS and FF)
     - -12.0 ps (TNS -48.3 ps)
     - -5.2 ps (TNS -38.3 ps)

The eight endpoints left are input ports (``bc_context``, ``bc_layer``, ``scan_in[0]``) to their input
registers against the SDC's zero minimum input delay. The clock insertion delay of the routed tile's
SS view is 191 ps. The abstract and the SS, TT and FF Liberty views were written from this run, one
corner per session.

Not checked
===========

No ``signoff`` run was made on tile-r1 or tile-r2, so their DRC, LVS, IR drop and signoff's own
timing are not known.
