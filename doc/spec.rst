================================
Mojarra-TMU design specification
================================

The token merging unit (TMU) sits between attention and MLP in each
transformer layer of the NPU's vision-transformer engine. For every layer it
takes the layer's INT8 keys, splits the tokens into set A (even token index)
and set B (odd token index), scores every A-B pair by cosine similarity, keeps
each A token's best B match, selects the r best of those edges whose score
reaches a threshold, merges each selected A token into its B partner in the
activation buffer by size-weighted average, and streams the surviving tokens'
indices and sizes to the next layer. The NPU carries two TMUs, one per
transformer engine.

The block is hardened flat on ASAP7 with the top module ``tmu``, in two
speed grades of one function and a compact derivative of the faster grade,
with the same ports, registers and cycle counts:

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off level
     - Core clock ``clk``
     - Fabric clock ``hclk``
   * - 1.2
     - ``tmu``
     - 1.35 GHz (740.7 ps)
     - 533 MHz (1,876 ps)
   * - 2.0
     - ``tmu_1g5``
     - 1.5 GHz (666.6 ps)
     - 533 MHz (1,876 ps)
   * - 3.0
     - ``tmu_compact``
     - 1.5 GHz (666.6 ps)
     - 533 MHz (1,876 ps)

Release 2.0 is laid out again from the RTL in release 1.2's outline, pins,
pin order and M8 and M9 straps, so that it takes release 1.2's place in the
SoC (Clocking and resets, Floorplan and sizing). Release 3.0 is release
2.0's grade in a smaller L of the same shape, with its own abstract, for a
new SoC floorplan (Release 3.0 compact outline).

Ports and registers are specified in the Mojarra-TMU interface specification,
and the pin order and supplies in the integration notes. The reference model
(``model/tmu_model.py``) is the executable form of the number formats below
and agrees with the RTL bit for bit.

Layer processing
================

A run is started by a write of START and processes one or more layers back to
back. Layer ``l`` of a run has ``N_l`` tokens (``N_0`` is the TOKENS register).
It has ``NA = ceil(N/2)`` A tokens and ``NB = floor(N/2)`` B tokens. Token
``t`` is A token ``a = t/2`` when ``t`` is even and B token ``b = (t-1)/2``
when ``t`` is odd. A layer passes through four phases.

1. Keys. The key stream delivers ``8 N`` beats. The key normalizer writes each
   token's key into the A or B banks and its reciprocal norm and size into the
   current norm and size memory.
2. Similarity. The similarity array scores every A-B pair. The row-maximum
   reducer keeps each A token's best B token and hands one edge per A token to
   the top-r selector.
3. Merge. The merge engine merges ``m = min(r, NA, E)`` selected A tokens
   into their B partners in the activation buffer, where ``E`` is the number
   of eligible edges of the layer (Edges and selection).
4. Gather. The gather builder writes the next layer's sizes and the gather
   list, and the gather stream sends the list.

The next layer has ``N_{l+1} = N_l - m`` tokens. It starts with its key phase
once the gather entry with ``gather_last`` has been accepted. A run ends after
LAYERS layers, or earlier when fewer than two tokens remain.

Number formats
==============

Keys
----

A key has 128 signed INT8 elements, sent as 8 beats of 16 elements. Beat
``c`` holds elements ``16c`` to ``16c+15``, and element ``16c+i`` is bits
``8i+7`` to ``8i`` of ``key_data``.

Reciprocal norm
---------------

The sum of squares ``ss`` of a key is exact and unsigned, at most
``128 x 128^2 = 2^21``, so it takes 22 bits. The reciprocal norm is a 16-bit
word ``{z[3:0], mant[11:0]}`` that stands for ``mant x 2^(z-22)``, an
approximation of ``1/sqrt(ss)``.

* ``ss = 0`` (a zero key) gives the word 0, so every score of that token is 0.
* Otherwise ``z`` is the largest value in 0 to 10 with ``ss x 4^z < 2^22``,
  ``n = ss x 4^z`` lies in ``[2^20, 2^22)``, and the table index is
  ``idx = floor(n / 2^14)``, from 64 to 255.
* ``mant`` is the largest integer with ``mant^2 x (2 idx + 1) <= 2^31``, that
  is ``floor(2^15 / sqrt(idx + 0.5))``, from 2050 (``idx = 255``) to 4080
  (``idx = 64``).

Over every ``ss`` from 1 to ``2^21`` the word lies between 0.9960 and 1.0039
times ``1/sqrt(ss)``. The key normalizer holds the 192 mantissas as a constant
table, which ``model/gen_rnorm_table.py`` writes.

Score
-----

The dot product ``dot`` of an A key and a B key is exact and signed. Two keys
of all -128 give ``2^21``, so the accumulator has 23 bits. With the two
reciprocal norms ``{zA, mA}`` and ``{zB, mB}``, the score is

::

    score = floor(dot x mA x mB / 2^(30 - zA - zB))

taken as a 16-bit two's complement number (floor rounds toward minus
infinity). ``score / 2^14`` approximates the cosine similarity. Because each
norm word exceeds the exact reciprocal norm by at most 0.4%, ``|score|`` stays
below ``2^14 x 1.008``, so no saturation is needed. The shift ``30 - zA - zB``
lies between 10 and 30.

As an example, take an A key with all elements 2 and a B key with elements 0
to 63 equal to 3 and elements 64 to 127 equal to 0.

.. list-table::
   :header-rows: 1

   * - Step
     - A key
     - B key
   * - ``ss``
     - 512
     - 576
   * - ``z``, ``n``
     - 6, 2,097,152
     - 6, 2,359,296
   * - ``idx``, ``mant``
     - 128, 2890
     - 144, 2725
   * - norm word
     - 0x6B4A
     - 0x6AA5

The dot product is 384 and the shift is 18, so the score is
``floor(384 x 2890 x 2725 / 2^18) = floor(11536.01) = 11536``. This stands
for 0.70410, against an exact cosine of 0.70711.

Two keys of all -128 score 16312, and a key of all 127 against a key of all
-128 scores -16315.

Edges and selection
-------------------

The best B token of A token ``a`` is the B token with the highest score, and
the lowest B index among equal scores. The edge of ``a`` is ``(score, a, b)``.
The selector orders all edges by score, highest first, and among equal scores
by A index, lowest first.

An edge is eligible when its score is greater than or equal to the threshold
``T``, both taken as signed 16-bit numbers. ``T`` is the THRESHOLD register
in the units of the score, so ``T / 2^14`` is the lowest cosine that may be
merged. With ``E`` eligible edges in the layer, the first
``m = min(r, NA, E)`` edges in the selector's order are the layer's merge
list, and they are merged in that order. An ineligible edge scores below
every eligible one, so the merge list never holds an ineligible edge. A layer
with no eligible edge merges nothing, and its gather list names all ``N``
tokens, as in a layer with ``r = 0``. The next layer then has the same ``N``.

THRESHOLD was added in release 1.1. Every layer of a run uses the value
copied at its START. The reset value 0x8000 is -32,768, and every score lies
above -16,516 (Score), so at the reset value every edge is eligible,
``m = min(r, NA)``, and the unit behaves exactly as release 1.0 did, cycle
for cycle.

Token sizes
-----------

Every token has a 16-bit size, the number of first-layer tokens that it
stands for. The first layer of a run started with NEW_SEQ set gives every
token size 1. Otherwise the key normalizer reads the size that the previous
layer's gather builder stored at the token's index, also across runs, so a
sequence can be processed one layer per start without losing sizes. A run
started without NEW_SEQ must therefore have TOKENS equal to the token count
that the previous run left in RESULT, because only those words hold sizes of
the sequence. Software sets NEW_SEQ for the first run after a core reset,
since memory contents are then unknown.

Merge arithmetic
----------------

Merging A token ``ta`` into B token ``tb`` with sizes ``sa`` and ``sb``
replaces every element of ``tb`` by

::

    y = add(mul(xa, wa), mul(xb, wb))
    wa = weight(sa, sa + sb),  wb = weight(sb, sa + sb)

and sets the size of ``tb`` to ``(sa + sb) mod 2^16``. The sum ``sa + sb`` in
the weights is exact (17 bits). Pairs of one layer are merged in list order,
so a B token that receives several A tokens is updated once for each, with its
size and data as left by the previous pair.

``weight(x, y)`` is a BF16 number. It is +0 when ``x = 0`` (also when
``y = 0``), 1.0 (0x3F80) when ``x = y``, and otherwise ``x / y`` truncated
toward zero to 8 significant bits (a normal BF16 number, since ``x / y`` is at
least ``2^-17``). For example ``weight(1, 2)`` is 0x3F00 (0.5),
``weight(1, 3)`` is 0x3EAA (0.33203125) and ``weight(2, 3)`` is 0x3F2A
(0.6640625).

