=====================================
Timing modes in sessions of their own
=====================================

The clock-tree, global-route and ECO stages used to time and repair both modes in one OpenROAD
session, reading the functional constraints, then the shift constraints, then the functional ones
again. ``read_sdc`` adds to what a session holds, and an input delay with a reference pin can be
neither replaced nor unset, so the modes leaked into each other (``runs/top-route.rst``, "Both modes in
one flow session"). Since ``5bb8dc8`` (ECO stage) and ``9cfa3f4`` (clock tree and global route),
every mode is timed and repaired in a session that reads only its own SDC, and the databases pass
from one session to the next as files.

The figures below come from the tile and top databases of top-r6 (``make signoff`` at ``cde6c67``),
copied into a scratch build folder and run on 4 threads with the scripts of those two commits. Unless
a line says otherwise, setup is at SS and hold at FF, on the parasitics that the stage itself uses.

The leak on the tile
====================

The tile bounds its scan ports by port delays in both modes, where the top bounds them by
``set_max_delay`` in the functional mode, so the tile cannot show the top's -6.7 ns. Read on the routed
tile (``10_droute.odb``, its extracted SPEF):

.. list-table::
   :header-rows: 1

   * - Path
     - func alone
     - shift alone
     - shift after func
     - func after shift
   * - from ``scan_in[0]``, hold slack
     - +43.5 ps
     - +43.5 ps
     - +43.1 ps
     - +41.5 ps
   * - to ``scan_out[0]``, setup slack
     - +84.3 ps
     - +2,748.1 ps
     - +2,748.4 ps
     - +84.2 ps
   * - worst setup slack
     - +39.9 ps
     - +2,710.1 ps
     - +2,709.8 ps
     - +40.1 ps

The later mode's delays replace the earlier ones, but the earlier reference pin stays, and the two
modes' mean clock arrivals differ by about 2 ps (the hold check's ``input external delay`` at
``scan_in[0]`` starts at 112.8 ps with the functional SDC alone and at 110.9 ps after the shift SDC).
So the tile leaks by up to 2 ps. Reading the functional SDC twice, before and after the tree, as
``flow/cts.tcl`` does, leaves no trace: port slacks on ``8_cts.odb`` agree to 0.01 ps with a single
read.

The ECO stage
=============

``flow/eco.tcl`` now only runs the steps, each in a session of its own, and fails when one of them
exits nonzero. Their logs are in ``logs/``.

.. list-table::
   :header-rows: 1

   * - Log
     - Script
     - Reads
     - Writes
   * - ``11_eco_extract_rN``
     - ``flow/extract.tcl``
     - the round's database
     - ``11_eco_rN.spef``
   * - ``11_eco_rN_func``, ``11_eco_rN_shift``
     - ``flow/eco_time.tcl``
     - the database, one SDC, the SPEF
     - the ``eco rN MODE:`` line and ``11_eco_paths_MODE.rpt``
   * - ``11_eco_repair_rN_func``
     - ``flow/eco_repair.tcl``
     - the round's source database, the functional SDC
     - setup, then hold repaired, not yet legal
   * - ``11_eco_repair_rN_shift``
     - ``flow/eco_repair.tcl``
     - the functional repair's database, the shift SDC
     - hold repaired, not yet legal
   * - ``11_eco_route_rN``
     - ``flow/eco_route.tcl``
     - the repaired database, and the round's source database beside it
     - ``11_eco_rN.odb``, legalized and routed
   * - ``11_eco_clean_rN``
     - ``flow/eco_clean.tcl``
     - ``11_eco_rN.odb``
     - the same, with the nets left in violation routed again

The routing session reads the round's source database into a second database to find the cells as
placed and the nets as connected before the repair. Only new and resized cells are then legalized,
and wires come off only the nets whose pins changed or moved, as before.

Two things had to change on the way. Without a global route in the repair session, the setup repair
crashed in ``GlobalRouter::getPinGridPositions`` (called from ``makeBufferedNetGroute``). With a global
route after the SPEF was read, a database that the functional session had repaired lost most of its
annotation. The shift session read a worst hold slack of -4.2 ps (at ``in_vector[209]_reg/D``, +31.2 ps
with the annotation), where a session that only read the SPEF read +3.5 ps for the same database, and
it inserted 61 hold buffers for nothing. The repair sessions now route globally first and read the
SPEF after that.

