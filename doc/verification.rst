===============================
Mojarra-TMU verification plan
===============================

The top-level testbench ``tmu_tb`` is written from the design specification
and the interface specification alone. It drives every port of ``tmu`` at
its own clock, models the activation buffer, and checks every output against
the vectors of the reference model in ``tests/cases/`` (see the case list in
``tests/cases/README.rst``). The design is instantiated once, as ``dut``, with
its default parameters, and ``tmu_tb`` itself drives and samples only its
ports. Checkers that must see inside the block are attached with
SystemVerilog ``bind`` from ``tb/tmu_tb_bind.sv``. They are compiled only into
a second build of the same testbench, the extra bench of the sign-off
configuration, which ``make bench`` builds too and which runs the same
plusargs; the bench of ``design.json`` leaves them out. Those bound to the design's
own modules are active on the RTL alone, since a flattened netlist keeps none
of these modules. The check on the SRAM chip enables is bound to the macro
models, whose instances keep their names through flattening, so it is active
on the RTL, the netlists and every mutant.

Testbench
=========

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tmu_tb.sv``
     - clocks, resets, the case sequencer, port monitors and the runs, with
       the merge order, DONE timing and test-mode checks of release 4.1, the
       reset orders of release 4.3 and the reset flags of release 4.4
   * - ``tb/tmu_tb_pkg.sv``
     - register map, error reporting, the random generator, the hash of a
       traced run
   * - ``tb/tmu_tb_ahb.sv``
     - AHB-Lite master with back-to-back transfers, lists that can be cut
       short after the transfer in progress, and a second slave that
       inserts wait states while ``tmu`` is not selected
   * - ``tb/tmu_tb_keys.sv``
     - key stream driver, which can present a layer's tokens in reverse
       order
   * - ``tb/tmu_tb_act.sv``
     - activation buffer model, 8,192 words of 256 bits, which hashes the
       traffic of a traced run instead of judging it
   * - ``tb/tmu_tb_gather.sv``
     - gather stream receiver and checker, which hashes the entries of a
       traced run
   * - ``tb/tmu_tb_bind.sv``
     - the ``bind`` statements of the checkers below
   * - ``tb/tmu_tb_lane_probe.sv``
     - marks the last dot product (bound to ``tmu_sim_lane``)
   * - ``tb/tmu_tb_tail_check.sv``
     - tail measurement and judgement (bound to ``tmu_merge``)
   * - ``tb/tmu_tb_topr_check.sv``
     - reference model of the top-r selector (bound to ``tmu_topr``)
   * - ``tb/tmu_tb_sram_check.sv``
     - chip enable low in test mode (bound to the three macro models)
   * - ``tb/tmu_tb_sram_request.sv``
     - counts the memories that the function enables in test mode (bound to
       the SRAM wrappers)
   * - ``tb/tmu_reset_x_tb.sv``
     - four-state reset check, run by the simulator alone (recipe in
       ``tools/``)

``clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 1.876 ns,
with a phase offset between 0.1 and 1.8 ns drawn from ``+seed``. Every input
of the design changes 50 ps after the clock edge of its domain, so that no
flop behind a clock gate or clock buffer can see the new value at that edge.
Outputs are sampled at the edge. ``rst_n`` is asserted and released 0.3 of a
``clk`` period after an edge, and ``hresetn`` at ``hclk`` edges. All random
choices come from one generator per agent, seeded by ``+seed``, so that every
simulator draws the same stimulus. ``scan_en`` and ``scan_in`` are held low,
and ``test_mode`` is low except in the test mode part of the reset runs.

While the layers of a run are processed, the testbench reads STATUS and
RESULT back to back, and at the end of the run it does so until BUSY clears.
Before the runs of a case it sets IRQ_ENABLE[0], so that DONE also shows on
``irq`` in every ``hclk`` cycle. The testbench follows IRQ_ENABLE,
THRESHOLD and the W1C writes of STATUS from the transfers at the ports.

A case with a ``threshold.hex`` file gives the T of each run, and the
testbench writes THRESHOLD before START when the register holds another
value. Cases without that file run at the reset value 0x8000, and the
testbench then makes no THRESHOLD transfer at all. Their runs therefore see
the block as software that never writes the register sees it.

Activation buffer model
-----------------------

A write is committed when it is accepted. A read returns the word held when
the request is accepted, and a read accepted at the same edge as a write to
its address returns the old word. Read data returns in request order, 1 to 8
cycles after the request, with the latency drawn for each read. The model
accepts writes independently of the read data port. When ``rst_n`` is low the
model drops its outstanding reads and holds ``act_rd_ready``,
``act_wr_ready`` and ``act_rdata_valid`` low, as the controller that shares
the reset does. Before a case the buffer is filled with a pattern, then
``act_init_0`` is loaded. After the last gather entry of layer ``g`` has been
accepted and checked, ``act_init_<g+1>`` is loaded.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - buffer equals ``act_final_<g>`` over tokens 0 to N-1 and beats 0 to
       D/16-1
     - after ``gather_last`` of layer ``g``
   * - gather entries equal ``gather_<g>`` in order, ``gather_last`` on exactly
       the last one, no entry outside a layer
     - every accepted entry
   * - ``8 N`` key beats, ``2 m D/16`` reads, ``m D/16`` writes per layer
     - after ``gather_last``
   * - reads and writes address a token below N and a beat below D/16, writes
       only B tokens (odd token index)
     - every accepted request
   * - ``gather_last`` is presented only after ``m D/16`` writes of the layer
       have been accepted
     - every cycle
   * - ``act_rd_valid``, ``act_wr_valid`` and ``gather_valid`` with their
       payloads hold until the transfer, outside a core reset
     - every cycle
   * - ``key_ready``, ``act_rd_valid``, ``act_rdata_ready``, ``act_wr_valid``
       and ``gather_valid`` are low from the second ``clk`` edge after
       ``rst_n`` falls to the second edge after it rises, and with
       ``test_mode`` high at every edge at which ``rst_n`` is low
     - every cycle
   * - ``hreadyout`` high and ``irq`` low once ``hresetn`` has been sampled low
       at two edges
     - every ``hclk`` cycle
   * - OKAY in one data phase cycle, ERROR as exactly one cycle with
       ``hreadyout`` low and one with it high, ``hresp`` high in both, each
       after one wait state for a 32-bit aligned write to CTRL, TOKENS,
       MERGE, BEATS, LAYERS or THRESHOLD, also one refused because BUSY or
       CORE_RESET is set, and every other ERROR at once
     - every AHB-Lite transfer
   * - no key beat accepted before START completes
     - every run
   * - DONE is not read in STATUS, and ``irq`` is not high for DONE, before
       the entry with ``gather_last`` of the run's last layer has been
       accepted. The same holds for KEY_ERROR, which only a run with a
       misplaced or missing ``key_last`` may set. ABORTED and its ``irq``
       appear only after a core reset
     - every STATUS read, every ``hclk`` cycle
   * - ``irq`` equals (DONE and IRQ_ENABLE[0]) or (ABORTED and
       IRQ_ENABLE[1]) or (KEY_ERROR and IRQ_ENABLE[2]), with the STATUS bits
       of the transfer and IRQ_ENABLE as last written
     - every STATUS read
   * - RESULT equals the run's expected value in the transfer that follows
       the STATUS read in which DONE is first seen
     - every run
   * - STATUS, RESULT and ``irq`` at the end of each run, RESULT against
       ``result.hex`` and against the layer list
     - every run
   * - with no stall, the first merge read request of a layer comes exactly
       ``T_TAIL`` = 8 cycles after its last dot product, and never more than
       14 (RTL only)
     - every layer with merges
   * - every edge offered to the selector is inserted in that cycle, below
       every held entry of equal or higher score, with the entries below it
       shifted down by one (RTL only)
     - every ``clk`` cycle
   * - no SRAM macro has chip enable high at a clock edge while
       ``test_mode`` is high
     - every clock edge of every macro
   * - ``act_rd_valid`` is high in the cycle after each accepted read of the
       first pair of a layer from its B beat 0 on, until its ``2 D/16``
       reads are accepted
       (Mojarra-TMU design specification, Merge timing with re-reads)
     - every ``clk`` cycle outside a core reset
   * - exactly ``NA ceil(NB/L) 8 + F_SIM + T_TAIL`` cycles from the edge
       that accepts the last key beat to the first edge with
       ``act_rd_valid`` high, with ``F_SIM = 14 + ((NB - 1) mod L)`` and
       ``T_TAIL = 8`` (Mojarra-TMU design specification, Cycle counts)
     - every layer with merges, also under back-pressure

The last dot product of a layer is the cycle in which a lane's accumulator
takes the last chunk of the layer's last A-B pair (``product_valid`` with
``product_last`` in ``tmu_sim_lane``). Counted from there, the row maximum
gives the last edge 6 cycles later, the selector the final list 1 cycle later
and the merge engine its first read request 1 cycle after that, as the
specification divides ``T_TAIL``. A stall is a cycle of that window in which
the core is in reset, or the merge list is ready while the merge engine is
still running or finished. No port handshake lies on this path, because
``act_rd_valid`` is raised whatever ``act_rd_ready`` does, so every run
measures 8 cycles in every layer, also under back-pressure.

A case whose files disagree with the specification's layer rule
(``m = min(r, ceil(N/2), E)``, ``N`` falling by ``m`` until LAYERS layers or
fewer than two tokens) stops the run. The testbench counts ``E`` itself, as
the edges of ``edges_<g>.hex`` whose score is at least the run's T, compared
as signed numbers. A watchdog ends every run that makes no
progress through a layer within a budget drawn from the layer's size, and
every run that passes 200 us of simulated time (400 us for the workload).

Runs
====

