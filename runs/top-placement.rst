====================
Top placement, p1-p5
====================

The top was placed with the tiles as macros (the abstract and Liberty views of tile-p3), the eight
SRAMs in two mirrored columns at the west end, and the standard cells in the spine. All runs used
``make top`` with 8 threads, SS, an ideal clock, 5% derates and 30 ps of setup uncertainty.

top-p1
======

The first placement failed on 727 endpoints::

   7_place after detailed placement   WNS -342.9 ps   TNS -78.4 ns

Three causes were read from the paths. The reduction's search (``ser_layer`` and the bank choice to
the counter-hypothesis registers) held 300 endpoints down to -343 ps. The LLR format shared a cycle
with the flight to the output buffer at the east end (386 endpoints, to -46 ps). Port registers sat
up to 100 um from their pins (``vec_ready`` to its port at -120 ps). The scan inputs showed -262 ps in
func mode, through paths that only shift mode uses.

top-p2 and top-p3
=================

The port registers were first moved to their pins after global placement (top-p2). That left their
load enable and reset logic behind, and the vector load enable ran 1.4 ns through a chain of
buffers, so the run got worse (-528.9 ps). In top-p3 the 611 port registers are placed and fixed
beside their pins before global placement (``scripts/port_registers.tcl``), which draws their logic
to the west edge. The scan inputs were given a zero external delay in func mode, because shift mode
times them. The reduction was rewritten to search per-bit minima over a ranking stored at the bank
write, which met 1.111 ns when placed alone (it had missed by 125 ps before).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p1
     - top-p2
     - top-p3
   * - WNS after global placement
     - -762.5 ps
     - -1,019.0 ps
     - -283.0 ps
   * - WNS after detailed placement
     - -342.9 ps
     - -528.9 ps
     - -280.7 ps
   * - TNS after detailed placement
     - -78.4 ns
     - -123.1 ns
     - -72.0 ns
   * - Failing endpoints
     - 727
     - 599
     - 366

In top-p3 ``vec_ready`` to the vector registers has +200.7 ps, ``llr_ready`` to ``llr_data`` +9.4 ps,
and no broadcast or leaf flight fails. What is left lies in the reduction at the top's wire lengths::

   Startpoint: u_reduction.ser_layer[1]_reg
   Endpoint: u_reduction.choice_one[19]_reg
                               -280.7   slack (VIOLATED)

``ser_layer`` reaches the layer select of every leaf through five buffer levels (665 ps) before
650 ps of logic, and the bank choice fans out to every metric read in the same way.

top-p4
======

The selects were taken off the search cycle. ``ser_start`` now comes two cycles ahead of the
layer-1 search. Each group of four tiles has its own registered one-hot select over bank and
layer, the chosen layer's bits and valid bits are copied into a window register beside the search,
and each tile has its own bank select for the metric read. The copies differ in their load terms,
because Yosys merged identical copies even with a keep attribute. The interface timing is
unchanged (first word in X+3, latency 54, 8.00 cycles per vector in the bench). This run was made in
a scratch copy of the repository at the flow of ``b34e2e0`` and the RTL of ``a1428fb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p3
     - top-p4
   * - WNS / TNS after detailed placement
     - -280.7 ps / -72.0 ns
     - -57.9 ps / -0.50 ns
   * - Search endpoints failing, worst
     - 192, -280.7 ps
     - 0, +191.5 ps
   * - Metric difference endpoints failing, worst
     - 108, -280.7 ps
     - 0, +35.5 ps
   * - Output buffer rows failing
     - 60
     - 0
   * - Failing endpoints
     - 366
     - 15
   * - Synthesized cells, flops
     - 49,425, 10,220
     - 50,152, 10,431

All 15 failing endpoints in top-p4 are the credit return from the east edge to the vector input at
the west edge, about 410 ps of it wire::

   Startpoint: u_llr_output.sent_reg
   Endpoint: u_vec_input.dec_address[6]_reg
                                -57.9   slack (VIOLATED)

A register on that path would lengthen the credit loop, which is exactly 56 cycles for 56 words,
so it would need a 57th word in the output buffer to keep one vector per 8 cycles. The flow does not
run repair_timing before the clock tree yet, so this figure is before any setup repair. The placed
picture is ``samosa_det_place.png``.

top-p5
======

The top was placed again on the views of the routed tile (``make top TILE_VIEW_SOURCE=final``) with
the flow of ``c401897``, which buffers ``scan_en`` and ``scan_mode`` at the ports. The credit return
no longer fails::

   timing 7_repair_design: setup WNS -5.8 ps, TNS -16.1 ps
   timing 7_detail_place: setup WNS -6.9 ps, TNS -20.3 ps

What is left is the synchronized core reset fanning out to the reduction's select registers
(``u_core_reset.stage[3]_reg`` to ``u_reduction.search_select[3][1]_reg``, -6.9 ps). An earlier
placement of the same RTL on the same tile views, before the scan enable was buffered, reached
+0.7 ps. Both are with an ideal clock; the top's clock trunk is not written yet.

Not checked
===========

Hold, the clock tree and routing were not run at the top. SRAM paths rest on the macro's typical
view with the derates of the specification, so their figures are estimates.