Unchanged tile
--------------

On the routed tile, the stage passed ``10_droute.odb`` on byte for byte in 59 s:

.. list-table::
   :header-rows: 1

   * - Line of ``11_eco.txt``
     - One session (``cde6c67``)
     - A session per mode (``5bb8dc8``)
   * - ``eco r0 func``
     - setup +39.9 ps, hold +7.9 ps
     - setup +39.9 ps, hold +7.9 ps
   * - ``eco r0 shift``
     - setup +2,709.8 ps, hold +8.0 ps
     - setup +2,710.1 ps, hold +8.0 ps

A standalone ``sta`` session that reads the tile's netlist, the shift SDC alone and the same SPEF gave
the same figures as the ECO's shift session:

.. list-table::
   :header-rows: 1

   * - Shift mode, slack
     - ECO session
     - Standalone ``sta``
   * - worst setup, worst hold
     - +2,710.1 ps, +8.0 ps
     - +2,710.1 ps, +8.0 ps
   * - to ``scan_out[0]``, ``[1]``, ``[2]``, setup
     - +2,748.1, +2,787.7, +2,809.5 ps
     - +2,748.1, +2,787.7, +2,809.5 ps
   * - to ``scan_out[0]``, ``[1]``, ``[2]``, hold
     - +88.2, +73.7, +61.7 ps
     - +88.2, +73.7, +61.7 ps
   * - from ``scan_in[0]``, ``[1]``, ``[2]``, setup
     - +2,753.3, +2,763.5, +2,741.7 ps
     - +2,753.3, +2,763.5, +2,741.7 ps
   * - from ``scan_in[0]``, ``[1]``, ``[2]``, hold
     - +43.5, +35.7, +49.4 ps
     - +43.5, +35.7, +49.4 ps

``scan_in[3]`` and ``scan_out[3]`` have no timed path in the shift mode in either session. Chain 3 runs
through the leaf registers behind the tile's leaf clock gate, whose test enable is held at 1, and
OpenSTA passes no clock through such a gate (sign-off times them).

Repair round on the tile
------------------------

The forced round of ``runs/top-route.rst`` was run again with ``5bb8dc8`` on the tile's routed
database, with scratch copies of both SDCs at 75 ps setup and 18 ps hold uncertainty. It took 27
minutes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before (r0)
     - After (r1)
   * - func, setup
     - -5.1 ps (TNS -16.5 ps)
     - -12.3 ps, one endpoint (``in_vector[212]_reg/D``)
   * - func, hold
     - -2.1 ps (TNS -26.1 ps)
     - +0.8 ps
   * - shift, setup
     - +2,665.1 ps
     - +2,657.9 ps
   * - shift, hold
     - -2.0 ps (TNS -5.1 ps)
     - +3.5 ps
   * - slew and capacitance
     - 0
     - 0

The functional session resized 3 cells and inserted 40 hold buffers (119 new cells in all). The
shift session then found no hold violation, since the functional repair with its 3 ps margin had
covered the same paths. The router ended its first pass at 380 violations, stopped once on DRT-1231
at ``gen_context[3].store.residual[200]_reg/D`` (that net's wires were taken off and the route run
again), and left 30. The cleanup session took the wires off 37 nets and ended with 0 violations and
no antenna violation. The one-session round of ``runs/top-route.rst`` had ended at setup -12.1 ps and
hold +1.2 ps, with 121 new cells.

Note that the shift session reads the SPEF of the round's source on a netlist that the functional
session has changed. OpenSTA drops each pin that has moved behind a new buffer from its net
(STA-1651), and the new nets carry no parasitics until the round extracts again. In this round the
shift session repaired nothing, so no figure rests on that.

Two rounds
----------

Every round now starts from the database and SPEF that the round before it wrote, so the stage no
longer stops at one round. The same forced test with ``eco_rounds 2`` repeated round 1 exactly and
then repaired the one setup miss in a second round (2 cells resized, 3 hold buffers added, 7 nets
changed) in 10 minutes. Its router ended at 0 violations without the cleanup's help.