BF16 elements are read and rounded as follows.

* A subnormal input is read as zero of the same sign.
* If either input element of a pair (``xa`` or ``xb``) has exponent field 255
  (infinity or NaN), the result is the quiet NaN 0x7FC0.
* ``mul`` and ``add`` compute the exact result and round it once to 8
  significant bits, to nearest with ties to even. A rounded result below the
  smallest normal number becomes zero of the result's sign, and one above the
  largest finite number becomes infinity of its sign.
* ``mul(x, w)`` of a zero ``x`` or a zero ``w`` is zero with the sign of ``x``.
  An exact sum of zero is +0, except that the sum of two negative zeros is -0.

Because ``wa + wb`` never exceeds 1 and both operations round monotonically,
the largest merge result of finite inputs comes from ``xa = xb = 0x7F7F``.
For every pair of sizes up to 1,024 that result is at most 0x7F7F, so a
merge of finite elements does not reach infinity.

As an example, merge ``xa = 0x4049`` (3.140625, size 1) into
``xb = 0x3FC0`` (1.5, size 2).

.. list-table::
   :header-rows: 1

   * - Step
     - Exact value
     - Result
   * - ``wa = weight(1, 3)``
     - 0.333...
     - 0x3EAA (0.33203125)
   * - ``wb = weight(2, 3)``
     - 0.666...
     - 0x3F2A (0.6640625)
   * - ``mul(xa, wa)``
     - ``34170 x 2^-15`` = 1.04278...
     - 0x3F85 (1.0390625)
   * - ``mul(xb, wb)``
     - 0.99609375
     - 0x3F7F (0.99609375)
   * - ``add``
     - ``521 x 2^-8`` = 2.03515625
     - 0x4002 (2.03125)

The first product is rounded down from ``133 + 122/256`` units of its last
place, and the sum from ``130 + 1/4``. The exact size-weighted average is
2.046875. Ties are rounded to even, so merging 0x3F81 and 0x3F82 with equal
sizes gives 0x3F82.

Gather list
-----------

After the merges of a layer, the surviving tokens are the B tokens and the A
tokens that were not merged, in ascending token index. Entry ``j`` of the
gather list names the ``j``-th survivor ``t`` and its size ``s``:
``gather_data = {s[15:0], 8'h00, t[7:0]}``. The list has ``N - m`` entries, and
``gather_last`` marks the last. The next layer sees survivor ``j`` as its token
``j``, with size ``s``.

Units
=====

Key normalizer
--------------

The normalizer accepts one key beat per cycle while the key phase runs and
the memories are free. For token ``t`` it writes chunk ``c`` (beat ``c``) of an
A token ``a`` into A bank ``c mod 4`` at address ``2a + c/4``, and chunk ``c``
of a B token ``b`` into B banks ``2c`` (elements ``16c`` to ``16c+7``) and
``2c+1`` (elements ``16c+8`` to ``16c+15``) at address ``b``. It sums the
squares over the eight beats, looks up the reciprocal norm, and writes
``{size, rnorm}`` to word ``t`` of the current norm and size memory. When the
size is not 1 by NEW_SEQ, it reads word ``t`` first. The two accesses fit in
each token's eight beats, so the key stream is never held off by the
normalizer at 1 beat per cycle.

The 16 squares of a beat are registered and summed in carry-save form by
4:2 levels, and the token accumulator does the one carry-propagate add. In
release 1.2 the square register holds the 16 squares and the stage after it
has three 4:2 levels. In release 2.0 the first 4:2 level (four groups of four
squares) lies ahead of the square register, which then holds its four
carry-save pairs, and the stage after it keeps two 4:2 levels. The number of
stages, and so the normalizer's latency in cycles, is unchanged.

``key_last`` must accompany exactly the last beat of the layer (beat 7 of
token ``N-1``). The normalizer always takes ``8 N`` beats. A ``key_last`` on
any other beat, or a last beat without it, sets KEY_ERROR, reported when the
run ends (Register block and interrupt).

Similarity array
----------------

The array has ``LANES`` lanes (L, 2 to 6, planned 4 and set to 6 by the
first synthesis). Each lane computes one 16-element signed INT8 dot product
per cycle into a 23-bit accumulator, and scales the finished dot product by
both reciprocal norms to the 16-bit score.

One A token stays current while the lanes work through the B tokens. The A key
is read as a stream of 128-bit chunks, chunk ``c = t mod 8`` in cycle ``t``,
and passes down a delay line of ``L-1`` stages. Lane ``l`` taps stage ``l``,
so it sees chunk ``(t-l) mod 8`` of the A token that was current ``l`` cycles
earlier, and reads the same chunk of its own B token from B bank pair
``(t-l) mod 8``. In any cycle the lanes use different bank pairs, and each
bank pair takes its address from the lane that uses it. The B data passes an
8:1 crossbar of 128 bits into each lane.

Lane ``l`` handles B tokens ``l``, ``l+L``, ``l+2L`` and so on. Every A token
takes ``ceil(NB/L)`` rounds of 8 cycles. Lanes finish one cycle apart, so at
most one score per cycle reaches the row-maximum reducer, in ascending B order
within each A token. A lane whose B token does not exist in the last round of
an A token gives no score.

The reciprocal norm of each lane's B token is read from the norm memory once
per 8 cycles in that lane's phase slot, and the A token's once per A token in
a slot that no lane uses, so the single-port memory is never oversubscribed
for L up to 6. The norm of A token 0 is read right after the pass starts,
and that of every later A token during the last round of the token before
it.

The lane pipeline holds no stage deeper than about eight full-adder levels:
SRAM read, crossbar into the lane's input registers, partial products
compressed as far as the cycle allows, the rest of the 16-product compression
into a carry-save accumulator, one carry-propagate add per dot product, and
the scaling stages.

Row-maximum reducer
-------------------

The reducer compares one score per cycle with the current best of the A
token, keeps the higher (the earlier on a tie), and at the A token's last B
score writes ``{score, b}`` to word ``a`` of the edge memory and passes the
edge to the selector. The last edge of the layer is marked.

In the same cycle each score is also compared with the run's ``T``. The
result is kept as an eligible bit beside the best score and is taken
whenever the score is taken. The compare runs beside the best-score compare
rather than after the selection, so the reducer's longest path is unchanged.
The edge carries its eligible bit to the eligible edge count.

Top-r selector
--------------

The selector holds 64 entries of ``{score, a}`` in order. Each new edge is
compared with all 64 entries in one cycle, and inserted after every entry with
an equal or higher score, the entries below it moving down by one and the
last falling out. It accepts one edge per cycle. After the last edge of the
layer, its first ``m`` entries are the merge list.

The selector takes every edge, eligible or not, and its edge valid, its
last-edge marker and its clock gate are as in release 1.0. The eligible bit
must not gate the edge valid. An ineligible last edge would then carry the
last-edge marker with a valid of 0, the list would never become ready, and
the run would hang with BUSY set until ``rst_n`` (review row DR-19).

Eligible edge count
-------------------

Beside the selector a counter keeps ``E``, the number of edges of the layer
offered with the eligible bit set. It is cleared with the selector at the
start of each layer and stops at 64, since ``r`` and so ``m`` never exceed
64. The merge engine takes ``m = min(r, entries, E)``, where entries is the
number of valid selector entries, ``min(NA, 64)``. Because ineligible edges
sort after every eligible edge, the eligible edges are the selector's first
``E`` entries. ``E`` is final in the cycle in which the last edge is
inserted, so the first merge read request keeps its cycle and ``T_TAIL``
stays 8 cycles.

Merge engine
------------

The engine merges the pairs of the merge list in order. For each pair it
requests A beat 0, B beat 0, A beat 1, B beat 1 and so on, so a pair takes
``2 x D/16`` request cycles (48 at D = 384). The first request (A beat 0 of
the first pair) needs only the A index that the selector holds, so it is
issued at most 14 cycles after the last dot product of the layer, with no
stall. B beat 0 of that pair follows 4 cycles later, after the read of the
pair's B index from the edge memory. Every later request follows one per
cycle, and the next pair's requests follow without a gap, unless the rules
of Merge timing with re-reads hold them back.

A size pass runs ahead of the data merge. For each pair it reads the B index
from the edge memory, reads ``sa`` and the current ``sb``, writes
``sa + sb`` back, and records the pair's sizes, from which the weights are
formed before the pair's data is needed.

Eight merge lanes each take elements ``2k`` and ``2k+1`` of every beat, with
two BF16 multiplies and one add per element, and a 256-bit write of the
merged B beat leaves every second cycle.

A read of B beat ``j`` of a token is issued only after every earlier write of
that beat has been accepted. At D = 384 consecutive pairs on one B token then
wait only while the write port is held off. For small tokens the same beat
comes round again before its write has left, and the pair waits for it, as
the cycle counts below state.

Release 2.0 restructures two cones of the engine for the 666.6 ps clock, with
no change of any cycle. The request forms its re-read check and its count of
pending B reads for both outcomes of the write port, from registers alone,
and ``act_wr_ready`` selects between them last, so the port reaches the
request's registers through two or three gates after its 233.3 ps budget.
The lane clock gate's enable no longer waits for the compare of the written
pairs with the pair count: the feed keeps a ``writes_done`` register, loaded
one cycle ahead, and a copy of the lanes' valid bit for the write-port
control. Both registers are added after the first merge read request and
hold the same values cycle for cycle as the logic that they replace, so
``Q_MERGE`` and ``P_FIRST`` are unchanged.

Gather builder and stream
-------------------------

After the last pair's size update, the builder walks tokens 0 to ``N-1``,
skips merged A tokens, writes each survivor's size at its new index into the
other norm and size memory, and writes the gather entries into the gather
map, from which the gather stream sends them. The entry with ``gather_last``
is sent only after every merge write of the layer has been accepted.

Each survivor's size write into the other norm and size memory and its
entry write into the gather map leave in the same cycle with the same chip
enable, address and size. Release 1.2 holds these 25 bits twice, one
register for each memory. Release 2.0 holds them once, and one register
drives both memories' ports; no cycle changes.

Register block and interrupt
----------------------------

The register block runs on ``hclk`` and holds the registers of the
Mojarra-TMU interface specification (Registers). The interrupt ``irq`` is a
level, formed by gates alone from registers of the ``hclk`` domain:

::

    irq = (DONE & IRQ_ENABLE[0]) | (ABORTED & IRQ_ENABLE[1]) | (KEY_ERROR & IRQ_ENABLE[2])

DONE, ABORTED and KEY_ERROR are bits 2 to 4 of STATUS. KEY_ERROR is set when
a run ends in which any layer broke the ``key_last`` rule, at the same
``hclk`` edge that sets DONE, and is cleared by a write of 1 to STATUS[4]. A
run that ends with ABORTED sets neither DONE nor KEY_ERROR.

ABORTED is set when the synchronized core reset state rises while the block
holds a run whose end the core has not reported. That is a run that the
block requested (``run_request``), or one that the core went on with after
``hresetn`` alone cleared the request. Two ``hclk`` flags mark the second
kind. ``run_untracked`` is set by ``hresetn`` and cleared once a START is
accepted or the core is seen done, in reset or idle. ``run_unstarted`` is set
while ``run_untracked`` is set and the core is seen busy, not done and out of
reset, and cleared once the core is seen done, in reset or idle. The abort
term is ``(run_request | run_unstarted) & core_in_reset``.

An idle core clears ``run_untracked`` only from the fourth ``hclk`` cycle
after ``hresetn`` rises. A START taken at the last edge before ``hresetn``
needs up to four ``clk`` cycles to become the core's busy (two synchronizer
stages, one more for a first sample that resolves late, and the sequencer),
and the busy then up to three ``hclk`` edges to be seen. With ``hresetn`` low
for its minimum of two cycles, the busy is seen by the fourth cycle while
four ``clk`` cycles fit in three ``hclk`` cycles, that is with ``clk`` at
711 MHz or more. The core's done lasts a single ``clk`` cycle when the
request has already been cleared, too short to be sure to cross. The busy
stays set until the done clears, so a core seen idle ends ``run_unstarted``
as well. A core reset state that has
crossed while ``hresetn`` was low clears ``run_untracked`` in the first cycle
after ``hresetn``, before ``run_unstarted`` can be set, so both resets
together set nothing.

