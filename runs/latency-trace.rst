==================================
Latency trace of the worst vector
==================================

The top's latency is set by its register stages, so it is measured on the RTL. The sustained workload
run of the top testbench (``+test=workload``, ``vec_valid`` and ``llr_ready`` held high, 200
vectors) reports ``FIGURE latency_cycles 54`` for its worst vector. This record follows that vector
cycle by cycle from its accepting edge to its eighth LLR word, against the requirement of 56 cycles
and the Samosa-DET specification, section Latency budget.

You run the trace from the repository root with::

    make latency-trace

``scripts/latency_trace.py`` builds the testbench with Verilator, together with the monitor
``scripts/latency_trace.sv`` as a second top. The testbench itself is not changed, because it must
stay off the design's internal signals. The script runs the workload once and reads the worst vector
from the testbench. It runs it again with ``+trace_vector=N``, and the monitor then prints every
event of vector N with its edge. The script fails if a run does not end in ``BENCH PASS``, if any of
the 56 expected events is missing, if the trace disagrees with the testbench's own edges of the
vector, or if the total exceeds ``--bound`` (56 by default). ``--vector N`` traces another vector.
The build takes about 3.5 minutes with two compile jobs, and each run takes under a second.

The run was made on the RTL of ``7c251b7`` with the script of ``a3cd747``. It ended with::

    latency_trace: BENCH PASS, FIGURE latency_cycles 54, worst vector 1
    CHECK latency_trace PASS vector 1, 54 of 56 cycles

Events of vector 1
==================

Vector 1 is accepted at edge 2813 (A). It is the first vector to take 54 cycles, and the testbench
reports the first vector with the highest latency. Edges count rising clock edges, and an event's
edge is the one at which the named register takes the vector, or at which a handshake transfers.
Names are relative to the top ``samosa_det``. The table below is printed by ``make latency-trace``.

====  ============================================  ==============================================================
Edge  Event                                         Signal
====  ============================================  ==============================================================
A+0   vector accepted (edge A)                      vec_valid, vec_ready (vec_group 1, dec_context 1, dec_delay 0)
A+1   SRAM address of R word 0 captured             u_rloader.rd_enable, rd_address 3, rd_half 0
A+2   SRAM address of R word 1 captured             u_rloader.rd_enable, rd_address 4, rd_half 0
A+2   R word 0 in the context's R set               u_issue_ctrl.g_set[1].g_word[0].stored
A+2   layer-8 step select registered                u_issue_ctrl.select_first
A+3   SRAM address of R word 2 captured             u_rloader.rd_enable, rd_address 5, rd_half 0
A+3   R word 1 in the context's R set               u_issue_ctrl.g_set[1].g_word[1].stored
A+3   layer-8 step in the broadcast register (S)    u_issue_ctrl.bc_valid, bc_layer 7
A+4   R word 2 in the context's R set               u_issue_ctrl.g_set[1].g_word[2].stored
A+4   layer 8 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 7
A+8   layer 7 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 6
A+12  layer 6 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 5
A+16  layer 5 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 4
A+20  layer 4 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 3
A+24  layer 3 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 2
A+28  layer 2 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 1
A+32  layer 1 step in the tile input registers      g_tile[0].u_tile.in_valid, in_layer 0
A+36  layer-1 decision in the loop register         g_tile[0].u_tile.symbol
A+38  leaf results in every tile's output register  leaf_valid ffff
A+39  leaf results in the leaf bank                 u_leaf_bank.g_bank[1].valid
A+40  ranking of the leaf metrics registered        u_reduction.g_rank[1].order
A+42  serializer select of layer 1 registered       u_reduction.search_select (ser_bank 1)
A+43  layer-1 bits in the search window (X)         u_reduction.window_bits, window_valid
A+44  both minima of each layer-1 bit registered    u_reduction.choice_zero, choice_one
A+45  layer-1 metric differences registered         u_reduction.difference_magnitude
A+46  layer-1 LLR word in the output register       u_llr_output.llr_valid, llr_data
A+47  LLR word 1 transferred                        llr_valid, llr_ready, llr_last 0
A+48  LLR word 2 transferred                        llr_valid, llr_ready, llr_last 0
A+49  LLR word 3 transferred                        llr_valid, llr_ready, llr_last 0
A+50  LLR word 4 transferred                        llr_valid, llr_ready, llr_last 0
A+51  LLR word 5 transferred                        llr_valid, llr_ready, llr_last 0
A+52  LLR word 6 transferred                        llr_valid, llr_ready, llr_last 0
A+53  LLR word 7 transferred                        llr_valid, llr_ready, llr_last 0
A+54  LLR word 8 transferred (llr_last)             llr_valid, llr_ready, llr_last 1
====  ============================================  ==============================================================

