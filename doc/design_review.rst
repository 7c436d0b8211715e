========================
Samosa-DET design review
========================

The plan was reviewed before design work by reviewers who had no part in it and read only the
requirements and the plan. Each finding below gives the failing case, its severity, the fix now in
the specification or the reason for none, and the test or run that covers it. Findings are grouped
by the kind of failure, as ordinary operation (O), limits, errors and mode changes (E), and
budgets (B). The cases F1 to F5 come from a second reading of the plan, and each is settled in the
specification. The cases C1 to C8, in a table of their own below, come from reading the routed top's
sign-off (run top-r6) and its records during timing closure.

The runs are those of the top testbench (``tb/samosa_det_tb.sv``), named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - With one group at the full rate, only the first of four vectors loaded R, so three vectors in
       four ran on stale R. A new slot in the old slot's last group read nothing.
     - high
     - The three words of the group are read for every vector.
     - ``test=one_group`` (one group at the full rate, then a slot change without a group change)
       and ``test=workload`` (a new group on every vector), bit-exact
   * - O2
     - With ``vec_valid`` held high, a vector accepted at edge 4 started at edge 16, and its last
       word came 61 cycles after acceptance.
     - high
     - ``vec_ready`` rises only for a vector that has a start reserved within the budget and eight
       words of credit.
     - ``test=workload`` (``FIGURE latency_cycles``) and ``test=burst`` (200-cycle ``vec_ready`` low
       periods with ``vec_valid`` high), every vector at most 56
   * - O3
     - At the full rate the serializer wait cannot stay within two cycles, and starts at 2, 4, 7 and
       9 after idle needed a third leaf bank.
     - high
     - A vector starts only if its issue and serializer waits add to at most three. Two leaf banks
       are then enough.
     - ``test=burst`` (bursts after idle, accept offsets and latencies logged) and ``test=workload``
       (``FIGURE cycles_per_vector`` at most 8.0)
   * - O4
     - With enable clear after reset, slots 0 and 1 were written, and the first vector of slot 0 ran
       on slot 1's R because the newest half was made active.
     - medium
     - Halves are used in completion order and only by vectors of their own tag.
     - ``test=workload`` (both slots written before the first vector), ``test=slots``, and
       ``test=errors`` (tag repeated, vector waiting on a filling half)
   * - O5
     - The latency table kept less reserve than it claimed. The waits add to three, and the layer-1
       metric term needs its own cycle, so the tile takes 34 cycles.
     - medium
     - The budget now totals 54 cycles with no register between the SRAM and the centre, leaving a
       reserve of two.
     - ``test=workload`` (``FIGURE latency_cycles``), and ``make latency-trace``, whose trace of the
       workload's worst vector (54 cycles, step by step against the budget) is recorded in
       ``runs/latency-trace.rst``
   * - E1
     - Halves matched to slots by order alone. An early or missing ``rmat_last`` shifted every later
       slot onto the R of the slot before, with no error.
     - high
     - Both streams carry a slot tag, halves are tagged and completed by ``rmat_last`` or a new tag,
       and a vector without valid R gives zero LLRs and is counted.
     - ``test=errors`` (early, missing and doubled ``rmat_last``, overflow, a tag with no half) and
       ``test=workload`` (two slots before the first vector), with every error counter read
   * - E2
     - The R loader read only on a group change. The kit's macro model also ORs writes into the old
       word and drives X after a cycle without chip enable.
     - high
     - Fixed with O1. Simulations use a plain-write model, and the macro output is registered into
       the R set only in the cycle after each read.
     - ``test=one_group``, and ``test=core_reset`` and ``test=leaf_reset`` (a refilled half and a
       group-0 vector after every reset)
   * - E3
     - A leaf bank written just before ``rst_n`` kept its valid bit behind a closed clock gate, and
       its eight words went out without credit after the reset.
     - high
     - Every clock gate is open while its domain's reset is asserted, and valid bits, pointers and
       credit counters are ungated.
     - ``test=leaf_reset`` (a core reset swept over the cycle after a leaf-bank write, then 250
       cycles of ``llr_ready`` low) and the ``four_state`` check (``make check-four-state``)
   * - E4
     - A registered ``llr_ready`` cannot pace the output, so a word is shown twice or lost, or the
       rate halves. The same holds for ``vec_valid``.
     - high
     - ``llr_ready`` drives the output register's load enable and the read pointer in the same
       cycle, and the valid inputs feed the ready registers.
     - ``test=backpressure`` (``llr_ready`` toggling every cycle and in random bursts, word by word)
   * - E5
     - A core reset during an acknowledged read cleared ``reg_rdata`` while ``reg_ack`` was still
       high.
     - medium
     - The core side of the handshake is reset only by ``rst_reg_n``, synchronized into ``clk``.
     - ``test=core_reset`` (a core reset in each phase of a read and a write, and an access in the
       first ``clk_reg`` cycle after it)
   * - B1
     - With the top's insertion delay charged to the port, ``vec_ready`` missed its 722 ps output
       delay.
     - medium
     - Partly taken. Port budgets count from the mean clock arrival, so the insertion delay is not
       charged, but every port register must sit within the kit's port skew of that mean.
     - sign-off's port skew on the routed top (top-r7: every port register within 55.6 ps of the
       mean at SS) and the clock tree script
   * - B2
     - The 56-cycle bound failed with ``vec_valid`` held high.
     - high
     - Fixed with O2.
     - as for O2
   * - B3
     - The latency table undercounted the waits.
     - medium
     - Fixed with O3 and O5.
     - as for O3 and O5
   * - B4
     - Tile port delays taken from the ideal clock left a leaf register 303 ps, including a tile
       insertion delay of 170 to 230 ps.
     - medium
     - The tile's port delays count from the mean clock arrival at its own registers, at 70% of the
       period.
     - tile sign-off timing and the flat timing script
   * - B5
     - The SRAM has a typical view only. At SS its 218 ps access is nearer 305 ps, and at FF its 50
       ps hold beats the driving flop by 15 to 20 ps.
     - medium
     - The flow derates the macro by a further 1.4 at SS and keeps its 50 ps hold at FF. Hold repair
       places the buffers that each SRAM input needs, wherever the legalizer finds room, since no
       script steers them to the spine side. SRAM path figures are estimates.
     - top placement and route timing reports of the SRAM read path and its hold
   * - F1
     - With slot-parity tags, a TDD pattern DDSU has uplink slots 3, 7 and 11, all odd. Both halves
       carry one tag, no vector has the other, no half is released, and the R stream hangs.
     - high
     - The tag is a sequence bit that the QR engine toggles for every slot of R it writes.
     - ``test=slots`` (four slots in ping-pong, with the tag toggled for every slot)
   * - F2
     - With ``vec_ready`` set before ``vec_slot`` is known, a vector can be accepted while its R is
       still being written.
     - high
     - Preview rule. ``vec_ready`` rises only after the offered vector's valid, slot and group were
       registered and checked.
     - ``test=errors`` (a vector waiting on a filling half) and ``test=burst`` (vectors held 200
       cycles on a half held mid-fill), with the preview rule checked in every run
   * - F3
     - The asserting edge of each reset reached synchronous logic unsynchronized, so parts of the
       die could leave or enter reset a cycle apart.
     - medium
     - Both edges are synchronized, by a second two-flop stage after the first.
     - ``test=core_reset`` and ``test=reg_reset`` (no transfer while a domain is in reset, an access
       in the first cycle after each reset) and the ``four_state`` check (``make check-four-state``)
   * - F4
     - After a core reset during an R load, the rest of the slot was stored from address 0,
       misaligned, and used as valid R.
     - high
     - A half is VALID only after exactly 207 words ending with ``rmat_last``. The rest of the slot
       completes BAD and its vectors give zero LLRs.
     - ``test=core_reset`` (the tail of a slot sent after a core reset, then vectors of its tag,
       with zero LLRs and one slot-length error)
   * - F5
     - The release rule freed the next slot's R while the current slot was still running, because
       the current slot's vectors carry the other tag.
     - high
     - A half is released only when a vector of the half completed after it is accepted and the
       released half's last read has returned.
     - ``test=slots`` (R of the next slot written while the current slot runs), ``test=workload``,
       and ``test=errors`` (the newer half completed between a vector's check and its transfer, by
       ``rmat_last``, by a new tag and by a one-word slot, each of which must retire the older half)