The KEY_ERROR interrupt is therefore a run-end error interrupt for software
that does not take the DONE interrupt. It rises with DONE and never earlier.
With LAYERS = 12, KEY_ERROR clear at START and a broken ``key_last`` in the
first layer, ``irq`` with only IRQ_ENABLE[2] set rises at the edge that sets
DONE after the twelfth layer (review row DR-27). An earlier warning would
need logic in the core clock domain and a new crossing.

IRQ_ENABLE[2] and CAP[25], which reads 1, were added in release 1.2.
IRQ_ENABLE keeps its write rules, so it is written with no wait state and no
range check, also while BUSY is set. Bit 2 is reset by ``hresetn`` together
with bits [1:0]. In release 2.0, laid out again from the RTL, bit 2 is a
register of the synthesis like bits [1:0], and the spare-cell form below is
that of release 1.2.

Release 1.2 is a metal-only change of the release 1.1 database, so it adds
no cell and changes only the M1 to M5 and V1 to V4 masks. IRQ_ENABLE[2] is
one flop built from a spare scan flop. The spare flop has no reset pin, so
spare gates on its data input give it the synchronous ``hresetn`` reset and
the write enable of bits [1:0]. The read data of bit 2, CAP[25] and the new
term of ``irq`` are made of spare gates as well. The flop is the last flop
of scan chain 0 (Clocking and resets).

Memories
========

