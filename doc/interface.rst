===================================
Mojarra-TMU interface specification
===================================

This document gives what is seen at the ports and registers of ``tmu``,
fully enough to verify the block from it. The function and number formats are
in the Mojarra-TMU design specification.

It holds for both speed grades of the block, release 1.2 at 1.35 GHz and
release 2.0 at 1.5 GHz, which are the same at every port and register, cycle
for cycle; only the period of ``clk`` differs. The port budgets of both are
given in the design specification (Clocking and resets).

Ports
=====

All streams use valid/ready handshakes: a transfer takes place in a cycle in
which both valid and ready are high at the rising clock edge. Once valid is
high, the sender holds valid and the payload until the transfer. The TMU's
ready outputs may fall without a transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.5 GHz (666.6 ps) in release 2.0, 1.35 GHz (740.7 ps)
       in release 1.2
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, shared with the activation-buffer controller
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock, 533 MHz (1,876 ps), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted and released synchronously to ``hclk``
   * - ``key_valid``, ``key_ready``
     - in, out
     - 1, 1
     - ``clk``
     - key stream handshake
   * - ``key_data``
     - in
     - 128
     - ``clk``
     - 16 INT8 key elements
   * - ``key_last``
     - in
     - 1
     - ``clk``
     - last beat of the layer's keys
   * - ``act_rd_valid``, ``act_rd_ready``
     - out, in
     - 1, 1
     - ``clk``
     - activation read request handshake
   * - ``act_rd_addr``
     - out
     - 13
     - ``clk``
     - ``{token[7:0], beat[4:0]}``
   * - ``act_rdata_valid``, ``act_rdata_ready``
     - in, out
     - 1, 1
     - ``clk``
     - activation read data handshake
   * - ``act_rdata``
     - in
     - 256
     - ``clk``
     - 16 BF16 elements, element ``e`` in bits ``16e+15`` to ``16e``
   * - ``act_wr_valid``, ``act_wr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - activation write handshake
   * - ``act_wr_addr``
     - out
     - 13
     - ``clk``
     - ``{token[7:0], beat[4:0]}``
   * - ``act_wr_data``
     - out
     - 256
     - ``clk``
     - 16 BF16 elements
   * - ``gather_valid``, ``gather_ready``
     - out, in
     - 1, 1
     - ``clk``
     - gather stream handshake
   * - ``gather_data``
     - out
     - 32
     - ``clk``
     - ``{size[15:0], 8'h00, token[7:0]}``
   * - ``gather_last``
     - out
     - 1
     - ``clk``
     - last entry of the layer's gather list
   * - ``hsel`` ... ``hrdata``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave, 12-bit address, 32-bit data
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizer and holds the SRAMs disabled
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chains: chain 0 on ``hclk``, chains 1 to 7 on ``clk``

Activation buffer
=================

A token of ``D`` BF16 elements occupies beats 0 to ``D/16 - 1`` at addresses
``{token, beat}``. Read data returns in request order, and the activation
buffer must accept writes without waiting for the read data port, since the
TMU may hold ``act_rdata_ready`` low while its write port is held off.

The TMU keeps its reads at most eight pairs ahead of its writes. The read of
B beat ``j`` of a pair is presented only after the write of beat ``j`` by the
pair eight places earlier in the merge list, or by a closer one on the same B
token, has been accepted, and an A read is presented one beat ahead of its B
read. The TMU places no other limit on the reads outstanding, so a buffer
that can queue fewer read responses holds ``act_rd_ready`` low until it has
room.

A read request accepted after a write to the same address has been accepted
must return the written data. This holds for the TMU's own requests and for
any other reader of the buffer. The TMU relies on it when several A tokens
merge into one B token: it issues the read of a B beat only after every
earlier write of that beat has been accepted, and never holds a read request
that depends on a write that it has not yet presented.

The gather list of a layer may be read by the next layer's consumer only
after the entry with ``gather_last`` has been accepted. That entry is
presented only after every merge write of the layer has been accepted, so no
entry can lead a reader to unmerged data. Entries before it may be sent
earlier.

Registers
=========

Registers are 32 bits wide at word addresses. Only 32-bit transfers
(``hsize = 2``) at aligned addresses are accepted. ``hburst`` and ``hprot``
are not decoded. Every other transfer, and every transfer listed as refused
below, gets a two-cycle ERROR response and has no effect. IDLE and BUSY
transfers get a zero-wait OKAY response. A 32-bit aligned write to CTRL,
TOKENS, MERGE, BEATS, LAYERS or THRESHOLD takes one wait state, in which the
write is checked, and then completes with OKAY or the two-cycle ERROR
response, also when it is refused because BUSY or CORE_RESET is set. The
check needs ``hwdata``, which arrives in the data phase, and the port budgets
(half of the ``hclk`` period, 938 ps, in both speed grades) leave no time
for it within that cycle. Every other transfer completes with no wait state,
and every other ERROR starts at once.
Bits outside the listed fields read as 0 and are ignored by writes. Offsets
from 0x28 up are unmapped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CAP
     - RO
     - 
     - [3:0] LANES, [11:4] largest r (64), [20:12] largest N (256),
       [24] THRESHOLD present (1), [25] KEY_ERROR interrupt present (1)
   * - 0x04
     - CTRL
     - WO, reads 0
     - 
     - [0] START, [1] NEW_SEQ
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - [0] BUSY (RO), [1] CORE_RESET (RO), [2] DONE, [3] ABORTED, [4] KEY_ERROR
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE, [1] ABORTED, [2] KEY_ERROR
   * - 0x10
     - TOKENS
     - RW
     - 256
     - [8:0] N, 2 to 256
   * - 0x14
     - MERGE
     - RW
     - 64
     - [6:0] r, 0 to 64
   * - 0x18
     - BEATS
     - RW
     - 24
     - [4:0] D/16, 1 to 24
   * - 0x1C
     - LAYERS
     - RW
     - 1
     - [7:0] layers a run, 1 to 255
   * - 0x20
     - RESULT
     - RO
     - 0
     - [8:0] tokens after the last layer, [23:16] layers completed
   * - 0x24
     - THRESHOLD
     - RW
     - 0x8000
     - [15:0] T, the lowest score that may be merged, signed, in the units
       of the score (``T / 2^14`` is the cosine)

Refused with ERROR:

* a write to CAP or RESULT, or any access to an unmapped offset;
* a write of a value out of range to TOKENS, MERGE, BEATS or LAYERS (the
  register keeps its value);
* a write to TOKENS, MERGE, BEATS, LAYERS or THRESHOLD while BUSY is set;
* a write to CTRL with START set while BUSY or CORE_RESET is set.

THRESHOLD has no range check, since every 16-bit value is a legal score. The
merge list that it gives is specified in the Mojarra-TMU design
specification (Edges and selection). A run started without NEW_SEQ continues
the previous run's token sequence, so TOKENS must then hold the token count
that the previous run left in RESULT. A write to CTRL with START clear has
no effect. Writes to STATUS clear DONE, ABORTED and KEY_ERROR where the
written bit is 1, also while BUSY. A write to IRQ_ENABLE has no wait state
and no range check, and is accepted also while BUSY.

No register encodes the clock or the release. CAP gives ``LANES``, the
largest r and N and the bits of the features of releases 1.1 and 1.2, so
release 2.0 reads CAP as release 1.2 does, 0x0310_0406 (``LANES`` 6, r 64,
N 256, bits 24 and 25 set), and every register, field, reset value and rule
above is that of release 1.2. Software cannot tell the two speed grades
apart by its registers.

Start and done
--------------

An accepted START sets BUSY at once and takes a copy of TOKENS, MERGE, BEATS,
LAYERS, THRESHOLD and NEW_SEQ, which the run uses in every layer, so
configuration written afterwards never reaches a running layer. BUSY clears
once the core has reported the end of the run and returned to idle. At the
end of the run DONE is set, RESULT is updated, and KEY_ERROR is set if the
key stream broke its ``key_last`` rule in any layer of the run. A run that
ends with ABORTED sets neither DONE nor KEY_ERROR.

Interrupt
---------

``irq`` is high while

::

    (DONE & IRQ_ENABLE[0]) | (ABORTED & IRQ_ENABLE[1]) | (KEY_ERROR & IRQ_ENABLE[2])

is 1, where DONE, ABORTED and KEY_ERROR are STATUS[2], STATUS[3] and
STATUS[4]. It is formed by gates from registers of the ``hclk`` domain, so
it changes only after ``hclk`` edges. It falls at the edge after which no
status bit is set together with its enable, whether a write of 1 to STATUS,
a write of IRQ_ENABLE or ``hresetn`` cleared the last such pair.

KEY_ERROR is set at the same ``hclk`` edge as DONE, so the KEY_ERROR
interrupt (IRQ_ENABLE[2]) is a run-end error interrupt. It rises with DONE
and never earlier, however early in the run the rule was broken. With
LAYERS = 12, KEY_ERROR clear at START and a broken ``key_last`` in the first
layer, ``irq`` with only IRQ_ENABLE[2] set stays low through all twelve
layers and rises at the edge that sets DONE.

IRQ_ENABLE[2] and CAP[25] were added in release 1.2. Earlier releases read
CAP[25] as 0 and ignore IRQ_ENABLE[2].

Resets
======

``rst_n`` is synchronized to ``clk`` on both edges, assertion and release,
through two flip-flops, so the TMU's outputs toward its neighbors change only
at ``clk`` edges. The core is in reset from the second ``clk`` edge after
``rst_n`` falls to the second edge after it rises. In test mode the reset
bypasses the synchronizer.

``hresetn`` resets the register block directly at ``hclk`` edges.

During scan shift (``test_mode`` and ``scan_en`` high) the tester holds
``rst_n`` and ``hresetn`` high, since ``rst_n`` then bypasses its synchronizer
and reaches the handshake outputs within one cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - The running layer is abandoned. ``key_ready``, ``act_rd_valid``,
       ``act_rdata_ready``, ``act_wr_valid`` and ``gather_valid`` are low
       while the core is in reset. CORE_RESET is set in STATUS while the core
       is in reset, and START is refused. BUSY clears. ABORTED is set if
       BUSY was set and the core had not yet reported the end of the run,
       also for a run that went on after ``hresetn`` alone. A run whose end
       the core has already reported keeps DONE and RESULT and sets no
       ABORTED. Register contents are kept. Outstanding activation
       reads are dropped on both sides, since the controller shares ``rst_n``.
       The parity restarts at 0, so the next run must use NEW_SEQ.
   * - ``hresetn`` alone
     - Registers return to their reset values and ``irq`` falls. ``hreadyout``
       is high during reset. A run in progress continues through all its
       layers, not only the running one, with the configuration copy taken at
       its START. BUSY stays set until the last layer has ended and the core
       has returned to idle, so START is refused meanwhile. That run does not
       set DONE or update RESULT, so RESULT keeps its reset value and the end
       of the run does not raise ``irq``. A START accepted in the last two
       ``hclk`` cycles before the reset, or a START write that the reset
       meets before its response has completed, either runs or does not, and
       BUSY shows which.
   * - both, ``hresetn`` low while the core's reset state crosses to the
       fabric
     - Both sides return to idle, as after power-up, and ABORTED stays
       clear.

Minimum lengths (both clocks running): ``rst_n`` low for at least 16 ``clk``
cycles and 8 ``hclk`` cycles; ``hresetn`` low for at least 2 ``hclk`` cycles.
The ``rst_n`` length covers the two-stage synchronizer, the clock gates' latches
and the crossing of the core's reset state to the fabric and back.
The lengths are counted in cycles and hold in both speed grades. In time,
16 ``clk`` cycles are 10.7 ns at 666.6 ps (11.9 ns at 740.7 ps) and 8
``hclk`` cycles 15.0 ns, so ``rst_n`` low for 15.0 ns meets both terms in
either grade; ``hresetn`` low for 2 ``hclk`` cycles is 3.8 ns.

First access after a reset: the register block accepts a transfer in the
first ``hclk`` cycle after ``hresetn`` rises. The key stream is accepted only
after a START, so no key transfer can take place in the first cycles after
``rst_n`` rises.