Closure findings
================

Runs are named as in ``runs/README.rst``. A finding that is not fixed says so, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The tree and global-route stages read the functional, then the shift, then the functional
       constraints in one session, so the modes leaked into each other: the stages reported
       -6.7 ns at ``scan_out[4]``, and the shift hold repair never saw the scan inputs.
     - high
     - Every mode is timed and repaired in a session of its own in the tree, global-route and ECO
       stages, the database passing between them as a file.
     - ``runs/ecos.rst`` (the leak measured on both levels, and the tile's stages equal before and
       after); sign-off per mode on top-r7 and top-r9
   * - C2
     - The chains are stitched by location, so neighbours in a chain hang on different clock
       branches: 5,090 of the 5,816 endpoints under the hold margin at the tree were scan inputs, and
       the top carried 9,890 hold buffers at the tree (top-r7).
     - medium
     - Not fixed. The chains are still stitched by slab; ordering them along the clock branches
       changes the scan stage and every later stage of the top.
     - ``runs/top-clock.rst`` (What was found); hold buffer counts in ``runs/README.rst``
   * - C3
     - The clock was balanced on placement parasitics and global routing moved it: branch means
       spread over 114 ps at SS, and two tiles sat 30 to 35 ps early after routing (top-r7).
     - high
     - The global-route stage splits the leaves that are slow on the routed estimate, and the ECO
       round moves each tile tap by delay buffers on extracted wires.
     - top-r9: the project's clock tree check passes (tiles -21.5 to +14.1 ps at SS), clock slew at
       TT 63.3 ps on one pin against 60 (top-r7: 82.0 ps on 32), port skew passes
   * - C4
     - The tile SDC's ``set_driving_cell BUFx2`` covers the clock port, so the tile's insertion reads
       207.2 ps at SS where the trunk's BUFx12 gives 186.3 ps.
     - medium
     - Partly fixed. The clock tree check drives the tile's clock port from a BUFx12, and the views are
       written without driving cells; the tile SDC, and so its sign-off, still has the BUFx2. A change
       to it reruns every stage of both levels.
     - ``runs/own-checks.rst``; ``runs/top-clock.rst`` (What was found)
   * - C5
     - Setup in the reduction (``choice_select`` to ``difference_magnitude``, -67.9 ps on top-r6)
       suggested a register stage after freeze.
     - medium
     - No RTL change. After C1 and C3 the worst setup paths of top-r7 were the vector inputs
       (-37.3 ps), not the reduction, and top-r9's worst reduction path read +56.9 ps on top-r8's
       route with the same cells. top-r9 misses there by 132.8 ps because the ECO's second detailed
       route detoured its nets.
     - ``runs/top-route.rst`` (top-r7, top-r9)
   * - C6
     - 222 slew misses at SS after extraction, where the global-route estimate and extraction
       differ.
     - medium
     - Slew is repaired in the ECO round on extracted parasitics with a 15% margin.
     - top-r7: 10 misses; top-r9: 162, on nets that the round's route detoured
   * - C7
     - The top's ECO round was off.
     - high
     - One round on the top. Routing only the changed nets ended clean on top-r7 and stopped on
       DRT-1231 on top-r8; routing every net ended clean on top-r9 but lost setup. Not settled.
     - ``runs/top-route.rst`` (top-r7 to top-r9)
   * - C8
     - ``runs/signoff.csv`` held top-r4's figures for the top.
     - low
     - Renewed from top-r7 (``--record``), and from release 1.0's databases after its run, whose
       record check failed against top-r7's figures.
     - ``runs/release-1.0.rst``

