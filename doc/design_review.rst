=========================
Mojarra-TMU design review
=========================

The plan was reviewed against the requirements before design work, and each
fault below was shown with a failing case. The specification carries every
fix. The last column names the testbench run (``test=...``) or flow run that
covers the row. Rows DR-15 to DR-18 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Start and done crossed as toggles. A core reset alone cleared the core's
       toggle, so the core saw a request nobody made and the fabric saw done
       fall. A fabric reset alone during a run sent a second start.
     - Each domain's reset state is synchronized into the other and clears
       both sides of every handshake. CORE_RESET is visible in STATUS, and
       START is refused while it is set.
     - ``test=resets``
   * - DR-2
     - high
     - Software writes START and then MERGE one ``hclk`` cycle later, while
       the core is still sampling the configuration, which can capture
       mixed bits.
     - BUSY is set by the START write itself. Writes to START and to the
       configuration get ERROR while BUSY is set, and START takes a copy.
     - ``test=regs``
   * - DR-3
     - high
     - Gated flops never saw a reset edge, because the clock gates closed as
       soon as the sequencer went idle. A random ``act_wr_valid`` could
       follow power-up.
     - Reset forces every gate's enable on. The minimum ``rst_n`` length
       counts the gate's latch.
     - four-state reset simulation, gate-level runs from random states
   * - DR-4
     - medium
     - A register block released through a synchronizer misses a NONSEQ
       transfer in the first ``hclk`` cycle after ``hresetn`` rises.
     - ``hresetn`` is released synchronously by the fabric and used directly.
       ``hreadyout`` is high during reset.
     - ``test=resets``
   * - DR-5
     - medium
     - Two keys of all -128 give a dot product of ``2^21``, which wraps a
       22-bit accumulator to the lowest score.
     - 23-bit accumulator.
     - ``test=extremes``
   * - DR-6
     - high
     - The norm and the size share a word with no bit mask, so the
       normalizer's norm write wiped the size that the previous layer's
       gather builder stored. No unit wrote size 1 on a run's first layer.
     - The normalizer reads the word and writes ``{size, norm}`` back, and
       writes size 1 on the first layer of a NEW_SEQ run.
     - ``test=extremes`` (case ``sequence``), ``test=workload``
   * - DR-7
     - medium
     - The kit's SRAM models OR a write into the old word, and one macro had
       no model, so a size update from 1 to 2 read back 3.
     - The project's own overwrite models of all three macros, with read data
       one cycle after the read and unknown data when chip enable is low.
     - every multi-layer run (``test=workload``, ``test=stalls``,
       ``test=extremes``)
   * - DR-8
     - medium
     - The gather entry of a B token merged late in the layer left long
       before its merged beats were written, so a receiver could read
       unmerged data.
     - The receiver acts on the list only at ``gather_last``, which is sent
       after every merge write of the layer has been accepted.
     - ``test=stalls`` (write back-pressure)
   * - DR-9
     - medium
     - A size pass finished before the data merge either broke the 14-cycle
       tail by over 180 cycles or made the merge 6.7% slower than 48 cycles
       per pair.
     - The first read request needs only the selector's A index, and the
       size pass runs one pair ahead of the data merge.
     - ``test=workload`` (tail and merge cycle ratio)
   * - DR-10
     - low
     - At D up to about 80, consecutive pairs on one B token re-read a beat
       before its write has left, and stall with the write port free.
     - The specification states the rule and the cycle count (Cycle counts,
       Merge timing with re-reads).
     - ``test=stalls`` (D = 16, several A tokens on one B token)
   * - DR-11
     - high
     - A 16-product carry-save tree and a 20-bit add in one stage take about
       880 ps at the slow corner against about 680 ps available, and about
       730 ps even in SLVT, which would also break the SLVT share.
     - Partial products are compressed in the product stage, the dot product
       accumulates in carry-save form with one carry-propagate add at its
       end, and no stage exceeds about eight full-adder levels.
     - flow run: first placement, slow-corner timing and Vt mix
   * - DR-12
     - high
     - With ``H`` from 153 to 165 um a quarter is 76 to 83 um tall, so an
       84 um A bank does not fit there, and the band left for the lanes was
       81 to 86% full before padding.
     - Regions reassigned as in the specification (Floorplan and sizing) and
       sized from the first synthesis.
     - flow run: first placement, density by region and congestion map
   * - DR-13
     - medium
     - The sizing table left out hold buffers on about 1,900 SRAM inputs and
       the adder mapping that timing needs, so a lane is nearer 8,500 cells
       than 6,500.
     - Sizing table redone. ``LANES`` is still set within 2 to 6 from the
       first synthesized count, since it is the design's size parameter.
     - flow run: first synthesis, cells by unit
   * - DR-14
     - medium
     - From a clock pin in the middle of the bottom edge the farthest sinks
       are 260 to 330 um away, which gives 350 to 400 ps of insertion delay
       against 380 ps.
     - The core clock pin and the tree's root sit at the inside corner, so the
       farthest sinks are about ``1.5 H`` away.
     - flow run: first clock tree, insertion delay and skew at every sink
   * - DR-15
     - high
     - Software starts one layer at a time. Every start began a new sequence
       with size 1 on every token, so the sizes that the previous layer's
       gather builder stored were lost, and later weights and gather sizes
       were wrong.
     - A NEW_SEQ bit in CTRL. The parity of the norm and size memories is
       kept across runs, and a run without NEW_SEQ reads the stored sizes.
     - ``test=extremes`` and ``test=stalls`` (case ``sequence``)
   * - DR-16
     - high
     - After a reset of one domain alone, BUSY no longer matched the core. A
       core reset during a run left BUSY set for a run that would never end.
     - BUSY includes the synchronized core state. A core reset aborts the run,
       clears BUSY and sets ABORTED.
     - ``test=resets``, ``test=handshakes``
   * - DR-17
     - high
     - The asynchronous assertion of ``rst_n`` reached the running neighbors
       through the reset-gated handshake outputs, between ``clk`` edges.
     - The assertion of ``rst_n`` is synchronized as well as its release, so
       those outputs change only at ``clk`` edges.
     - sign-off crossings (the raw ``rst_n`` reaches only its two-flop
       synchronizer), ``test=resets``
   * - DR-18
     - medium
     - Merging several A tokens into one B token assumed that an accepted
       write is visible to every later read of that address, which the
       activation-buffer port did not promise.
     - The interface specification states the rule for the activation
       buffer, and the testbench's buffer model enforces it.
     - ``test=stalls`` (cases ``small`` and ``stall``)

