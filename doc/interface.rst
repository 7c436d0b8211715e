==================================
Samosa-DET interface specification
==================================

This document gives what you see at the ports and registers of ``samosa_det`` and at the ports of
its path tile ``ssfe_tile``. The function behind them is in the Samosa-DET specification.

Streams
=======

The vector, R and LLR ports are valid/ready streams on ``clk``. A transfer happens at a rising edge
of ``clk`` at which valid and ready are both 1. Ready may rise and fall at any time. A sender that
you connect must raise valid without waiting for ready, and must then hold valid and every field of
the word (data, slot, group and last) stable until the transfer.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 5 ns (200 MHz) or slower, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register-port reset, active low, asynchronous
   * - ``vec_valid``
     - in
     - 1
     - ``clk``
     - a vector is offered
   * - ``vec_ready``
     - out
     - 1
     - ``clk``
     - the offered vector is taken at this edge (from a register)
   * - ``vec_data``
     - in
     - 224
     - ``clk``
     - rotated receive vector, packed as in the next table
   * - ``vec_group``
     - in
     - 7
     - ``clk``
     - group index, 0 to 68
   * - ``vec_slot``
     - in
     - 1
     - ``clk``
     - slot sequence bit of the R that the vector uses
   * - ``rmat_valid``
     - in
     - 1
     - ``clk``
     - an R word is offered
   * - ``rmat_ready``
     - out
     - 1
     - ``clk``
     - the offered word is taken at this edge (from a register)
   * - ``rmat_data``
     - in
     - 256
     - ``clk``
     - one R word, bit map in the specification, section R word bit map
   * - ``rmat_slot``
     - in
     - 1
     - ``clk``
     - slot sequence bit, toggled once for every slot of R written
   * - ``rmat_last``
     - in
     - 1
     - ``clk``
     - last word of a slot (word 206)
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - an LLR word is offered (from a register)
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - the LLR decoder takes the word at this edge
   * - ``llr_data``
     - out
     - 48
     - ``clk``
     - six LLRs of one layer, bit j of the layer at [8j+7 : 8j] (from a register)
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - set on the eighth word of a vector (layer 8), from a register
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - request of the four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge (from a register)
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is 1 (from registers)
   * - ``scan_en``
     - in
     - 1
     -
     - selects the shift path and opens every clock gate, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 48
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 48
     -
     - scan chain outputs (tied to 0 before scan insertion)

``vec_data`` carries layer 1 in its low 28 bits. Each component is 14-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - Real part of layer i (1 to 8)
     - [28(i-1)+13 : 28(i-1)]
   * - Imaginary part of layer i
     - [28(i-1)+27 : 28(i-1)+14]

Vector stream
-------------

``vec_ready`` follows a preview rule. The block registers ``vec_valid``, ``vec_slot`` and
``vec_group`` at every edge and checks the offered vector in the next cycle. ``vec_ready`` is 1 in
the cycle after a successful check, for that one cycle only, and it falls at the next edge whether
or not a transfer took place. For a vector first offered in cycle t, the check is in cycle t+1,
``vec_ready`` is 1 in cycle t+2 at the earliest, and the earliest transfer is at edge t+3. After a
transfer at edge A the next vector can transfer at edge A+5 at the earliest, because the check waits
for the serializer's reservation, so the stream takes at most one vector every five cycles, against
the required one every eight.

The check passes when all of the following hold in the cycle of the check:

* CONTROL.enable is 1 and the core is out of reset.
* The vector does not wait for a FILLING half (see the table below).
* A start can be reserved for it (see the specification, section Start reservation).
* Eight words of output credit are free, counting a word returned in that cycle.

The outcome is decided on the half states of the cycle of the check, in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Order
     - Offered vector
     - Outcome
   * - 1
     - group above 68
     - accepted, eight words of zero LLRs, counted as vector group range. It never waits, even for
       a FILLING half of its tag.
   * - 2
     - tag of the FILLING half
     - waits with ``vec_ready`` low until that half completes, then is checked again
   * - 3
     - tag of a VALID half that is not retiring
     - accepted and detected on that half's R (on the newer one when both halves qualify)
   * - 4
     - tag of a BAD or retiring half, or of no half
     - accepted, eight words of zero LLRs, counted as vector without R