.. list-table::
   :header-rows: 1

   * - Mode
     - After round 1
     - After round 2
   * - func, setup
     - -12.3 ps
     - +6.8 ps
   * - func, hold
     - +0.8 ps
     - +0.3 ps
   * - shift, setup
     - +2,657.9 ps
     - +2,676.9 ps
   * - shift, hold
     - +3.5 ps
     - +3.5 ps

Top, report only
----------------

The top still runs no repair round (``eco_rounds 0``). On top-r6's routed database the stage now
reads:

.. list-table::
   :header-rows: 1

   * - Line of ``11_eco.txt``
     - top-r6 (one session)
     - A session per mode
   * - ``eco r0 func``
     - setup -67.9 ps (TNS -6,084.4 ps), hold -43.4 ps, slew 222
     - the same
   * - ``eco r0 shift``
     - setup -7,053.4 ps (TNS -564,468 ps), hold -37.3 ps (TNS -303.0 ps), slew 222
     - setup +2,185.8 ps, hold -37.3 ps (TNS -394.4 ps), slew 222

The false shift setup miss is gone, so a repair round would no longer chase it. The shift hold TNS
grew, in part because the output delays now count from the shift mode's own mean clock arrival (a
required time of 384.1 ps against 381.7 ps at the LLR outputs). ``llr_last`` reads -6.8 ps of hold
against -4.5 ps before, and ``llr_data`` about -5 ps against -2.6 ps.

Clock tree and global route
===========================

The tree stage (``flow/cts.tcl``) builds the tree and repairs setup and hold in the functional mode,
then runs ``flow/hold_shift.tcl`` and ``flow/cts_legalize.tcl``. The global-route stage
(``flow/groute.tcl``) repairs slew, setup and functional hold with the port margin, then runs
``flow/hold_shift.tcl`` and ``flow/groute_legalize.tcl``, which legalizes, routes globally and repairs
slew on the routed estimate. The shift session reports ``timing STAGE_shift_before_repair`` and
``timing STAGE_shift`` into the stage's log. The tile was run again from ``7_place.odb`` to
``final.odb`` with ``9cfa3f4``, and the ECO stage passed its routed database on unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r6's tile (one session)
     - ``9cfa3f4``
   * - 8_cts hold buffers, functional
     - 2,403
     - 2,403
   * - 8_cts hold buffers, shift
     - 0
     - 0 (shift hold +10.3 ps before repair)
   * - 8_cts setup, hold
     - +47.5 ps, +8.8 ps
     - +47.5 ps, +8.8 ps
   * - 9_groute hold buffers, functional and port margin
     - 20 and 353
     - 20 and 353
   * - 9_groute hold buffers, shift
     - 0
     - 0 (shift hold +10.4 ps before repair)
   * - 9_groute setup, hold
     - +20.2 ps, +7.5 ps
     - +20.2 ps, +7.7 ps
   * - Cells in ``9_groute.odb``
     - 21,531
     - 21,531
   * - 10_droute violations after passes 0 to 6
     - 4,994, 881, 676, 38, 6, 6, 0
     - 4,994, 881, 676, 38, 6, 6, 0
   * - 11_eco, func setup and hold
     - +39.9 ps, +7.9 ps
     - +39.9 ps, +7.9 ps
   * - 11_eco, shift setup and hold
     - +2,709.8 ps, +8.0 ps (after the functional SDC)
     - +2,710.1 ps, +8.0 ps

The one-session stage printed 1,001 EST-0026 warnings (missing route to a pin) when it estimated
parasitics on the global route after the hold repair. The new global-route session printed none,
which may explain the 0.2 ps of hold.

What was not run
================

- The top's tree and global-route stages with ``9cfa3f4``. The leak there is the one that counts,
  and the shift mode's hold repair will now see the scan inputs' hold paths, so the top's hold buffer
  count may change.
- A repair round on the top. Each repair session routes the design globally once, so a round now
  takes two more global routes than before (about 6 minutes each on one thread on top-r4's database).
- Sign-off on any database made here.

The shift figures of the tree and global-route stages are read after the shift repair, before
legalization and, at global route, before the slew repair, so no stage reports the shift mode on the
database that it writes. The ECO stage's first timing does.