Release 1.1
===========

Rows DR-19 to DR-23 concern the change of release 1.1: the merge threshold,
made by ECO on the release 1.0 database, with spare cells.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - high
     - With the threshold compare gating the selector's edge valid, take
       N = 4, r = 64 and T = 0x2000, and A token 1 as the layer's last edge
       with a best score of 0x1000. Its last-edge marker reaches the selector
       with a valid of 0, so the selector's clock gate stays closed, the merge
       list never becomes ready and the merge never starts. BUSY stays set
       until ``rst_n``, and at T = 0x7FFF every run hangs this way.
     - The selector, its edge valid, its last-edge path and its clock gate
       stay as in release 1.0, so every edge is inserted. A count ``E`` of
       eligible edges is kept beside the selector and the merge engine takes
       ``m = min(r, entries, E)``. An ineligible edge always sorts after
       every eligible one.
     - ``test=threshold`` (case ``last_edge``, the layer's last edge
       ineligible at N = 3, 4 and 5), ``test=eligible`` (E = 0, 1, 64 and 65 at
       N = 256 over several layers)
   * - DR-20
     - high
     - A patch built from the fan-in cones of the changed registers misses
       ``hrdata``, which is combinational to the port. A read of 0x24
       completes with OKAY and returns 0, and CAP[24] stays tied low, so
       software finds no THRESHOLD. Clock-gate enables are missed in the
       same way.
     - The patch covers every compare point that differs between the release
       1.0 netlist and the release 1.1 synthesis (registers, output ports and
       clock-gate enables). An equivalence run finds and lists them, and the
       patched netlist is proved equal to the release 1.1 synthesis before
       placement.
     - flow run: equivalence of the patched netlist before placement, and
       sign-off ``equiv`` and ``rtl`` on the ECO database
   * - DR-21
     - medium
     - The ``test=regs`` run checked CAP[31:4] with bit 24 clear and used
       0x24 as the first unmapped offset, expecting ERROR, where release 1.1
       answers a checked write with OKAY.
     - The changes to that run are stated in the verification plan: CAP[24]
       set, 0x24 as a register with a checked write, the reset value and
       read-back of THRESHOLD, and a write while BUSY. Every other run is unchanged and
       passes at the reset value of THRESHOLD.
     - ``test=regs``, and every other run at the reset value
   * - DR-22
     - medium
     - The start database was to be shown equal to the release by the
       checksum of its GDS. The GDS writer stamps the write time into the
       library and structure records, so a rebuild with the same geometry
       never matches.
     - The start is compared by the checksum of its routed DEF, which holds
       no timestamp. GDS files from release 1.1 on are written without
       timestamps.
     - ``make start`` (the ECO start check), and ``make start-bad``, in
       which a start with one cell moved must fail
   * - DR-23
     - low
     - About 130 spare scan flops on no chain break the placement check's
       rule that every scan flop is on a chain. The 16 new core flops,
       added to one chain, leave the core chains 16 flops apart.
     - Every spare carries the name prefix ``spare_``, and the placement
       check exempts that prefix from the chain rule, with the reason in the
       check. New core flops are spread over the shortest chains.
     - ``make check-placement`` on the ECO database, and ``make scan-shift``
       through all eight chains

Release 1.2
===========