A vector with zero LLRs takes a context, a start, a place in the reduction and eight words of
credit exactly as a detected vector does. Its broadcast steps carry ``bc_valid`` = 0, so that every
tile returns an invalid leaf and the reduction writes zeros. Every accepted vector produces exactly
eight LLR words, in the order of acceptance.

The latency from acceptance to the eighth word is derived in the specification, section Latency
budget.

R stream
--------

``rmat_valid`` is registered at the pin together with the word, and the word is placed at the next
edge (see the specification, section Halves and slot tags). ``rmat_ready`` is 0 while no half is
FREE or FILLING. Because it comes from a register and a word can complete up to two halves, the
block takes two words on consecutive edges only while both halves are FREE. While a half is in use
it takes one word every two cycles, so a slot of 207 words takes about 414 cycles.

A word that the block takes at an edge always has its place, except for the dropped words listed
under `Protocol errors`_ (a word past address 255, and a word with a new tag while no half is
FREE). R words are taken while CONTROL.enable is 0.

LLR stream
----------

Words leave in the order of the vectors, layer 1 first and layer 8 (with ``llr_last``) last.
``llr_ready`` may change in any cycle, and it drives the output register's load enable in the same
cycle, so every word is shown until it is taken, never twice and never lost, and words can leave on
every edge. Backpressure never stalls the detector, because a vector is accepted only with eight
words of output credit. ``llr_valid`` can fall between the words of a vector. ``llr_data`` and
``llr_last`` hold their last values while ``llr_valid`` is 0, and are 0 after reset.

Register port
=============

The register port is a four-phase request and acknowledge handshake on ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data from that edge while ``reg_ack`` is 1. A write returns 0.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. Only then may the host start a new request.

Your host must raise ``reg_req`` only while ``reg_ack`` is 0, hold ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable while ``reg_req`` is 1, and hold ``reg_req`` until ``reg_ack`` is 1.
``reg_ack`` rises within six ``clk_reg`` cycles of ``reg_req`` rising and falls within four cycles
of ``reg_req`` falling, so an access takes about eight ``clk_reg`` cycles (40 ns). While the core
is in reset, a request gets no acknowledge, and it is performed after the core leaves reset.

Register map
------------

Addresses are word addresses on ``reg_addr``. Registers are 32 bits wide, and bits not listed read
as 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 40 12

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CONTROL
     - RW
     - [0] enable
     - 0
   * - 0x001
     - STATUS
     - RO
     - see below
     - idle, both halves FREE
   * - 0x002
     - LLR_FORMAT
     - RW, guarded
     - [3:0] shift, [14:8] clip
     - shift 0, clip 127
   * - 0x003
     - TILES
     - RO
     - [4:0] N
     - N
   * - 0x010 + t
     - PATH_t (t < N)
     - RW, guarded
     - [2L-1 : 2L-2] is k-1 of layer L (L = 1 to 8)
     - 0
   * - 0x020
     - VECTORS_ACCEPTED
     - RO
     - 32-bit count
     - 0
   * - 0x021
     - VECTORS_COMPLETED
     - RO
     - 32-bit count of vectors whose eighth word entered the output buffer
     - 0
   * - 0x022
     - LLR_WORDS
     - RO
     - 32-bit count of words transferred on the LLR port
     - 0
   * - 0x030 + k
     - ERRORS_k (k = 0 to 5)
     - RO
     - 32-bit count of protocol errors of kind k
     - 0

The decode uses all 12 address bits, without aliases, and PATH_t for t of N or more is unmapped.
Write data bits outside a register's fields are ignored, and no register uses
``reg_wdata[31:16]``.

A guarded register takes a write only while CONTROL.enable is 0 and STATUS.idle is 1. At any other
time the write is acknowledged, not applied, and counted as kind 5 one ``clk`` cycle after the
access, so a later read sees the count. CONTROL takes every write. Writes to read-only or unmapped
addresses are acknowledged and ignored, and are not counted. Reads of unmapped addresses return 0.