Each line below is one entry of the bench's plusargs, to which sign-off adds
``+period_ns`` with the ``clk`` period of ``design.json``: 0.6666 at levels
``tmu_m6`` (release 4.0), ``tmu_compact_lp`` (release 3.1), ``tmu_compact``
(release 3.0) and ``tmu_1g5`` (release 2.0), 0.7407 at level ``tmu``
(release 1.2). The
``+verilator+...`` arguments give the simulator's random initial state and
are ignored elsewhere. ``+cases=DIR`` takes the cases from ``DIR`` instead of
``tests/cases``, which the build of a patched copy of the sources of release
1.2 uses.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Run
     - Drives
     - Checks and covers
   * - ``+test=workload``
     - case ``workload`` (256 tokens, D = 384, r = 64, two runs), no
       back-pressure
     - all data checks, the figures below, similarity within 5% of
       ``NA ceil(NB/L) 8`` and merge within 5% of ``48 m`` (requirement 5,
       DR-9)
   * - ``+test=stalls +seed=1``, ``+seed=2``
     - cases ``small``, ``stall`` and ``sequence`` with gaps on ``key_valid``
       (30%), ``act_rd_ready`` low (30%), gaps on ``act_rdata_valid`` (30%),
       ``act_wr_ready`` low (40%), ``gather_ready`` low (40%)
     - ordering of ``gather_last`` after the last write under write
       back-pressure (DR-8), re-reads of one B token (DR-10, DR-18)
   * - ``+test=extremes``
     - cases ``n2``, ``r0``, ``rbig``, ``keys``, ``norms``, ``bf16``,
       ``sequence``, ``stall``
     - N = 2 and odd N, r = 0, r above NA and early end of a run, all -128,
       127 and zero keys with ties (DR-5), every entry of the reciprocal norm
       table, BF16 specials, one layer per start (DR-6, DR-15), several A
       tokens on one B token at D = 16 and 32 (DR-10); merge cycles of each
       layer are printed
   * - ``+test=resets +seed=1``, ``+seed=2``
     - random initial state; ``rst_n`` alone at its minimum length in the key
       phase, the similarity pass and the merge; STARTs back to back from
       inside a core reset; ``hresetn`` alone during a run; both resets in
       the merge; ``hresetn`` while the core is in reset; ``hresetn`` alone
       once in the similarity pass of the first layer and once in the merge
       of the second layer of a three-layer run (case ``small``), then a
       START; in test mode (``test_mode`` high, ``scan_en`` low) a run
       started after the reset and ``rst_n`` in its key phase, and a second
       run (case ``r0``, no merges) through the similarity pass and the
       gather builder with ``gather_ready`` low, ended by ``rst_n``; the
       reset orders and reset flags of sections Release 4.3 and Release 4.4
     - CORE_RESET while in reset, START refused with ERROR, ABORTED and its
       ``irq``, registers kept, no key taken after the reset, exactly one of
       the back-to-back STARTs accepted and only after release, registers
       at reset values and BUSY held across ``hresetn``, the run across it
       completes without DONE or RESULT, a transfer in the first ``hclk``
       cycle after ``hresetn`` (DR-1, DR-4, DR-16); in test mode START
       accepted and keys taken after release, ``key_ready`` low at the first
       ``clk`` edge after ``rst_n`` falls, ABORTED; across ``hresetn`` in a
       run of several layers every layer checked (key beats, reads, writes,
       gather list, buffer), BUSY set in every STATUS read until the run's
       last ``gather_last``, DONE never read, RESULT 0, ``irq`` low, and the
       following START checked as usual; all 24 memories enabled by the
       function while test mode holds them disabled; then, on a run of
       TOKENS 24, MERGE 4, BEATS 2 and LAYERS 2 whose key stream stops after
       the first token's 8 beats, both resets in three orders (Release 4.3,
       Reset orders): STATUS 0x01 while the run waits and after ``hresetn``
       alone, ABORTED alone and ``irq`` high through IRQ_ENABLE[1] after
       ``hresetn`` then ``rst_n``, STATUS 0 and ``irq`` low after the other
       two orders (DR-54), and no key beat or activation traffic afterwards
   * - ``+test=handshakes +seed=3``, ``+seed=4``
     - ``rst_n`` at each of 24 ``clk`` cycles after START; ``hresetn`` at each
       of 6 ``hclk`` cycles after START; ``rst_n`` at each of 16 ``clk``
       cycles after the last gather entry; ``hresetn`` at each of 6 ``hclk``
       cycles after it
     - ABORTED alone after a core reset in a run; BUSY read in the first
       cycle after ``hresetn`` and the run completing exactly when it is set,
       which it must be for a START three or more cycles old; DONE or
       ABORTED alone and RESULT to match after the end of a run; no key
       taken afterwards (DR-1)
   * - ``+test=regs``
     - every register, legal and out-of-range values, THRESHOLD values over
       all 16 bits and a write with bits 31:16 set, IRQ_ENABLE values 0 to
       7 and all ones, unmapped offsets from 0x28 up, sizes other than a
       word, unaligned addresses, IDLE and BUSY transfers, a write behind
       another slave's wait states, START and configuration writes
       (THRESHOLD included) back to back, ``irq`` enables, a misplaced and
       a missing ``key_last``
     - reset values (THRESHOLD 0x8000), read-back (bits 31:16 of THRESHOLD
       and bits 31:3 of IRQ_ENABLE read as 0), ERROR with no effect, CAP
       fields with CAP[24] and CAP[25] set,
       THRESHOLD written with OKAY after one wait state, W1C, ``irq`` as a
       level, KEY_ERROR, the first configuration used by the run and
       THRESHOLD unchanged by its refused write (DR-2, DR-21)
   * - ``+test=threshold +seed=5``
     - cases ``sweep``, ``last_edge``, ``above`` and ``layers``; the first
       run of ``layers`` again with every configuration register and
       THRESHOLD written right after START; ``rst_n`` at its minimum length
       between runs, then ``last_edge`` with THRESHOLD not written again;
       ``hresetn`` in the merge of the second of the five layers of
       ``layers``; ``layers`` with the back-pressure of the stalls runs;
       ``stall`` at the reset value
     - all data checks with T at and one above each score of one key set,
       negative T and scores compared as signed numbers, scores equal to T
       merged; layers whose last edge lies below T finish and merge only
       their eligible A tokens (DR-19); no merge and N kept over five layers
       with T above every score; m following ``min(r, NA, E)`` from layer to
       layer; runs that continue a sequence with another T; THRESHOLD
       refused while BUSY and the run kept at the T of its START; THRESHOLD
       kept across a core reset and used by the next START; THRESHOLD at
       0x8000 after ``hresetn`` while the later layers keep their T
   * - ``+test=eligible +seed=6``
     - case ``eligible``: six layers, five at N = 255 or 256 and one at
       N = 192, D = 32, r = 64
     - E = 0 and 1 at N = 256, every edge eligible (E = 128) at N = 255,
       E = 65 at N = 256, E = 64 at N = 192 and at N = 256, so the count of
       eligible edges is checked below, at and above the 64 entries of the
       selector (DR-19)
   * - ``+test=key_irq +seed=7 +verilator+rand+reset+2 +verilator+seed+14``
     - random initial state; IRQ_ENABLE written with all ones and with bits
       31:3 alone; case ``key_error`` (twelve layers, one merge each) with
       ``key_last`` early in the first layer and KEY_ERROR enabled alone,
       then with ``key_last`` missing in the last layer and every interrupt
       enabled; case ``n2`` with no key break and KEY_ERROR enabled alone;
       case ``small`` with a key break and DONE and ABORTED enabled, then
       IRQ_ENABLE[2] set with KEY_ERROR still set and ``hresetn``; ``rst_n``
       after the first layer of a run of ``small`` with a key break;
       ``hresetn`` in the second layer of such a run, followed by an
       IRQ_ENABLE write while BUSY; STATUS read in every ``hclk`` cycle from
       START until DONE in the first four runs
     - CAP[25]; IRQ_ENABLE[2] read back and bits 31:3 read as 0; ``irq``
       first high at the ``hclk`` edge at which STATUS first reads DONE,
       after the last layer and never earlier (DR-27); KEY_ERROR read
       together with DONE in every read; ``irq`` held by KEY_ERROR after
       DONE is cleared and by DONE after KEY_ERROR is cleared, and low
       after the second clear; no ``irq`` from a run without a key break
       with KEY_ERROR enabled alone, nor from KEY_ERROR with its enable
       clear; ``irq`` rising as a level when the enable is written after
       KEY_ERROR; ABORTED alone, with no KEY_ERROR and no ``irq`` from
       IRQ_ENABLE[2], after a core reset; IRQ_ENABLE 0 in the first
       transfer after ``hresetn``, STATUS 0 (BUSY alone in a run) in the
       next, and ``irq`` low; IRQ_ENABLE written while BUSY with no wait
       state; a run across ``hresetn`` ends with no DONE, KEY_ERROR, RESULT
       or ``irq``

The workload run prints the figures that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition, first layer of the workload
   * - ``lanes``
     - CAP[3:0], read over AHB-Lite
   * - ``similarity_cycles``
     - cycles from the edge that accepts the last key beat to the first edge
       at which ``act_rd_valid`` is high
   * - ``merge_cycles``
     - cycles from that edge to the edge that accepts the last write
   * - ``merged_pairs``
     - ``m`` of the layer
   * - ``tail_cycles``
     - cycles from the last dot product to the first merge read request, the
       largest over the run's layers with no stall, measured by the bound
       checker (printed only when the checker is bound)
   * - ``pass_overhead_cycles``
     - ``similarity_cycles`` less ``NA ceil(NB/L) 8``, which is ``F_SIM``
       plus ``T_TAIL``

The reset check ``tmu_reset_x_tb`` holds every input of the design at a
known value, asserts both resets from time zero for 40 ``clk`` cycles,
releases them, and reads three registers. From the fourth ``clk`` edge and
second ``hclk`` edge on, none of ``key_ready``, ``act_rd_valid``,
``act_rdata_ready``, ``act_wr_valid``, ``gather_valid``, ``gather_last``,
``hreadyout``, ``hresp`` and ``irq`` may be unknown (DR-3).

Threshold
=========

At the reset value of THRESHOLD the block must behave as release 1.0 did,
cycle for cycle. The runs that existed before the register make no THRESHOLD
transfer, the regs run aside, and every layer with merges is held to the
exact cycle count from the last key beat to the first read request. On the
release 1.1 RTL the 187 lines of layer cycle counts, figures and reset
outcomes that those nine runs print are the same as in the release 1.0
sign-off run.

The faults below were each placed by hand in a copy of the release 1.1 RTL,
which was built and run as ``make bench`` builds the testbench. Every one
made the named run fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - score compared with ``>`` instead of ``>=``
     - ``threshold``
     - wrong gather entry in ``sweep``, T equal to a score
   * - unsigned compare of score and T
     - ``threshold``
     - wrong gather entry in ``sweep``, T = 0x8000
   * - eligibility of a row taken from its last score, not its best
     - ``threshold``
     - wrong gather entry in ``sweep``
   * - count of eligible edges not cleared at a layer start
     - ``threshold``
     - wrong gather entry in ``sweep``, T = 0x7FFF
   * - count stopped at 63 instead of 64
     - ``eligible``
     - wrong gather entry at E = 128
   * - count without its stop, so that 128 wraps to 0
     - ``eligible``
     - wrong gather entry at E = 128
   * - merge engine ignores the count
     - ``threshold``
     - wrong gather entry in ``sweep``, T = 0x7FFF
   * - the selector's edge valid gated by eligibility (DR-19)
     - ``threshold``
     - watchdog, the first layer with no eligible edge never ends
   * - THRESHOLD write accepted while BUSY
     - ``regs``, ``threshold``
     - OKAY for the THRESHOLD write after START
   * - core reads the shadow copy directly, and ``hresetn`` resets the copy
     - ``threshold``
     - wrong gather entry in the layer after ``hresetn``
   * - CAP[24] clear
     - ``regs``
     - CAP value
   * - merge start one cycle after the merge list
     - ``threshold``
     - tail of 9 cycles (bound checker), and 152 cycles from the last key
       to the first read where the specification gives 151

A count without its stop passed the first form of the ``eligible`` case,
whose largest E was 65, and was caught only by the workload run, in which
every edge is eligible at the reset value. The case therefore has a layer
in which all 128 edges are eligible under a threshold.

Key-error interrupt
===================

Release 1.2 adds IRQ_ENABLE[2] and CAP[25] and changes no other logic. The
eleven runs of release 1.1 pass unchanged, and of these only the regs run
checks the new bits. On the release 1.2 RTL those eleven runs print the same
lines (layer cycle counts, figures and reset outcomes) as on the release 1.1
RTL.

KEY_ERROR is set at the end of a run, at the ``hclk`` edge that sets DONE,
so the interrupt that it enables rises with DONE and never before it
(DR-27). The ``key_irq`` run checks this at every edge. From START until the
first STATUS read that shows DONE it reads STATUS back to back, one transfer
in every ``hclk`` cycle, and every read also judges ``irq``. The run fails if
an edge in that window completes no STATUS read, or if the first edge with
``irq`` high is not the edge of that first read. In the twelve-layer run with
``key_last`` early in its first layer, both are edge 1,849 counted from
power-up.