Rows DR-24 to DR-27 concern the change of release 1.2: the key-error
interrupt, made as a metal-only change of the release 1.1 database.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-24
     - high
     - The change touches an ``hclk`` leaf net, ``scan_en``, ``hwdata[2]``,
       the IRQ_ENABLE write enable, the drivers of ``irq`` and ``hrdata``
       and the chain 0 link to ``scan_out[0]``. Rerouted on the routed
       database, these nets are routed again whole, and the router moves
       their neighbours and the clock trunks as well, so wiring lands on M6
       or M7 and the frozen layers fail. A lower top layer set on the routed
       database does not help, because the router keeps to the old guides.
       Only metal layers were to be compared, so a new V5 via would have
       passed unseen.
     - The changed nets are routed in a session in which every other net,
       clock nets included, is held as fixed wiring, with M5 as the top
       layer, and their wiring is then joined to the patched database. Only
       nets whose release 1.1 wiring lies on M5 and below are tapped. V5 to
       V8 are kept as well as M6 to M9.
     - sign-off ``frozen`` against the release 1.1 DEF, keeping
       ``base_layers`` and the layers M6 to M9 and V5 to V8, and the
       per-layer comparison of the release 1.1 and 1.2 GDS in the run
       record Release 1.2
   * - DR-25
     - high
     - The equivalence run pairs registers by name. The new enable bit sits
       in a spare flop that keeps its spare name, so ``irq``, ``hrdata[2]``
       and the bit's own next state depend on a register with no partner,
       and the proof of the patched netlist fails before routing. A renamed
       instance would count as a removed and an added cell.
     - The instance keeps its name. The patch stage writes a match list from
       spare instance to RTL register, with polarity, which the equivalence
       run reads and which fails on an entry that matches nothing. The flop
       stores the bit in the polarity of the synthesized register.
     - the patch stage's equivalence proof with the generated match list,
       ``make spare-patch-bad`` (a planted wrong match and the unpatched netlist
       must fail), and sign-off ``equiv`` on the release 1.2 database
   * - DR-26
     - medium
     - Chain 0 gains a flop. Inserted in the middle of the chain, it moves
       every later flop by one position and inverts the bits that pass its
       inverting output, so a chain description built on release 1.1 fails,
       although the change was said to leave everything else as it was.
     - The used spare is the last flop of chain 0, ahead of ``scan_out[0]``,
       so every release 1.1 flop keeps its position. The hand-off chain
       description gives the new length and order, the release notes state
       the change, and the shift simulation takes every chain's length and
       order from the netlist.
     - ``make scan-shift`` through all eight chains of the release 1.2
       netlist
   * - DR-27
     - medium
     - KEY_ERROR is set only at the end of a run. With LAYERS = 12 and a
       broken ``key_last`` in the first layer, the new interrupt rises after
       the twelfth layer, at the same ``hclk`` edge as DONE, so it cannot
       report damaged keys as they arrive.
     - The specification states a run-end error interrupt, for software
       that does not take the DONE interrupt. An earlier warning would need
       core clock logic and a new crossing, which a metal-only change cannot
       carry.
     - ``test=key_irq`` (a key break in the first layer of a multi-layer run,
       ``irq`` rising with DONE and not before)

Release 2.0
===========

Rows DR-28 to DR-31 concern release 2.0: the 1.5 GHz speed grade, level
``tmu_1g5``, laid out again from the RTL with ``clk`` at 666.6 ps as a
drop-in for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-28
     - high
     - The locked testbench checks the cycles from the last key beat
       accepted to the first merge read request exactly in every layer,
       ``NA x ceil(NB/L) x 8 + F_SIM + T_TAIL``, which is 22,528 + 15 + 8 =
       22,551 at N = 256 and L = 6. A register added before a lane's
       product register to meet 666.6 ps makes it 22,552, and the workload,
       stall and every other run fail. A register added in the key
       normalizer after the key phase does the same.
     - No register is added on that path. Its timing is closed by moving
       logic across existing registers (the key normalizer's first 4:2
       level ahead of the square register), by restructuring, by placement
       and by Vt. Registers may be added only after the first merge read
       request, with the merge cycle ratio within 5%.
     - every run of the locked testbench at 666.6 ps, and the side-by-side
       simulation of each changed unit (``make side-by-side``, at least ten
       million cycles)
   * - DR-29
     - high
     - The ``design.json`` of release 1.2 gives ``clk`` 0.7407 ns, so
       sign-off would hand every bench run 0.7407, and the power check,
       which needs ``clk`` at the constraints' period within 1%, fails at
       740.7 against 666.6 ps and takes IR drop with it.
     - ``design.json`` sets the ``clk`` period and target to 0.6666 ns, the
       one intended difference from release 1.2's sources before the
       timing work.
     - sign-off ``bench``, ``power`` and ``ir`` at level ``tmu_1g5``
   * - DR-30
     - high
     - The configuration of level ``tmu`` read the design file that
       ``make eco-src`` built from the ECO patches. The patches leave main, so its
       checks would read release 2.0 sources against the release 1.2
       netlist.
     - Level ``tmu`` is rebuilt and signed off from the release 1.2 tree
       that make extracts from commit b547818 or from its committed
       archive, with that tree's own configuration, sources and flow.
       Main's ``make signoff`` signs off ``tmu_1g5``.
     - a rebuild of release 1.2 ending in SIGNOFF PASS at level ``tmu``
       with its routed DEF checksum (``make release-1-2-signoff``)
   * - DR-31
     - medium
     - The LEF abstract carries the M8 straps as obstructions and the M9
       straps as VDD and VSS pin shapes on a 9.12 um pitch. A grid
       designed again on M8 or M9 changes the LEF, fails the byte
       comparison with release 1.2 and moves the SoC's supply connection.
     - The M8 and M9 straps and the supply pins stay as release 1.2 has
       them. The grid may change only below M8 and off the reserved tracks.
       With the macro powers scaled by 1.5/1.35, static IR drop is expected
       near 1.35% x 1.11 = 1.50%, within 2%.
     - the LEF byte comparison with release 1.2 (sign-off ``rebuilt``), and
       sign-off ``ir`` at level ``tmu_1g5``

