================================
Own checks seen failing on input
================================

Every check that the project writes was run once on a deliberately bad input, kept out of the
repository, and failed as below. The same checks pass on tile-p3 and top-p4 (the top's scan shift on
top-p3, its clock tree not yet, because no level has a tree).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Check
     - Bad input
     - Result
   * - ``check_floorplan.tcl`` pins, pin_order
     - ``bc_vector[5]`` moved to the south edge of the tile
     - FAIL on pins and pin_order
   * - ``check_floorplan.tcl`` layers
     - ``leaf_bits[3]`` pin put on M7
     - FAIL on pins and layers
   * - ``check_floorplan.tcl`` chains, scan_enable
     - one SI disconnected, one SE moved to a data net
     - FAIL, 49 flops off the chains
   * - ``check_floorplan.tcl`` settings, utilization
     - settings with 50% utilization and M7 routing
     - FAIL on both
   * - ``check_floorplan.tcl`` macro_orient
     - one tile of the south row turned MX
     - FAIL
   * - ``check_floorplan.tcl`` keepouts
     - a tap moved inside an SRAM keep-out
     - FAIL
   * - ``check_flow.tcl`` sdc_names
     - SDC with ``scan_en`` misspelt
     - FAIL
   * - ``check_flow.tcl`` constrained
     - SDC without output delays (tile); after ``-no_output_delay`` was dropped, again on tile-r3's
       placement
     - FAIL, 71 outputs without set_output_delay; then FAIL, 71 unconstrained endpoints
   * - ``check_flow.tcl`` supply_pins
     - one cell's VDD disconnected
     - FAIL
   * - ``check_flow.tcl`` macros, grid
     - an SRAM moved onto a tile
     - FAIL on macros (overlap), grid_VDD and grid_VSS
   * - ``check_four_state.sh``
     - ``llr_valid`` without its reset; ``scan_out`` undriven; a syntax error; a missing file; a
       one-second time limit
     - FAIL in every case (625 and 1,188 unknown outputs in the first two)
   * - ``check_scan_shift.py``
     - one tile flop bypassed in a copy of the database; a missing, unreadable or short chain file;
       a 5 s time limit; top-r7, whose sized clock gates (ICGx2 to ICGx4) had no model yet
     - FAIL in every case (1 of 4 chains, 24 wrong bits, in the first; Verilator's MODMISSING on
       ``ICGx3_ASAP7_75t_L`` in the last)
   * - ``check_vt_share.py``
     - a third of the tile's LVT cells swapped to SLVT; a cell of unknown Vt; a missing database
     - FAIL (32.6% in the first)
   * - ``check_channels.tcl``
     - tile 0 moved 1 um east; 12 um of spine cells cleared above tile 2; an unplaced database
     - FAIL (10.632 um and 12.150 um)
   * - ``check_clock_tree.py``
     - the placed tile without a tree; a stock tree on the placed top
     - FAIL (no tree; tiles -942 to -274 ps from the top's mean at SS)
   * - ``check_flat_timing.py``
     - a missing SPEF; the top's SPEF given for the tile; no ``sta`` on the path; a tile netlist
       with an unknown cell; a tile SPEF with a wrong instance path; a tile SPEF cut after 20,000
       nets; a 20 s time limit; the placed top without a clock tree; top-r13's hand-off constraints
       with a hold uncertainty of 200 ps added at SS alone
     - FAIL in every case (14,592 nets without parasitics in the cut SPEF; setup -17,337.9 ps and
       hold -14,586.9 ps without a tree; "hold slack -165.4 ps at ss below 0.0 ps (TNS -7750590.2 ps,
       61033 endpoints)" with hold at FF +7.0 ps)
   * - ``latency_trace.py``
     - a bound of 50 cycles; ``--vector 300``, which the workload case does not hold
     - FAIL in both cases (54 cycles against 50; 56 events missing)
   * - ``model/selftest.py``
     - one expected metric changed from 123,776 to 123,777
     - FAIL, 1 of 56 checks

Results on the routed levels
============================

``make signoff`` of top-r6 ran every own check on the routed tile and top. The four-state reset run,
the scan shift at both levels, the SLVT share and the channel widths passed. The clock tree check
failed (tiles' registers +1.6 to +76.2 ps from the top's mean at SS and up to +55.4 ps at FF, against
30 ps), and so did flat timing (setup -67.9 ps at SS on 340 endpoints, hold -52.1 ps at FF on 139,
worst from the leaf bank into tile 3's ``in_vector[78]`` scan input). ``check-top`` failed on
``constrained``, because check_setup's ``-no_output_delay`` counted the 48 scan outputs, which the
functional constraints bound by ``set_max_delay`` in place of an output delay. The check now relies on
the unconstrained-endpoint test alone, and passes on top-r6's placement (``check_setup is clean``).


top-r7 (``runs/top-route.rst``) ran them again on the same tile and its new top, with the clock tree
check of ``72cf9e4``, which drives the tile's clock port from a BUFx12 as the trunk does. That puts the
tile's mean register arrival at 186.3 ps at SS and 110.9 ps at FF, where the SDC's BUFx2 drive gave
207.2 and 120.0 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - top-r7
   * - four-state reset run, scan shift of the tile, SLVT share, channels, ``check-top``
     - pass
   * - scan shift of the top
     - failed first on the models (above); with the models of the sized gates, pass (48 chains of 50 to 1,001 flops)
   * - clock tree
     - FAIL: tiles -34.7 to +28.5 ps from the top's mean at SS (2 outside 30 ps, worst
       ``g_tile[7]``), -25.4 to +23.3 ps at FF
   * - flat timing
     - FAIL: setup -41.9 ps at SS (163 endpoints, TNS -1.66 ns, ``u_issue_ctrl.bc_vector[158]``
       into ``g_tile[15]``), hold -0.3 ps at SS on one endpoint; setup +146.7 ps and hold +0.7 ps
       at FF

Flat timing now reads the top's hand-off constraints (``samosa_det_func_CORNER.sdc``, plain SDC written
from the routed top by ``flow/handoff_sdc.tcl``) in place of the committed SDC. On top-r7 it gave
the same worst slacks (setup -41.9 ps and hold -0.3 ps at SS, setup +150.6 ps and hold +0.7 ps at FF)
with 123 failing setup endpoints (TNS -1.24 ns) against 163 (TNS -1.66 ns). The hand-off files fix
each port delay's reference register as the routed top with the tile's views chose it, where the
committed SDC chose it again on the flat design. Given a hand-off SDC that does not exist, the check
fails (``CHECK flat_timing FAIL missing /tmp/none_ss.sdc``).