The faults below were each placed by hand in a copy of the release 1.2
register block, which was built and run as ``make bench`` builds the
testbench. Every one made the named runs fail. A copy of the reference model
whose ``irq`` left out KEY_ERROR failed 4 of the 80 checks of its self-test.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - ``irq`` without the KEY_ERROR term
     - ``key_irq``
     - ``irq`` 0 with STATUS 0x15 and IRQ_ENABLE 0x4
   * - IRQ_ENABLE[2] kept through ``hresetn``
     - ``key_irq``
     - IRQ_ENABLE 0x4 in the first transfer after ``hresetn``
   * - CAP[25] clear
     - ``regs``, ``key_irq``
     - CAP value
   * - IRQ_ENABLE read back as bits 1:0 alone
     - ``regs``, ``key_irq``
     - IRQ_ENABLE read-back
   * - IRQ_ENABLE[2] written from ``hwdata[3]``
     - ``regs``, ``key_irq``
     - IRQ_ENABLE read-back
   * - KEY_ERROR term taken from the core's key-error result as it crosses,
       ahead of STATUS
     - ``key_irq``
     - ``irq`` high before the run's last gather entry, from the random
       start state of that result. From a start of zeros, ``irq`` is first
       high at edge 1,846 and DONE is first read at 1,849
   * - KEY_ERROR term one ``hclk`` cycle late
     - ``key_irq``
     - ``irq`` 0 with STATUS 0x15 and IRQ_ENABLE 0x4, and ``irq`` first
       high at edge 1,850

Surviving mutants
=================

The sign-off run of the RTL freeze left three mutants alive. The test-mode
chip enable of a norm memory (mutant 24) is now caught by the assertion on
the macro models. The other two were examined against the original RTL with
the equivalence checker and by reading the design. The mutated RTL was made
by hand in a copy of the RTL, and each mutant's reference was converted to
gate cells without optimization for the check, since the checker takes no
RTL reference as the candidate. Control runs of the original against its
converted copy passed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Equivalence check
     - Effect at the ports
   * - 16
     - The ``STATE_LAYER`` case match of the sequencer held at 1, in the
       logic of ``core_done`` only
     - Not equivalent register by register (data pin of ``core_done``). No
       answer within 30 minutes from reset.
     - None
   * - 92
     - Bit 6 of the next value of ``pair`` in the merge request unit inverted
     - Not equivalent register by register (data pin of ``pair[6]``). No
       answer within 30 minutes from reset.
     - The first pair of a layer with 64 pairs is read at half rate

Mutant 16 lets ``core_done`` rise on ``merge_done`` in ``STATE_IDLE`` and
``STATE_KEYS`` as well. After a core reset this cannot happen. ``merge_done``
is a one-cycle pulse after the accepted ``gather_last`` of a merge. A merge
starts only on a merge list that the similarity pass of the current layer has
built, and that pass is started on entry to ``STATE_LAYER``. The sequencer
leaves ``STATE_LAYER`` on that same pulse, and a finished merge cannot start
again until the list is cleared at the start of the next layer or run.
``merge_done`` is therefore high only in ``STATE_LAYER``, where the mutant and
the design agree. Note that the checker gave no proof of this, so
the mutant is unobservable by the argument above and by an internal assertion
that held in every testbench run, not by a formal result.

Mutant 92 toggles bit 6 of ``pair`` in every cycle. With fewer than 64 pairs
in a layer this does not change the comparison with the pair count. With 64
pairs (MERGE = 64 and N of 127 or more) the count appears reached in every
second cycle while the first pair is issued, so the reads of that pair leave
every second cycle. Data, the gather list and RESULT are unchanged. The merge
phase of the workload run grows from 3,103 to 3,135 cycles, which the 5%
tolerance of that run accepts. The testbench therefore checks that the first
pair of every layer is requested one read per cycle from its B beat 0 on,
because no earlier pair of the layer can hold those reads back.

On the release 1.1 RTL the design, bench, coverage and mutants checks were
run together with both benches. Coverage reached 1,346 of 1,346 lines and
696 of 696 branches. The draw caught 29 of 30 mutants over all modules and
20 of 20 in control logic (28 of 30 by the design's own bench, which lacks
the SRAM assertion). The one mutant of the draw in the threshold logic, an
inverted bit of the eligible count, was caught by the threshold run, and
mutant 16 survived as above. A second draw (``--seed 2``) caught 29 of 30
and 20 of 20. Its mutant in the threshold logic, a bit of the eligible count
stuck at 1, was caught by the threshold run. Its survivor, bit 23 of the
aligned dividend stuck at 0 in the weight divider (``tmu_merge_divide``),
lies in logic that release 1.1 did not change and has not been examined.

