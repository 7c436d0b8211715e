===========================================
Port delays, their reference and parasitics
===========================================

The constraints count every port delay from the clock pin of the register whose arrival lies nearest
the mean register arrival (``at_mean_arrival``, ``-reference_pin``). That register is picked once,
when ``read_sdc`` runs, on whatever parasitics the session holds at that moment. Until ``e69155d``
every session after the clock tree read its SDC straight after ``read_db``, so the pick was made on
unannotated wires, and the ECO's sessions read the SPEF only after the SDC. Sign-off reads the SPEF
first and picks its reference at each corner alone.

Reading order on top-r7
=======================

The routed top of top-r7 (``final.odb`` and ``final.spef``) was timed at SS in two OpenROAD sessions
on 2 threads, which differed only in the order of reading:

.. list-table::
   :header-rows: 1

   * - Order
     - ``vec_data[124]`` to ``u_vec_input.vector[124]_reg/D``
     - Setup TNS
   * - SDC, then SPEF (the ECO of ``80272e4``)
     - -8.6 ps
     - -66.7 ps
   * - SPEF, SDC, SPEF again
     - -37.3 ps
     - -1,105.0 ps
   * - sign-off of top-r7
     - -37.3 ps
     - -1,105 ps (113 endpoints)

Read after the SPEF, the flow's figures equal sign-off's to the tenth of a picosecond. Read before
it, the reference register's arrival was 29 ps off the extracted mean, and the vector inputs looked
29 ps better than they are. The same offset at FF made the hold repair of top-r7's ECO round add
buffers that the inputs did not need. On top-r7's routed database before its ECO round, the
functional hold figures were:

.. list-table::
   :header-rows: 1

   * - ECO line ``eco r0 func``
     - SDC first (top-r7)
     - SPEF first
   * - setup
     - -44.2 ps, TNS -415.2 ps
     - -44.2 ps, TNS -415.2 ps
   * - hold
     - -44.4 ps, TNS -14,089.2 ps
     - -32.0 ps, TNS -4,538.6 ps
   * - hold repair of the round
     - 794 endpoints, 1,391 buffers
     - 736 endpoints, 797 buffers

Every session after the tree now has parasitics before it reads the SDC (``e69155d``): the tree
stage and its legalization on the placement estimate, the global-route sessions on the routed
estimate, the ECO, finish and view sessions on the SPEF, each read again after the SDC for the loads
that it sets.

EST-0104 at global route
========================

The first rebuild of the tile with that change stopped in the global route's legalization session:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: groute_legalize.tcl, 24 EST-0104

That session estimated placement parasitics, read the SDC, legalized and routed, then estimated the
routed parasitics and ran ``repair_design``, which stopped. Each global-route session now routes
first and reads the SDC after the routed estimate (``7c251b7``), and the tile's global route then
passed (setup +22.8 ps, hold +9.5 ps, as before).

The ECO round on top-r7's database
==================================

The ECO stage of ``3bfe87e`` (SPEF before the SDC, slew repair with a 15% margin) was run on
top-r7's detailed route on 4 threads. Its functional repair session found 605 slew misses with the
margin (153 without it), resized 412 cells and added 225 buffers, and its setup repair ended at
+5.1 ps on its own view, with the vector inputs repaired by threshold-voltage swaps of their hold
buffers. The routing session was stopped in its second pass (32,991 violations after the first
pass, against 12,492 in top-r7's round) to free its 25 GB for the clean rebuild, so the round's
extracted figures were not measured.

The tile tap balance of ``3bfe87e`` was run in the same repair session on that database. It read the
taps at -29.1 to +33.5 ps from the registers' mean at SS (the tile's view gives 191.2 ps of
insertion), put a delay buffer ahead of the taps of columns 4, 5 and 7, took one away from columns 0
to 3, and the repairs ran on to their end. Its effect after routing was not measured on that
database.