Findings from release 1.0
=========================

The cases R1 to R10 come from reading release 1.0 (runs top-r8 and top-r9) as the block's owner. A
finding that is not fixed says so, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The ECO round routed every signal net again. On the same cells one critical net went from
       73.4 um, mostly on M4, to 118.8 um on M2 and M3, and setup from -44.9 to -132.8 ps.
     - high
     - The round routes only the nets whose pins changed or moved. Nets are compared by footprint, so
       a threshold-voltage swap keeps its wires, and the changed nets are routed in the router's first
       two passes before it repairs. A DRT-1231 stop takes the named net's wires off, writes the
       database, and a new session routes the nets without wires, four sessions at most. The stop
       comes from a wire that an untouched net keeps: on top-r10b the net was not among those routed
       again and every kept pin had the first route's access point, and a new session with that net
       unrouted passed the stop. Its cause inside the router was not found.
     - ``runs/eco-reroute.rst``; ``runs/top-closure.rst`` (DRT-1231 in the ECO route); the release
       run
   * - R2
     - Detailed routing started with setup at -35.3 ps and hold at -30.5 ps on the routed estimate,
       and the ECO round then had 865 cells to fit into a routed top (top-r8, top-r9).
     - high
     - Global route repairs setup with a margin of 35 ps on the top, top-r10's difference between
       that estimate and extraction and 5 ps more, and after legalization repairs setup and hold
       again on the routed estimate.
     - top-r10: +12.2 ps and hold +9.7 ps at the end of global route, -18.1 ps extracted; top-s2b:
       +33.6 ps and +10.0 ps
   * - R3
     - SLVT was unused at both levels, where the specification allows 25% of each level's cells.
     - medium
     - Setup repair on the top may swap cells to SLVT, capped at 10% of its cells, and the ECO round
       swaps before it sizes. SLVT is barred from design repair and hold buffers. The tile meets
       setup without it.
     - top-r10: 295 SLVT cells (0.46%) after global route; the SLVT share check
   * - R4
     - The chains were stitched by slab, so most scan hops joined flops on different clock branches:
       9,893 hold buffers at the top's tree and 2,403 in the tile.
     - medium
     - Each chain keeps the flops of one clock gate together, at the top also by module, in columns
       as wide as their spacing. Hold buffers at the tree: tile 1,232, top 3,749. Most of the rest
       serve input ports (R7).
     - tile-r5, top-r10 (``runs/top-closure.rst``); scan shift check
   * - R5
     - The tile SDC models the clock port's driver as a BUFx2, where the top's trunk drives a BUFx12.
     - low
     - Not fixed. Sign-off's constraint check accepts no port driver above drive 8 ("BUFx12 is no
       mid-size cell"), so the SDC keeps the BUFx2, the slower edge, and the clock tree check drives
       the port from a BUFx12. Listed as a 'tool:' row in ``signoff/pending``.
     - ``runs/top-closure.rst`` (Tile clock port driver); clock tree check
   * - R6
     - 44 SRAM address inputs missed hold at FF by up to 11.2 ps after the ECO round (release 1.0).
     - medium
     - The round of release 1.0 took the wires off every signal net, the clock nets too, after its
       hold repair had timed the SRAMs' clock on the old wires, so the likely cause is the rerouted
       clock, not the repair. It was not shown on release 1.0's database, which this machine no
       longer holds. The round now keeps every unchanged wire, clock nets included. On top-r10 after
       detailed route no SRAM input is among the hold misses.
     - top-r10 (``runs/top-closure.rst``)
   * - R7
     - The vector inputs carried about nine hold buffers at FF (top-r7).
     - medium
     - Not fixed. The requirement was read: 20.7 ps is the derate on the shared trunk, which the
       timer does not credit for a delay counted from a reference pin, about 17 ps the port
       registers' lateness behind the west tap's balance buffers, the rest derate, uncertainty, hold
       time and margin. The minimum input delay is the specification's, so only the port registers'
       clock could move, and 2,477 of the top's 3,749 hold buffers at the tree still serve input
       ports.
     - ``runs/top-closure.rst`` (Input ports at the fast corner)
   * - R10
     - Every session with both corners warned STA-1111 on seven RVT cells.
     - low
     - The fast RVT library of simple cells is a later edition with extra arcs that the slow one
       lacks, and a session with both corners drops them, so hold through XOR2 and XNOR2 x1 and xp5
       cells reads up to 2 ps better than sign-off's. No level holds any of them, and repair is kept
       off the four that were not barred already.
     - ``runs/top-closure.rst`` (Library views)
   * - R8
     - Flat timing read -231.0 ps where the top read -132.8 ps (release 1.0).
     - high
     - The tile's views give each input constraint and the clock insertion as one value taken at ideal
       edges, and the top gave the tile's broadcast inputs edges of 300 to 1,100 ps at SS. The views
       are now taken at the top's edges (100 ps for data in the slow and typical views, the taps' edge
       at the clock pin) and carry the 100 ps as each input's limit. top-s2's global route left 177
       slew misses, tile pins among them, because setup repair removed 116 of the buffers that
       design repair had placed for slew; setup repair now keeps every buffer (top-s2b: 1 miss).
       On top-r11 two more causes were read. The view keeps the late clock-to-output, which the
       top's early derate of 0.95 left 7.4 ps optimistic on hold at FF (the tile's early arc is
       0.897 of the view's at SS and FF): the top's SDCs give the view an early cell derate of 0.89.
       The balances placed the tiles with the view's latest clock tree path (214.3 ps at SS) where
       the registers' mean is 187.0 to 195.1 ps, so tiles sat up to 36.3 ps early: each view now
       names its registers' mean insertion, which the balances read.
     - ``runs/top-closure.rst`` (Tile views and the edges at the tile pins, Slew buffers at global
       route, Three causes read on top-r11); flat timing check
   * - R9
     - Release 1.0 was built from stage databases of other clones, on two thread counts.
     - medium
     - Not done. Release 1.1 is to be one run from an empty build folder at one thread count, at the
       start of a session; top-r10 was built from an empty folder at 10 threads up to detailed route.
     - ``runs/top-closure.rst``