On the release 1.2 RTL the same four checks were run again with both benches
and the ``key_irq`` run among them. Coverage reached 1,346 of 1,346 lines
and 696 of 696 branches, as in release 1.1. The draw caught 29 of 30
mutants over all modules (28 of 30 by the design's own bench) and 20 of 20
in control logic, and mutant 16 survived as above. The second draw
(``--seed 2``) caught 29 of 30 and 20 of 20, and its survivor is the same bit
of the weight divider as in release 1.1. Neither draw placed a mutant in the
logic that release 1.2 changed, which the faults of the previous section
cover instead.

Release 2.0
===========

Release 2.0 runs the testbench of release 1.2 unchanged, as a locked copy,
at 666.6 ps. Every run passes, with the same cycle figures (22,551 similarity
cycles and 3,103 merge cycles in the workload run, a tail of 8 cycles in
every layer). On the release 2.0 RTL coverage reached 100% of lines and
branches; the draw caught 29 of 30 mutants over all modules (28 of 30 by the
locked bench alone) and 20 of 20 in control logic, and mutant 16 survived as
above.

The testbench cannot add a run for the RTL changes of release 2.0, since it
is locked. Each changed unit therefore ran side by side with its release 1.2
version (``make side-by-side`` of release 2.0's tree; the list of this tree
holds release 3.1's units), with the same random inputs, shaped by each
unit's protocol, for 10,000,000 cycles after a flush of its pipelines, and
every output compared in every cycle. The units are the key normalizer, the
gather builder, the merge request, the merge engine (which holds the changed
merge feed), the selector, the similarity array and the reset synchronizer,
whose new output ``rst_gate`` is compared with ``rst``. Each unit's list of
events (starts, merged pairs, re-read waits, scores, inserts, resets) must
be reached in the run, and ``make side-by-side-bad`` plants a one-bit change
in a copy of each unit and sees it reported. The top module ``tmu``, whose
change is wiring alone, runs in every testbench run but not side by side.

Reset offset
============

The reset offset simulation (``tmu_reset_offset_tb``) drives the design
with the agents of the testbench and applies ``rst_n`` many times at its
minimum length, 23 ``clk`` cycles at 666.6 ps, at random points of the
``clk`` cycle. A model bound to the first stage of each of the two reset
synchronizers (``u_reset_sync.u_sync`` for ``rst`` and
``u_reset_sync.u_gate_sync`` for ``rst_gate``) lets that stage take an edge
of ``rst_n`` one ``clk`` edge late, with a probability of one half drawn from
the seed for each stage and edge. It forces the flop of the RTL for that
cycle, so the synchronizers under test are the design's own.
``+reset_offset=0`` turns the model off.

The resets come in groups of five: with the core idle, in the key phase, in
the similarity pass, in the merge, and in the merge while a write is held by
``act_wr_ready`` low with a result waiting behind it. Back-pressure is drawn
for each reset, and for the fifth it holds ``act_wr_ready`` low 95% of the
time. A whole run follows every reset.

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - ``rst`` and ``rst_gate`` follow ``rst_n`` after two or three ``clk``
       edges
     - every ``clk`` edge
   * - ``rst_gate`` is never high while ``rst`` is low, at an assertion or
       at a release
     - every ``clk`` edge
   * - ``rst_gate`` rises with ``rst`` or one cycle after it, and falls
       with ``rst`` or one cycle before it
     - every reset
   * - no handshake output is high while ``rst`` is
     - every ``clk`` edge
   * - the key normalizer, the similarity array and its lanes, the top-r
       selector and the merge lanes keep their state at an edge at which
       ``rst_gate`` is high, ``rst`` low and their own enable low
     - every ``clk`` edge
   * - registers with a reset hold their reset values once both resets
       have fallen
     - every release
   * - every layer of the run after a reset against the model's files, as in
       the testbench, and ABORTED after a reset in a run
     - every reset
   * - each first stage late at some edges of ``rst_n`` but not at all of
       them, ``rst`` and ``rst_gate`` each three edges behind ``rst_n`` at
       least once at assertion and at release, and ``rst`` high with
       ``rst_gate`` low in at least one cycle at assertion and at release
     - end of run
   * - with the model off, no first stage late and ``rst_gate`` equal to
       ``rst`` in every cycle
     - end of run

On the release 3.0 RTL no edge has ``rst_gate`` high and ``rst`` low, so the
hold checks never arm there. The release 2.0 copy below shows that they work.

Each kind of fault of the order and timing of ``rst`` and ``rst_gate`` is
reported as an error once and counted after that, because release 2.0's
synchronizer breaks them at many resets and reporting each would use up the
error limit before the hold checks.

``make reset-offset`` runs 16 seeds of 250 resets on the RTL and requires a
pass line from every run. On the release 3.0 RTL all 4,000 resets passed and
9,105 layers matched the model. The two first stages resolved 7,986 of
16,032 edges of ``rst_n`` late.

.. list-table::
   :header-rows: 1

   * - Edge of ``rst_n``
     - ``rst_gate`` with ``rst``
     - ``rst_gate`` one cycle after ``rst``
     - ``rst_gate`` one cycle before ``rst``
     - Cycles with ``rst`` high and ``rst_gate`` low
   * - assertion
     - 2,981
     - 1,019
     - 0
     - 1,019
   * - release
     - 3,005
     - 0
     - 995
     - 1,001

The 1,001 cycles at releases include 6 at the 16 power-up releases. No
cycle had ``rst_gate`` high and ``rst`` low. The merge lanes were stalled at
the first reset edge of 767 assertions, and at 188 of them ``rst`` came a
cycle ahead of ``rst_gate``. The lanes held their reset values at each of
these releases, and the runs after them matched the model.

``make reset-offset-bad`` runs two faulty copies of the RTL, which must
fail. The first has release 2.0's synchronizer, whose ``rst_gate`` can rise
a cycle before ``rst`` and fall a cycle after it, and must fail on the merge
lanes, on ``rst_gate`` high with ``rst`` low and on the order of the two. It
runs with an error limit of 200, so every seed reaches its end. In 4 seeds
of 250 resets ``rst_gate`` rose first at 253 assertions and fell last at 285
releases. Each unit's hold check armed at those of the 538 edges at which
its own enable was low (477 for the merge lanes, 537 for the selector). Each
of the 48 assertions among them with the merge lanes stalled gave a hold
error of the merge lanes, while the other units held at every such edge. The
second copy adds a selector that takes its else arm without ``edge_valid``,
and must fail on the selector, which gave 10 hold errors before the error
limit ended the run. ``make reset-offset`` takes about 40 seconds and ``make
reset-offset-bad`` about 20, with two runs side by side.

Release 3.1 clock gates
=======================

Release 3.1 keeps the locked testbench, whose runs all pass with release
3.0's figures (22,551 and 3,103 cycles, a tail of 8). Every log of the 12
runs equals release 3.0's line for line but one: the test-mode line of the
two reset runs counts 16 memory wrappers, not 24, because a B bank pair is
now one wrapper. The gates change only power, so a gate that opens too often
passes every locked run. The extra bench therefore binds a gate checker
(``tb/tmu_tb_gate_check.sv``, bound by ``tb/tmu_tb_gate_bind.sv``) to every
new gate. It counts the rising edges of the gate's output between two falling
edges of its clock and compares them with the gate's rule, sampled at the
rising edge:

.. list-table::
   :header-rows: 1

   * - Gate
     - One edge in exactly the cycles with
   * - macro gate (16)
     - the wrapper's request register ``ce`` high
   * - read-data gate (16)
     - a read at the edge before, formed by the checker from the macro pins
       (chip enable high, write enable low), or ``scan_en``
   * - group gate (17 in the merge engine and sequencer, 24 in the lanes)
     - the group's ``<group>_load``, or ``scan_en``

Each run prints the number of bound gates (16 macro, 16 read-data and 41
group gates of 21 kinds), and every run passes with no checker error.
``make gate-check-bad`` builds three copies of the RTL and runs ``+test=stalls
+seed=1`` on each. The unchanged copy must pass with every group gate of the
RTL bound. A read-data gate enabled from ``ce`` instead of ``read_pending``
must fail on the read-data rule, and an A bank macro gate and the
sequencer's group gates stuck open must fail on the macro and the group
rules. Both faults fail, each with its own message.

Each changed unit also ran side by side with its release 3.0 version
(commit 343858c) for 10,000,000 cycles, with ``make side-by-side`` and a
one-bit fault planted in a copy of each by ``make side-by-side-bad``. The
units are the three memory wrappers, the key normalizer, the similarity array
(with its changed lanes and row maximum), the row maximum alone, the merge
engine, the merge request, the divider, the size pass, the gather builder,
the gather stream and the sequencer. The top module, whose change is wiring,
runs only in the testbench. A wrapper's release 3.0 version takes ``ce`` in
the cycle of the access, driven from the new wrapper's ``request`` a cycle
earlier, and chip enables, write enables, addresses, write data and read data
are compared at the macros in every cycle. The B bank pair wrapper is
compared with two release 3.0 B bank wrappers under one shim
(``tests/cases/side_by_side/tmu_sram_b_pair_old.sv``). Each unit's new
``X_request`` must equal release 3.0's ``X_ce`` of the next cycle.

The sign-off runs of the release 3.1 RTL leave one mutant alive, mutant 17.
Sign-off names it by the line of ``if (merge_done)``, but the mutated netlist
holds the sequencer's ``STATE_LAYER`` case match at 1 in the logic of
``core_done`` (the match feeds the select of ``core_done``'s next value), so
it is release 3.0's mutant 16 under a new number, and the argument of
Surviving mutants holds for it unchanged. The extra bench binds a done
checker to the sequencer (``tb/tmu_tb_done_check.sv``, bound by
``tb/tmu_tb_done_bind.sv``): ``core_done`` may rise only in the cycle after a
finished merge (``merge_done``). It passes in every run and is the internal
assertion behind that argument. ``make gate-check-bad`` plants a done that
rises as a run's last layer starts, which the checker and the locked bench's
own STATUS and irq checks both report.

Sign-off's mutant runs simulate a flattened netlist, in which the units are
no longer modules, so the checkers bound to units (tail, selector, gate and
done checkers) do not attach there: the runs print ``gate check: 0 macro
clock gates``. A gate mutant in sign-off's draw is therefore judged by the
locked bench and the macro-bound check alone. The gate checker catches the
gate faults on the RTL, in ``make bench`` and ``make gate-check-bad``.

Two cases are left out of those comparisons, and both concern ``scan_en``
in the functional mode, where the constraints hold it low. A unit behind a
unit gate forms its request from the gate's functional enable, so in the
cycle after ``scan_en`` opened the gate alone the request can differ from the
next chip enable. Those cycles are skipped for the key normalizer, the
similarity array and the row maximum. The group-gated registers no longer
test their load condition, so ``scan_en`` now loads them where release 3.0
held them, and the units with group gates run with ``scan_en`` low. In the
``shift`` mode ``test_mode`` holds every chip enable low, and the scan shift
simulation covers the chains.

Release 4.0
===========

Release 4.0 keeps release 3.1's RTL, ``design.json``, testbench, extra bench
and checkers unchanged, so every run of the locked testbench must print
release 3.1's figures (22,551 and 3,103 cycles, a tail of 8).
At ``tmu_m6`` sign-off's design, bench, coverage and mutant checks pass as
in release 3.1: every run of the design's bench and of the extra bench with
its bound checkers passes, the workload prints 22,551 and 3,103 cycles, the
tail checker sees 8 cycles, coverage is 100% of lines and branches, and the
mutants are 29 of 30 (survivor 17, as before) and 20 of 20.

Three checks of the project are new or changed for release 4.0. Each is seen
to fail on planted faults, and each fails when it cannot read its inputs.

RTL check
---------

``make rtl-check`` compares ``rtl/`` and ``design.json`` file for file with
release 3.1's, taken from commit a5ee10b in the history. In a checkout
without that commit, or with ``RELEASE_SOURCE=archive``, it takes them from
``releases/release_3_1.tar.gz`` and first checks that the archive holds that
commit. Releases 4.0 to 4.2 keep every file. Release 4.3 changes the register
block (``rtl/tmu_ahb_regs.sv``) and adds the bench's reset-order runs to
``design.json``, so these two must differ from release 3.1's (``--changed``),
and each of the other 27 files must equal release 3.1's byte for byte. A file
missing or added, one of the 27 differing in one byte, or one of the two
left unchanged fails the check. ``make rtl-check-bad`` changes one line of
``rtl/tmu_row_max.sv`` and puts release 3.1's register block back in a copy,
and must see the first reported as differing and the second as unchanged.

Abstract check
--------------

``make abstract-check`` reads the abstract, release 3.1's abstract
(``views/release_3_1/tmu.lef``, whose sha256 9627b4fa... it checks first) and
the routed DEF. It takes the M7 obstruction out of both abstracts and
compares the rest line for line, so the size, every signal pin, the supply
pins and the obstructions of the other layers must be release 3.1's. The M7
obstruction must then be exactly the M7 straps of the routed DEF, one
rectangle each, and the DEF may hold no other M7 metal than the straps and
the via pads that lie on them (Mojarra-TMU chip integration, Release 4.0 for
M7 routing). It runs once the layout is final. CI checks the committed
abstract, and ``make signoff`` the one built from the routed database as
well.

``make abstract-check-bad`` first runs the check on an unchanged copy, which
must pass, so that every failure below is the planted fault's own. It then
plants one fault in each of three copies, and each must fail with its own
message:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Message
   * - a VDD pin strap on M9 moved by 0.456 um
     - ``PIN VDD differs``
   * - the pin ``act_rd_addr[0]`` moved by 0.001 um
     - ``PIN act_rd_addr[0] differs``
   * - an M7 strap's obstruction widened by one track (0.064 um)
     - ``M7 obstruction``, a rectangle that is not a strap

Rules report
------------

The rules report reads the routed DEF and counts every shape of the block on
the reserved and strap layers: the wires and via pads of the nets, the
special wires and via pads of the supply, and the pins. Release 3.1's report
read the wires and vias of the signal nets alone.

.. list-table::
   :header-rows: 1

   * - Row
     - A violation is
   * - padding
     - a cell with five or more signal pins without a free site on each side
   * - reserved
     - any shape on M6 or M7 that overlaps the band of a minimum-width wire
       centred on a reserved track, straps and pins included
   * - M7 straps
     - any M7 shape that is neither a supply strap nor a via pad lying on a
       strap of its own net. The report also prints the number of straps and
       the length of signal wire on M7.
   * - clock trunk
     - trunk wire of a clock net outside M5 and M6, apart from vias and short
       ways into pins

``make rules-report-bad`` plants these faults in a copy of the routed DEF,
and the report must fail on every row:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Row
   * - a scan flop moved to abut another
     - padding
   * - 5 um of M6 signal wire on a reserved track
     - reserved
   * - a VDD strap of 10 um on a reserved M7 track and a VSS strap of 10 um
       on a reserved M6 track
     - reserved
   * - 5 um of M7 signal wire on a track between the straps
     - M7 straps
   * - 10 um of M3 on the trunk from ``clk``
     - clock trunk

On release 4.0's routed DEF the rules report counts 0 of 40,306 padded
cells, 0 of 99,999 reserved-track checks, 0 of 13,841 M7 shapes off the 238
straps (0.000 mm of signal and clock wire on M7) and 0 of 267 clock trunk
nets off M5 and M6. On release 3.1's routed DEF it fails on M7 (27,105
shapes, 50.5 mm of wire), as it must.

Project checks
==============

``make ci`` is the test command, which CI runs on a clean clone with an
empty ``HOME``. It runs the model's self-test and case check, lint, the Vt
mix script's planted fault, the source baseline check and the RTL check,
each with its planted faults, and sign-off's lock, design,
bench, coverage and mutant checks, the side-by-side runs of the changed
units, the reset offset simulation, the gate and done checkers and the
mutant 17 proof, each with its planted faults, beside the whole flow of
``tmu_m6`` (synthesis and its
Vt mix, floorplan, placement, clock tree, routing, the shift-hold change and
the final stage with its GDS and constraints). Then it proves the routed
netlist equal to the RTL and runs the placement check and its planted
faults, the planted faults of the spare table and the router markers, the
clock, rules and scan shift checks, the rules report's planted faults, the
abstract check of the committed
abstract against the routed DEF with its planted faults, the port-buffer
check with its planted fault, the planted fault of the route window at the
notch's inside corner, sign-off's early
check on the clock-tree
DEF, and sign-off's routing, slack and structure checks on the routed DEF
beside them. A failure of any part fails CI.
A trial of ``.ci/run`` on a clean clone of commit 1c11c9c, release 4.3's
code and constraints, with an empty ``HOME`` passed in 40.4 minutes alone
(run record Release 4.3, CI). Release 4.2's trial, on commit c53479b, passed
in 21.5 minutes alone (run record Release 4.2, CI). Release 4.1's trial, on commit bb177a1, passed in 21.5
minutes as well (run record Release 4.1, CI). Release 4.0's trial, on commit
5903be2, passed in 21.5 minutes as well (run record Release 4.0, CI). An
earlier trial on the same commit failed in sign-off's routing check, whose
tile process the kernel killed for memory while a whole sign-off ran beside
it; it was not counted.
Release 3.1's last trial, on commit 5f5af0c, passed in 11.4 minutes (run
record Release 3.1, CI).

Only ``make signoff`` runs the whole sign-off command (gate simulation,
power, IR drop, DRC, LVS, corners, the views' rebuilt check and the rest),
the four-state reset simulation, the Vt mix by unit, the abstract check of
the built abstract, the port-buffer check, the power breakdown with its
planted faults, the derate step's planted faults, the read-back of the
timing models at SS, FF and TT as they are, with the block's derates on
every cell of the top and with 1.0 on the model's cell, and its planted
faults, the window of ``scan_en`` in the shift mode with its planted fault,
and the hand-off set with its comparison against release 4.3's manifest. It
is run from a clean checkout as one command, with
``SIGNOFF_FLAGS=--record`` to renew the recorded sign-off figures. The
rebuilds and sign-offs of earlier releases stand apart from both
(Mojarra-TMU chip integration, View sets).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make model``
     - the reference model's self-test and a check that the committed cases
       are what the generator writes
   * - ``make lint``, ``make bench``
     - lint, and the testbench runs on the RTL with the checkers bound inside
       the block (the extra bench of the sign-off configuration)
   * - ``make baseline``
     - the first commit of release 2.0 compared file for file with release
       1.2's patched sources; ``make baseline-bad`` changes one file
   * - ``make rtl-check``
     - the RTL and ``design.json`` compared with release 3.1's, the register
       block and ``design.json`` changed and every other file equal (RTL
       check); ``make rtl-check-bad`` changes one RTL file and puts release
       3.1's register block back
   * - ``make side-by-side``
     - each unit changed since release 3.0 run beside its release 3.0
       version for 10,000,000 cycles; ``make side-by-side-bad`` plants a
       one-bit change in each
   * - ``make gate-check-bad``
     - copies of the RTL with a read-data gate a cycle early, gates stuck
       open and an early done, each of which the checkers of the extra bench
       must report
   * - ``make power-breakdown``, ``make power-breakdown-3-0``
     - power by part and by unit of a sign-off run, with the macro and gate
       duties and the second total; ``make power-breakdown-bad`` feeds it a
       cut-short, a missing and a garbled input
   * - ``make reset-offset``
     - resets at the minimum length with a first stage of the reset
       synchronizer a cycle late at random, each followed by a whole run;
       ``make reset-offset-bad`` runs release 2.0's synchronizer and a
       selector fault, which must fail
   * - ``make synth``, ``make vtmix``
     - the synthesized netlist and its threshold-voltage mix
   * - ``make floorplan place cts route eco final``
     - the layout, each stage saving its database under ``build/tmu_m6/``;
       ``final`` writes the DEF, GDS, netlists, SPEF, a self-contained SDC per
       mode and the spare table
   * - ``make route-trial``, ``make congestion-map``
     - a global route of a clock-tree database (``ROUTE_TRIAL_DB``) with this
       level's layers, timed with the layer-aware estimate, and its
       congestion map and vertical track budget
   * - ``make hard-paths``
     - the worst path of each known hard path at 666.6 ps on a placed or
       routed database
   * - ``make views``, ``make views-readback``
     - the LEF abstract, with the pin order, the reserved M6 tracks left
       open and M7 obstructed only by the straps, and a late and an early
       timing model per corner, derated by the derate step, in
       ``build/tmu_m6/views/`` (the committed copies are in ``views/``);
       the models read back at SS, FF and TT with the judgments that
       ``READBACK_JUDGE`` lists (Release 4.2, Read-back);
       ``make views-derate-bad`` plants ten faults in the derate step's
       inputs and ``make views-readback-bad`` ten in the read-back's
   * - ``make handoff-compare``
     - the hand-off manifest against release 4.3's (Release 4.4, Comparisons
       with earlier releases); ``make handoff-compare-bad`` plants a changed
       abstract and an old model
   * - ``make same-database``, ``make same-record``
     - for release 4.2's database, which is release 4.1's: the routed DEF
       against release 4.1's checksum, and a record written by ``make
       signoff SIGNOFF_FLAGS=--record`` against release 4.1's row
       (``runs/signoff_4_1.csv``). Release 4.2's ``make signoff`` ran both
       (commit f00e8b3), and neither ``make signoff`` nor CI runs them now
   * - ``make scan-en-timing``
     - the worst setup and hold slack from ``scan_en`` to the registers of
       each clock in the shift mode at SS and FF, and the window that
       ``scan_en`` may take (Release 4.3, Scan enable in the shift mode);
       ``make scan-en-timing-bad`` holds ``scan_en`` at 1 again and must
       find no path
   * - ``make mutant17-proof``
     - the proof that mutant 17 is equivalent to the design (Release 4.2,
       Mutant 17 proof); ``make mutant17-proof-bad`` plants a merge that
       starts again on its finished list
   * - ``make abstract-check``
     - the abstract against release 4.0's, byte for byte, and the routed
       DEF (Release 4.1, Abstract check); ``make abstract-check-bad`` plants
       three faults
   * - ``make port-buffers``, ``make route-window``
     - one buffer on each switching port's net within 5 um of its pin, and
       the first global route at the notch's inside corner (Release 4.1,
       Port buffers); ``port-buffers-bad`` and ``route-window-bad`` plant a
       fault each
   * - ``make handoff``
     - the hand-off set with its manifest, in ``build/tmu_m6/handoff/``
       (Mojarra-TMU chip integration, Hand-off set)
   * - ``make equiv``
     - the routed netlist proved equal to the RTL
   * - ``make check-placement clock-report rules-report scan-chains scan-shift reset-sim vt-units``
     - the project's own checks of the floorplan targets, the clock tree,
       the manufacturability rules, the scan chains (and their description
       for the hand-off), the four-state reset and the Vt mix by unit; each
       of the first five but the chain description has a ``-bad`` twin that
       must fail on planted faults, as have ``route-markers-bad``,
       ``spare-table-bad``, ``baseline-bad``, ``rtl-check-bad``,
       ``abstract-check-bad``, ``side-by-side-bad``, ``reset-offset-bad``
       and the ``-bad`` target of each rebuilt release
   * - ``make release-4-2``
     - release 4.2 rebuilt from its commit with its own flow to its six
       derated timing models, kept only with release 4.1's routed DEF
       checksum and models equal to the commit's (``release-4-2-bad``
       changes a model value)
   * - ``make release-4-1``
     - release 4.1 rebuilt from its commit with its own flow to its six
       timing models, kept only with its routed DEF checksum and models equal
       to the commit's (``release-4-1-bad`` moves a cell and changes a model
       value)
   * - ``make release-4-0``, ``make release-4-0-signoff``
     - release 4.0 rebuilt from its commit with its own flow, and level
       ``tmu_m6`` signed off on it. The tree records its figures afresh and
       they are compared with release 4.0's row, kept as
       ``runs/signoff_4_0.csv`` (``release-4-0-record-bad`` changes one
       figure)
   * - ``make release-3-1``, ``make release-3-1-signoff``
     - release 3.1 rebuilt from its commit (or archive) with its own flow,
       and level ``tmu_compact_lp`` signed off on it, with release 3.1's
       own abstract check against release 3.0's checksum (``make
       lef-check``, whose ``lef-check-bad`` moves a coordinate). The release
       commit predates the record of its sign-off figures, so the tree
       records them afresh and they are compared figure for figure with the
       committed record (``release-3-1-record-bad`` changes one figure)
   * - ``make release-3-0``, ``make release-3-0-signoff``
     - release 3.0 rebuilt from its commit (or archive) with its own flow,
       and level ``tmu_compact`` signed off on it
   * - ``make release-2-0``, ``make release-2-0-signoff``
     - release 2.0 rebuilt from its commit (or archive) with its own flow,
       and level ``tmu_1g5`` signed off on it
   * - ``make release-1-2``, ``make release-1-2-signoff``
     - release 1.2 rebuilt from its commit (or archive) with its own flow,
       and level ``tmu`` signed off on it
   * - ``make signoff``
     - synthesis, the layout to the GDS, the views, the sign-off command,
       the project's own checks and the hand-off set

