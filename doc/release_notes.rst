==========================
Mojarra-TMU release notes
==========================

Release 1.2
===========

Release 1.2 adds a key-error interrupt to release 1.1 as a metal-only change
of its routed database. Every cell keeps its master and its place, fill
included, and only the M1 to M5 and V1 to V4 masks change. The outline, the
pins and their order, the power grid, the clock trunks and the reserved
tracks are those of release 1.1, and the LEF abstract is the release 1.0
abstract, byte for byte. The figures of the release 1.2 database are given
in the run record Release 1.2 (``runs/release_1_2.rst``).

What it adds
------------

* IRQ_ENABLE[2] (0x0C) enables the KEY_ERROR interrupt, so that
  ``irq = (DONE & IRQ_ENABLE[0]) | (ABORTED & IRQ_ENABLE[1]) | (KEY_ERROR & IRQ_ENABLE[2])``.
  The bit resets to 0 with ``hresetn``, and IRQ_ENABLE keeps its write rules
  (no wait state, no range check, writable while BUSY). CAP[25] reads 1.
* KEY_ERROR is set at the end of a run, so the new interrupt rises at the
  same ``hclk`` edge as DONE and never earlier. It is a run-end error
  interrupt for software that does not take the DONE interrupt
  (Mojarra-TMU interface specification, Interrupt).
* The hand-off set gains ``scan_chains.txt``, which gives each chain's
  scan-in and scan-out ports, length, flop order and link polarity,
  generated from the routed database. ``spares.txt`` marks every used spare
  with its function (Mojarra-TMU chip integration, Hand-off set).

Compatibility
-------------

* Software that wrote ones to the unused bits of IRQ_ENABLE, which release
  1.1 and earlier ignored, now enables the KEY_ERROR interrupt. After a run
  with a key-stream error ``irq`` then stays high until STATUS[4] is
  cleared, even when the handler clears DONE. Such software must write bit 2
  as 0 or clear STATUS[4] as well.
* Scan chain 0 has 131 flops, one more than in release 1.1. Its new last
  flop, ahead of ``scan_out[0]``, is the used spare that holds
  IRQ_ENABLE[2], and every other flop keeps its position in its chain. Since
  the spare drives ``scan_out[0]`` from its QN output, every earlier bit of
  chain 0 leaves one shift later and inverted, so the chain's parity turns
  from even to odd. Chains 1 to 7 are unchanged. Test patterns must take the
  chain lengths, order and link polarity from ``scan_chains.txt``.
* The timing models are rebuilt, since the arcs to ``irq`` and ``hrdata``
  change.

How it is made
--------------

* The change is ``eco/release_1_2/rtl.patch`` and ``tests.patch``, which
  ``make eco-src`` applies after release 1.1's patches. Its synthesis has
  exactly the registers of the spare implementation, IRQ_ENABLE[2] being one
  flop with the synchronous ``hresetn`` reset of bits [1:0].
* The start is the release 1.1 routed database, rebuilt from the release 1.1
  commit and checked against the checksum of its routed DEF.
* The patch is designed at gate level. A spare scan flop, which has no reset
  pin, holds IRQ_ENABLE[2] with spare gates on its data input for the reset
  and the write, and spare gates form the read data and ``irq``. The flop
  keeps its spare name, and the patched netlist is proved equal to the
  release 1.2 synthesis with a generated match list from spare instance to
  RTL register. ``make spare-patch-bad`` shows that a wrong match and the
  unpatched netlist are refused.
* The changed nets are routed with every other net held as fixed wiring
  and M5 as the top layer. Sign-off keeps the base layers and the wiring on
  M6 to M9 and V5 to V8 of release 1.1, and a per-layer comparison of the
  two GDS files shows which layers changed.

Main figures
------------