All memories are single-port macros of the ASAP7 platform, each behind a
wrapper. Read data appears in the cycle after the read and is captured in a
register at once. In test mode the wrappers hold chip enable low. From
release 3.1 on, the two banks of a B bank pair, which are always read and
written together, share one wrapper (``g_b_bank[p].u_sram``, with the banks
``2p`` and ``2p+1`` as ``g_half[0]`` and ``g_half[1]``), and every wrapper
clocks its macros and its read-data register through gates of its own
(Clocking and resets, Clock gating).

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Macro
     - Contents
   * - A keys
     - 4
     - ``fakeram_256x128``
     - chunk ``c`` of A token ``a`` in bank ``c mod 4`` at address ``2a + c/4``
   * - B keys
     - 16
     - ``fakeram7_128x64``
     - bank ``k`` holds elements ``8k`` to ``8k+7`` of B token ``b`` at address ``b``
   * - Best edges
     - 1
     - ``fakeram7_256x32``
     - word ``a``: ``{score[15:0], 8'h00, b[7:0]}``; word ``128+k``: the weights of merge pair ``k``
   * - Gather map
     - 1
     - ``fakeram7_256x32``
     - word ``j``: gather entry ``j``
   * - Norms and sizes
     - 2
     - ``fakeram7_256x32``
     - word ``t``: ``{size[15:0], rnorm[15:0]}`` of token ``t``

The layer with parity ``p`` reads and updates norm and size memory ``p`` and
writes the next layer's sizes into memory ``1-p``. The parity changes after
every layer, and is kept across runs, so a run started without NEW_SEQ
continues the sequence. A run started with NEW_SEQ and a core reset set it to 0.

Cycle counts
============

The counts below hold when the key stream, the activation buffer and the
gather stream never hold the TMU off. A key beat is then accepted in every
cycle of the key phase, and every read returns its data ``R`` cycles after the
request was accepted, where ``R`` (at least 1) is set by the activation
buffer. Names in capitals are constants of the RTL, given in the second
table.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - At N = 256, D = 384, r = 64, L = 6
   * - Key phase, one beat accepted per cycle
     - ``8 N``
     - 2,048
   * - Similarity pass, last key beat accepted to last dot product
     - ``NA x ceil(NB/L) x 8 + F_SIM``
     - 22,528 + 15 at L = 6
   * - Last dot product to first merge read request
     - ``T_TAIL`` = 8
     - 8
   * - Merge, first read request to last write accepted
     - ``m x D/8 + 2 + R + Q_MERGE + P_FIRST`` without waits
     - 3,103 with ``R`` drawn from 1 to 8
   * - Last merge write accepted to ``gather_last`` accepted
     - ``G_END``
     - 2
   * - ``gather_last`` accepted to the next layer's first key beat accepted
     - ``T_TURN``
     - 3

The workload run measures the similarity cycles from the last key beat
accepted to the first activation read request, which is the similarity pass
plus ``T_TAIL``, and the merge cycles as in the table. At the planned size the
first is ``131,072 / L`` cycles and the second 48 cycles per merged pair, each
within 5%.

Both speed grades have the same cycle counts, and the tables of this section
hold unchanged in release 2.0. Release 2.0 adds no register between the last
key beat accepted and the first merge read request: the testbench checks
``NA x ceil(NB/L) x 8 + F_SIM + T_TAIL`` exactly in every layer, which is
22,528 + 15 + 8 = 22,551 cycles at N = 256 and L = 6, so a register there
would fail every run (review row DR-28). Its RTL changes keep every cycle at
every port (Key normalizer, Merge engine, Gather builder and stream, Clocking
and resets). The only RTL change of release 3.0 is in the reset
synchronizer (Clocking and resets, review row DR-32).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Meaning
     - Cycles
   * - ``F_SIM``
     - fill and drain of the similarity pass, the cycles from the last key
       beat accepted to the last dot product beyond ``NA x ceil(NB/L) x 8``
     - ``14 + ((NB - 1) mod L)``
   * - ``T_TAIL``
     - last dot product of the layer to the first merge read request: 6 to
       the last edge, 1 to the final merge list, 1 to the request
     - 8
   * - ``Q_MERGE``
     - B read data accepted to the write of that beat accepted
     - 7
   * - ``S_SIZE``
     - size pass and weight division, cycles per pair
     - 12
   * - ``P_FIRST``
     - the first pair's read data waits for its weights, which are ready
       about 25 cycles after the merge list
     - at most 25, part of the 3,103 cycles that the workload run
       (``test=workload``, LANES = 6) measures
   * - ``G_END``
     - last merge write accepted (or merge list ready when ``m = 0``) to
       ``gather_last`` accepted, including the builder's walk when it ends
       later
     - 2 after the last write; 585 after the list at N = 256 and ``m = 0``,
       since the walk and the stream then share the gather map in turn
   * - ``T_TURN``
     - layer turnaround in the sequencer
     - 3

In release 2.0 ``Q_MERGE`` stays 7 and ``P_FIRST`` at most 25 cycles, as in
release 1.2, since release 2.0 adds no register after the first merge read
request either, and the merge count of the first table holds as it stands.

Merge timing with re-reads
--------------------------

A pair takes ``P = D/8`` request cycles. Number the pairs of the merge list
``k = 0`` to ``m-1`` and let ``u_k`` be the cycle in which the request of B
beat 0 of pair ``k`` is accepted, counted from the first read request
(``u_0 = 4``). A read of B beat ``j`` of pair ``k`` may be accepted no
earlier than the cycle after the write of beat ``j`` by pair ``i`` was
accepted, where ``i`` is the last of the seven pairs before ``k`` with the
same B token, or ``k-8`` when none of them has it. B reads therefore run at
most eight pairs ahead of the writes, and an A read one beat further. When
the read data of pair ``i`` is accepted as it arrives, that cycle comes ``W = R + Q_MERGE + 1`` cycles
after pair ``i``'s read of the beat, and each cycle that the data waits
adds one. Within a pair the B beats follow every second cycle, so the rule
reduces to beat 0. With ``P >= S_SIZE`` (D of 96 and more)

::

    u_k = max(u_(k-1) + P,  u_i + W)

When no pair waits and ``P >= S_SIZE``, the last write of the layer is
accepted in cycle ``u_(m-1) + P - 2 + R + Q_MERGE + P_FIRST``, which is the
merge count of the table. Four pairs at D = 384 with the data one cycle
after each request have their last write accepted in cycle 223, with
``P_FIRST = 21``. Consecutive pairs on one B token never wait when
``P >= W``, which holds at D = 384 for any ``W`` up to 48.

With ``P < S_SIZE`` (D below 96) the request cycles are not fixed beyond
the rule above. The request side reads each pair's B index from the edge
memory, one pair in at least 4 cycles, and requests a pair once its index is
known and the previous pair's requests are done. The read data waits with
``act_rdata_ready`` low until the pair's weights are ready. The size pass
gives a pair its weights every ``S_SIZE`` cycles, and the feed reads them
from the edge memory one to three cycles later, after the B index reads and
the size pass. While the write port is not held off, the first write of a
pair whose read data has arrived is accepted at most 13 cycles after that of
the previous pair and at most ``n * S_SIZE + 1`` cycles after that of the
pair ``n`` places before it, so the writes take at most ``S_SIZE`` cycles a
pair on average. At D = 80 with eight pairs on distinct B tokens and the
data one cycle after each request, the first writes are accepted in cycles
33, 46, 57, 69, 81, 93, 104 and 116. At D = 16 with
16 pairs on distinct B tokens and the data one cycle after each request, B
beat 0 is requested in cycles 4, 9, 13, 17 and so on to 37 for pairs 0 to 8
and in cycle 47 for pair 9, the cycle after the write of pair 1. The writes
are accepted in cycles 34, 46, 57 and so on to 212. With every pair on one
B token, each B read comes in the cycle after the previous pair's write (34
after the write in 33). At D = 48, 64 and 80 the requests of consecutive
pairs are 6, 8 and 10 cycles apart.

Clocking and resets
===================

The core clock ``clk`` drives the datapath, the sequencer and all SRAMs. The
fabric clock ``hclk`` drives only the AHB-Lite register block, the fabric side
of the crossings and ``irq``. The two clocks are asynchronous.

``clk`` runs at 740.7 ps (1.35 GHz) in release 1.2 and at 666.6 ps
(1.5 GHz) in releases 2.0 and 3.0, and ``hclk`` at 1,876 ps (533 MHz) in all
of them. Setup is met at the slow corner (SS, 0.63 V, 100 C) with 5%
on-chip variation and 22 ps of setup uncertainty on ``clk``, and hold at the
fast corner (and at SS and TT) with 8 ps. Each port has a budget, the same share of its clock's
period in both grades, counted from the mean clock arrival at the
registers. The functional mode gives:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Release 2.0
     - Release 1.2
   * - key stream
     - ``clk``
     - 45%
     - 300.0 ps
     - 333.3 ps
   * - activation ports
     - ``clk``
     - 35%
     - 233.3 ps
     - 259.2 ps
   * - gather stream, scan chains 1 to 7
     - ``clk``
     - 50%
     - 333.3 ps
     - 370.4 ps
   * - AHB-Lite, ``irq``, scan chain 0
     - ``hclk``
     - 50%
     - 938 ps
     - 938 ps
   * - ``rst_n`` to its synchronizer, and the crossings between ``clk`` and
       ``hclk`` (in the ``shift`` mode as well)
     -
     - one core period
     - 666.6 ps
     - 740.7 ps

The functional constraints hold ``test_mode`` and ``scan_en`` at 0, so no
path starts at them and they have no budget. The ``shift`` constraints hold
``test_mode``, ``rst_n`` and ``hresetn`` at 1 and give every other port half
of the 100 MHz period, 5,000 ps, in both grades (``scan_en`` against both
clocks). The interface specification gives the ports and the integration
notes the constraint files (Timing constraints).

A START request crosses to the core through a two-flop synchronizer, and the
configuration copy taken at START crosses with it as qualified data. The copy
is stable while BUSY is set, because writes to it are refused with ERROR.
The copy of THRESHOLD (``u_regs.shadow_threshold``) crosses in the same way,
and the sequencer takes it into the run's ``T`` at run start, as it takes
the copy of MERGE.
The end of the run, RESULT and KEY_ERROR cross back the same way. BUSY is
formed from the fabric's own request and the synchronized core state, so it
stays set until the core has returned to idle.

Each domain's reset state is synchronized into the other domain and clears
both sides of every handshake, so a reset of one domain alone can neither
start a layer nor lose one. ``rst_n`` is synchronized on assertion and
release, and every handshake output toward a neighbor is gated by the
synchronized reset, so those outputs change only at ``clk`` edges.
``hresetn`` is released synchronously by the fabric and is used directly.
The effects of each reset alone, the minimum reset lengths and the first
access after a reset are specified in the interface specification (Resets).

The minimum reset lengths are counted in clock cycles, not in time: ``rst_n``
low for 16 ``clk`` and 8 ``hclk`` cycles, ``hresetn`` low for 2 ``hclk``
cycles. What they cover, the two-stage synchronizer, the clock gates'
latches and the crossing of the core's reset state to the fabric and back,
is itself counted in cycles of those clocks, so the lengths hold unchanged
at 666.6 ps. In time, 16 ``clk`` cycles are 10.7 ns at 666.6 ps (11.9 ns at
740.7 ps) and 8 ``hclk`` cycles 15.0 ns, so the ``hclk`` term sets the
shortest ``rst_n`` at 15.0 ns in both grades; ``hresetn`` needs 3.8 ns.

Every unit has its own integrated clock gate behind a wrapper (key
normalizer, similarity array, top-r selector, merge engine). Reset forces
every gate's enable on, so gated flops see the synchronous reset, and the
minimum ``rst_n`` length counts the gate's latch. The gates' test enable is
``scan_en``.