Release 2.0, read after its release
===================================

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - medium
     - ``rst`` and ``rst_gate`` came from two synchronizers of ``rst_n``,
       each with a first stage of its own, so an edge of ``rst_n`` near a
       ``clk`` edge could resolve a cycle apart in the two, in either order.
       With ``rst_gate`` first at an assertion, while the merge lanes were
       stalled by write back-pressure, the forced lane clock gate moved the
       lanes one step with ``rst`` still low. ``act_wr_addr`` and
       ``act_wr_data`` changed at the edge at which ``rst`` rose and
       ``act_wr_valid`` fell. The reset offset simulation found this at 13 of
       715 offset edges in 1,600 resets, all of them assertions with the
       lanes stalled, and every layer after those resets still matched the
       model.
     - The two synchronizers stay, because the first stage of a
       synchronizer may feed only one flop, and ``rst_gate`` is asserted
       only while both synchronized resets are asserted. It is never high
       while ``rst`` is low, rises with ``rst`` or one cycle after it, and
       falls with ``rst`` or one cycle before it (Mojarra-TMU design
       specification, Clocking and resets). One first stage feeding both
       second stages was refused by the crossing check of sign-off, and
       ``rst_gate`` held back a cycle on assertion failed six runs of the
       locked testbench on its selector checker.
     - ``make reset-offset`` (4,000 resets in 16 seeds, no cycle with
       ``rst_gate`` high and ``rst`` low, so the hold checks never armed,
       and ``rst`` high with ``rst_gate`` low in 1,019 cycles at assertions
       and 1,001 at releases), ``make reset-offset-bad``, in which release
       2.0's synchronizer must fail on the merge lanes (48 hold errors in 4
       seeds of 250 resets) and on ``rst_gate`` high with ``rst`` low (253
       assertions and 285 releases), and the 12 runs of the locked
       testbench

Release 3.0 change review
=========================

Rows DR-33 to DR-37 concern release 3.0, the compact derivative of the
1.5 GHz grade at level ``tmu_compact``, laid out in a smaller L with an
abstract of its own.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-33
     - high
     - The requirements size the outline at 62% starting utilization and
       already call that crowded. At 70% the cells of release 2.0's
       netlist take about 53% of the 21,737 um2 left beside the macros,
       against 41% of 28,156 um2 in release 2.0, before scan, hold
       buffers, repair and padding are added. The plan had no way back if
       that outline failed to route.
     - Releases 1.0 to 2.0 keep their 62% outline. The derivative is a new
       product with an outline of its own, in which every limit of
       ``tmu_1g5`` holds. The first floorplan takes the 70% outline, which
       grows only when a placement or global-route report fails, by the
       fewest row pairs that close it, and never past the 66% outline
       (51,095.3 um2). The locked limits cap the die bounding box at
       51,100 um2.
     - first placement and global route of the 70% outline (no overflow
       after the router's iterations, setup slack +13.6 ps at SS once
       placed), which needed no growth,
       sign-off at level ``tmu_compact``, and the run record First layouts
       of the compact L
   * - DR-34
     - medium
     - A die goal of at most 48,040 um2 left the 70% outline one site of
       margin, so it could not grow. On the left edge the 166 key and
       gather pins at three M4 tracks a pin (0.144 um) need 23.9 um, and
       the plan counted 24.5 um between the A and B banks. The layout
       leaves 22.37 um, since the plan left out the 2.16 um gap of the B
       rows.
     - The die ceiling moved to the 66% outline (51,100 um2). The key and
       gather pins alternate between M4 and M6, one pair in each reserved
       period of M6 and off its reserved and strap tracks.
     - ``make check-placement``, sign-off on the compact database, and no
       router marker on the left edge
   * - DR-35
     - medium
     - If CI does not route level ``tmu_1g5``, the routed DEF checksum of
       release 2.0 is never computed, and if it does not route
       ``tmu_compact``, the level under work is never routed in CI.
     - CI routes both levels and checks release 2.0's checksum. When that
       does not finish in about 30 minutes, or when the RTL changes,
       ``tmu_1g5`` is rebuilt from the release 2.0 commit with its
       checksum and CI routes ``tmu_compact``. The RTL changed (DR-32), so
       the second case applies. ``make release-2-0`` rebuilt ``tmu_1g5``
       from commit 216c0e4 with its checksum ``e29ed68f...``.
     - ``make release-2-0`` and ``make release-2-0-bad`` (one cell moved
       by one site must fail), and the CI trial of release 3.0 (run record
       Release 3.0, CI)
   * - DR-36
     - medium
     - One tree serves both levels, so an RTL change made for the compact
       layout reaches ``tmu_1g5`` as well. Its rebuilt DEF then differs
       from the release checksum, and ``make signoff`` would have to close
       a full-outline part that nobody ships.
     - With the first RTL change after release 2.0, ``tmu_1g5`` is rebuilt
       from the release 2.0 commit, as level ``tmu`` is from the release
       1.2 commit (DR-30), and main's RTL serves ``tmu_compact`` alone.
       This was done with the reset synchronizer change, and main's
       ``make signoff`` now signs off ``tmu_compact``.
     - the rebuild of release 2.0 from its commit with its checksum
       (``make release-2-0``)
   * - DR-37
     - low
     - Three statements of the plan were wrong. Set right, they read as
       follows. The vertical notch edge of the 70% outline still holds its
       256 pins at 0.288 um over its full length. Release 2.0 leaves
       28,156 um2 beside the macros. Release 1.0's outline was sized from a
       larger netlist than release 2.0's (12,459 against 11,502.0 um2 of
       cells).
     - Corrected in the plan. The layout keeps 2.0 um free at each end of
       the vertical notch edge, so its pins take 0.240 um there.
     - none needed