Each figure of the targets is judged by one check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Check
   * - power of the workload, standard-cell power
     - sign-off goals, and ``make power-breakdown`` for the second figure
   * - setup and hold slack, fabric clock and crossings
     - sign-off slack and crossings
   * - window of ``scan_en`` in the shift mode
     - ``make scan-en-timing``, sign-off slack
   * - port budgets and port registers' spread from the mean arrival
     - sign-off sdc and clocks
   * - LEF abstract
     - ``make abstract-check``, sign-off rebuilt
   * - size
     - sign-off size and placement
   * - die area and starting utilization
     - sign-off goals, ``make check-placement``
   * - similarity and merge cycles
     - the bench's ``+test=workload``, sign-off goals
   * - tail from the last dot product to the first merge read
     - ``make bench`` and every run's tail checker
   * - core-clock skew and insertion delay
     - ``make clock-report``
   * - SLVT share
     - ``make vtmix vt-units``
   * - static IR drop
     - sign-off ir
   * - padding, reserved tracks, M7 straps, clock trunks
     - ``make rules-report``
   * - scan
     - ``make scan-shift``, ``make check-placement``
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing
   * - coverage, mutants
     - sign-off coverage and mutants
   * - views equal to the committed ones
     - sign-off rebuilt

Limits
======

The tail is measured inside the block, so its checker runs on the RTL alone.
Gate-level and mutant runs print that the checker is not bound and give no
``tail_cycles`` figure. The merge count at D = 16 is printed and not judged,
because ``Q_MERGE`` and ``S_SIZE`` are to be reported from the RTL and the
buffer latency is drawn at random.

The ``norms`` case reaches every entry of the reciprocal norm table, but a
wrong entry shows at the ports only where it changes a best B token, the merge
list or the order of merges into one B token. The case does not arrange this
for every entry, so the table values rest on the reference model and its
generator.

In test mode the SRAMs are held disabled. No port shows this, because the
specification gives the block no function in test mode other than the reset
bypass, so an assertion bound to the macro models checks the chip enable at
every macro clock edge. The resets runs exercise it with two runs in test
mode. The first is stopped by ``rst_n`` in its key phase, which enables the
A and B banks and the current norm memory. The second has no merges and runs
through the similarity pass and the gather builder, which enable the edge
memory, the gather map and the other norm memory. Its memories read as
unknown, so its outputs are not judged and ``rst_n`` ends it once the first
gather entry is presented.

The checkers bound inside the block (tail, selector, gate and done checkers)
run on the RTL alone, in the extra bench that ``make bench`` and sign-off
run. The extra bench does not count at a release, and sign-off's mutant runs
simulate a flattened netlist, to which these checkers do not attach.

The equivalence checker compares the netlist with ``scan_en`` held at 0, and
sign-off's RTL check rests on random cycles for part of the key normalizer's
squares, as in release 1.2.

Release 4.1
===========

Release 4.1 keeps release 4.0's RTL and ``design.json``, which ``make
rtl-check`` finds equal to release 3.1's, and its testbench is no longer
locked. At a release sign-off counts the bench of ``design.json`` alone, and
its mutant runs simulate a flattened netlist, to which the checkers bound
inside the block do not attach. The bench of ``design.json`` therefore takes
over, at the ports, what each bound checker checks where the ports can show
it. The bound checkers stay in the extra bench unchanged. The stimulus of
every run is release 4.0's, apart from two runs added at the end of the test
mode part of the resets runs. Every log of the 12 runs equals release 4.0's
line for line but for the new lines below, so the workload still prints
22,551 and 3,103 cycles and the extra bench's tail checker 8 cycles.

Port checks
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - the accepted reads of a layer's merge are A beat 0, B beat 0, A beat
       1 and so on of each pair of the merge list in turn, and the accepted
       writes are the B beats of each pair in order. The testbench forms the
       list from ``edges_<g>.hex`` as the first ``m`` edges by score, highest
       first, with the lower A index first among equal scores (Mojarra-TMU
       design specification, Edges and selection and Merge engine)
     - every accepted read and write of a layer with merges
   * - no STATUS read shows DONE before the fourth ``hclk`` edge after the
       ``clk`` edge that follows the acceptance of the run's last
       ``gather_last``, and every STATUS read from that edge on shows it
       until it is first read. An ``hclk`` edge within 1.5 ps of that ``clk``
       edge is not counted, and DONE may then be read from the third. A core
       reset, ``hresetn`` or a write that clears DONE ends the rule for the
       run, and a run started before an ``hresetn`` has none
     - every STATUS read
   * - in test mode two runs of case ``small``, each from a core reset, the
       second with the keys of every layer's tokens in reverse order, give
       the same accepted reads, writes with their data, gather entries,
       STATUS and RESULT, and RESULT follows the layer rule
     - the test mode part of the resets runs
   * - the tail at the ports, the cycles from the last key beat to the first
       read request less ``NA ceil(NB/L) 8`` and ``F_SIM``, printed over the
       run's layers with merges
     - every run

The DONE rule follows the path of the end of a run. The sequencer registers
its done at the ``clk`` edge after the gather stream has sent the last entry,
two ``hclk`` flops take it across (Clocking and resets in the specification),
and the next ``hclk`` edge sets DONE, which the read data shows at once. In
the ``key_irq`` runs, which read STATUS in every ``hclk`` cycle, DONE is first
read at the fourth edge, or at the third where an ``hclk`` edge falls within
1.5 ps, and every run passes.