From release 2.0 on, the gate enables take their reset from a copy of their
own (``rst_gate``), beside the one that resets the registers (``rst``). The
gates sit next to the clock root, about 230 ps of tree ahead of the
registers, and the shared reset reached them through the buffer tree of every
register's reset, 51 ps late at the slow corner. Each copy has a two-flop
synchronizer of its own (``u_sync`` for ``rst``, ``u_gate_sync`` for the
gates), because the first stage of a synchronizer may feed only one flop. A
metastable first stage that fed two second stages could resolve differently
in each.

A change of ``rst_n`` within the setup and hold window of the two first
stages can be taken a cycle later by one of them than by the other. Release
3.0 therefore asserts ``rst_gate`` only while both synchronized resets are
asserted, so it is never high while ``rst`` is low. When both first stages
take an edge of ``rst_n`` at the same ``clk`` edge, ``rst_gate`` equals
``rst`` in every cycle, as in release 2.0. In ``test_mode`` both follow
``rst_n`` directly.

.. list-table::
   :header-rows: 1

   * - Output
     - Rises, ``clk`` edges after ``rst_n`` falls
     - Falls, ``clk`` edges after ``rst_n`` rises
   * - ``rst``
     - 2 or 3
     - 2 or 3
   * - ``rst_gate``
     - 2 or 3, with ``rst`` or one cycle after it
     - 2 or 3, with ``rst`` or one cycle before it

At each edge of ``rst_n`` there is thus at most one cycle in which ``rst``
is high and ``rst_gate`` low. The gated units do the following in it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Key normalizer, similarity array, top-r selector
     - Merge lanes
   * - assertion, ``rst_gate`` one cycle after ``rst``
     - reset at once when running, since their own enable keeps the gate
       open. A unit whose own enable is off misses that reset cycle behind
       its closed gate and is reset a cycle later, when ``rst_gate`` rises.
     - reset at once when advancing. Lanes stalled by write back-pressure
       (``act_wr_valid`` high, ``act_wr_ready`` low) have no enable of their
       own and hold behind the closed gate. The first edge of ``rst`` clears
       the merge feed's ``active`` flag, so they stay closed until
       ``rst_gate`` rises a cycle later and resets them. ``act_wr_valid`` at
       the port is low while ``rst`` is high, so no write is taken.
   * - release, ``rst_gate`` one cycle before ``rst``
     - idle, holding their reset values behind the closed gate
     - idle, holding their reset values behind the closed gate

The top-r selector's gate opens for ``clear``, an edge or ``rst_gate``, and
its registers reset on ``rst``. Since ``rst_gate`` is high only while
``rst`` is, the arm of its update with neither clear nor an edge can no
longer be clocked.

A gated flop needs one cycle with ``rst`` and ``rst_gate`` both high. With
``rst_n`` low for the minimum of 16 ``clk`` cycles, ``rst`` and ``rst_gate``
each rise at most three ``clk`` edges after ``rst_n`` falls and fall no
sooner than two edges after it rises, so each is high for at least 15
cycles. Because ``rst_gate`` is high only while ``rst`` is, the two are both
high in at least 15 cycles, as in release 2.0.

Two other fixes were tried for release 3.0 and dropped. One first stage
feeding both second stages was refused by the crossing check of sign-off.
Holding ``rst_gate`` back a cycle on assertion failed the selector checker of
the locked testbench, which expects the selector to clear at every edge at
which ``rst`` is high.

Release 2.0 took ``rst_gate`` straight from its synchronizer, so ``rst`` and
``rst_gate`` could rise or fall up to one cycle apart, in either order. The
table gives what the gated units did in that cycle, from the RTL and from the
reset offset simulation (Mojarra-TMU verification plan, Reset offset).

.. list-table::
   :header-rows: 1

   * - Edge of ``rst_n``
     - Key normalizer, similarity array, top-r selector
     - Merge lanes
   * - assertion, ``rst_gate`` first
     - held, because their registers change only on their own enables
     - held, except when stalled by write back-pressure (``act_wr_valid``
       high, ``act_wr_ready`` low). The stalled lanes advanced one step,
       because their pipeline registers have no enable other than the gate.
       ``act_wr_addr`` and ``act_wr_data`` changed at the edge at which
       ``rst`` rose and ``act_wr_valid`` fell, so no write was taken, and
       every layer after the reset matched the model.
   * - assertion, ``rst`` first
     - reset at once when running, otherwise one cycle later, behind the
       closed gate
     - the same
   * - release, ``rst_gate`` first
     - idle, holding their reset values
     - idle
   * - release, ``rst`` first
     - idle, holding their reset values
     - idle

Scan is full. Chain 0 holds the ``hclk`` flops and chains 1 to 7 the ``clk``
flops, so no chain crosses a domain and no lockup latches are needed. In the
``shift`` mode both clocks run at 100 MHz, and ``test_mode`` bypasses the
reset synchronizer and holds every SRAM's chip enable low.

Release 1.2 stitches the IRQ_ENABLE[2] flop into chain 0 as its last flop,
ahead of ``scan_out[0]``. Every release 1.1 flop keeps its position in its
chain, and chain 0 grows by one flop at its end. Unused spare flops are on
no chain.

Release 2.0 is a new layout, so its flow stitches the chains again, with
chain 0 on ``hclk`` and chains 1 to 7 on ``clk`` as before. The hand-off
chain description of each release gives its chains' order, length and
polarity (Mojarra-TMU chip integration, Hand-off set).

Clock gating
------------

Release 3.1 adds gates below the unit gates and on the free-running clock, so
that a register or macro sees a clock edge only in a cycle in which it takes
a new value. Every gate is the integrated clock gate behind the clock gate
wrapper, and each gate's enable is a named signal that comes from registers.
Function, cycle counts and the chip enables of every memory are release
3.0's in every cycle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Clocks
     - Enable
     - Test enable
   * - ``u_macro_gate`` of each memory wrapper
     - 16
     - the macro clock pins of an A bank, a B bank pair or a word memory
     - the wrapper's request register ``ce``
     - tied low
   * - ``u_read_gate`` of each memory wrapper
     - 16
     - the wrapper's read-data register
     - ``read_pending``, a read at the edge before
     - ``scan_en``
   * - group gates of the merge engine
     - 14
     - registers that share a load enable
     - ``<group>_load``, the group's load condition
     - ``scan_en``
   * - group gates of the sequencer
     - 3
     - configuration, token count, result
     - ``<group>_load``
     - ``scan_en``
   * - stage gates of each similarity lane
     - 24
     - the dot, scale, product pair and score registers (306 a lane)
     - ``<group>_load``, the valid bit of the stage before
     - ``scan_en``

Each wrapper registers its access request in ``ce`` on the free-running
clock. The units form the request a cycle ahead of the access
(``X_request``), the value that their chip-enable register takes at the next
edge, and the top level combines them as it combined the chip enables,
through the parity of the next cycle (``next_parity``) for the norm and size
memories. The one register ``ce`` then drives both the macro chip enable
(``ce & ~test_mode``) and the enable of the macro gate, so the gate is open
in exactly the cycles in which the macro is enabled. The gate heads the
macro's branch of the clock tree, so the branch below it stops as well. No
flop sits behind a macro gate, so its test enable is tied low, and test mode
still holds the chip enable low.

The read-data register loads the macro's output in the cycle after each
read. Its gate is enabled by ``read_pending`` (chip enable high and write
enable low at the edge before), never by ``ce``, whose edge would capture the
word of the previous read.

A group gate is enabled by exactly the condition under which its registers
load, or'ed with ``rst_gate`` where the group has a synchronous reset. Group
gates whose load condition would depend on an input port with a budget
(``act_``, ``gather_ready``) are not used, since a gate sits early in the
tree and its enable must arrive well ahead of the edge. The similarity
array's unit gate stays as in release 3.0. It is open only while a pass is
in flight, 74% of the workload's cycles. Inside each lane, the registers
after the accumulator carry one result per 8-cycle round, so they are
clocked only in the cycle in which the stage before holds a valid result,
about 9% of the workload's cycles. The valid bits themselves, and the
product stage, stay on the lane's clock.

The layout sizes every gate to the x2 cell of the kit before the clock tree
is built, because an x1 gate left a small group behind it up to 90 ps later
than the rest of the tree.

Floorplan and sizing
====================

Outline
-------

The outline is an L: a 2:1 rectangle ``W x H`` with its top-right quarter
removed for the activation-buffer controller, so its area is
``0.75 W H = 1.5 H^2``. The macros take the following area.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - A keys
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - B keys
     - ``fakeram7_128x64``
     - 16
     - 16.72 x 21.6
     - 5,778.4
   * - Edges, gather map, norms and sizes
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - 1,404.5
   * - Total
     -
     - 24
     -
     - 12,800.8