The layer steps of tile 0, from the same run. Metric written is the edge at which the context's
partial metric (``gen_context[1].store.metric``) takes the layer's term. At layer 1 the leaf
register loads at the same edge.

=====  =========  ===========  ========  ==============
Layer  Broadcast  Tile inputs  Decision  Metric written
=====  =========  ===========  ========  ==============
8      A+3        A+4          A+8       A+10
7      A+7        A+8          A+12      A+14
6      A+11       A+12         A+16      A+18
5      A+15       A+16         A+20      A+22
4      A+19       A+20         A+24      A+26
3      A+23       A+24         A+28      A+30
2      A+27       A+28         A+32      A+34
1      A+31       A+32         A+36      A+38
=====  =========  ===========  ========  ==============

Against the latency budget
==========================

Vector 1 has an issue wait of 0 (S = A+3) and a serializer wait of 3 (X = S+40 = A+43). Every row
ends at the edge that the specification gives.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 17 17

   * - Step of the latency budget
     - Budget
     - Measured
     - Ends at edge
     - Measured edge
   * - Accept to issue
     - 3
     - 3
     - S
     - A+3
   * - Issue wait and serializer wait together
     - 3
     - 3 (0 and 3)
     - split between S and X
     - A+3 and A+43
   * - Broadcast register to the tile input registers
     - 1
     - 1
     - S+1
     - A+4
   * - Eight layers, the layer-1 metric term and the tile output register
     - 34
     - 34
     - S+35
     - A+38
   * - Tile output register to the leaf bank
     - 1
     - 1
     - S+36
     - A+39
   * - Ranking, layer-1 search, metric difference
     - 3
     - 3
     - X+2
     - A+45
   * - LLR format and flight to the output register
     - 1
     - 1
     - X+3
     - A+46
   * - Eight words, one per cycle
     - 8
     - 8
     - X+11
     - A+54
   * - Total
     - 54
     - 54
     - A+54
     - A+54

The counts agree row by row, and the total of 54 leaves the two cycles of reserve against 56. The
measured steps differ from the wording of some rows, as follows.

* Accept to issue. Only R word 0 is in the R set before the first broadcast. Words 1 and 2 land at
  A+3 and A+4, after it, because the layer-8 step uses only the reciprocals and squared diagonals of
  word 0. The first column (column 8, in words 0 and 1) is read for the layer-7 step, selected in
  cycle S+3.
* The two waits. The table counts them together. In the RTL the issue wait comes before the SRAM
  read, because ``rloader`` shifts its read plan by ``dec_delay``, so the address, the R set load and
  S all move by the wait. The serializer wait comes after the ranking (S+37), while the leaf bank
  holds the vector and ``ser_start`` is not yet due.
* Tile. The 34 cycles are 32 for the eight four-cycle loops, from layer 8 on the tile inputs to the
  layer-1 decision, and two for the layer-1 metric term. The squared distance is registered at S+34,
  and the multiply by r(1,1)\ :sup:`2` and the saturating add load the leaf register directly at
  S+35. The tile output register is therefore the register of the metric sum, not a stage of its
  own. Each layer's decision reaches the loop register at the edge at which the next layer enters
  the tile inputs, so the loop is exactly four cycles.
* Reduction. The three cycles are the ranking of the leaf metrics, one search that finds the minimum
  and the counter-hypothesis of every bit at once (the first leaf with the bit 0 and the first with
  the bit 1), and the metric difference. The window register costs no cycle of its own. It loads at
  X, in parallel with the ranking when the serializer wait is 0 and within the wait otherwise.
* LLR format. The shift, saturation, clip and sign are combinational after the difference register
  and share one cycle with the flight to the output register at the east edge.

Other vectors and checks
========================

To check the monitor, each of the 200 vectors was traced once with ``--vector``. Vector 0 takes 51
cycles, because it has neither wait. The other 199 take 54, with the issue and serializer waits
split as 0 and 3 (50 vectors), 1 and 2 (50), 2 and 1 (50) and 3 and 0 (49). The specification's
section Context schedule says that every vector takes 54 edges, which holds for every vector after
the first.

Given a bound of 50, the script failed as it must::

    $ make latency-trace LATENCY_TRACE_FLAGS=--bound=50
    CHECK latency_trace FAIL vector 1 takes 54 cycles from acceptance to its last word, bound 50
    make: *** [Makefile:153: latency-trace] Error 1

Given ``--vector 300``, which the case does not hold, it failed with all 56 events missing.

The trace covers the RTL only, in the workload run without backpressure. The tile stages are read
from tile 0, and the other 15 tiles are checked only by their leaf valid bits, which rise at the same
edge. The netlists were not traced.