Four further concerns were raised and not shown to fail. IR drop was
expected to rise as the outline shrank, but the compact layout drops 1.50% on
VDD and 1.40% on VSS at release 2.0's strap pitch, worst at the bottom-row B
banks, which stand where they stood in release 2.0. The smaller notch bounds
the activation-buffer controller, and its size is given to that neighbor in
the integration notes (Mojarra-TMU chip integration, Release 3.0 compact
derivative). The view sets of releases 2.0 and 3.0 share the cell name
``tmu``; release 3.0's manifest names its release, and release 2.0's set
is told apart by its tree and its outline (Mojarra-TMU chip integration,
View sets). The region of the similarity
lanes shrank with the outline, and the lanes needed no placement region of
their own, because the global route had no overflow.

Release 3.1 change review
=========================

Rows DR-38 to DR-40 concern release 3.1, the compact part with its power
recovered at level ``tmu_compact_lp``, which keeps release 3.0's abstract.
The figures of the failing cases come from release 3.0's sign-off run, read
by ``make power-breakdown`` (``runs/power_3_0.txt``).

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-38
     - high
     - The standard-cell goal of 50.0 mW needs 2.8 mW less than release
       3.0's 52.8 mW. The macro clock gates save nothing there, because
       their saving is in the macro power, and they add gates and request
       registers. A plan that rested the rest on one step of 2 to 4 mW
       could miss the goal by about 1 mW.
     - The candidates were measured from release 3.0's per-instance power:
       the read-data registers of the wrappers on the free-running clock
       (1,688 flops, 3.99 mW), the free-running registers of merge control
       (1,035 flops, 1.86 mW), the similarity array's gate, open in 74% of
       the workload's cycles over 6,109 flops (14.7 mW), and the tree's
       leaves under closed gates. The first two are gated. The similarity
       array's gate is open only while a pass is in flight, so it could not
       close further; the lane registers after the accumulator, which carry
       one result per 8-cycle round, are gated instead. The cells fell to
       41.2 mW.
     - ``make power-breakdown`` on the sign-off runs of releases 3.0 and
       3.1; the sign-off goal ``cell_power_mw``
   * - DR-39
     - high
     - The total goal of 160 mW is met by the views' clock-pin energy alone.
       The views charge 96.9 mW for every edge at the macro clock pins,
       and gates at the measured duties would save 55.8 mW of it, against
       41.4 mW needed. A compiler SRAM spends most of that energy only when
       it is enabled. With a gate at each macro
       clock pin, the branch up to the gate still toggles in every cycle,
       so on silicon only the standard-cell steps would save power.
     - One gate a macro or B bank pair (16) heads the macro's branch, so
       the branch below it stops as well. The standard-cell goal carries
       the saving that does not rest on the views, and every power figure
       of releases 3.0 and 3.1 has a second figure beside it, with the
       clock-pin energy charged only in the cycles with the chip enable
       high.
     - ``make clock-report`` (gated branches); the second total of ``make
       power-breakdown`` for both releases
   * - DR-40
     - medium
     - A proof that a gate is enabled whenever its chip enable is holds by
       construction once both come from one register, so it tests nothing.
       A read-data gate enabled by the request register passes the macro's
       own edge and captures the previous word. A gate stuck open, or a
       macro gate's test enable stuck high, changes only the power and
       passes every run of the locked testbench.
     - A checker in the extra bench holds each gate to its exact cycles: a
       macro gate in its access cycles, a read-data gate in the cycle after
       each read, a group gate in the cycles of its load enable. It fails
       on a read-data gate a cycle early and on a gate stuck open. Macro
       gates have no flop behind them, so their test enable is tied low.
     - the gate checker and ``make gate-check-bad``; ``make side-by-side``
       of the changed units against release 3.0

Release 4.0 change review
=========================