The utilization of 62% counts standard cells and macros, so with the
standard-cell area ``A_CELL`` of the first synthesis the core area is
``(A_CELL + 12,800.8 um2) / 0.62`` and

::

    H = sqrt((A_CELL + 12,800.8) / (0.62 x 1.5)),  W = 2 H

The first estimate of 9,000 to 12,500 um2 of cells gives a core of 35,163 to
40,808 um2, ``H`` from 153.1 to 164.9 um and a notch 77 to 83 um tall. An A
bank is 84 um tall with its pins on a vertical M4 edge and is never turned,
so the A banks fit only in the full-height left half. ``A_CELL`` is taken from
the first synthesized netlist, and the outline is fixed from it at RTL
freeze. At ``LANES = 6`` the netlist has 12,459 um2 of cells, which gives
``H = 164.8 um``, rounded up to an even number of rows as 165.24 um, and an L
core of 40,956 um2 (the integration notes give the polygon). From RTL freeze
on, the floorplan takes ``W = 330.48 um`` and ``H = 165.24 um`` as fixed
figures, a later netlist's utilization is reported against this L core, and
the placement check fails when the die or the core differs from it.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - upper left, against the top edge
     - A banks as two facing pairs with their pins toward each other, about
       82 x 84 um
   * - bottom edge, left half and under the inside corner
     - B banks as four facing column pairs of two rows, about 166 x 43 um,
       with their pins in four channels
   * - left edge, between the A and B banks
     - key normalizer, gather output register, ``key_`` and ``gather_`` pins
   * - from the A banks to the notch's vertical edge, and above the B banks
       to the inside corner
     - similarity lanes, A delay line, crossbar, row-maximum reducer
   * - a 25 to 30 um column beside the notch's vertical inner edge
     - merge lanes 4 to 7, with read and write data bits 128 to 255
   * - under the notch's horizontal inner edge
     - merge lanes 0 to 3, with read and write data bits 0 to 127
   * - lower right, next to the inside corner
     - top-r selector, edge memory, norm and size memories, gather map,
       sequencer
   * - bottom edge, right
     - register block, clock-domain crossings, ``hclk``, AHB-Lite and test
       pins

The activation address, valid and ready pins and the core clock pin sit at
the inside corner, where the clock tree's root is placed. The farthest sinks
are then about ``1.5 H`` away instead of about ``2 H``. Signals route up to
M7 and cross the macros on M5 to M7. M8 and M9 carry only the power mesh.
The inside corner is where the lanes, the selector and the merge engine meet,
and its channels and partial blockages are set from the first global-route
congestion map.

The regions above are the plan of release 1.0, which releases 1.1 and 1.2
kept. Release 2.0 keeps the outline, the pins and the M8 and M9 straps, and
lays out every cell again. Its path reports after the first 1.5 GHz clock
tree put the registers of the late port paths far from their pins, so four
placement regions hold them there:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Registers
   * - gather stream
     - 2.16 to 40.0 by 47.52 to 58.0, at the gather pins
     - ``u_merge.u_stream``
   * - key handshake
     - 2.16 to 40.0 by 58.0 to 82.0, at the key pins
     - ``key_ready``, ``busy``, beat count and valid, key error
   * - write request
     - 168.0 to 205.0 by 62.0 to 84.78, at the activation corner
     - ``u_merge.u_request``
   * - reset synchronizers
     - 160.0 to 167.4 by 76.0 to 84.78, beside ``rst_n`` and the clock root
     - ``u_reset_sync``

The global routes of release 2.0 have no overflow, so the macro placement
and the grid below M8 stay those of release 1.2. The clock tree is built by
the same script, with the gates' reset taken apart (Clocking and resets).

Sizing
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at L = 4, first estimate
   * - similarity lanes, 4 x 8,500
     - 34,000
   * - A delay line, crossbar, bank address control
     - 5,000
   * - key normalizer
     - 5,000
   * - row-maximum reducer and top-r selector
     - 8,000
   * - merge engine with size and gather passes
     - 18,000
   * - register block, crossings, sequencer
     - 5,000
   * - synthesized total
     - 75,000
   * - hold buffers, clock tree and repair
     - 15,000 to 20,000

The cell count of the first synthesized netlist sets ``LANES`` within 2 to 6,
to bring that count nearest 85,000. The first synthesis gave 54,087 cells at
two lanes, 61,353 at three, 69,389 at four, 76,942 at five and 84,599 at six
(runs/first_synthesis.rst), so ``LANES`` is 6. At the RTL freeze the
synthesized netlist holds 85,026 cells and the routed block 97,126 instances
(whole sign-off run, runs/signoff.rst). With the constant registers removed
(runs/constant_registers.rst) release 1.0 holds 78,673 synthesized cells and
87,885 routed instances (runs/release_1_0.rst), still at ``LANES = 6``.
Release 1.1 adds the merge threshold by ECO: its synthesis holds 78,386
cells, and the routed block 90,574 instances, of which 884 are spare cells
(runs/release_1_1.rst). Release 1.2 adds no cell, since its logic uses spare
cells of release 1.1 (runs/release_1_2.rst). Release 2.0 keeps
``LANES = 6`` and the cell ceiling of release 1.2, and removes the gather
builder's 25 duplicate flops (Gather builder and stream). Its synthesis holds
80,244 cells by sign-off's count, 14,085 of them registers, and the routed
block 91,259 instances, of which 884 are spare cells (runs/release_2_0.rst).

Release 3.0 compact outline
===========================

Release 3.0 (sign-off level ``tmu_compact``) is the 1.5 GHz grade of release
2.0 laid out in a smaller L of the same shape. Its function, clocks, pins and
pin order are release 2.0's. The outline, the pin positions and the supply
straps are new, and with them the LEF abstract, so release 3.0 does not take
release 2.0's place in a top and is meant for a new SoC floorplan. Every
limit of ``tmu_1g5`` holds at ``tmu_compact``, which adds a ceiling of
51,100 um2 on the die's bounding box. The RTL and the flow of this tree
serve ``tmu_compact`` alone. Releases 2.0 and 1.2 are rebuilt from their own
commits (Mojarra-TMU chip integration, Release 3.0 compact derivative).

Sizing
------

The outline is sized by the formula of Outline with a starting utilization
``u`` of 70% in place of 62%. Release 2.0's netlist holds 11,502.0 um2 of
standard cells, which with the 12,800.8 um2 of the 24 macros gives

::

    H = sqrt(24,302.8 / (u x 1.5)),  W = 2 H

``H`` is rounded down to an even number of 0.27 um rows, so the utilization
never falls below ``u``. Release 2.0's outline and the two outlines of
release 3.0 compare as follows, with release 2.0's netlist in each:

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization
     - ``H``, um (rows)
     - ``W``, um (sites)
     - L core (um2)
     - Die bounding box (um2)
     - Room beside the macros (um2)
   * - release 2.0
     - 59.3%
     - 165.24 (612)
     - 330.48 (6,120)
     - 40,956.4
     - 56,768.7
     - 28,156
   * - 70% aim
     - 70.4%
     - 151.74 (562)
     - 303.48 (5,620)
     - 34,537.5
     - 48,035.3
     - 21,737
   * - 66% ceiling
     - 66.1%
     - 156.60 (580)
     - 313.20 (5,800)
     - 36,785.3
     - 51,095.3
     - 23,984

The first floorplan takes the 70% outline. The outline may grow only when a
placement or global-route report of it fails, and then by the fewest pairs
of rows that close it, with ``W = 2 H`` kept, up to the 66% outline and not
beyond. The die-area ceiling of ``tmu_compact`` admits the 66% outline and
nothing larger (review row DR-33).

The outline did not grow. The first floorplan of the 70% outline placed with
13.6 ps of setup slack at SS with ideal clocks, and its global route ended
with no overflow. Its first full pass routed with no router marker beyond
the 1,092 markers of the notch-edge ports that release 2.0 also has, a short
and an end-of-line spacing of each such port against the notch obstruction.
The outline was fixed from that pass. Its die bounding box is 15.4% smaller
than release 2.0's, and the integration notes give its polygons. With
release 3.0's netlist (11,511.5 um2 of cells) the starting utilization is
70.39%.

The floorplan takes the core of 303.48 x 151.74 um as fixed figures. In
this tree the placement check holds the compact L in place of release 2.0's
and fails when the core differs from it, when the starting utilization lies
outside 0.66 to 0.71, or when a pin lies on a layer other than M4, M5 and
M6.

Macros
------

