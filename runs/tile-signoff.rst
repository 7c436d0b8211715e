======================
Tile sign-off, tile-r3
======================

Run tile-r3 is the flow of commit ``934341d`` on the tile RTL of ``a1428fb`` (the tile RTL has not
changed since). It is tile-r2 with one change at global route: after the usual 10 ps hold repair in
each mode, the input ports are repaired once more against an input delay 15 ps earlier than the
constraints give. tile-r2 had missed hold after extraction by 5.2 ps (flow figure) on
``bc_context``, ``bc_layer`` and ``scan_in[0]`` against the constraints' zero minimum input delay,
because extraction took up to 21 ps off the global-route estimate of those port paths. A wider margin
for the whole tile had been tried before and overflowed global routing (2,100 to 3,100 more
buffers). The port repair found 346 endpoints and added 353 buffers, and global routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r2
     - tile-r3
   * - Setup at SS after global route (flow)
     - +33.0 ps
     - +20.2 ps
   * - Hold after extraction (flow, OpenRCX)
     - -5.2 ps
     - -4.4 ps (TNS -17.5 ps)
   * - Setup, sign-off, func at SS
     - +56.5 ps
     - +40.0 ps
   * - Hold, sign-off, func at FF
     - +5.9 ps
     - +7.9 ps
   * - Placed cells (sign-off count)
     - 20,517
     - 20,870
   * - Utilization (sign-off)
     - 64.1%
     - 64.7%

The flow's own extracted figure still misses hold by 4.4 ps, while sign-off, which extracts afresh,
finds +7.9 ps at FF. Only sign-off's figure counts. The 2 ps gained at FF is less than the port margin,
because the worst hold path is now inside the tile.

Sign-off
========

``signoff run signoff/ssfe_tile.toml -j 4 --record`` on tile-r3 ended with::

    SIGNOFF PASS ssfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, at SS, TT and FF
     - +40.0, +125.7, +173.3 ps
   * - Hold, func, at SS, TT and FF
     - +26.8, +15.1, +7.9 ps
   * - Setup and hold, shift
     - +2,707 ps at SS, +7.9 ps at FF
   * - Clock arrival (mean, with the port driver)
     - 207.2 ps at SS, 120.0 ps at FF
   * - Clock skew, port skew, clock slew
     - 17.7 ps, 9.0 ps, 35.9 ps
   * - Power on the workload (10.4 us)
     - 4.62 mW (leakage 0.023 mW, clock 0.56 mW)
   * - Static IR drop, fed at the M6 supply pins
     - 0.31% (2.2 mV)
   * - DRC, router violations
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants, all and control
     - 100%, 100%

The figures are recorded in ``runs/signoff.csv``. The run took 18 minutes on 4 cores, most of it in
mutants and DRC. Antenna rules do not apply (the kit has none), and the tile holds no macro.
