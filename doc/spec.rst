========================
Samosa-DET specification
========================

Samosa-DET is the MIMO detector of one 100 MHz uplink carrier with eight spatial layers. It takes
one rotated receive vector every eight cycles of a 900 MHz clock (112.5 million vectors per second)
and sends 48 max-log LLRs per vector, six per layer, to the LDPC decoder. The baseband SoC carries
four of them, one per carrier.

The detector uses selective-spanning fast enumeration (SSFE). The spanning tree has N leaves, and
each leaf has its own path tile (``ssfe_tile``). A tile walks from layer 8 down to layer 1 and takes
at each layer its programmed child, the k-th candidate (k from 1 to 4) of a zigzag rule that
approximates the k-th nearest 64-QAM point without sorting (see `Zigzag child`_). All tiles run in
lockstep on one broadcast, so the candidate list has exactly N entries and the vector rate does not
depend on N. N is even, from 12 to 16, and is planned at 16.

The design is hardened as two levels. The tile is hardened once and placed N times. The top,
``samosa_det``, holds the spine logic, the eight SRAMs that store the R factors, and the tiles. You
find its ports and registers in the Samosa-DET interface specification.

In this document a *slot* is the 5G NR slot whose R factors fill one SRAM half, a *group* is the
four PRBs that share one R (69 groups per slot), and a *context* is one of the four vectors that
interleave in a tile. Edge n is a rising edge of ``clk``, and cycle n is the period that follows it.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk``
     - 1.111 ns (900 MHz)
     - the data path, the configuration registers and the counters
   * - ``clk_reg``
     - 5 ns (200 MHz) or slower, asynchronous to ``clk``
     - the register port handshake
   * - both, mode ``shift``
     - 10 ns
     - scan shift

Data flow
=========

The top contains the following units, placed from west to east along the spine. Each unit is one
module under ``rtl/top``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Function
   * - Vector input and issue schedule
     - ``vec_input``
     - Registers the vector port beside its pins, drives ``vec_ready``, reserves a context and a
       start cycle for every vector, holds the output credit and decides each vector's outcome.
   * - R input
     - ``rmat_input``
     - Registers the R port beside its pins, drives ``rmat_ready`` and keeps the state and slot
       tag of both SRAM halves.
   * - R store
     - ``rstore``
     - Eight ``fakeram_256x64`` macros behind the ``rstore_sram`` wrapper, as two halves of four
       macros side by side. A half stores one 256-bit word per address.
   * - R loader
     - ``rloader``
     - Reads the three words of the vector's group for every vector, and opens the R set of the
       vector's context in the cycle after each read, when the macro output is valid.
   * - Issue controller
     - ``issue_ctrl``
     - Holds four R register sets (one per context, 736 bits each) and the broadcast register,
       which drives the ``bc_`` inputs of every tile.
   * - Path tiles
     - ``ssfe_tile``
     - N copies. Each follows its own path through the tree and returns one leaf result per
       vector.
   * - Leaf banks
     - ``leaf_bank``
     - Two banks of N leaf results (18-bit metric, 48 path bits and a valid bit each).
   * - Reduction
     - ``reduction``
     - Ranks the leaf metrics, then one layer per cycle finds for each bit the best metric with the
       bit 0 and with the bit 1, and formats the LLRs.
   * - Output buffer
     - ``llr_output``
     - 56 words at the east edge (the output register and 55 rows), and the credit return.
   * - Register block
     - ``reg_block``
     - Configuration and counters in the ``clk`` domain, reached from ``clk_reg`` through a
       four-phase handshake and synchronizers.

A vector that is accepted at the west edge gets a start cycle S, in which the issue controller puts
its layer-8 step in the broadcast register. The R loader reads the group's three words (addresses
3g, 3g+1 and 3g+2 of the vector's half) with the first address captured at edge S-2, one word per
cycle. The read data reach the centre within the cycle and are registered straight into the R set of
the vector's context, because the macro's output is not held. The broadcast then carries one step of
the vector every four cycles, from layer 8 in cycle S to layer 1 in cycle S+28. The tiles return
their leaf results in cycle S+35, the leaf bank captures them, and the reduction turns them into
eight LLR words, which leave at the east edge in the order layer 1 to layer 8.

The broadcast register carries 392 bits in every cycle to every tile. These are the R column of
the current layer (seven terms of 20 bits), the reciprocal and squared diagonal of the layer, the
224-bit vector on the layer-8 step, and the context, layer and valid bits. In each cycle it holds
the step of the context that owns the cycle. The step is chosen two cycles ahead and registered as
a one-hot select, so that the register's input is a single AND-OR level from the R sets. A vector
with no valid R reads no SRAM word and loads no R set, and its steps go out with ``bc_valid`` = 0.

Path tile
---------

A tile holds four contexts, and each context holds the residual vector (eight complex values), the
decided symbols and the partial metric. In every cycle one context takes one step of a four-stage
loop. The loop subtracts R(i,i+1) times the newest symbol, scales by the reciprocal with rounding
half up, slices, and picks the k-th child. The next step of the same context, four cycles later,
cancels with that decision, so the loop from decision to cancellation is exactly four cycles, which
equals the interleave. The other residuals of the context are updated with the same column in the
same cycle, off the loop. After layer 1 the tile adds the last metric term and registers its leaf
result.

.. list-table:: Tile pipeline for a step on the inputs in cycle t
   :header-rows: 1
   :widths: 12 16 72

   * - Cycle
     - Stage
     - Work
   * - t+1
     - cancel
     - reads the context's residuals and cancels the previous symbol from row L (the loop lane)
       and from rows 1 to L-1 (off the loop), or loads y at layer 8
   * - t+2
     - scale
     - multiplies by the reciprocal and adds 2\ :sup:`13` in a carry-save tree
   * - t+3
     - slice
     - final add, saturation of z, nearest point and error
   * - t+4
     - choose
     - zigzag child into the loop register, the offsets z - 8s, and the selects for the context's
       next step
   * - t+5
     - square
     - squared distance, symbol bits written to the context, previous metric read
   * - t+6
     - sum
     - metric term and saturating add, written to the context, and at layer 1 into the leaf
       register

