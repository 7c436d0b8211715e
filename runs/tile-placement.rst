=====================
Tile placement, p1-p3
=====================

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

Not checked
===========

Hold, the clock tree, routing and the FF corner were not run on tile-p3. A scratch run of the later
stages on the tile-p2 RTL reached the clock tree (setup +17.0 ps and hold +9.5 ps after repair,
insertion delay about 230 ps) and global route (+5.8 ps setup, +9.8 ps hold after repair); it is
not a decided run, and its figures are not used elsewhere.
