====
Runs
====

Every run that decided something is listed here, failed ones too. The figures come from the flow's
own reports (``build/LEVEL/reports``) at the SS corner, with an ideal clock, 5% derates and 30 ps of
setup uncertainty, on placement parasitics. Only tile-r1 and tile-r2 have reached routing, so the hold, overflow
and DRC columns of the placement runs stay empty. Cell counts are placed instances without taps and fill.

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

The records:

* ``tile-placement.rst``: the tile from tile-p1 to tile-p3, and its routed runs tile-r1 and tile-r2.
* ``top-placement.rst``: the top from top-p1 to top-p5, and what is still open.
* ``own-checks.rst``: each of the project's own checks failing once on a bad input.