Layer 1 of a vector whose layer-8 step was on the inputs in cycle T is on the inputs in cycle T+28,
so its leaf result is on the outputs in cycle T+35.

Every tile input goes straight into a register and every output comes straight from one. All tiles
see the same broadcast and every leaf bus has the same register depth to the centre, so all leaf
results of a vector reach the leaf bank in the same cycle.

Context schedule
================

A free-running two-bit phase counter is cleared by the core reset. Context c owns the cycles in
which the phase equals c, and a vector keeps the context of its start cycle S for 32 cycles. Its
layer-L step is on the broadcast in cycle S + 4(8-L).

Starts cannot be spaced exactly eight cycles apart, because eight is a multiple of four and four
consecutive vectors need four different contexts. The reduction, however, takes one vector every
eight cycles, so a vector can wait twice, once between acceptance and its start (the issue wait)
and once between its leaf results and its turn in the reduction (the serializer wait). The
serializer start X of a vector is the cycle in which the reduction searches its layer 1. It is at
least S+37 and at least eight cycles after the previous vector's X.

Start reservation
-----------------

The start is reserved in the cycle in which the offered vector's preview is checked, two cycles
before the vector is accepted at edge A (see the interface specification, section Vector stream).
The candidate starts are S = A+3+d for an issue wait d from 0 to 3, each in the context of its own
phase. The schedule takes the smallest d whose context is free at S, which means that the previous
vector in that context started at S-32 or earlier. The smallest d also gives the lowest latency.

The two waits add up to X-A-40, and they must not exceed three. Because S+37 is at most A+43 for
every d, this holds exactly when the previous vector's X is at A+35 or earlier. A vector is
accepted only when a free context exists, this condition holds, and eight words of output credit
are free.

With ``vec_valid`` and ``llr_ready`` held high, the first two vectors are accepted five cycles
apart and every later one eight cycles after the one before. The starts then repeat with gaps of
9, 9, 9 and 5 cycles, so four consecutive starts fall in four contexts, and for every vector the
two waits add to exactly three. Every vector then takes 54 edges from acceptance to its last word.

Leaf banks
----------

Vectors write the two leaf banks in turn. A bank is written at edge S+36 and read until cycle X+8,
when the metrics of layer 8's search are read, which is at most 13 cycles. Consecutive vectors
start at least five cycles apart, so their leaf results reach the banks at least five cycles apart.
The vector after next, which writes the same bank, has its X at least 16 cycles later and a wait
of at most three, so its write comes at edge X+12 or later, three cycles after the bank's last
read. Each bank has its own ranking register (the 120 pairwise compares of 16 metrics), written at
edge S+37 and read with the bank.

The banks spread over tens of microns of the spine, so no select fans out across them in the
search cycle. The issue controller starts the serializer two cycles ahead of the layer-1 search
(``ser_start`` and ``ser_bank`` in cycle X-2). Each group of four tiles (tiles 2c, 2c+1, 2c+8 and
2c+9, which face each other across the spine) has its own registered one-hot select over bank and
layer. In cycle X+L-2 the selected layer's six bits and the valid bit of every tile are copied into
a window register beside the search, and the search of layer L in cycle X+L-1 reads the window. Each
tile also has its own bank select for the metric read. The copies differ in their load terms, so
synthesis keeps them apart.

Output credit
-------------

The output buffer holds 56 words, and an accepted vector takes eight words of credit. A word
transferred at edge E returns its credit in cycle E, and a vector checked in that cycle can use it.
A vector's last word is transferred 54 edges after its acceptance, and the credit serves a vector
accepted two edges later, so the credit loop is 56 cycles long. With 56 words of credit it carries
exactly eight words per eight cycles, the full rate, and has no cycle to spare. Any register added
to the credit return or to the LLR output path lowers the rate unless the buffer grows with it.

With backpressure the credit runs out before the buffer can overflow, so ``llr_ready`` never stalls
the tiles or the reduction. With ``llr_ready`` held low from an empty buffer, exactly seven vectors
are accepted.

Latency budget
==============

The latency of a vector is counted in edges from the edge at which it is accepted (edge A) to the
edge at which its eighth LLR word is transferred. The requirement is at most 56 without
backpressure.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Step
     - Cycles
     - Ends at edge
   * - Accept to issue (address of word 0 captured at S-2, word 0 registered at S-1, layer-8
       broadcast register loaded at S)
     - 3
     - S, at least A+3
   * - Issue wait (S-A-3) and serializer wait (X-S-37) together
     - 3
     - split between S and X
   * - Broadcast register to the tile input registers
     - 1
     - S+1
   * - Eight layers of four cycles, the layer-1 metric term (square, multiply by r(1,1)\ :sup:`2`,
       saturating add) and the tile output register
     - 34
     - S+35
   * - Tile output register to the leaf bank
     - 1
     - S+36
   * - Ranking of the leaf metrics (S+37), layer-1 search (X+1), metric difference (X+2)
     - 3
     - X+2
   * - LLR format and flight to the output register at the east edge
     - 1
     - X+3
   * - Eight words, one per cycle
     - 8
     - X+11
   * - Total
     - 54
     - A+54

The last word is transferred at edge X+11, which is A+51 plus the two waits and so at most A+54.
The remaining two cycles are the reserve. At most one flight stage can be added to the broadcast or
leaf buses if placement shows it to be needed, and a stage added on one leaf bus is added on all of
them. Such a stage also lengthens the credit loop (see `Output credit`_), so the output buffer must
then grow by one word to keep the full rate. The vector's own hop from the west edge to the centre
(about 400 um) and the SRAM read data's hop (about 305 ps of access at SS and 200 ps of wire) each
fit in one cycle without a register on the way.