Counters are 32 bits wide, wrap, count one for every ``clk`` cycle in which their event occurs, and
are cleared by the core reset only. A read returns the count as it stands in the ``clk`` cycle of
the access.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - [0]
     - idle, taken one ``clk`` cycle late. It is 1 when every output credit is back, ``vec_ready``
       is 0, no accepted vector is in flight, and the reduction and the output buffer are empty. A
       vector that is offered but not accepted, and R traffic, do not clear it.
   * - [2:1]
     - half 0 state: 0 FREE, 1 FILLING, 2 VALID, 3 BAD
   * - [3]
     - half 0 tag, kept while the half is FREE, 0 after reset
   * - [5:4]
     - half 1 state, coded as for half 0
   * - [6]
     - half 1 tag, kept while the half is FREE, 0 after reset
   * - [7]
     - 1 while half 1 is the older half. Each completion makes the other half the older one, and the
       bit is 0 after reset.

.. list-table:: Error kinds
   :header-rows: 1
   :widths: 8 30 62

   * - k
     - Name
     - Counted when
   * - 0
     - R slot length
     - a half completes BAD
   * - 1
     - R word dropped
     - an R word is taken and not stored
   * - 2
     - R tag repeated
     - a half completes VALID with the tag of the other complete half
   * - 3
     - vector without R
     - a vector is accepted with outcome 4 of the vector stream table
   * - 4
     - vector group range
     - a vector is accepted with a group above 68
   * - 5
     - configuration write refused
     - a guarded register is written while it cannot change

Protocol errors
===============

