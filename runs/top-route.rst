=======================
Top to routing, r1-r3
=======================

The top runs top-r1 to top-r3 start from synthesis on the RTL of ``3684808`` (top-r1 on that of
``801bcf7``), with the routed tile's views of tile-r3, and use the clock trunk of
``runs/top-clock.rst``. top-r1 and top-r2 ran on 8 threads, top-r3 on 12.

top-r1
======

top-r1 placed the top with one leaf bank gate per tile and stopped in the repair after the tree, at
setup -573.7 ps on the enable of a gate clone (``clone_1_u_leaf_bank.g_bank[0].g_tile[15]``). The
tree builder had cloned ten gates and left the clones outside the tree. The fixes are in
``runs/top-clock.rst``.

top-r2 and top-r3
=================

Placement with the broadcast register fixed at the centre of the tile pins cut the worst path of
global placement from -327.1 ps to -27.5 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - 6_place (global placement)
     - -27.5 ps
     - -0.53 ns
     -
   * - 7_place (repair and detailed placement)
     - -29.0 ps
     - -0.079 ns
     -
   * - 8_cts, tree built and balanced
     - -170.8 ps
     - -7.26 ns
     - -144.0 ps
   * - 8_cts after setup repair
     - +10.5 ps
     - 0
     -
   * - 8_cts after hold repair (12,656 buffers)
     - -24.6 ps
     - -0.36 ns
     - +3.3 ps
   * - 9_groute before repair
     - -144.7 ps
     - -14.9 ns
     - -80.3 ps
   * - 9_groute after repair
     - -56.4 ps
     - -0.74 ns
     - -31.4 ps

The worst paths after the tree were the core reset's fanout into the clock gates' enables (about
-100 ps, the gates' clock pins arriving 150 ps ahead of the registers) and the broadcast to the east
tiles, and setup repair at the tree cleared them. Global routing found no overflow.

In top-r2 the hold repair at global route, on global-route parasitics, had found 2,235 endpoints and
ran for 40 minutes without printing a second line, because every inserted buffer is rerouted
incrementally. top-r2 was stopped there. top-r3 repairs hold at that stage on placement parasitics,
which found 137 endpoints, so the global-route estimate above still misses hold by 31.4 ps.

Detailed routing
================

The first pass of detailed routing took 60 minutes on 12 threads and left 28,535 violations, most
on M2 to M4 (M2: 6,861 end-of-line keep-outs and 3,318 shorts; M3 and M4 about 1,400 spacing
errors each). The wiring sat low: 587 mm on M2, 383 mm on M3, 451 mm on M4, but only 99 mm on M5,
162 mm on M6 and 1.2 mm on M7. The picture at global route (``samosa_det_groute.png``) shows the
spine's cells in three dense clusters (the R register sets in the west, the reduction in the middle
and the output buffer in the east) with nearly empty spine between them. The congestion map of the
first pass was not read before the run was stopped, so that the clusters cause the M2 violations is
a reading of the picture, not a measurement. The first optimization pass reached 20% in 15 minutes,
and the run was stopped there.

Placement density
=================

A scratch global placement of top-r3's scan database with a target density of 0.2 in place of 0.35
spread the spine's cells over its whole length (``samosa_det_place_density.png``) at the same worst
slack. The flow now places the top at 0.2, so the next run starts from that placement.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Density 0.35 (top-r3)
     - Density 0.2 (scratch)
   * - Setup WNS at SS
     - -27.5 ps
     - -27.5 ps
   * - Setup TNS
     - -0.53 ns
     - -0.30 ns

What is open
============

The top has no routed database, GDS, extracted timing or whole sign-off run yet. The next run
must spread the spine's cells (a lower local density for the clusters, or routability-driven
placement) and hold back more of M2 at global route, so that the wiring moves up to M5 to M7.
The setup and hold misses above then wait for routing and an ECO stage.