Rows DR-41 to DR-45 concern release 4.0, release 3.1 laid out again at level
``tmu_m6`` with signal and clock nets on M1 to M6, for an SoC that routes
over the block on M7. The wire figures of the failing cases come from
release 3.1's routed DEF (706.2 mm of signal wire, 50.5 mm of it on M7).

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-41
     - high
     - The grid script derives the M8 and M9 pitch from the sheet
       resistance of the M5 and M7 straps. One more M5 track in the strap
       pitch (2.640 to 2.688 um) steps it from 9.12 to 9.04 um, and fewer M7
       straps step it to 8.56 um. Every M9 supply pin then moves and the
       block no longer takes release 3.1's place. Nothing would have caught
       this. Release 3.0's LEF checksum fails on any new M7 obstruction
       anyway, the plan had no abstract check of its own, and an M7 strap
       widened onto a reserved track passed the planned M7 check.
     - Release 3.1's strap pitches, widths, offsets and V7 rows are fixed
       settings of the level. The M5 straps may move only with their pitch
       kept. The abstract check compares release 4.0's LEF with release
       3.1's with the M7 obstruction taken out of both, and holds the M7
       obstruction to the straps of the routed DEF. The rules report counts
       the reserved tracks of M6 and M7 free of every shape, straps
       included.
     - ``make abstract-check`` and ``make rules-report``, each seen to fail
       on its planted faults (``abstract-check-bad``,
       ``rules-report-bad``); the grid figures in the run record of release
       4.0
   * - DR-42
     - medium
     - M7 is vertical, so its 50.5 mm of signal wire cannot move to M6 and
       must go to M5 or M3. Over the macros the vertical capacity falls
       from about 28.0 to 17.0 tracks a micron, and release 3.0's tightest
       gcell, 122% at the pin edge of the fourth B bank column, would reach
       about 200%. Growing the outline adds no track over the macros.
     - A budget of vertical tracks for each bank column and each channel.
       The shortfall is closed inside the outline: wider channels, M5
       straps over the banks, the macros' pin sides, vertical routes kept
       off the macros, and the cells that serve a bank's pins placed beside
       them.
     - the first global route of release 3.1's clock-tree database without
       M7, with the overflow by layer and direction, the track budget and
       the congestion map (run record First global route without M7). It
       ended without overflow, tightest at 121%, and setup before repair
       was -72.4 ps against -56.9 ps with M7. The feared 200% did not
       appear, because release 3.1 used M5 over the banks lightly
   * - DR-43
     - medium
     - The plan's ceiling of 52,840 um2 lay outside the utilization check
       (66% to 71%), so from 578 rows on CI would fail the placement check.
       The plan also said that every limit of ``tmu_compact_lp`` holds,
       while that level's die band is 48,030 to 48,040 um2.
     - The locked ceiling is 51,100 um2, the compact part's, and the
       utilization window is kept, so the outline grows to 576 rows at most
       (50,407 um2 with release 3.1's netlist). Die area and routing top
       layer are the only limits in which ``tmu_m6`` differs from
       ``tmu_compact_lp``.
     - ``make check-placement`` at every outline tried; the sign-off goals
       at level ``tmu_m6``
   * - DR-44
     - medium
     - The keep-or-grow rule judged the placed timing, whose estimate gives
       every layer one wire RC. 100 um of vertical wire costs about 9 ps on
       M7, 17 ps on M5 and 28 ps on M3, against release 3.1's slack of
       +15.8 ps. The placed database also lacks the clock tree, the hold
       buffers and the spares. A pass at -14 ps would start detailed
       routing and fix the outline before the routed setup is known.
     - Each idea is judged at global route on the clock-tree database with
       the layer-aware estimate. An outline is kept only with no overflow
       and setup at -15 ps or better, and fixed only at the first routed
       pass that meets setup and hold on extracted wires.
     - the global-route and routed timing of each attempt, in the run
       record of release 4.0
   * - DR-45
     - medium
     - Release 3.1 would have been rebuilt by main's flow, while CI and
       ``make signoff`` serve only ``tmu_m6``. Nothing then compared its
       routed DEF with 81ff4743..., although the grid settings, the layers
       and the checks change in scripts that both levels share.
     - Release 3.1 is rebuilt from commit a5ee10b, or from its archive, with
       its own flow (``make release-3-1``, ``release-3-1-signoff``,
       ``release-3-1-bad``), and that tree keeps its check of the abstract
       against release 3.0's checksum.
     - the rebuild of release 3.1 with its routed DEF checksum, and ``make
       release-3-1-bad`` (one cell moved by one site must fail)

One further concern was raised and not shown to fail. It was asked whether
IR drop holds the grid as it is. With half the M7 straps, the share of the
drop in the grid below M8 was worked at 1.73 to 1.97 mV, well inside the
limit of 2% (14 mV), so IR drop does not fix the grid. The grid is kept for
the abstract's sake (DR-41).

Release 4.1 change review
=========================

Rows DR-46 to DR-49 concern release 4.1, release 4.0 laid out again with a
buffer at every switching port's pin and handed over with timing models that
a top reads as they are. The RTL, the synthesized netlist, the outline, the
pins, the grid and the LEF abstract stay release 4.0's.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-46
     - high
     - The plan handed over release 4.0's set with new timing models and
       called the netlist unchanged. With the buffers at the pins,
       ``act_rdata[0]`` drives at most 3 fF in the new models but 22.9 fF
       and wire in release 4.0's GDS and parasitics, so a top would read
       hold up to 12 ps optimistic again. Release 4.0's final netlist,
       parasitics, scan chain order (stitched after placement) and spare
       table no longer fit release 4.1's layout either.
     - Only the RTL, the synthesized netlist, the outline, the pins, the
       grid and the abstract stay release 4.0's. Every other view is written
       from release 4.1's own routed database, the one that passed sign-off
       and the rules report, with a manifest that gives each file's
       checksum.
     - the hand-off set of the release run and its manifest; ``make
       abstract-check`` against release 4.0's abstract
   * - DR-47
     - high
     - A Liberty clock-to-output arc has one table a corner, used by the top
       for setup and hold alike. On ``gather_data[0]`` at SS, with about
       350 ps of tree and clock-to-output, a late-derated table reads hold
       35 ps optimistic and an early one setup as much, against a 2 ps
       target, and a top that also derates the instance counts the 5%
       twice.
     - A late and an early model for each corner, written from the block's
       late and early derates and read with ``read_liberty -max`` and
       ``-min``. Where the model writer cannot derate an arc, the underated
       arc and the top's instruction stay, as a known limit with its cause.
     - the read-back of both models at SS, FF and TT, setup against the late
       and hold against the early model. The model writer puts the derates
       on the setup and hold arcs alone, so the clock-to-output arcs stay
       underated and the derates by hand stay (Mojarra-TMU chip
       integration, Release 4.1)
   * - DR-48
     - medium
     - The plan let a port register at the pin be the port's one cell.
       Sign-off's electrical check asks for a buffer or pad at every port
       that switches, a hold repair would put a delay cell between pin and
       flop, and an ASAP7 scan flop that drives an output needs an inverter.
     - Every port that switches has one buffer at its pin, fixed there
       before the timed placement, with the port register beside it in its
       region. The port nets are kept as they are, so a hold repair goes
       after the buffer. ``clk`` and ``hclk`` have no buffer, and their tree
       roots stand at their pins.
     - sign-off's electrical check; ``make port-buffers`` on the routed
       database, with ``make port-buffers-bad`` (a buffer moved 20 um off its
       pin must fail)
   * - DR-49
     - medium
     - The plan asked for 2 ps agreement at every input and output, while a
       model gives no clock reconvergence credit inside the block. At the
       outputs the block's own timing takes that credit (up to 13 ps at FF
       and 45 ps at SS in earlier read-backs), so the check would fail
       there by construction.
     - Inputs are held to 2 ps, and a credit on an input path is treated as
       at the outputs. At each output the difference less the block's own
       credit on that path is held to 2 ps, and the integration notes publish
       the credit per port group.
     - the read-back tables per port group at SS, FF and TT, with the
       block's credit in a column of its own (run record Release 4.1)