The test-mode comparison rests on the data path of the specification (Layer
processing). The keys reach the outputs only through the A and B banks and
the norm and size memories, and test mode holds every memory disabled, so a
run in test mode cannot depend on its keys. The outputs are not judged
against the model, because every memory's read-data register still holds the
word of its last read before test mode. RESULT is judged, since at the reset
value of THRESHOLD every edge is eligible whatever the scores, and ``m``
follows the layer rule. Both runs make 48 reads, 24 writes and 63 gather
entries and end with STATUS 0x4 and RESULT 0x0003000d, and their outputs hash
to the same word (ba7bfeb3) in both resets runs. They take each resets run
from 12 to 15 us of simulated time. The 12 runs of the bench of
``design.json`` took 9.4 seconds together, against 7.9 seconds for release
4.0's testbench on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bound checker
     - Shown at the ports
     - Bound only, and why
   * - tail
     - the exact count from the last key beat to the first read request in
       every layer with merges, also under back-pressure, which holds
       ``T_TAIL`` at 8 cycles while ``F_SIM`` keeps its value. Every run now
       prints the tail that the ports give, 8 cycles in each of the 235
       layers with merges of the 12 runs
     - the split of that count between ``F_SIM`` and ``T_TAIL``, since the
       last dot product is internal. A fault that adds to one as many cycles
       as it takes from the other passes the ports. The limit of 14 cycles
       applies to layers in which the core stalls, which no port marks, and
       the figure ``tail_cycles`` comes from the checker alone
   * - selector
     - the first ``m`` entries of the list, their order and the B token of
       each, at every read and write of the merge
     - the entries below the ``m``-th, which no port ever shows, and the
       cycle of each insertion, of which the ports show only that the list
       is final in time for the exact count
   * - clock gates
     - nothing new. A gate that withholds an edge that its registers need,
       or passes one where their inputs differ from their contents, changes
       data, RESULT or a cycle count, which every run judges
     - an edge passed where the registers' inputs equal their contents, and
       a macro clock edge with chip enable low. Either changes power alone,
       which no port shows
   * - done
     - DONE and its ``irq`` not before the run's last gather entry, as
       before, and the DONE rule above, which places the core's done within
       one ``hclk`` period
     - the ``clk`` cycle of the core's done, since the crossing resolves it
       only to an ``hclk`` period of about 2.8 ``clk`` cycles. A done one
       cycle early or late shows only where an ``hclk`` edge falls between.
       A done that rises in a state in which ``merge_done`` never pulses
       shows nowhere (mutant 17)
   * - test-mode chip enables (SRAM check and request count)
     - the test-mode comparison, which shows a memory that stores key data
       while test mode holds it disabled. These are the A and B banks and
       the two norm and size memories
     - the chip enable pins themselves, and the edge memory and gather map.
       In test mode the scores and sizes come from the held read data, so
       what these two would store does not depend on the keys. The count of
       memories that the function enables in test mode is internal

The comparison answers the test mode item of Limits for the memories that
hold key data. Of these, only norm and size memory 0 has a mutant in a draw
(mutant 24), so the banks and memory 1 rest on the same argument without a
mutant of their own.

Mutant answers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Answer
   * - 17
     - the ``STATE_LAYER`` case match of the sequencer held at 1 in the
       logic of ``core_done`` (sign-off names it by the line of ``if
       (merge_done)``)
     - not shown at the ports, by the argument below; proved equivalent
       to the design from release 4.2 on (Release 4.2, Mutant 17 proof)
   * - 24
     - ``~test_mode`` held at 1 in the chip enable of norm and size memory 0
       (``g_norm_memory[0]``)
     - caught by the test-mode comparison in both resets runs, with the
       outputs hashed to a132093c with the keys as they are and 0d01eee8
       with the keys reversed

In the mutated netlist the ``STATE_DONE`` branch of ``core_done`` keeps its
priority, and ``STATE_LAYER``'s branch takes the place of the hold in
``STATE_IDLE`` and ``STATE_KEYS``. There the next ``core_done`` becomes
``core_done | (merge_done & run_end)``. ``core_done`` is low in both states,
and ``merge_done`` pulses only in ``STATE_LAYER`` (Surviving mutants), so no
reachable state tells the mutant from the design. A done raised as a run's
last layer starts, the fault that ``make gate-check-bad`` plants, is another
fault, which the ports catch. The done checker's rule holds for mutant 17
as well, since its done would still follow a ``merge_done``, so the checker
is no evidence here. Sign-off's own proof gives no answer within its limit
of about a minute. Release 4.2 proves the argument (Release 4.2, Mutant 17
proof).

The release draw counts the bench of ``design.json`` alone. ``signoff run``
refuses ``--release`` together with ``--only`` (``a release runs every
check: drop --only``) and has no option that leaves the extra bench out, so
the draw runs on a copy of ``signoff/tmu_m6.toml`` without its
``[[extra_bench]]`` table and with ``name = "tmu_m6"``, written to
``build/signoff/tb_config/tmu_m6.toml``, with ``--only mutants -j 4``. On
release 4.0's testbench that copy gives the release run's result, 28 of 30
with survivors 17 and 24 and 20 of 20 in control logic. A draw takes 6.5 to 8
minutes.

.. list-table::
   :header-rows: 1

   * - Draw, bench of ``design.json`` alone
     - All modules
     - Control logic
     - Survivors
   * - release 4.0 testbench, seed 1
     - 28 of 30
     - 20 of 20
     - 17, 24
   * - release 4.1 testbench, seed 1
     - 29 of 30
     - 20 of 20
     - 17
   * - release 4.1 testbench, ``--seed 2``
     - 29 of 30
     - 20 of 20
     - 20

The second draw's survivor, mutant 20, inverts the reset value of the
sequencer's ``key_error_seen``. Every START clears that register before the
run's first key phase, and only the end of a run copies it towards
KEY_ERROR, so its reset value never reaches a port.

Planted faults
--------------

Each new check was seen to fail on a planted fault. The DONE faults are in a
copy of the RTL, built as the bench of ``design.json`` is, and the merge
order fault is in a copy of the cases, run with ``+cases=DIR``.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Run
     - First error
   * - the scores of the two best A tokens of ``small`` layer 0 swapped in
       ``edges_0.hex``
     - ``stalls +seed=1``
     - ``merge read 0 of the layer is token 20 beat 0, the merge list in
       the selector's order gives token 14 beat 0``
   * - DONE taken from the first flop of its synchronizer, one ``hclk``
       edge early
     - ``key_irq``
     - ``DONE read at hclk edge 3 after the clk edge that follows the run's
       last gather entry, before the fourth``
   * - DONE through a third flop, one ``hclk`` edge late
     - ``key_irq``
     - ``DONE not read at hclk edge 4 after the clk edge that follows the
       run's last gather entry``
   * - mutant 24, on sign-off's mutated netlist
     - ``resets``, both seeds
     - ``test mode: reversing the keys of the tokens changed the outputs, so
       a memory took data while test mode held it disabled``

Results
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rtl-check``
     - 29 files equal to release 3.1
   * - ``make bench TOOL_THREADS=4``
     - all 12 runs pass with the bound checkers, workload 22,551 and 3,103
       cycles and ``FIGURE tail_cycles 8``
   * - ``signoff run signoff/tmu_m6.toml --only lock,design,bench,coverage``
     - lock, design, bench and coverage pass (``SIGNOFF PARTIAL``, the
       other checks not run). Lock finds 0 of 5 locked files missing or
       changed, the bench passes 16 of 16 items, and coverage reaches 1,376
       of 1,376 lines and 710 of 710 branches, 100% of each by the bench of
       ``design.json`` alone

Abstract check
--------------

Release 4.1 gives the top release 4.0's abstract to use as it is, so ``make
abstract-check`` holds the LEF abstract to release 4.0's byte for byte. The
reference is ``views/release_4_0/tmu.lef``, the abstract of commit 5903be2
(sha256 eb62ad93...), whose checksum the check tests first. Where the bytes
differ, a line comparison names each section that differs. The M7
obstruction must also be exactly the M7 straps of the routed DEF, with no
other M7 metal there. CI checks the committed abstract, and ``make signoff``
the built one as well.

The abstract is written from the routed database, and every obstruction that
placement and routing change is then replaced. M1 to M5 are covered over the
die, M6 over the die apart from the reserved tracks, M7 is obstructed by the
supply straps of the routed DEF, and M8 and M9 keep the raw obstruction
clipped to the die. The implant, well and pad layers are left out. The size
and the pins come from the die outline and the floorplan's pins. A layout
with the same outline, pins and grid, and no metal above M6 but the grid,
therefore gives the same bytes, and every release 4.1 layout gave an
abstract equal to release 4.0's.

Clock report
------------