Arithmetic
==========

The detector is bit-exact against the project's reference model (``model/``), which implements the
rules of this section. In the formulas, ``>>>`` is an arithmetic shift right (a floor), ``>>`` a
shift of an unsigned value, and ``sat(x, lo, hi)`` clamps x to the range from lo to hi.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 34 16 50

   * - Quantity
     - Width
     - Format
   * - Receive value y (each component)
     - 14
     - signed, two's complement
   * - Residual b (each component)
     - 17
     - signed, starts as y sign-extended
   * - Off-diagonal R (each component)
     - 10
     - signed, one fractional bit in units of y
   * - Reciprocal of the diagonal
     - 12
     - unsigned
   * - Squared diagonal
     - 10
     - unsigned
   * - Scaled residual z (each axis)
     - 8
     - signed, three fractional bits, so that the point v lies at z = 8v
   * - Symbol s (each axis)
     - \-
     - odd integer from -7 to 7
   * - Partial metric M
     - 18
     - unsigned, saturating at 2\ :sup:`18`-1
   * - Shift, clip
     - 4, 7
     - unsigned
   * - LLR
     - 8
     - signed, from -127 to 127

Layer step
----------

A tile processes layers L = 8 down to 1 with its child index k\ :sub:`L` (1 to 4, the PATH
register's field plus one). M starts at 0.

1. Cancellation (L < 8). Every residual j up to L loses the symbol decided at layer L+1. The
   complex product P = R(j,L+1) s\ :sub:`L+1` is exact (Pr = Rr sr - Ri si, Pi = Rr si + Ri sr),
   and the residual takes b\ :sub:`j` - (P >>> 1) on each axis. The shift removes R's fractional
   bit and truncates.
2. Scaling. For each axis, p = b\ :sub:`L` recip\ :sub:`L` (29-bit signed) and
   z = sat((p + 2\ :sup:`13`) >>> 14, -128, 127). This is the rounding half up.
3. Slicing. For each axis, q = sat(2 (z >>> 4) + 1, -7, 7) and the error is e = z - 8q (from -72
   to 71).
4. Child selection, by the zigzag rule below. The result is s\ :sub:`L`.
5. Metric. For each axis d = z - 8s\ :sub:`L` (9-bit signed). The squared distance
   dist = d\ :sub:`r`\ :sup:`2` + d\ :sub:`i`\ :sup:`2` (17 bits) gives
   term = (rsq\ :sub:`L` dist) >> 8, and M = min(M + term, 2\ :sup:`18` - 1).

After layer 1 the leaf result is M and the Gray bits of s\ :sub:`8` to s\ :sub:`1`.

The widths hold without overflow. A cancellation term is at most 2 x 512 x 7 / 2 = 3,584, so the
residual stays within 8,192 + 7 x 3,584 = 33,280 of zero, well inside 17 bits. The chosen child is
at most one point from the slice on each axis, so abs(d) is at most 88 (z = -128 with the edge
neighbour -5), the distance at most 2 x 88\ :sup:`2` = 15,488 and a term at most
(1,023 x 15,488) >> 8 = 61,891. Eight such terms exceed 2\ :sup:`18`-1, so the metric saturation
can act.

Zigzag child
------------

Each axis has a neighbour n, the next point on the side of the error. Its direction is +2 when
e >= 0 and -2 otherwise, and n = q + direction. At the constellation's edge, where q + direction
would lie outside -7 to 7, the neighbour is taken on the other side instead (n = q - direction).
For example, q = 7 with e >= 0 gives n = 5, and q = -7 with e < 0 gives n = -5.

The dominant axis A is the real axis when abs(e\ :sub:`r`) >= abs(e\ :sub:`i`), so a tie goes to
the real axis, and B is the other axis.

.. list-table::
   :header-rows: 1

   * - k
     - Axis A
     - Axis B
   * - 1
     - q
     - q
   * - 2
     - n
     - q
   * - 3
     - q
     - n
   * - 4
     - n
     - n

Gray mapping
------------

Symbols map to bits as in 3GPP TS 38.211, section 5.1.5 (64-QAM). The real axis gives b0, b2 and
b4, and the imaginary axis gives b1, b3 and b5. The sign bit (b0 or b1) is 1 for a negative value.
The magnitude gives the other two bits, (b2, b4) on the real axis and (b3, b5) on the imaginary
axis.

.. list-table::
   :header-rows: 1

   * - Magnitude
     - 1
     - 3
     - 5
     - 7
   * - Bits (b2, b4) or (b3, b5)
     - 0, 1
     - 0, 0
     - 1, 0
     - 1, 1

A layer's six bits are packed as {b5, b4, b3, b2, b1, b0}, with b0 in the lowest bit.

Reduction and LLRs
------------------

Only leaves whose valid bit is set take part. The best leaf has the minimum metric, and a tie goes
to the lower tile index. For each layer and each of its six bits, the counter-hypothesis is the
minimum metric among the leaves whose bit differs from the best leaf's bit. When one exists, the
magnitude is min((counter - M\ :sub:`best`) >> shift, 127). When none exists (the clip case), the
magnitude is the programmed clip value. The LLR is +magnitude when the best leaf's bit is 0 and
-magnitude when it is 1, so a positive LLR favours 0. When no leaf is valid, all 48 LLRs are 0.

The reduction computes this as two minima per bit, one over the valid leaves with the bit 0 and one
over those with the bit 1. The smaller is the best metric and the larger the counter-hypothesis,
which gives the same LLRs in every case, ties included. When only one of the two exists, the
magnitude is the clip value.

Note that a tie for the best leaf cannot change any LLR. A bit on which the tied leaves differ gets
magnitude 0, and a bit on which they agree gets the same sign from either leaf, so the tie rule is
not visible at the ports.

R factors
=========

A group's R is 28 off-diagonal complex terms at 10+10 bits (560 bits), eight reciprocals at 12 bits
(96 bits) and eight squared diagonals at 10 bits (80 bits), 736 bits in all. It is sent as three
256-bit words (768 bits), and the last 32 bits are zero. A slot of 69 groups is therefore 207 words.
A half of four 256 x 64 macros stores one 256-bit word at each of 256 addresses, which holds one
slot with 49 addresses to spare. Two halves let the QR engine write the next slot while the current
one runs, and each vector reads three words in its eight cycles, so a single-port macro is enough.

R word bit map
--------------

Let G be {word 2, word 1, word 0} (768 bits), with word 0 in G[255:0].

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Field
     - Bits of G
     - Order
   * - Reciprocal of layer i
     - [12(i-1)+11 : 12(i-1)]
     - i = 1 to 8 (bits 0 to 95)
   * - Squared diagonal of layer i
     - [96+10(i-1)+9 : 96+10(i-1)]
     - i = 1 to 8 (bits 96 to 175)
   * - Off-diagonal term t
     - [176+20t+19 : 176+20t], real part in the low 10 bits
     - t = 0 to 27, listed below
   * - Unused
     - [767:736]
     - must be zero (not checked)

The off-diagonal terms follow each other by column from column 8 down to column 2, and by row from
row 1 within a column.

.. list-table::
   :header-rows: 1

   * - Column
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
   * - Rows
     - 1 to 7
     - 1 to 6
     - 1 to 5
     - 1 to 4
     - 1 to 3
     - 1 to 2
     - 1
   * - Terms t
     - 0 to 6
     - 7 to 12
     - 13 to 17
     - 18 to 21
     - 22 to 24
     - 25 to 26
     - 27

Word 0 holds all reciprocals and squared diagonals, so layer 8 can start as soon as word 0
arrives, and the columns arrive ahead of the layers that need them. Bits [64m+63 : 64m] of a word
are stored in macro m (0 to 3) of a half, and half h uses macros 4h to 4h+3.

Halves and slot tags
--------------------

Both streams carry a slot sequence bit (``rmat_slot`` and ``vec_slot``). The QR engine toggles it
once for every slot whose R it writes, and a vector carries the bit of the slot whose R it uses.
The bit is not the parity of the slot number, because the uplink slots of a TDD pattern can all
have the same parity.

Each half has one of four states, and both are FREE after a core reset. At most one half is
FILLING at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - FREE
     - holds nothing
   * - FILLING
     - being written from address 0 up, tagged with the slot bit of its first word
   * - VALID
     - complete with exactly 207 words, the last of them with ``rmat_last``
   * - BAD
     - complete with any other number of words, or closed by a word with another tag

An R word is registered at the pin and placed at the next edge, where it is also written into the
SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Word arrives while
     - Action
   * - a half is FILLING and the word has its tag
     - written at the half's next address. A word past address 255 is dropped.
   * - a half is FILLING and the word has the other tag
     - the FILLING half completes BAD, even if it holds 207 words. The word opens the other half if
       that half is FREE, and is dropped otherwise.
   * - no half is FILLING and a half is FREE
     - the word opens the FREE half at address 0 with its own tag (half 0 first when both are FREE)

A word with ``rmat_last`` completes the half that it went into at the edge that places it, and also
when it was dropped past address 255. The half is VALID when it received exactly 207 words and BAD
otherwise. Each completion makes the other half the older one.

A vector runs on a VALID half whose tag it carries and which is not retiring (below). When both
halves qualify, it runs on the newer one. A vector whose tag matches the FILLING half waits until
that half completes. The outcome of every other case (a BAD or retiring half, no matching half, a
group above 68, dropped words and repeated tags) is given in the interface specification, section
Protocol errors. None of them hangs the pipeline.

A complete half retires in two cases:

* A vector is accepted while both halves are complete, the older half is not retiring and the
  vector's tag equals the newer half's tag, decided on the half states of cycle A, the cycle after
  the transfer edge. The older half retires. Every accepted vector can trigger this, including one
  with a group above 68. The vector's own outcome stays that of its check.
* A half completes VALID with the tag of the other complete half, which is not yet retiring. The
  other half retires, and the event is counted as R tag repeated. A BAD completion with a repeated
  tag retires nothing.

A retiring half keeps its state and tag in STATUS, serves no vector checked after it starts retiring
and takes no word. It becomes FREE at the first edge after a cycle in which none of its reads is
outstanding. A read is outstanding from its vector's acceptance edge through cycle S, in which its
last word is registered. A half is therefore never released by the vectors of the slot before it,
and reads and writes never meet in one half. In normal operation the QR engine writes the R of the
next slot while the current slot runs.

The kit's behavioural model of the macro ORs each write into the old word and drives X on its
output after a cycle without chip enable. The project's simulations use a plain-write model of the
same macro (``tb/models/fakeram_256x64.v``), which also drives X after a cycle without chip enable.
The design never uses the output in a cycle after no read.

Configuration
=============

The register block holds each tile's child indices (PATH), the LLR shift and clip magnitude, the
enable bit and the counters. PATH and LLR_FORMAT change only while the detector is disabled and
idle, so the tiles and the reduction use them without a qualifier. The register map and its write
rules are in the interface specification.

Resets
======

Both resets are active low and asynchronous at the pins. Each passes through a ``reset_sync``
instance in its own domain, which samples the pin with four flops in series. The asserting edge is
synchronized as well as the releasing one, because the logic behind it uses synchronous reset (the
kit's scan flops have no asynchronous reset), so both edges reach the logic four edges of the
domain's clock after the pin. The clocks must therefore run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Reset
     - Source
     - Clears
   * - ``core_reset``
     - ``rst_n`` into ``clk``
     - the data path, the configuration registers and the counters. The tiles get a registered
       copy, one edge later.
   * - ``reg_reset``
     - ``rst_reg_n`` into ``clk_reg``
     - the ``clk_reg`` side of the register port
   * - ``reg_reset_core``
     - ``rst_reg_n`` into ``clk``
     - the ``clk`` side of the register handshake (its request synchronizer, acknowledge and
       read-data registers)

The core synchronizer also gives an early copy of ``core_reset``, one edge ahead, which clears the
``vec_ready`` and ``rmat_ready`` registers. Without it, a ready register set in the cycle before
``core_reset`` rises would complete a transfer at the edge at which the core enters reset.

You must hold ``rst_n`` low for at least two ``clk`` periods and ``rst_reg_n`` for at least five
``clk_reg`` periods. At power-up both must be low together for at least five ``clk_reg`` periods.
A shorter ``rst_reg_n`` reaches the ``clk_reg`` side only after the pin has risen, and a host that
reacts to the pin then sees a stale ``reg_ack``.

A reset of ``rst_n`` alone drops the vectors in flight, frees both halves, clears the retire marks,
restores the output credit, empties the output buffer, clears the counters and returns the
configuration to its reset values. The handshake of the register port is not reset by it, so an
access that took place before the core reset is acknowledged normally, and a read returns its
data. An access not yet performed is held while the core is in reset and is performed after it.

A reset of ``rst_reg_n`` alone clears the register handshake on both sides. The configuration, the
counters and the traffic continue unchanged.

The interface specification, section Resets at the ports, gives the edges at which each port stops
and starts again.

Scan and clock gating
=====================

In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is unread. The flow swaps every ``DFFHQNx``
flop for the ``SDFHx`` flop of the same drive and Vt after the power grid, and stitches the chains
by location after global placement with the project's own odb scripts, because the flow's scan
insertion fails on this kit. The kit's scan flop has only an inverting output (QN), which drives the
next flop's scan input, so every stage of a chain inverts the shifted bit.

Each tile has four chains of its own. Its scan flops are sorted from west to east and cut into four
vertical strips of equal count (500, 499, 499 and 499 of the current 1,997 flops). A chain runs
south through the west half of its strip and back north through the east half, in bands of 1.08 um
that alternate in direction, so that both of its ends lie near the pin edge.

The top has exactly 48 chains (``scan_in[47:0]``, ``scan_out[47:0]``), each in one clock domain. A
domain first gets one chain for every 1,200 flops, rounded up, and the largest domain takes the
ports that are left. Chains are numbered from the smallest domain, so chain 0 holds the 70
``clk_reg`` flops, and its ports are timed against ``clk_reg``. Chains 1 to 47 hold the ``clk`` domain. Within a domain, the top's own scan
flops and the tiles' chains are taken from west to east and cut into consecutive slabs of nearly
equal length. A tile chain counts as one item at its ``scan_in`` pin and is never split. Each chain
crosses its slab from south to north, or from north to south on odd chains, and a chain that would
end on the first stage of a synchronizer has its last two items swapped.

.. list-table:: Top chains of run top-r7
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Tile chains each
   * - 0
     - ``clk_reg``
     - 70
     - none
   * - 1 to 47
     - ``clk``
     - 50 to 1,001 (42,313 in all)
     - 0 to 2 (64 in all)

No lockup latch is used, because no chain crosses between the clocks. Neighbours in a ``clk`` chain
often hang on different branches of the clock tree, and the hold repair buffers their scan inputs
like any other short path. Such scan inputs are most of the hold endpoints after the tree.

In mode ``shift`` both clocks run at 10 ns. ``scan_en`` selects the shift path and drives the test
enable of every clock gate. ``scan_mode`` bypasses the reset synchronizers, so that the reset pins
reach the logic directly.

Clock gates (the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_L``) stand on the R register sets
(one per context and word), the leaf banks (a metric gate and a bits gate for each tile in each
bank, because the metric registers sit by the reduction and the bit registers by their tile's
pins) and their ranking registers, the output buffer rows,
the tile contexts (a step gate and a metric gate each) and leaf register, and the PATH and
LLR_FORMAT registers. The top's clock balance may swap a late gate for a larger one, up to
``ICGx5_ASAP7_75t_L`` (100 swaps among the top's 150 gates in top-r7), while the tile's gates stay
``ICGx1``. Every gate is open while its domain's synchronized reset is
asserted, so that a synchronous reset reaches the gated flops. Valid bits,
pointers and credit counters sit on ungated flops, so a stale valid bit can never survive a reset.

RTL freeze
==========

The RTL is frozen at commit ``3684808``, after the last change that the clock tree runs asked for
(a metric gate and a bits gate for each tile in each leaf bank). From it the tile outline is
81.648 x 51.840 um, sized at 58% utilization of the synthesized scan cells (section Tile outline),
and the top outline is 749.088 x 197.640 um, set by the tile outline, the channel rule of at most
10 um and the spine (section Top outline). A later RTL change must give its reason and the report
line that asked for it, and the outlines are then derived again.

The top's vector input has changed once since, at commit ``8c0b4b1``, so that retire rule (a) is
decided at the acceptance (section Halves and slot tags). The top testbench's errors run asked for
it with the line ``BENCH FAIL cycle 23805: retire rule (a), newer half closed by rmat_last: R word
414 of tag 1 not taken within 32 cycles of the vector accepted at edge 23732 (STATUS 2c)``. The tile
is unchanged, and the outlines derived again from the new RTL are the same (floorplan of run
top-r13).

Floorplan
=========

The die is a long rectangle. A central spine runs from west to east, with the SRAM block at its west
end and the output buffer at its east end. The tiles sit in two equal rows, north and south of the
spine, with their pin edges facing it. The north row is the south row mirrored about the x axis.
The tile's outline is derived from its synthesized cells, and the top's from the tile outline, the
SRAM's size and the fixed widths of the spine, the margins and the port strip. The figures are
those of the current RTL at N = 16, as the floorplan of run top-r7 printed them::

   outline: 16 tiles of 81.648 x 51.840 um, die 749.088 x 197.640 um, spine 89.64 um, tile channels 4.320 um
   outline: SRAM columns at x 10.368 and 36.720, channel 9.632 um, tiles from x 63.072 after 9.632 um

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Size
   * - Tile
     - core 80.784 x 50.760 um, outline 81.648 x 51.840 um
   * - Tile rows
     - eight tiles and seven channels of 4.32 um, 683.424 um long
   * - Spine
     - 89.64 um tall
   * - SRAM block
     - two columns of four macros (16.72 x 42 um each) with a 9.632 um channel between them and
       2.16 um between stacked macros, 174.48 um tall
   * - Die
     - 749.088 x 197.640 um

Tile outline
------------

The core is sized from the synthesized cell area, with every flop already counted as its scan
flop because the scan swap runs after the floorplan. The current synthesis gives
2,227.5 um\ :sup:`2` and 1,997 flops, and each flop grows by 0.3645 - 0.2916 =
0.0729 um\ :sup:`2`, so the cells take 2,373.1 um\ :sup:`2`. At 58% utilization the core is
4,092 um\ :sup:`2`. Its height is sqrt(4,092 / 1.6) = 50.57 um, rounded to a multiple of 0.54 um
(two rows, so that the mirrored copies keep their rails on one pitch), which gives 50.76 um. The
width is 4,092 / 50.76 = 80.6 um, rounded to a multiple of 0.432 um (a common multiple of the
0.054 um site and the M3 and M5 track pitches, so that every copy's pins stay on the top's
tracks), which gives 80.784 um. The outline adds 0.432 um on each side in x and 0.54 um in y. The
plan's first estimate of 90 x 56 um assumed 2,900 um\ :sup:`2` of cells.

The tile's 486 pins (485 signals and ``clk``) sit on the long edge that faces the spine, which is
the north edge in the tile's own orientation. They alternate between M5 and M3 on their own
layer's tracks and are spread evenly over the edge less 1 um at each corner, about 0.164 um apart
and 0.33 um apart on one layer. They follow the broadcast bus from bit 0 up:
``bc_valid``, ``bc_context``, ``bc_layer``, ``bc_column``, ``bc_recip``, ``bc_rsq``,
``bc_vector``, ``path_child``, ``leaf_valid``, ``leaf_metric``, ``leaf_bits``, ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out``, with ``clk`` at the middle (pin 242, x 40.764 um). The
tile routes its signals on M2 to M6 and its clock on M4 to M6, and its abstract obstructs M1 to M6
over the whole outline.

Top outline
-----------

From west to east, the die holds a 0.432 um margin, a 9.936 um strip of port registers, the
column of half 0 (mirrored, pins east), the SRAM channel, the column of half 1 (pins west), a
channel to the tiles, the tile rows and a 2.592 um margin. The column of half 1 and the first tile
column are each placed at the largest multiple of 0.432 um that keeps the channel west of them
within the 10 um limit, which makes both channels 9.632 um. The tile channels are 4.32 um. For a
tile outline of W x H, the die is 63.072 + (N/2) W + (N/2 - 1) 4.32 + 2.592 um wide. From south to
north it holds a 2.16 um margin, the south row, the 89.64 um spine, the north row and another
2.16 um margin, so it is 93.96 + 2H um tall.

Macro m of half 0 and macro m of half 1 share row m of the SRAM block, because both take bits
[64m+63 : 64m] of the R word. Stacked macros are 2.16 um apart, because the wire to each
``read_data[0]`` pin broke M4 spacing to the obstruction of an abutted macro below it (run top-r4).
The block is therefore 4 x 42 + 3 x 2.16 = 174.48 um tall. Its lowest row starts at y 11.568 um,
which centres the block on the die height on the 0.048 um M4 grid of the macros' pins. The tap
stage keeps a 2 um halo around every macro, and no standard cell lies within 2 um of an SRAM or a
tile. The hold buffers on the SRAM inputs come from the flow's hold repair, which places them where
it finds room.

The spine height is set by the wires along it. West of the centre it carries about 1,550
horizontal wires (400 broadcast, 540 leaf, 490 vector and R, 130 path) on M4 and M6. These layers
give 1/0.048 + 1/0.064 = 36.5 tracks per micron of height, or 34.6 once the M6 straps take their
12%. At half of those tracks for the long wires, 1,550 wires need 89.6 um, which is the spine's
89.64 um (166 double rows). The centre of the spine holds the issue controller, the leaf banks,
the reduction and the register block.

The top routes its signals on M2 to M7 and its clock on M4 to M7. Over the tiles only M7 is free,
because the tile's abstract obstructs M1 to M6. M8 and M9 carry power.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - on M4 and M6, about 0.39 um apart over the whole edge less the 2.16 um margins, from south to
       north: ``rmat_data[127:0]``, the R and vector control pins, ``vec_group``, ``vec_data`` and
       ``rmat_data[255:128]``. The vector pins (y 54.0 to 145.2 um) face the spine. The low half
       of the R word lies beside SRAM row 0 and the high half beside row 3.
   * - East
     - ``llr_valid``, ``llr_ready``, ``llr_last`` and ``llr_data``, on M4 and M6, 0.5 um apart,
       centred on the spine
   * - South
     - ``clk`` on M5 at the middle of the channel between the two middle tiles of the south row
       (x 404.796 um). The register port with its clock and reset lies west of it, and ``rst_n``
       and the scan ports east of it, on M7 and 0.5 um apart, because only M7 crosses the row.

The pin positions of each run are in its pin order file (``build/LEVEL/LEVEL.pins``).

Every register that takes an input port or drives an output port through buffers and inverters
alone, the scan ports aside, is fixed just inside its pin before global placement, past any macro
and its halo. The port registers therefore sit in the strip beside the west pins, at the east end of
the spine and, for the register port, in the spine just north of the south row.

Clocking
========

``clk`` enters at the middle of the south edge and passes through the channel between the two
middle tiles of the south row. A buffer takes it about 4 um inside the spine, and a riser brings
it to the spine's centre line (y 98.82 um). From there the trunk runs along the centre line as a
balanced binary tree over the eight tile columns. Every trunk buffer is a BUFx12, and no segment
between them is longer than 90 um. Each column ends in three taps at the column's x position, the
tile tap on the centre line, the gate tap 3 um south of it and the register tap 3 um north of it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tap
     - Drives
   * - tiles
     - the clock pins of the column's north and south tiles, at the middle of their pin edges
   * - gates
     - every clock gate whose x position lies nearest to the column
   * - registers
     - every ungated register nearest to the column. The registers and gates of one module join
       the column nearest the module's centre when that column lies within 129 um of them, so that
       a unit such as the reduction is not split across the trunk's root.

Runs from the end columns continue the trunk beyond the tile rows to two more register taps. The
west tap drives every register west of the tile rows, which holds the port registers of the west
strip (516 registers in top-r7), and the east tap every register east of them (51, at the east end
of the spine). Each SRAM clock pin has a BUFx12 tap of its own beside it, driven from the west run.

The tree builder buffers only the taps, the gated nets below the gates and the ``clk_reg`` net. It
is run with the gates and taps held in place, because it would otherwise clone a gate whose
registers lie apart and leave the clone outside the tree, and the flow stops if a clone appears.

A leaf buffer whose slowest register sees a clock edge of more than 55 ps at SS is split, in up to
three passes. A second buffer of the same size, fed by the same net, takes the far half of its
registers, so that every register stays at the same depth of the tree. The tree is then balanced
at SS on placement parasitics. Every register tap, clock gate, SRAM tap and tile tap is a branch,
and each branch's mean arrival is brought to the mean of the core clock's registers, in steps of one
BUFx4 (24 ps) with a tolerance of half a step, for at most 12 rounds. An early branch gets delay
buffers ahead of it. A late branch first loses its own delay buffers, and a late gate is then sized
up. A branch that would step back over the mean is settled on the nearer of its last two states.
For a tile tap, the tile's registers count at the pin's arrival plus the tile's insertion delay,
taken as the latest clock tree path of its SS view (191.2 ps for tile-r3). The aim is that
the tiles' registers and the top's registers on both sides of every broadcast and leaf path see
the same arrival, within 30 ps at SS and FF, as the project's clock tree check measures it.

The balance of top-r7 ended after six rounds::

   cts: balance round 6, mean 623.6 ps, registers -6.4 to +12.1, tiles -11.9 to +11.9, macros -11.7 to +4.5, gates -23.8 to +13.1, 325 delay buffers, 100 gates sized

Routing moves the balance. On the routed and extracted top-r7, sign-off measured a mean register
arrival of 610.4 ps at SS with every port register within 52.6 ps of it, and the clock tree check
put the tiles' registers from -34.7 to +28.5 ps of the top's mean at SS and from -25.4 to +23.3 ps
at FF. Two tiles therefore miss the 30 ps aim at SS. The columns, not single tiles, moved: both
tiles of a column share its tap, the west columns came out 16 to 28 ps late and the east ones 11 to
35 ps early.

The ECO stage therefore balances the tile taps once more in its first repair round, on the extracted
wires. A tap whose tiles sit more than 15 ps from the registers' mean at SS gets one BUFx4 ahead of
it for each 24 ps of its gap when it is early, and loses as many of its delay buffers when it is
late. The repairs of the same round then run on the moved arrivals, and the round's routing takes
the changed clock nets with the rest.

The top's global-route stage splits leaves once more, in up to three passes, where the slowest
register edge passes 50 ps at SS on the routed estimate, which leaves about 10 ps of the 60 ps
clock slew limit at TT for extraction. top-r7 was routed before this stage existed, and no routed
run has used it yet.

The tile has its own tree, built by the stock tree builder from its clock pin, with no trunk and no
balance. Behind a BUFx12, as the trunk drives it, the routed tile's registers see a mean arrival of
186.3 ps at SS and 110.9 ps at FF (clock tree check, top-r7).

``clk_reg`` enters on M7 on the south edge, west of ``clk``, and the tree builder builds its tree
from the pin to the 70 flops of its domain, which lie in the spine next to the register port's pins.
The only paths between the two clocks are the register handshake's request and acknowledge, each
through a two-flop synchronizer, and the held command and read data. These are stable for at least
one ``clk`` period before they are sampled, so a maximum delay of 1.111 ns on the data path alone
bounds them.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Grid
   * - Tile
     - M1 and M2 rails on every row. M5 straps of 0.12 um and M6 straps of 0.288 um, each a VDD and
       VSS pair every 5.4 um. The M6 straps are the supply pins, and nothing lies above M6.
   * - Top
     - Rails and the tile's M5 and M6 straps wherever rows are. M5 straps of 0.12 um every 3.6 um
       over each SRAM, reaching its M4 supply pins. M7 straps of 0.544 um every 10.8 um over the
       whole die, joining the tiles' M6 pins and the spine. An M8 and M9 mesh of 2 um straps, a VDD
       and VSS pair every 10.8 um at 1 um spacing, whose M9 straps are the supply pins.

Between the tile's M5 straps a rail runs at most 2.7 um to the nearest strap. The M5 pair takes 6%
of the M5 tracks and the M6 pair 12% of M6. Cuts between M6 and M7 are spread to 0.078 um and
between M8 and M9 to 0.114 um, because the kit's default via arrays break its spacing rules there.

The static IR drop limit is 3% per rail, and the drops of the two levels add, so the limit is
shared as 2% for the top and 1% for the tile. At the kit's 0.7 V typical supply these are 14 mV
and 7 mV. The tile takes the smaller share because its grid spans only 82 x 52 um below M6, while
the top carries the whole die's current and eight SRAMs (1.5 mW each, 12 mW together) through its
mesh.

Timing
======

Sign-off times the SS, TT and FF corners with 5% OCV, 30 ps setup uncertainty and 8 ps hold
uncertainty. The core clock is set at SS (0.63 V, 100 C), and hold is checked at FF as well.

Port budgets
------------

Port budgets count from the mean clock arrival at the top's registers, so every port register must
sit within the kit's port skew of that mean (5% of the period or 30 ps). The time left inside the
block is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - Clock
     - External delay
     - Left inside
   * - ``vec_*`` in, ``vec_ready`` out
     - ``clk``
     - 722 ps
     - 359 ps
   * - ``rmat_*``
     - ``clk``
     - 500 ps
     - 581 ps
   * - ``llr_*``
     - ``clk``
     - 444 ps
     - 637 ps
   * - ``reg_*``
     - ``clk_reg``
     - 2 ns
     - 2.97 ns

Data inputs go straight into a register beside their pin. ``vec_valid``, ``rmat_valid`` and
``llr_ready`` may pass a few gates into the load enable of that register and of the ready or
output register, which leaves about 350 ps for ``vec_valid`` and 630 ps for ``llr_ready``.
``vec_ready``, ``rmat_ready`` and the LLR outputs come straight from registers. The constraints of
both levels drive every input with a ``BUFx2_ASAP7_75t_L`` and load every output with 4 fF.

Tile budget
-----------

The tile's constraints state its port delays from the mean clock arrival at its own registers, at
70% of the period (778 ps) in each direction. The top keeps those 778 ps for the flight between a
spine register and a tile register (up to about 400 um along the spine and into the row), and the
tile keeps 333 ps for the wire between its pin and its port register. The tile's insertion delay
lies outside both, because the top's tree delivers the tile's clock early by that amount (see
Clocking).

SRAM paths
----------

The macro has a typical view only. Sign-off derates instances with only a typical view by 10%, and
the flow derates the macro by a further factor of 1.4 at SS, the kit's own ratio between its TT
and SS cells. The 218 ps access then becomes about 305 ps, or 336 ps with the 10%, and with 200 ps
of wire, setup and uncertainty the read path takes about 620 of the 1,111 ps. The macro's 50 ps
hold is kept at FF, where the driving flop's clock-to-Q falls 15 to 20 ps short of it, so each
input needs about three hold buffers. Figures on SRAM paths are estimates.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Exception
     - Reason
   * - ``rst_n`` and ``rst_reg_n`` bounded to 1.111 ns, no hold check
     - Each pin goes only into its own synchronizer.
   * - Paths between ``clk`` and ``clk_reg`` bounded to 1.111 ns on the data path alone, no hold
       check
     - They pass the register block's synchronizers, or carry the command and read data, which the
       other side holds stable for at least one ``clk`` period before sampling them.
   * - ``scan_en`` and ``scan_mode`` held at 0 in mode ``func`` and at 1 in mode ``shift``
     - Each mode times only its own paths.
   * - ``scan_in`` and ``scan_out`` bounded to 1.111 ns in mode ``func``, no hold check
     - With ``scan_en`` at 0 no register takes a scan input and nothing samples a scan output, so
       the chain ports have no functional budget. The equivalence checks of both levels prove the
       first part, because they match each netlist with ``scan_en`` at 0 to RTL that has no scan
       path. Mode ``shift`` times the chain ports against their clocks.

The SRAM derate of the previous section is set in the constraints as 0.90 early and 1.10 late, or
1.54 late at SS.

Vt
--

LVT is the first Vt and gives the flops and clock buffers. RVT is allowed. SLVT is held under 25%
of the cells at each level, counted by the project's own script.

SLVT serves only the setup repairs of the top's clock tree, global route and ECO stages, where the
ECO round swaps threshold voltage before it sizes, since a swap keeps the cell's footprint and wires.
Design repair and hold buffers never take SLVT. The flow stops a stage where the top's SLVT share
passes 10% of its cells, for leakage. The tile meets setup without SLVT.

Sizing
======

The target is about 338,000 placed cells: N tiles of about 20,000 cells and a top of about 18,000
cells of its own, with eight SRAMs. Cells are counted at the first synthesis of the tile and the
top. N is then the even value from 12 to 16 that brings N times the tile's placed cells plus the
top's own cells nearest to 338,000. The vector rate holds at every N, and only the list size
changes.

The storage in the table below comes to 9,500 flops. The reduction pipeline, the schedule and the
register port bring the top's registers to the plan's estimate of about 11,000 flops, so the top
can exceed its estimate of 18,000 cells. If it does, the estimate is corrected and the function is
kept.

.. list-table:: Top register estimate
   :header-rows: 1

   * - Storage
     - Bits
   * - Four R register sets (4 x 736)
     - 2,944
   * - Output buffer and register (56 x 49)
     - 2,744
   * - Leaf banks (2 x 16 x 67) and their ranking registers (2 x 120)
     - 2,384
   * - Broadcast register
     - 392
   * - Vector and R port registers
     - 492
   * - PATH registers (16 x 16) and counters (9 x 32)
     - 544

.. list-table:: Measured sizes (runs tile-p3 and top-p4)
   :header-rows: 1

   * - Figure
     - Synthesized
     - Placed
   * - Tile cells
     - 17,709
     - 17,903
   * - Top cells of its own
     - 50,152
     - 55,967
   * - Tile flops, top flops
     - 1,997, 10,431
     -
   * - Total at N = 16 (16 tiles and the top)
     - 333,496
     - 342,415

N = 16 comes nearest to 338,000: 16 x 17,903 + 55,967 = 342,415 placed cells, against 306,609 at
N = 14. The top is three times its planned 18,000 cells because its registers (about 10,400 flops)
and the reduction (about 15,000 cells) were underestimated, so the planned size is corrected to
about 56,000 placed cells and the function is kept. The tile is below its planned 20,000 cells.