The same reading asked whether the vertical inner edge of the notch holds its
256 pins at six M4 tracks (0.288 um, 73.7 um of edge), which would leave a
61 um band of buffer sites about 43 pins short. It does not: the abstract's
pins there are read and write bits interleaved at five tracks (0.24 um), for
example ``act_rdata[200]`` and ``act_rdata[201]`` 0.48 um apart with a write
bit between, as the pin table of the specification gives from release 3.0
on. The buffer bands are taken from the abstract's pin table. Also read and
found sound: the testbench without a lock keeps the workload's stimulus, on
which the cycle and power goals are measured, and the models are written
without the constraints' driving cells on the clock ports, as since release
1.0.

Release 4.2 change review
=========================

Rows DR-50 to DR-53 concern release 4.2, which writes the timing models of
release 4.1's routed database again with the block's derates in every
clock-to-output arc, and proves mutant 17 equivalent. The RTL, the netlists,
the layout, the constraints and the LEF abstract stay release 4.1's.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-50
     - medium
     - The plan scaled one table of each clock-to-output arc by 1.05 for the
       late model and by 0.95 for the early one. The model writer gives each
       arc a longest-path table and a shortest-path table, and on ports that
       several registers launch they differ widely: ``hrdata[2]`` at FF reads
       257.8 ps from the address register through the read mux and 127.6 ps
       from a data register, at the smallest slew and load. An early model
       made from the longest-path table would read hold optimistic by that
       gap, and a late one made from the shortest would read setup
       optimistic.
     - The late model's longest-path tables take the late factor and the
       early model's shortest-path tables the early factor, and neither is
       made from the other. The read-back tables name the 32 outputs that
       more than one register launches.
     - the read-back of both sides of every output at SS, FF and TT, with
       models as they are; ``make views-derate-bad``
   * - DR-51
     - medium
     - Plain k-induction cannot prove the invariant behind mutant 17. From
       an unreachable state with the sequencer in ``STATE_KEYS`` and the
       merge engine holding a last write behind a low ``act_wr_ready``,
       ``merge_done`` stays low for any number of cycles and then pulses in
       ``STATE_KEYS``, so the proof of the design ends undecided at every
       depth, and a planted fault that ends undecided as well shows
       nothing. A miter whose two copies have cut points of their own
       differs at the first layer end.
     - The proof finds or states the invariants that exclude such states
       (no merge pending and the merge engine idle outside ``STATE_LAYER``),
       shares every cut point between the two copies, fails when undecided,
       and must give a counterexample trace from reset on a planted fault.
     - ``make mutant17-proof`` and ``make mutant17-proof-bad``
   * - DR-52
     - medium
     - The plan derated the clock tree path arcs as well. A top builds and
       balances its tree to them, and no timed path of the top adds them,
       since every clock-to-output and check arc already holds the insertion
       delay. With about 380 ps of maximum and 320 ps of minimum insertion
       at SS, derated arcs would read 399 and 304 ps, so a tree balanced to
       the late model would clock the block's sinks 19 ps early against the
       top's own.
     - The clock tree path arcs stay nominal in both models, and are held
       to the block's own minimum and maximum insertion delay of each clock
       at each corner within 2 ps.
     - the insertion-delay comparison of the read-back, with a planted
       derated arc that must fail
   * - DR-53
     - low
     - Release 4.1's integration notes told a top to put 1.05 and 0.95 on
       the instance. A top that takes release 4.2 and keeps those lines
       derates the outputs twice: a 580 ps clock-to-output arc at SS reads
       639.5 ps instead of 609 ps, with false setup failures and hold
       buffers that it does not need.
     - The integration notes and the release notes give the one change in
       the top's constraints, the removal of release 4.1's two instance
       derate lines, and say what a top that derates the instance anyway
       reads.
     - the read-back's third judgment, the block's derates on the instance
       as well, which must read every port pessimistic or unchanged