The clock report also judges the worst slew at a register or SRAM clock pin
against 60 ps at SS and FF (sign-off's limit at TT). The constraints set no
clock-path limit, so the slew at the other pins of the clock network is
reported only.

Port buffers
------------

``make port-buffers`` reads the routed DEF and the sign-off configuration's
lists of unread inputs and constant outputs. Every signal port but ``clk``
and ``hclk`` must have exactly one cell pin on its net: the input of a
buffer for an input that the logic reads, none for an unread input, and the
output of a buffer for an output, which for the six constant outputs is fed
by one tie cell. The buffer's pin on the port net must lie within 5 um of
the port, both as the routed wire of the net and as the distance from pin to
pin, and a constant output's tie cell within 5 um of its buffer. ``make
port-buffers-bad`` moves the buffer of ``act_rdata[200]`` 20 um into the
core in a copy of the DEF and must see that port fail. CI runs both, and
``make signoff`` the check. Release 4.0's routed DEF fails it at 699 ports.

The route stage reads its first global route within 8 um of the notch's
inside corner (``scripts/route_window.py``) and stops before detailed
routing on any gcell edge over capacity there. ``make route-window-bad``
fills one gcell edge there over capacity in a copy and must see it fail.

Faults in sign-off
------------------

Sign-off's faults check plants each fault below in a copy of the project and
its routed layout. The named check must pass on the clean copy and fail with
the message given. The clock faults are planted at a release only.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Check
     - Message
   * - a scan flop moved against another
     - ``make rules-report``
     - ``FAIL: padding``
   * - 5 um of signal wire on a reserved M6 track
     - ``make rules-report``
     - ``FAIL: reserved: 1 violations (M6 wire 1)``
   * - 10 um of M3 on the net of the clock port
     - ``make rules-report``
     - ``FAIL: clock trunk``
   * - 5 um of signal wire on M7
     - ``make rules-report``
     - ``FAIL: M7 straps: 1 violations (wire 1)``
   * - ``act_rd_addr[0]`` moved by 0.001 um in the abstract
     - ``make abstract-check``
     - ``PIN act_rd_addr[0] differs``
   * - the first M7 strap of the routed DEF widened by 0.064 um
     - ``make abstract-check``
     - ``M7 obstruction: ... missing 1 of``
   * - eight BUFx2 before one register's clock pin
     - ``make clock-report``
     - ``FAIL: slow: skew``
   * - the root buffer swapped for BUFx2
     - ``make clock-report``
     - ``FAIL: slow: insertion delay``
   * - the leaf buffer with the most clock pins swapped for BUFx2
     - ``make clock-report``
     - ``over the clock-pin limit of 60 ps``
   * - the buffer of ``act_rdata[200]`` moved 20 um inward
     - ``make port-buffers``
     - ``FAIL: port buffer: act_rdata[200]:``

The buffer chain also raises the insertion delay, and the weak leaf buffer
the skew and insertion delay, so each clock fault is known by its own
message. Release 4.0's database has no port buffers, so the port-buffer
fault is judged on release 4.1's layouts only.

Release 4.2
===========

Release 4.2 keeps release 4.1's RTL, testbench, routed database and
constraints, and writes the timing models again with the block's derates in
every clock-to-output arc. Its checks are the derate step of ``make views``,
the read-back of the new models, the comparison of the hand-off set with
release 4.1's, and a proof for mutant 17. Each is seen to fail on planted
faults, and each fails when it cannot read its inputs.

Derate step
-----------

The step reads the model writer's file, the constraints' derate lines and a
path table of the routed block, and writes the derated model
(Mojarra-TMU design specification, Release 4.2 timing models). ``make
views-derate-bad`` runs it on the real inputs of the SS late model, which
must pass, and on ten planted copies, each of which must stop it with its
own message and leave no model:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Message
   * - an SRAM in the data cone of ``act_rd_addr[0]``
     - ``the path crosses a macro``
   * - the path table's entry of ``act_rd_addr[10]`` taken out
     - ``no entry in the path table``
   * - the launch points of ``act_rd_addr[11]`` taken out
     - ``no launch point in the path table``
   * - ``act_rd_addr[12]`` launched by ``hclk`` in the path table
     - ``not the model's related pin clk``
   * - the worst path of ``act_rd_addr[1]`` started at a register of
       another port
     - ``the worst timed paths start at``
   * - a semicolon in a table of the model
     - ``cannot parse``
   * - the late derate of the constraints set to 1.0
     - ``left unchanged by the factor 1``
   * - a derate on an instance in the constraints
     - ``cannot parse``, ``are not get_lib_cells``
   * - a derate of its own on the scan flop's library cell
     - ``the derates along the path differ``
   * - a model with its 714 clock-to-output groups taken out
     - ``no clock-to-output arc``

A table left unchanged because all its values are zero goes through the same
test as the factor of 1.0 and has no planted copy of its own.

Read-back
---------

The read-back of release 4.1 stays, with its criteria (Release 4.1, Port
checks), and judges more than one top. Each table's heading names its
judgment.

.. list-table::
   :header-rows: 1

   * - Judgment
     - Top
     - Rule
   * - ``models``
     - no derate
     - every port within 2 ps of the block, outputs less the block's
       credit, on both sides
   * - ``derated``
     - the block's derates on the instance's delay arcs (release 4.1's
       instruction)
     - as ``models``
   * - ``pessimistic``
     - the block's derates on every cell, the instance included
     - no output better than the block less its credit, and no input better
       than the top without derates, by more than 0.01 ps
   * - ``global``
     - the block's derates on every cell, 1.0 on the model's cell
     - as ``models``

``make signoff`` judges ``models``, ``pessimistic`` and ``global``. Inputs
are held to the top without derates in ``pessimistic``, because no delay
derate reaches their check arcs. Against the block they keep the
interpolation of the check tables, up to 0.09 ps better at SS, which the
2 ps of the other judgments cover. The tables name the 32 outputs that more
than one register launches, taken from the block's own fan-in, with the
block's worst setup and hold start register and both sides. Each model's
clock tree path arcs of ``clk`` and ``hclk`` are compared, point for point
of their transition axis, with the block's nominal minimum and maximum
insertion delay, timed without derates and without the clock ports'
driving cells over the 13,982 register clock pins of ``clk`` and 131 of
``hclk``, and must agree within 2 ps. ``make views-readback-bad`` plants ten
faults at SS, each of which must fail:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - the setup arc of ``act_rd_ready`` +30 ps in the late model
     - ``models``, setup
   * - the hold arc of ``gather_ready`` +30 ps in the early model
     - ``models``, hold
   * - the late longest-path arc of ``key_ready`` divided by 1.05, release
       4.1's value
     - ``models``, setup (+25.9 ps)
   * - the arcs of ``act_rdata_ready`` divided by 1.05 twice in both models
     - ``pessimistic`` (+26.0 ps) and ``models``
   * - the late model's ``max_clock_tree_path`` of ``clk`` times 1.05
     - the insertion comparison, at 16 of 16 table points
   * - the early model missing
     - the read-back's inputs
   * - the top's report missing, the block's hold entry of one port missing,
       the block's report cut short, an insertion report with a line not
       understood
     - the read-back's report reading

The top's timer takes each clock-to-output delay at its extreme over both
models, setup from the larger table and hold from the smaller. An error in
one model's table is therefore capped by the other model's, which is why the
fault of the pessimistic judgment divides the arcs in both models.

Hand-off comparison
-------------------

At release 4.2 ``make handoff-compare`` read the new manifest and release
4.1's, kept as ``views/release_4_1/manifest.txt``. The manifest had to name
release 4.2, the six models had to differ from release 4.1's, and every other
file had to have release 4.1's checksum, with none added or missing. ``make
handoff-compare-bad`` changed the GDS checksum and set one model back to
release 4.1's in a copy of the manifest, and both had to be reported. ``make
same-database`` holds the routed DEF to release 4.1's checksum. Release 4.3
compares the set with release 4.2's (Release 4.3, Comparisons with earlier
releases).

Mutant 17 proof
---------------

``make mutant17-proof`` proves that mutant 17 and the design give the same
``core_done`` in every state that the block reaches from a core reset. The
model is ``tmu`` as ``rtl/tmu.sv`` builds it, with the sequencer replaced by a
miter of two sequencers (``tests/formal/tmu_sequencer_miter.sv``). One is a
renamed copy of ``rtl/tmu_sequencer.sv`` and the other its mutant-17 copy,
both written into ``build/formal/model/`` by ``tests/formal/write_models.py``.
In the mutant copy the update of ``core_done`` in the ``STATE_LAYER`` arm also
applies in ``STATE_IDLE`` and ``STATE_KEYS``, while the ``STATE_DONE`` arm
keeps its priority, which is the change given in Mutant answers. The
design copy drives the block and the mutant copy takes the same inputs. Every
other output and every register of the two copies is proved equal as well, so
one block serves both copies and every cut point is shared between them.

Model
~~~~~

The reset synchronizer, the sequencer, the similarity array's schedule and
row maximum, the top-r selector, the edge count and the merge engine's control
(request, size pass, feed, gather builder and gather stream, with the engine's
start, run and finish state that produce ``done`` and ``n_out``) are the RTL's.
Each clock gate is the kit cell's latch, and every gated register becomes a
register on ``clk`` loaded by the gate's enable. The units below are cut, and
their outputs are free in every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Free outputs
   * - register block and crossings (``u_regs``, ``u_cdc``)
     - START and the configuration copy
   * - key normalizer
     - ``key_done``, ``key_error`` and its memory requests
   * - the 24 memories
     - read data
   * - merge lanes and weight divider
     - write data, weight codes and the divider's ``busy``
   * - similarity lanes
     - ``score_valid``, ``score`` and ``score_b``, bounded by the similarity run
       below. That run cuts only each lane's ``score``, keeping the lanes' valid
       and B index pipelines, and the array's start and token count.

``rst`` and ``rst_gate`` are high in the first cycle, and ``rst_n`` is free
from then on. ``scan_en`` is low, ``test_mode`` holds one value for the whole
trace, and the two copies power up alike. The proof runs are made for two
models of the reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset model
     - Synchronizers
     - ``rst_n``
   * - RTL
     - as in the RTL, so ``rst_gate`` equals ``rst`` once both have taken
       ``rst_n``
     - free in every cycle
   * - late
     - each first stage may take an edge of ``rst_n`` a cycle late, chosen at
       every edge and apart for the two synchronizers, as in the reset offset
       simulation
     - low for at least 16 ``clk`` cycles after every fall

Runs
~~~~

The runs are tasks of ``tests/formal/mutant17.sby`` for SymbiYosys.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Proves
     - Assumes
   * - similarity
     - PDR (ABC)
     - ``edge_valid`` with ``edge_last`` only while the similarity array is
       busy
     - the array's start, cut free, only while the array is idle
   * - block
     - PDR (ABC)
     - the six invariants below
     - the result of the similarity run, with the lanes free
   * - miter
     - k-induction of depth 4 (Yices)
     - ``core_done``, every other output and every register of the two copies
       equal
     - ``merge_done`` only in ``STATE_LAYER``, from the block run
   * - cover
     - bounded, 40 cycles (Yices)
     - a run that ends with ``core_done`` (step 19), and in the late model a
       cycle with ``rst`` high and ``rst_gate`` low after power-up (step 4)
     - as the miter run