None of these cases hangs a stream. The half rules behind them are in the specification, section
Halves and slot tags.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Counted as
   * - ``rmat_last`` early (a slot of fewer than 207 words)
     - The half completes BAD at that word. The rest of the slot opens the next FREE half with the
       same tag, which also completes BAD.
     - R slot length, once per half
   * - ``rmat_last`` missing (the next slot starts with a new tag)
     - The first word with the new tag completes the FILLING half as BAD, even when the half holds
       exactly 207 words, and opens the next FREE half.
     - R slot length
   * - ``rmat_last`` on two words of one slot
     - The first completes the half, BAD. The words after it open the next FREE half with the same
       tag, which completes BAD at the second.
     - R slot length, once per half
   * - A one-word slot (a word with a new tag and ``rmat_last``)
     - The word completes the FILLING half, opens the other one and completes it too, both BAD.
     - R slot length twice, the second a cycle later
   * - A slot that runs past address 255
     - Every word past address 255 is taken and dropped. A dropped word with ``rmat_last`` still
       completes the half, as BAD.
     - R word dropped, per word, and R slot length
   * - A new tag while no half is FREE
     - The FILLING half completes BAD. The word is taken and dropped, and ``rmat_ready`` stays low
       until a half is released. The next words of that slot then fill a half from address 0, out
       of place, and it completes BAD.
     - R slot length and R word dropped
   * - A half completes VALID with the tag of the other complete half
     - The other half retires and becomes FREE once its outstanding reads have returned. A BAD
       completion with a repeated tag retires nothing.
     - R tag repeated, for the VALID case only
   * - A vector whose tag matches a BAD half, a retiring half or no half
     - Accepted, eight words of zero LLRs.
     - vector without R
   * - A vector with a group above 68
     - Accepted, eight words of zero LLRs, whatever its tag.
     - vector group range
   * - A write to PATH or LLR_FORMAT while enabled or not idle
     - Acknowledged and not applied.
     - configuration write refused
   * - A write to a read-only or unmapped address
     - Acknowledged and ignored.
     - not counted
   * - A read of an unmapped address
     - Returns 0.
     - not counted
   * - A stream sender drops valid before the transfer
     - No transfer, and nothing is recorded. ``vec_ready`` may still be 1 for one cycle.
     - not counted
   * - A vector sender changes ``vec_slot`` or ``vec_group`` while offering
     - The vector is accepted with the outcome and the group checked two cycles before the transfer,
       and with the ``vec_data`` present at the transfer edge.
     - not counted
   * - The host lowers ``reg_req`` before ``reg_ack`` rises
     - The access is still performed, and ``reg_ack`` rises and then falls again.
     - not counted
   * - The host changes ``reg_we``, ``reg_addr`` or ``reg_wdata`` while ``reg_req`` is 1
     - The access uses the values on the pins at the second ``clk_reg`` edge after ``reg_req``
       rises.
     - not counted
   * - The host raises ``reg_req`` again before ``reg_ack`` has fallen
     - The outcome is free. Either the block takes it for the previous request still held
       (``reg_ack`` stays 1, ``reg_rdata`` keeps the previous data, and the new access is not
       performed), or ``reg_ack`` falls and the request is performed as a new access.
     - not counted

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A vector offered while its half is FILLING
     - It waits with ``vec_ready`` low and is checked again in every cycle. Once the half completes,
       it runs if the half is VALID and gives zero LLRs if it is BAD.
   * - A vector checked while no half has its tag, just before its slot's first R word
     - It gives zero LLRs and is counted as vector without R. Give every slot whose R you write at
       least one vector, and offer a slot's first vector only after its first R word has
       transferred.
   * - R words of slot n+1 and vectors of slot n
     - Independent. The order of the two streams is free, and both can transfer at the same edge.
   * - R words and vectors of the same slot
     - A vector of the slot is accepted only after its half has completed.
   * - Reads and writes of one half
     - They never meet. A half is read only while complete and not released, and written only while
       FILLING, and it is released only after its last read has returned.
   * - The first vector of slot n+1 and R of slot n+2
     - R of slot n+2 is taken only once the half of slot n is released, which needs the first
       vector of slot n+1 to be accepted and the last read of slot n to have returned.
   * - A vector of slot n after the first vector of slot n+1 was accepted
     - Until the first R word of slot n+2 is placed, the half of slot n is retiring or free, so the
       vector gives zero LLRs and is counted as vector without R. After that it is taken as a
       vector of slot n+2.
   * - A write to PATH or LLR_FORMAT while vectors run
     - Acknowledged, not applied, counted as kind 5. Clear CONTROL.enable and wait for STATUS.idle
       first.
   * - A write to PATH or LLR_FORMAT while enable is 0 and a vector is offered
     - Applied, because an offered vector does not clear STATUS.idle. The vector is taken after
       enable is set, with the new configuration.
   * - A write that clears CONTROL.enable while vectors run
     - No vector is accepted after the write, except one for which ``vec_ready`` is already 1 when
       enable falls. The vectors already accepted complete with all their words.
   * - A counter read in a cycle with a counted event
     - The read returns the count before that event.
   * - A refused configuration write followed at once by a read of ERRORS_5
     - The read sees the new count.
   * - ``llr_ready`` low for a long time
     - Vectors are accepted until the output credit runs out, then ``vec_ready`` stays low. No word
       is lost.

Resets at the ports
===================