The macros keep release 2.0's arrangement and orientations, placed from the
data flow, and are never turned. Each channel between two facing macros is
sized for five hold buffers on every input and a capture register on every
output of both macros, filled to 60%. Positions are in um from the lower
left corner of the die.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Channel (um)
   * - A banks
     - two facing pairs against the top edge of the left half, x 2.16 to
       83.57, bottom at y 69.89
     - 6.156
   * - B banks
     - four column pairs of two rows along the bottom edge, x 2.16 to
       183.36, top of the upper row at y 47.52
     - 10.206
   * - norm and size memories, edge memory, gather map
     - beside the inside corner, x 187.81 to 232.30, bottom at y 15.98, top
       20 um below the notch's horizontal edge to leave a band for the merge
       engine
     - 4.428

The band on the left edge between the B and A banks is 22.37 um tall.

Pins
----

Every pin keeps its edge, its order and its place in the read and write
interleave of release 2.0. The 34 control pins begin
2.0 um from the inside corner at four M5 tracks a pin, and the data bits of
the horizontal notch edge follow one such pitch after the last of them. The
vertical notch edge also begins 2.0 um from the inside corner, and the
bottom row begins right of the B banks. Each of these three rows is spread
at the widest whole number of tracks of its layer that fits between its
first pin and a point 2.0 um short of the end of its edge.

.. list-table::
   :header-rows: 1

   * - Row
     - Layer
     - Tracks a pin
     - Release 2.0
   * - ``clk``, ``rst_n`` and the activation control pins, notch's
       horizontal edge
     - M5
     - 4, kept
     - 4
   * - ``act_rdata`` and ``act_wr_data`` bits 0 to 127, notch's horizontal
       edge
     - M5
     - 11
     - 12
   * - ``act_rdata`` and ``act_wr_data`` bits 128 to 255, notch's vertical
       edge
     - M4
     - 5
     - 6
   * - test and AHB-Lite pins, bottom edge
     - M5
     - 22
     - 27

Over its full length the vertical notch edge would still hold its 256 pins
at release 2.0's six tracks, but not once 2.0 um are kept free at each end.

The 166 key and gather pins of the left edge alternate between M4 and M6, in
release 2.0's order, with one pair in every 0.256 um reserved period of M6.
The M6 pin lies on the last track of its period, which neither the reserved
track nor a single-track strap of the grid uses, and the M4 pin on the M4
track nearest the middle of the period. The row is centred in the band
between the bank groups and keeps two M4 tracks off the macro edges. At
three M4 tracks a pin (0.144 um) the row would need 23.9 um, more than the
band holds (review row DR-34). The integration notes give the first pin and
pitch of every row (Mojarra-TMU chip integration, Release 3.0 compact
derivative).

Placement regions
-----------------

The registers of the late port paths are held beside their pins, as in
release 2.0, in boxes that follow the pins of the compact outline. The
gather stream and the key handshake stand in the band between the bank
groups on the left edge and the write request under the notch's horizontal
edge. The reset synchronizer stands at the inside corner, beside ``rst_n``
and the clock root, where the clock gates whose enables it forces on are
placed.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Registers
   * - gather stream
     - 2.16 to 44.0 by 47.52 to 56.0
     - ``u_merge.u_stream``
   * - key handshake
     - 2.16 to 44.0 by 56.0 to 69.84
     - ``key_ready``, ``busy``, beat count and valid, key error
   * - write request
     - 154.5 to 191.5 by 55.25 to 78.03
     - ``u_merge.u_request``
   * - reset synchronizer
     - 146.5 to 153.9 by 69.25 to 78.03
     - ``u_reset_sync``

The first global-route congestion map of the 70% outline had no overflow
after the router's own iterations. Its tightest gcell lay at (153.9, 9.1) um,
on the pin edge of the fourth B bank column facing its channel, at 122% of
what detailed routing can fill, and 6.3% of the die stood above 100%. The
later layouts put their tightest gcells at the pin edges of the B bank
columns too, with 5% to 8% of the die above 100% (run record First layouts
of the compact L). Detailed routing cleared these gcells, so no channel was
widened and no partial blockage was added.

Power grid
----------

The grid is derived for the compact outline by the grid script, in the same
way as the grid of releases 1.0 to 2.0, from the load density of the
densest SRAM at full access rate (21.56 uA/um2) and a share of the drop for
each stage. The derivation rests on that density and not on the outline, and
it gives the widths and pitches of release 2.0's grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - rails
   * - M5
     - 0.12 um wide at a pitch of 2.64 um
   * - M6, M7
     - single-track straps beside each reserved track at a pitch of 2.56 um
   * - V7
     - arrays of 18 rows of cuts between the M7 and M8 straps
   * - M8, M9
     - 1.44 um wide at a pitch of 9.12 um, offset 2.0 um
   * - M9
     - supply pins, 33 VDD and 34 VSS pin shapes

Sign-off's IR check on the compact layout, with the cells at the workload
power and the macros at 3.34 and 1.67 mW, gives a static drop of 1.50% on
VDD and 1.40% on VSS, within the 2% limit with a margin of 0.5 points. Scaling release 2.0's
drop with the area had predicted 1.77 to 1.94%. The worst drop lies at the
supply pins of the bottom-row B banks (``g_b_bank[5]`` at (83.3, 13.0) um),
which stand where they stood in release 2.0, so the drop did not follow the
outline and the straps were not made denser.

Clock tree
----------

``clk`` is the pin nearest the inside corner on the notch's horizontal edge,
and the root of its tree is placed at the inside corner, as in release 2.0.
The clock trunks run on M5 and M6. The integration notes give the insertion
delay and skew (Mojarra-TMU chip integration, Release 3.0 compact
derivative).

Spare cells
-----------

The 68 spare groups of release 1.1, 884 cells of the same types, are placed
after the clock tree, all free, on a grid of 18.468 um pitch over the compact
outline, 35 of them in the dense regions (release 3.0 database). A grid point that falls in a
memory channel, which the channel's hold buffers fill, takes the nearest
free site within a whole pitch instead of half a pitch.

Release 4.0 routing stack
=========================

Release 4.0 (sign-off level ``tmu_m6``) is release 3.1 laid out again for an
SoC that runs wide buses over the block on M7. The RTL, the function, the
clocks, the cycle counts, the macros, the scan chains and the clock gating
are release 3.1's. Every limit of ``tmu_compact_lp`` holds at ``tmu_m6``
except two: the routing top layer is M6, and the die's bounding box may lie
between 48,030 and 51,100 um2. Release 3.1 is rebuilt from its own commit
(Mojarra-TMU chip integration, View sets).

Layers
------

Signal and clock nets route on M1 to M6. M7 carries only the block's supply
straps, and M8 and M9 only the supply mesh.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1
     - vertical
     - cell pins and rails
   * - M2
     - horizontal
     - signals and rails
   * - M3, M4
     - vertical, horizontal
     - signals
   * - M5
     - vertical
     - signals, clock trunks, supply straps over the whole L
   * - M6
     - horizontal
     - signals, clock trunks, single-track supply straps, the M6 pins of the
       left edge
   * - M7
     - vertical
     - single-track supply straps alone
   * - M8, M9
     - horizontal, vertical
     - supply mesh; the M9 straps are the supply pins

One track in four of M6 (y = 0.016 + 0.256 n um) and of M7 (x = 0.016 +
0.256 n um) is reserved for the SoC. No shape of the block lies on a reserved
track, neither a wire, a via pad, a pin nor a supply strap, and the rules
report counts every such shape as a violation.

Release 3.1 routed 50.5 mm of its 706.2 mm of signal wire on M7. M7 is
vertical, so that wire moves to M5 and M3, not to M6. Over the macros, whose
obstructions cover M1 to M4, M5 is then the only vertical layer left to
signals, and the vertical capacity there falls from about 28.0 to 17.0
tracks a micron (review row DR-42). The floorplan keeps a budget of
vertical tracks for each bank column and channel, and a shortfall is closed
inside the outline, since growing it adds no track over the macros.

Grid
----

The grid is release 3.1's, and its figures are fixed settings of the level.
The grid script no longer derives them, because the derivation sets the M8
and M9 pitch from the sheet resistance of the M5 and M7 straps. One more M5
track in the strap pitch or fewer M7 straps would step that pitch and move
every M9 supply pin of the abstract (review row DR-41). Offsets count from
the core's edge to the centre line of the first VSS strap, and each VDD
strap follows its VSS strap at the spacing given.