.. list-table::
   :header-rows: 1

   * - Invariant
     - Statement
   * - ``start_idle``
     - the similarity array is started only while it is idle
   * - ``busy_in_layer``
     - the similarity array is busy only in ``STATE_LAYER``
   * - ``list_in_layer``
     - outside a core reset, a merge list that is ready and not yet merged
       (``list_ready`` high, the engine's ``finished`` low) is held only in
       ``STATE_LAYER``
   * - ``running_in_layer``
     - the merge engine runs only in ``STATE_LAYER``
   * - ``stream_running``
     - the gather stream is active only while the merge engine runs
   * - ``done_in_layer``
     - ``merge_done`` is high only in ``STATE_LAYER``

``list_in_layer`` excludes the core reset because the selector, behind its
closed gate, keeps its list in the one cycle in which ``rst`` rises ahead of
``rst_gate``. The similarity run and the block run use each other's result.
The similarity run's property in a cycle depends on the start of earlier
cycles only, so in the first cycle in which either property failed, the other
would still hold up to that cycle and one of the two proofs would be
contradicted. The miter run assumes ``done_in_layer``, which the block run
proves on the same model, so the assumption removes no reachable state.

k-induction of the miter alone fails on an unreachable state, in which the
sequencer waits in ``STATE_DONE`` while the gather stream is still active with
the merge engine finished. PDR finds the strengthening itself. PDR on the
block with the similarity lanes' control kept and the miter's properties
together gave no answer on ``core_done`` within 15 minutes, so the similarity
array is proved on its own.

``make mutant17-proof`` runs the eight runs four at a time in one to two
minutes, each run taking 5 to 85 s, and passes only when every property of
every run is proved and every cover point reached. A run that ends undecided,
in an error or at its time limit (300 or 600 s, and 1,800 s for the whole
target) fails. ``build/formal/proof/summary.txt`` ends in ``formal: 8 passed,
0 failed``.

Planted fault
~~~~~~~~~~~~~

``make mutant17-proof-bad`` writes a copy of ``rtl/tmu_merge.sv`` whose
``start`` leaves out ``~finished``, so a finished merge starts again on the
list that it has just used and its ``merge_done`` falls in ``STATE_IDLE`` or
``STATE_KEYS``. The block run on it fails, PDR breaking ``running_in_layer``
and ``done_in_layer`` with a trace of 21 steps in one run and 32 in
another. A bounded check of the miter without the block's invariant finds
the mutant's ``core_done`` high while the design's is low at step 33, after a
``merge_done`` in ``STATE_KEYS`` of the next run. The target passes only when
both runs fail on these properties with a trace whose first cycle has ``rst``
and ``rst_gate`` high, and ``build/formal/bad/summary.txt`` ends in ``formal:
2 passed, 0 failed``.

The two copies differ where the invariant does not hold. The ``free_done``
run of ``tests/formal/mutant17.sby``, the miter of the two sequencers alone
with ``merge_done`` free, gives the mutant's ``core_done`` high at step 2,
after a ``merge_done`` in ``STATE_IDLE`` with ``merge_n_out`` below 2.

Limits
~~~~~~

The proof needs the minimum length of ``rst_n``. The ``short_reset`` run, with
the late synchronizers and ``rst_n`` free, finds a trace in which ``rst_n`` is
low for one cycle and only the synchronizer of ``rst`` takes it. The selector
keeps its list through that reset, a merge starts in ``STATE_IDLE`` and ends in
``STATE_KEYS``, and the mutant raises ``core_done`` at step 20. Such a reset
lies outside the interface specification, and the design itself then runs a
merge outside a layer.

The proof reads the RTL with the mutation as written by the script, not
sign-off's mutated netlist, and covers ``LANES`` = 6 with ``scan_en`` low. The
equivalence checker, given the RTL as the reference and the synthesized
netlist of the mutant, both resets held for four cycles and a budget of
900 s, gave no answer (exit 2 after 12 minutes) and left the data pin of
``core_done`` undecided
(``tools/logs/mutant17_eqcheck.txt``).

Release 4.3
===========

Release 4.3 is release 4.2 with a fix in the register block and ``scan_en``
timed in the shift mode. It is laid out again from the changed RTL, with new
synthesis, placement, clock tree and routing (routed DEF sha256
250e6aaa...7a8d). Its checks are the reset-order runs of the testbench, the
window of ``scan_en`` in the shift mode, the RTL check with the register
block changed, and the comparison of the hand-off set with release 4.2's.
Each is seen to fail on a planted fault or on release 4.2's design.

Reset orders
------------

``hresetn`` alone clears the register block's run request while the core
keeps its run, and BUSY stays set. In release 4.2 ABORTED was set by that
request together with the core's reset state, so a ``rst_n`` that followed
before the core had reported the end of the run ended it with STATUS 0x00
and no ``irq`` through IRQ_ENABLE[1], where the interface specification
(Resets, ``rst_n`` alone) asks for ABORTED (DR-54). The register block now
marks such a run with two ``hclk`` flags (Mojarra-TMU design specification,
Register block and interrupt). They join scan chain 0, which brings the
chains to 14,091 scan flops.

The orders run at the end of ``+test=resets`` (seeds 1 and 2, each from a
random initial state), before the resets in test mode, since sign-off allows
the bench twelve runs. ``+test=reset_orders`` runs them alone, outside the
bench's list. Each order starts from a run that waits in its first key phase: case ``small`` is loaded, TOKENS 24, MERGE 4,
BEATS 2 and LAYERS 2 are written with CTRL 3, and the key stream delivers
the first token's 8 beats and then holds ``key_valid`` low. STATUS must read
0x01. The minimum ``rst_n`` length is the larger of 16 ``clk`` and 8 ``hclk``
cycles, counted in ``clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Order
     - Resets
     - Once CORE_RESET and BUSY have cleared
   * - ``fabric_first``
     - ``hresetn`` low for 2 ``hclk`` cycles, STATUS 0x01 four cycles later,
       IRQ_ENABLE = 2, then ``rst_n`` low for its minimum length
     - STATUS 0x08, ``irq`` high
   * - ``core_first``
     - ``rst_n`` low for three minimum lengths, and once CORE_RESET reads 1
       ``hresetn`` low for 2 cycles, then IRQ_ENABLE = 2
     - STATUS 0, ``irq`` low
   * - ``together``
     - both low at the same time for the minimum ``rst_n`` length and 8
       ``hclk`` cycles more, both released together, then IRQ_ENABLE = 2
     - STATUS 0, ``irq`` low

After each order STATUS is cleared, keys are presented, and the core must
stay idle. The test takes ``fabric_first`` a second time, after the other two
orders, and ends with a normal run of case ``small``.

With the bench built from release 4.2's RTL, ``+test=reset_orders +seed=8``
fails with ``STATUS 0x00000000 after the resets (fabric_first) during a run,
expected 0x00000008`` and ``irq 0 after the resets (fabric_first) with
IRQ_ENABLE[1] set, expected 1``. With the fix both seeds pass, as does every
other run of the bench. Both seeds also passed on a copy of the RTL with
``LANES`` = 2, which the bench does not run (it runs ``LANES`` = 6).

Scan enable in the shift mode
-----------------------------

Release 4.2's shift constraints held ``scan_en`` at 1 by case analysis, and
the functional constraints hold it at 0. No path started at the port, its
input delays had no effect, and no scan enable pin of a scan flop or test
enable of a clock gate had a setup or hold check in either mode (DR-55). The
shift constraints now leave ``scan_en`` free, with ``-max`` 5,000 ps and
``-min`` 0 against ``clk`` and against ``hclk``, from the mean clock arrival
at the registers. The delay given against one clock reaches the other
clock's registers as a crossing, which ``set_max_delay
-ignore_clock_latency`` through the port holds to one shift period (10,000
ps). Held to the functional crossings' bound of 666.6 ps, those paths gave a
setup slack of -6,217 ps at SS on a trial, and with false paths in its place
sign-off's constrained check found them unbounded. The functional mode still
holds ``scan_en`` at 0. The shift-hold step of the flow repairs hold under the
shift constraints, and on the new layout it found no hold miss.

``make scan-en-timing`` reads the routed database with the hand-off shift
constraints at SS and at FF, one corner a session. For each clock it reports
the worst setup and hold slack from ``scan_en`` and the window that
``scan_en`` may take, counted from the mean clock arrival: the latest arrival
is 5,000 ps plus the setup slack, and the earliest 0 less the hold slack. The
target fails unless both corners report both clocks. The figures of the
release and the window that a top must meet are given in the integration
notes (Mojarra-TMU chip integration, Release 4.3 register fix and scan enable
timing).

``make scan-en-timing-bad`` appends ``set_case_analysis 1`` on ``scan_en`` to
a copy of the hand-off shift constraints and must see ``no setup path from
scan_en to clk at FF`` and ``no hold path from scan_en to hclk at FF``, as it
does. Both targets run in ``make signoff`` and not in CI. Sign-off's slack
check in the shift mode now times the same paths.

Comparisons with earlier releases
---------------------------------

The RTL check holds every RTL file but the register block to release 3.1's,
and requires the register block and ``design.json`` to differ from it (RTL
check).

``make handoff-compare`` reads the new manifest and release 4.2's, kept as
``views/release_4_2/manifest.txt``. The manifest must name release 4.3, and
no file may be added or missing. The LEF abstract and the six rule files must
have release 4.2's checksums. Every other file must differ from release
4.2's: the GDS, both netlists, the SPEF, both constraint files, the six
models, the rules report, the spare table and the scan chain description.
``make handoff-compare-bad`` changes the abstract's checksum and sets one
model back to release 4.2's in a copy of the manifest, and both must be
reported. Release 4.2's sign-off record is kept as ``runs/signoff_4_2.csv``.

Results
-------

A fresh clone of commit 1c11c9c ran ``make signoff SIGNOFF_FLAGS=--record``
to ``SIGNOFF PASS tmu_m6: 30 passed``, with coverage at 100% of lines and
branches and the mutants at 29 of 30 (survivor 17) and 20 of 20 by the bench
of ``design.json`` alone. Every project check passed on the same routed
database but the read-back at SS, which lists two misses on the setup of
``act_wr_ready`` (5.50 and 3.71 ps pessimistic with the two driver pairs),
so ``make signoff`` ends with exit 1. The release run on the same database
ended in ``SIGNOFF PASS tmu_m6: 31 passed``, with the ten planted faults
caught. The run record Release 4.3 gives the figures and the trace of the
miss to the model writer's table of the falling input.

Release 4.4
===========

Release 4.4 is release 4.3 with the register block's two abort flags
mended. It is laid out again from the changed RTL with the flow and
constraints unchanged, with new synthesis, placement, clock tree and
routing (routed DEF sha256 1edec653...3c1b). Its checks are the reset-flag
runs of the testbench, which fail on release 4.3's register block, the
read-back of the new models, and the comparison of the hand-off set with
release 4.3's.

Reset flags
-----------

Release 4.3 judged from synchronized levels of the core's busy and done
whether the core held a run that the fabric had not started, and one of
those levels could arrive after the flags first looked while the other was
too short to be seen. A START taken one ``hclk`` edge before ``hresetn``
showed as the core's busy only after ``run_untracked`` had cleared on an
idle core (DR-56), and the one-cycle done of a run that went on through
``hresetn`` was mostly missed, which left ``run_unstarted`` set for a later
core reset of the idle core (DR-57). The mended logic is given in the
design specification (Register block and interrupt).

``test_reset_flags`` runs at the end of ``+test=resets`` (seeds 1 and 2),
after the reset orders, and ``+test=reset_flags`` runs it alone, outside
the bench's list. The START's ``hclk`` edge is chosen by its place in the
``clk`` cycle, counted from the last rising ``clk`` edge, within 1/64 of a
cycle of the phase asked for.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Sequence
     - Drives
     - Checks
   * - START met by ``hresetn``, at phases 1/16, 3/16 and so on to 15/16
     - TOKENS 16, MERGE 4, BEATS 1, LAYERS 2 with ``key_valid`` low; CTRL =
       3 with its address phase at edge 0, taken at edge 1, and ``hresetn``
       first sampled low at edge 2, which completes the OKAY, for 2 cycles;
       IRQ_ENABLE = 2 once BUSY is read, then ``rst_n`` low for its minimum
       length
     - OKAY, BUSY within eight STATUS reads, STATUS 0x08 and ``irq`` high
       once CORE_RESET and BUSY have cleared, then no key taken
   * - core reset when idle after a run through ``hresetn``, at phases 1/8,
       3/8, 5/8 and 7/8, with one and with two fabric resets in turn
     - case ``small``, ``hresetn`` low for 2 cycles 200 ``clk`` cycles
       after START (and 200 cycles after that), the run goes on to its end;
       IRQ_ENABLE = 2, then ``rst_n`` low for its minimum length
     - BUSY in the run's last layer, no DONE, STATUS 0 once BUSY clears,
       STATUS 0 and ``irq`` low after the core reset

With the bench built from release 4.3's register block, ``+test=resets``
fails at both seeds with ten errors: the START met by ``hresetn`` at phase
0.438 ends with STATUS 0x00 and ``irq`` low, and each of the four runs
through ``hresetn`` leaves STATUS 0x08 and ``irq`` high after the core
reset of the idle core. ``+test=reset_flags`` alone fails on release 4.3's
register block at seeds 1 to 6, and at 740.7 ps the START met by
``hresetn`` fails at all eight phases. With the mend all 12 runs of the
bench pass, and ``reset_flags`` alone passes at seeds 1 to 3 on a copy of
the RTL with ``LANES`` = 2.

``+test=reset_flags`` alone at seeds 4 and 5 also reports one error of the
macro clock gate check in ``g_a_bank[3]``, on release 4.3's register block
and on the mended one alike. With prints added, the check's processes on
``clk`` miss one falling edge that the clock gate model sees, so the gate's
edge of one cycle is counted into the next. The cause in the simulator was
not found. The bench's own runs do not meet it, and the miss stays listed
here and in the release notes.

Clock trunks of the new layout
------------------------------

The first layout of the mended RTL failed the rules report with one piece of
trunk wire on M4: ``clknet_leaf_0_clk`` joined two M5 stubs by a 0.12 um M4
jog where its M6 track changed beside a reserved track. Sign-off passed
every check of its own, and its faults check found the clean rules report
failing. The eco stage now reads the rules report's clock trunk faults after
its route, covers each piece with an M4 obstruction and routes the net
again first, and takes the obstructions out before the fill. It stops with
an error if a piece is left after eight rounds, and the rules report and its
planted faults judge the result as before.

The read-back of the models
---------------------------

Release 4.3's read-back miss on ``act_wr_ready`` came from the model writer,
which counted the input on pins of two nets of one gate as switching
together (DR-58, ``tools/README.rst``, Timing models). Release 4.4's
netlist has no such gate on that input, and ``make views-readback`` judges
its models by the same criteria as release 4.3's.

Comparisons with earlier releases
---------------------------------

The RTL check still holds every RTL file but the register block to release
3.1's. ``make handoff-compare`` reads the new manifest against release
4.3's, kept as ``views/release_4_3/manifest.txt``, with the same rules as
in release 4.3: the LEF abstract and the six rule files equal, every file
made from the routed database new, and ``make handoff-compare-bad`` caught.

Results
-------

A fresh clone of commit 1c5c537 ran ``make signoff SIGNOFF_FLAGS=--record``
to ``SIGNOFF PASS tmu_m6: 30 passed`` and exit 0, with coverage at 100% of
lines and branches and the mutants at 29 of 30 (survivor 17) and 20 of 20
by the bench of ``design.json`` alone. Every project check passed on the same
routed database, the read-back at every port of every corner and the rules
report included. The release run on the same database ended in ``SIGNOFF
PASS tmu_m6: 31 passed``, with the ten planted faults caught. The run record
Release 4.4 gives the figures.