In this table E1 is the first ``clk`` edge after ``rst_n`` falls and R1 the first after it rises.
The minimum reset widths are in the specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` falls
     - ``vec_ready`` and ``rmat_ready`` are 0 from cycle E4. A vector or R word can still transfer
       at edges E1 to E4, and an LLR word up to edge E5. The core is cleared at edge E5, which
       drops every vector and word taken before, those of E1 to E4 included. ``llr_valid`` is 0
       from cycle E5, and the remaining words of the vectors in flight are never sent.
   * - ``rst_n`` low
     - ``vec_ready``, ``rmat_ready`` and ``llr_valid`` stay 0.
   * - ``rst_n`` rises
     - The core leaves reset in cycle R4. ``rmat_ready`` is 1 from cycle R5, so the first R word
       can transfer at edge R6. CONTROL.enable is 0 after the reset, so no vector is taken until
       the host sets it again.
   * - ``rst_n`` during an R load
     - The half being written becomes FREE. The rest of the slot, sent after the reset, fills a FREE
       half from address 0 and completes BAD, so its vectors give zero LLRs.
   * - ``rst_n`` during a register handshake
     - An access performed before the core reset is acknowledged normally, and a read returns its
       data. For an access under way when ``rst_n`` falls the order is free. A write is lost or is
       applied after the reset, and a read returns the old value or the reset value. A request
       raised after ``rst_n`` falls is always performed after the reset.
   * - ``rst_reg_n`` falls
     - ``reg_ack`` can still rise at the first four ``clk_reg`` edges and complete the access under
       way. From the fifth ``clk_reg`` edge, ``reg_ack`` and ``reg_rdata`` are 0 until a new access
       completes. Your host must lower ``reg_req`` when it asserts ``rst_reg_n`` and treat the
       access under way as lost. Whether a write under way is applied is free. Configuration,
       counters and traffic are unchanged.
   * - A request in the first ``clk_reg`` cycle after either reset rises
     - It is held, because ``reg_req`` is a level, and served once the synchronized reset releases.
       ``reg_ack`` then rises within six ``clk_reg`` cycles of the release or of ``reg_req`` rising,
       whichever is later. The release is the fourth ``clk_reg`` edge after ``rst_reg_n`` rises, or
       cycle R4 after ``rst_n`` rises.
   * - Either reset with ``scan_mode`` at 1
     - The reset bypasses its synchronizer and takes effect at the next edge of its clock.

Path tile ports
===============

The tile ``ssfe_tile`` is clocked by ``clk``. Every input goes straight into a register and every
output comes straight from one.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 72

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, a registered copy of the top's synchronized core reset. The
       tile registers it once more, so its valid bits clear from the second edge after it falls, and
       a leaf result due in the cycle after the first cycle of reset may still appear.
   * - ``bc_valid``
     - in
     - 1
     - the step on the bus belongs to a valid vector
   * - ``bc_context``
     - in
     - 2
     - context of the step, equal to the cycle phase on valid steps. The tile uses it only for the
       storage write enables of valid steps.
   * - ``bc_layer``
     - in
     - 3
     - layer minus one (7 is layer 8, the first step)
   * - ``bc_column``
     - in
     - 140
     - for layer L below 8, R(j,L+1) of row j (1 to 7) at [20(j-1)+19 : 20(j-1)], real part in the
       low 10 bits. Rows above L and the whole bus at layer 8 are 0.
   * - ``bc_recip``
     - in
     - 12
     - reciprocal of the layer's diagonal
   * - ``bc_rsq``
     - in
     - 10
     - squared diagonal of the layer
   * - ``bc_vector``
     - in
     - 224
     - the receive vector, packed as ``vec_data``, at layer 8 only and 0 at other layers
   * - ``path_child``
     - in
     - 16
     - k-1 of layer L at [2L-1 : 2L-2], static while vectors run
   * - ``leaf_valid``
     - out
     - 1
     - leaf result of a valid vector
   * - ``leaf_metric``
     - out
     - 18
     - partial metric after layer 1
   * - ``leaf_bits``
     - out
     - 48
     - Gray bits of the path, layer L at [6L-1 : 6L-6]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (tied to 0 before scan insertion)

If the layer-8 step of a vector is on the tile inputs in cycle t, its layer-L step is on the inputs
in cycle t + 4(8-L), and its leaf result is on the outputs in cycle t+35 with ``leaf_valid`` = 1 for
that one cycle. A vector whose steps carry ``bc_valid`` = 0 gives ``leaf_valid`` = 0 in cycle t+35.
The top sends whole vectors only, valid or invalid. Valid steps must follow this schedule exactly,
because the tile reads a context's storage one cycle early by the context and layer of the step four
cycles before. It takes a valid step as the layer-8 step of a new vector (and loads y) when the
context's step four cycles earlier was idle or at layer 1, so a vector must start on a context that
is idle or has just had its layer-1 step. The tile ignores every other ``bc_`` input on a step with
``bc_valid`` = 0, and on valid steps it ignores the rows of ``bc_column`` above the layer,
``bc_column`` at layer 8 and ``bc_vector`` below layer 8. The top still drives all of these to 0
(the steps of a vector without R, with ``bc_layer`` counting from 7 down to 0, and a cycle in which
no vector holds the context, with ``bc_layer`` = 7), which saves toggling. The tile keeps no state
between vectors except its pipeline registers, so ``leaf_valid`` is 0 after reset until a valid
vector completes.