.. list-table::
   :header-rows: 1

   * - Straps
     - Width (um)
     - Pitch of a pair (um)
     - Offset (um)
     - VSS to VDD, centre to centre (um)
   * - M5
     - 0.120
     - 2.640
     - 0.300
     - 0.192
   * - M6, M7, single-track
     - 0.032
     - 2.560
     - 1.248
     - 0.064
   * - M8, M9
     - 1.440
     - 9.120
     - 2.0
     - 4.560

The V7 arrays between the M7 and M8 straps have 18 rows of cuts. The M6 and
M7 straps lie on the first and second track after a reserved track, so they
keep off the reserved tracks at this pitch and offset. The M5 straps may be
moved over the banks to free vertical tracks, but only with their pitch kept.
IR drop alone would allow a lighter grid below M8, so the grid is kept for
the abstract's sake (Mojarra-TMU design review, Release 4.0 change review).

Outline
-------

The floorplan starts from release 3.1's outline, with its core of 303.48 x
151.74 um, and grows only where routing needs it. Two limits bound the
growth: the die ceiling of 51,100 um2 and the window of 66% to 71% starting
utilization of the placement check. With ``W = 2 H`` kept and release 3.1's
netlist (11,255.9 um2 of cells and 12,800.8 um2 of macros) the window binds
first:

.. list-table::
   :header-rows: 1

   * - Rows
     - ``H``, ``W`` (um)
     - L core (um2)
     - Die bounding box (um2)
     - Starting utilization
   * - 562, release 3.1
     - 151.74, 303.48
     - 34,537.5
     - 48,035.3
     - 69.65%
   * - 576, largest
     - 155.52, 311.04
     - 36,279.7
     - 50,407.1
     - 66.31%
   * - 578
     - 156.06, 312.12
     - 36,532.1
     - 50,750.6
     - 65.85%, below the window

An outline is kept only when the global route on the clock-tree database,
with the estimate that prices each layer's wire, ends without overflow at a
setup slack of -15 ps or better. It is fixed at the first routed pass that
meets setup and hold on extracted wires (review row DR-44).

Floorplan changes
-----------------

None. Release 3.1's floorplan was judged at global route without M7 first
(its clock-tree database routed with M2 to M6): no overflow on any layer,
setup -72.4 ps before repair against -56.9 ps with M7, and a track budget of
the B bank rows in which the M5 demand takes 30% of the free tracks over the
banks and 31% in the channels, the fullest channel 72%. The level's own
first layout in that floorplan routed globally without overflow at +6.6 ps
after repair and met setup and hold on extracted wires at every corner, so
the channels, macro spacing, pin sides, M5 straps and placement regions are
release 3.1's. The 50.5 mm that release 3.1 routed on M7 moved to M5 and M3
(M5 from 123.7 to 144.9 mm, M3 from 165.3 to 181.4 mm).

Release 4.1 port buffers and timing models
==========================================

Release 4.1 (sign-off level ``tmu_m6``) is release 4.0 laid out again so
that a top can use the timing models as they are. The RTL, the synthesized
netlist, the outline, the pins and their order, the grid and the LEF abstract
are release 4.0's, byte for byte.

Port buffers
------------

Every signal port that switches has one buffer at its pin. An input that the
logic reads drives exactly one cell pin, the input of its buffer, and an
output is driven by exactly one cell, its buffer. The buffer at an input
drives the wire that the pin drove before, to the port register and the
logic behind it, and the buffer at an output drives the pin and the top's
load.

.. list-table::
   :header-rows: 1

   * - Edge, from the abstract's pin table
     - Pins
     - Cells at the pins
   * - notch's horizontal inner edge
     - 290
     - the 34 control pins, ``act_rdata`` and ``act_wr_data`` bits 0 to 127,
       and the ``clk`` root
   * - notch's vertical inner edge
     - 256
     - ``act_rdata`` and ``act_wr_data`` bits 128 to 255, at 0.24 um a pin
   * - left edge, band between the bank groups (22.37 um)
     - 166
     - key and gather pins
   * - bottom edge
     - 114
     - test and AHB-Lite pins, the ``hclk`` root and the tie cell of the
       constant outputs

Of the 826 signal pins, 800 have a buffer (437 inputs, 357 outputs and the
six constant outputs). ``clk`` and ``hclk`` have none, because each feeds its
tree's root, and the root is fixed at the free sites nearest its pin.
``rst_n`` reaches only the first stages of the reset synchronizer and is
buffered as an input. The 24 AHB-Lite input bits that no logic reads (the
configuration's list of unread inputs) have no cell. The constant outputs
``hrdata[26]`` to ``hrdata[31]`` keep the synthesized netlist's buffers,
which one tie cell feeds, and that tie cell stands beside them.

The buffers are placed before the timed placement. Each takes the free
sites nearest its pin, in the rows along the edge, one site apart from the
next, and is fixed there, so that the port registers and their logic are
placed towards it and no later step moves it. The ports farthest from any
row go first, which are those at the ends of a band beside a macro's halo.
The nets between pin and buffer are kept as they are, so no repair puts a
cell there or removes the buffer, and a hold repair goes after the buffer.
The inputs that the functional constraints hold by case analysis
(``scan_en`` and ``test_mode``) get their buffer from the flow, since the
buffering step, which runs in the functional mode, leaves them out. A port
register stays in its placement region beside the buffer.

Each buffer's pin on the port net lies within 5 um of wire of its port. The
farthest is ``key_data[121]`` at 4.18 um, at the top of the left band, where
the rows end at the halo of the first A bank and the band's last pins take
rows below their own. The other edges stay under 3 um.

Timing models
-------------

Each corner (SS, FF, TT) has a late and an early timing model, each written
in a session of its own with that corner's libraries alone, from the routed
database and its constraints without the input drivers. A top reads the late
model with ``read_liberty -max`` and the early one with ``-min``. The setup
arcs of the late model hold the block's derates as the block times setup,
and the hold arcs of the early model as it times hold. The model writer puts
no derate on delay arcs, so the clock-to-output and clock tree arcs of both
models are the block's delays without derates, and the two models of a
corner hold the same arcs under different library names. The integration
notes give the derates that a top must put on the instance for them, and the
clock reconvergence credit that no model can give (Mojarra-TMU chip
integration, Release 4.1). Release 4.2 writes the clock-to-output arcs
derated (Release 4.2 timing models).

With the buffers at the pins, each input pin of the models is the buffer's
input and a few micrometres of wire, at most 1.44 fF on the signal inputs
(``key_data[118]`` at FF), and each clock pin the root's input and its
wire, at most 1.82 fF (``clk`` at FF). The tree's root is ``BUFx10``, whose input takes 1.40 fF at FF,
because the larger buffers take 2.72 fF there and with the pin's wire went
over 3 fF.

Release 4.2 timing models
=========================

Release 4.2 (sign-off level ``tmu_m6``) writes the timing models of release
4.1's routed database again, so that they hold the block's on-chip
variation in every timed arc. The RTL, the netlists, the layout, the
constraints and the LEF abstract are release 4.1's, byte for byte, and the
routed DEF keeps its checksum (6de45b65...8af2).

Each model is written as in release 4.1, in a session a corner and side, and
the model writer's file is then derated by a step of ``make views``. For each
corner a session on the routed block tables every output's clocks, launch
registers, data cone and clock network. Where every cell and net on an
output's paths carries the same derate of the constraints, the step scales
that output's clock-to-output tables by it:

.. list-table::
   :header-rows: 1

   * - Model
     - Tables scaled
     - Factor
   * - late (``tmu_SS_late.lib`` and the others)
     - ``cell_rise`` and ``cell_fall`` of each clock-to-output arc's
       longest-path group (the group without ``sdf_cond``)
     - the late cell and net derate, 1.05
   * - early (``tmu_SS_early.lib`` and the others)
     - ``cell_rise`` and ``cell_fall`` of each arc's shortest-path group (the
       group with ``sdf_cond``)
     - the early cell and net derate, 0.95

Each model has 357 clock-to-output arcs (327 on ``clk``, 30 on ``hclk``), so
714 tables are scaled, with values written to 0.001 ps. The factors are read
from the constraints' ``set_timing_derate`` lines. Every other line of the
model stays as the model writer wrote it: the setup and hold arcs, which
already hold the derates, the clock tree path arcs, which stay nominal, the
transitions, since a derate changes delays and not slews, and the pin
capacitances, limits, period, pulse width and power.

The step stops with a message, and writes no model, on an output whose path
crosses a macro (the SRAMs carry derates of their own, 1.10 and 0.90), on an
output whose paths it cannot identify, on paths whose derates differ, on a
derate line or a timing group that it cannot parse, on a table that it would
leave unchanged and on a model without a clock-to-output arc. No output path
of release 4.1's database crosses a macro, since the SRAM read data is
registered at once.