From the release 1.2 run, commit b547818 (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict
     - SIGNOFF PASS, 30 passed; release run: ``SIGNOFF PASS tmu: 31 passed``
   * - worst setup, func, SS, and worst hold
     - +22.8 ps, +14.0 ps
   * - core clock skew and insertion, SS
     - 34.7 ps, 327.0 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 180.1 mW, of which 133.8 mW in the SRAMs
   * - synthesized cells, placed instances
     - 78,311, 90,574
   * - metal-only ECO against release 1.1
     - 0 cells added, removed, resized or moved; 12 spares used; 31 nets
       rerouted on M1 to M5; only M1 to M5 and V1 to V4 differ in the GDS
   * - scan chains
     - chain 0 131 flops (130 in release 1.1), chains 1 to 7 2,011 to
       2,012 flops, unchanged
   * - coverage, mutants
     - 100% of lines and branches; 29 of 30 and 20 of 20 (28 of 30 by the design's own bench alone)

Known limits
------------

Those of release 1.1 hold. Unused spare flops remain on no scan chain. The
release 1.2 timing models were read back at SS, FF and TT with the same
model-to-block differences as release 1.1 (run record: Read-back of the
hand-off timing views, Release 1.2); the worst ``hrdata`` setup at the block
fell from 267.6 to 207.1 ps at SS, on the address decode net that the patch
tapped.

Release 1.1
===========

Release 1.1 adds the merge threshold and spare cells to release 1.0 by a
scripted ECO on its routed database. It is built from commit 17bc1c7 and
judged on the database that one ``make signoff`` built from a fresh clone
(run record: Release 1.1). The outline, the pins and their order, the power
grid, the macros, the clock trunks and every unchanged cell are those of
release 1.0, and the LEF abstract is the release 1.0 abstract, byte for byte.

What it adds
------------

* THRESHOLD (0x24, RW, reset 0x8000) holds a signed score T. An edge is
  eligible when its score is at least T, and a layer merges the first
  ``m = min(r, NA, E)`` edges of the selector's order, E being the number of
  eligible edges. START copies T for every layer of the run, and a write while
  BUSY is refused with ERROR. CAP[24] reads 1. At the reset value every edge
  is eligible, so software that never writes THRESHOLD sees release 1.0
  exactly, cycle for cycle (Mojarra-TMU interface specification, Registers).
* 68 groups of spare cells (884 cells: INV, NAND2, NOR2, AOI22, OAI22, XOR2,
  BUF, scan flops and tie cells), inputs tied low, outputs open, on a 22 um
  grid twice as dense over the control units, listed in the hand-off set's
  ``spares.txt`` (Mojarra-TMU chip integration, Spare cells).
* GDS files are written without timestamps; two builds of this release gave
  the same file.

How it is made
--------------

* ``rtl/``, ``tb/``, ``model/`` and ``tests/`` hold release 1.0. The change
  is ``eco/release_1_1/rtl.patch`` and ``tests.patch``, which
  ``make eco-src`` applies to a copy.
* ``make start`` rebuilds the release 1.0 routed database from commit
  3ace4f9 and checks its DEF checksum.
* ``make patch`` lists the 169 compare points that differ between the start
  netlist and the new synthesis by an equivalence run, adds the 57 new
  registers and the fan-in cones of the changed points, sweeps the 504 gates
  left without a load, and proves the patched netlist equal to the synthesis.
* ``make eco-place eco-route`` place the new cells in free sites with every
  start cell locked, repair timing on new cells only, hang the new flops on
  the nearest clock leaf and into the shortest chains of their domain, add
  the spares, and reroute only the nets whose pins changed.

Main figures
------------

From the release 1.1 run (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict
     - SIGNOFF PASS, 30 passed; release run: ``SIGNOFF PASS tmu: 31 passed``
   * - worst setup, func, SS, and worst hold
     - +22.9 ps, +14.0 ps
   * - core clock skew and insertion, SS
     - 34.7 ps, 327.0 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 180.1 mW, of which 133.8 mW in the SRAMs
   * - synthesized cells, placed instances
     - 78,386, 90,574
   * - ECO against release 1.0
     - 3,193 cells added, 504 removed, 0 resized, 0 moved, 5,487 nets rerouted
   * - similarity and merge cycle ratios, tail
     - 1.032, 1.010, 8 cycles
   * - coverage, mutants
     - 100% of lines and branches; 29 of 30 and 20 of 20 (28 of 30 by the design's own bench alone)

Known limits
------------

Those of release 1.0 below hold, and:

* The gather builder keeps its 25 pairs of duplicate flops, since removing
  them would take 25 scan flops out of the chains in the ECO.
* The patch duplicates logic that the start already had (1,832 cone cells
  against 504 swept).
* The release 1.1 timing models were read back at SS, FF and TT and differ
  from the block as the release 1.0 models did (run record: Read-back of the
  hand-off timing views); the arc-by-arc comparison was not repeated.

Release 1.0
===========

Release 1.0 is the token merging unit ``tmu``, hardened flat on ASAP7 at
1.35 GHz with six similarity lanes, 24 SRAM macros and the L-shaped outline
of the RTL freeze. It is built from commit 3ace4f9 and judged on the routed
database that one ``make signoff`` built from a fresh clone (run records:
Closure on one database, Release 1.0).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, 27 modules, ``LANES = 6``
     - ``rtl/``
   * - design, interface and integration specifications, verification plan,
       review table
     - ``doc/``
   * - bit-exact reference model, case generator and ten cases
     - ``model/``, ``tests/cases/``
   * - port-level testbench, its bound checkers and the SRAM models
     - ``tb/``
   * - constraints of the functional and shift modes
     - ``constraints/``
   * - synthesis script, layout flow, rules script and own checks
     - ``tools/``, ``flow/``, ``scripts/``
   * - LEF abstract and timing models at SS, TT and FF
     - ``views/``, proved equal to the ones rebuilt from the routed database
   * - hand-off set: GDS, netlists with and without physical cells, SPEF,
       self-contained SDC per mode, rules and rules report, manifest
     - ``make handoff`` into ``build/tmu/handoff/``

Changes since the RTL freeze
----------------------------

* The outline is fixed at the L of the RTL freeze, and the placement check
  fails on any other.
* 1,238 registers that held a constant were removed from the RTL, with no
  change at the ports (78,673 synthesized cells against 85,026).
* ``hresetn`` alone during a run of several layers lets the whole run
  continue, without DONE, RESULT or ``irq`` (Mojarra-TMU interface
  specification, Resets).
* The tail of requirement 12 is measured in every layer of every run by a
  checker bound to the RTL, and the first pair of a layer is checked to be
  read one beat a cycle.
* The router's markers at the notch ports are sorted, and any other marker
  fails the route.
* The final stage writes self-contained constraints of each mode for
  integration.

Main figures
------------

From the closure run (``runs/closure.rst``) unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed; release run: ``SIGNOFF PASS tmu: 30 passed``
   * - worst setup, func, SS, and worst hold
     - +36.4 ps, +14.0 ps
   * - core clock skew and insertion, SS
     - 28.0 ps, 317.5 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 179.8 mW, of which 133.8 mW in the SRAMs
   * - synthesized cells, placed instances
     - 78,673, 87,885
   * - die, bounding box
     - 334.80 x 169.56 um, 56,768.7 um2
   * - similarity and merge cycle ratios
     - 1.032, 1.010
   * - last dot product to first merge read
     - 8 cycles (``make bench``)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught
     - 29 of 30 and 20 of 20 (28 of 30 by the design's own bench alone, which binds at a release)

Known limits
------------

* The SRAM timing and power views are typical only. Paths through the
  macros, the SRAM power and the grid's macro loads are estimates.
* The timing models carry no derates on their clock-to-output arcs and give
  no clock reconvergence credit inside the block. A top must put the
  block's derates on the macro and keep up to 12 ps of hold margin on
  ``act_rdata`` and ``key_valid`` (Mojarra-TMU chip integration, Views).
* The router's own report keeps 1,092 markers of the notch ports against the
  notch, which the route stage sorts and sign-off's routing check does not
  find.
* Mutant 16 of the sequencer survives, and its harmlessness rests on an
  argument and an internal assertion, not on a proof.
* The merge's pair preparation limits small tokens to one pair every 12
  cycles, as the design specification states.

Not checked
-----------

* The DRC deck ran on 116 of the die's 578 windows, as sign-off samples them.
* LVS traced metal and vias to the cells' pins; the kit has no LVS deck.
* The RTL check rests on 20,000 random cycles for 111 of 44,723 compare
  points; equivalence holds ``scan_en`` at 0.
* The shift mode was not searched for crossings, and glitch power is left
  out of the power figure.
* The views were read back at SS and FF, not TT, and without wires at the
  top (run record: Read-back of the hand-off timing views).
* No silicon exists; every figure is from the tools named in the run
  records.