Also read and found sound: one factor on one table is exact for a port
whose paths run through standard cells and nets alone, since a derate
changes delays and not slews; the check arcs already hold both derates and
are left alone; no model arc crosses a macro, since the SRAM read data is
registered at once, so the stop on macro paths is a guard (the path tables
of the derate step find no macro in any output's cone or clock network);
the models give ``scan_en`` no arc, since the functional constraints hold it
at 0 by case analysis, and the window that it may take in the shift mode is
given in the integration notes (Mojarra-TMU chip integration, Release 4.3 register fix and scan enable timing).

Release 4.3 change review
=========================

Rows DR-54 and DR-55 concern release 4.3, release 4.2 with a fix in the
register block and ``scan_en`` timed in the shift mode, laid out again from
the changed RTL with new synthesis, placement, clock tree and routing.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-54
     - medium
     - A core reset after a fabric reset alone left ABORTED clear.
       ``hresetn`` alone clears ``run_request``, while the core's run goes
       on with BUSY set, and the abort term was ``run_request &
       core_in_reset``. A ``rst_n`` that followed before the core had
       reported the end of the run ended it with STATUS 0x00 and no ``irq``
       through IRQ_ENABLE[1]. The interface specification (Resets, ``rst_n``
       alone) requires ABORTED.
     - Two ``hclk`` registers in the register block. ``run_untracked`` is
       set by ``hresetn`` and cleared once the core is seen idle, done or in
       reset, or a START is accepted. ``run_unstarted`` is set while
       ``run_untracked`` is set and the core is seen busy, not done and out
       of reset, and cleared by the core's done or reset. The abort term is
       ``(run_request | run_unstarted) & core_in_reset``. A core reset state
       that crossed while ``hresetn`` was low clears ``run_untracked`` before
       ``run_unstarted`` can be set, so both resets together leave STATUS
       at 0.
     - ``test=resets`` (reset orders), which fails on release 4.2's register
       block
   * - DR-55
     - medium
     - ``scan_en`` was untimed in the shift mode. Release 4.2's shift
       constraints held it at 1 by case analysis, and the functional ones
       hold it at 0, so no path started at the port, its input delays had
       no effect, and no scan enable pin of a scan flop or test enable of a
       clock gate had a setup or hold check in either mode.
     - The shift constraints leave ``scan_en`` free, with 5,000 ps ``-max``
       and 0 ``-min`` against ``clk`` and against ``hclk``. The delay given
       against one clock reaches the other clock's registers as a crossing,
       held to one shift period through the port instead of the functional
       crossings' 666.6 ps, which gave -6,217 ps of setup slack at SS on a
       trial. The functional mode still holds ``scan_en`` at 0.
     - ``make scan-en-timing`` at SS and FF, with ``scan-en-timing-bad``;
       sign-off's slack check in the shift mode

Rows DR-56 to DR-59 concern release 4.4, release 4.3 with the register
block's abort flags mended, laid out again from the changed RTL with new
synthesis, placement, clock tree and routing.

.. list-table::
   :header-rows: 1
   :widths: 7 7 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-56
     - medium
     - A START taken one ``hclk`` edge before ``hresetn`` ran, and a core
       reset then left ABORTED clear. The core's busy of that START reaches
       the fabric after the first edge with ``hresetn`` high, where
       ``run_untracked`` cleared on an idle core, so ``run_unstarted`` was
       never set. It failed in all eight clock phases tried at 740.7 ps and
       in one of them at 666.6 ps.
     - A two-bit count set by ``hresetn`` keeps an idle core from clearing
       ``run_untracked`` for three ``hclk`` cycles, enough for the busy of
       such a START with ``clk`` at 711 MHz or more.
     - ``test=resets`` (reset flags, eight set phases), which fails on
       release 4.3's register block
   * - DR-57
     - medium
     - A core reset of an idle core set ABORTED after a run that went on
       through ``hresetn``. With the request cleared, the core's done lasts
       one ``clk`` cycle, which the two-flop ``hclk`` synchronizer mostly
       misses, so ``run_unstarted`` stayed set until the next core reset.
     - A core seen idle clears ``run_unstarted``, since the core's busy
       stays set until its done clears.
     - ``test=resets`` (reset flags, runs through ``hresetn`` once and
       twice), which fails on release 4.3's register block
   * - DR-58
     - low
     - The late model at SS read the setup of ``act_wr_ready`` 5.5 ps
       pessimistic, against the read-back's 2 ps. Release 4.3's netlist fed
       the port's buffer to two pins of one gate and, through an AND gate,
       to a third. The model writer counts every pin that carries the
       launched input as switching together, even on different nets, while
       the block's timing counts only pins on one net, so the falling
       input's setup table stood about 12 ps above the block's own timing.
     - Release 4.4's synthesis builds no such gate on ``act_wr_ready``, and
       every port of every corner reads back within 2 ps. Other ports keep
       such gates, within the criterion.
     - ``make views-readback`` at SS, FF and TT
   * - DR-59
     - low
     - The first layout of release 4.4 had one piece of clock trunk wire on
       M4. The detailed router joined two M5 stubs of ``clknet_leaf_0_clk``
       by a 0.12 um M4 jog where the net's M6 track changed beside a
       reserved M6 track, although the trunks are given M5 and M6 alone.
       Sign-off passed, and the project's rules report failed.
     - The eco stage reads the rules report's clock trunk faults after its
       route, covers each piece with an M4 obstruction, routes the net again
       first and repeats until none is left, at most eight rounds, before it
       takes the obstructions out.
     - the rules report (``make rules-report``) and sign-off's faults check
