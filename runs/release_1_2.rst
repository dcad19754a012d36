===========
Release 1.2
===========

Release 1.2 adds the key-error interrupt (IRQ_ENABLE[2] KEY_ERROR, CAP[25]
and the third term of ``irq``) to the routed release 1.1 database as a
metal-only change made of spare cells. It is commit b547818. A fresh clone of
it, with ``build/`` linked to an empty folder and the locked limits beside
it, ran ``make signoff SIGNOFF_FLAGS=--record`` once, in 29.1 minutes, and
then, on the same database, the release run ``signoff run signoff/tmu.toml
--release``.

Path of the run
===============

The change is two patches in ``eco/release_1_2``, which ``make eco-src``
applies after those of release 1.1. The layout goes through these stages,
each saving its database:

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run printed
   * - ``start``
     - release 1.1 rebuilt from commit 17bc1c7 in 299 s (its own make first
       rebuilt release 1.0 from the archive that it holds); routed DEF
       sha256 144ceeb6...45acd8, the release's
   * - synthesis of the copy
     - 78,335 cells, 14,210 registers (one new, ``u_regs.irq_enable[2]``)
   * - ``spare-patch``
     - load condition of IRQ_ENABLE and its complement found from bits 1 and
       0, address decode nets, CAP select, inverted reset, clock leaf
       ``clknet_leaf_1_hclk`` and a scan enable 3.7 um from the flop; 12
       spares used, 31 nets changed, no cell added, removed or resized; the
       patched netlist proved equal to the synthesis with the match list
   * - ``spare-route``
     - 103,155 nets held as special wiring (1,715,034 shapes), 31 nets
       routed up to M5, 1,092 router markers, all of them the notch-port
       ones; 103,290 other nets unchanged line for line in the DEF
   * - ``final``
     - +11.5 ps setup and +14.3 ps hold by the layout tool's own timing

The routed DEF had sha256 6db1041c...bf522 and the GDS 3672ab4c...a139, the
same as in a build of the same sources in another folder.

The patch
=========

The new bit is stored in a spare scan flop, which has no reset pin, so its
data input takes ``hresetn & (load ? hwdata[2] : q)``, with ``load`` the
condition that loads bits 1 and 0 (the write enable or the reset). The
spares were taken nearest to the cells that they join, seven of them from
the group beside the register block.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_039_flop_0``
     - IRQ_ENABLE[2] (``u_regs.irq_enable[2]``, same polarity), last flop of
       chain 0
   * - ``spare_039_inv_1``
     - the bit's true output
   * - ``spare_039_aoi_0``, ``spare_039_nor_0``
     - write or hold, and the synchronous ``hresetn`` reset
   * - ``spare_039_inv_0``, ``spare_039_oai_0``
     - ``irq`` = release 1.1 terms or ``KEY_ERROR & IRQ_ENABLE[2]``
   * - ``spare_039_nor_1``, ``spare_035_nor_1``
     - IRQ_ENABLE read select from the address decode, and read phase with
       the bit
   * - ``spare_043_aoi_0``, ``spare_043_inv_1``
     - ``hrdata[2]`` with the new term
   * - ``spare_054_inv_0``, ``spare_054_nor_1``
     - ``hrdata[25]``, CAP[25], from the CAP select of the low address bits
       and the high address bits

Every tapped net was checked to have its release 1.1 wiring on M5 and
below. The 31 changed nets with their pins and layers are listed in
``runs/release_1_2_nets.txt``: 15 existing nets that gained or lost a pin
(the taps, the clock leaf, the scan enable, the chain 0 link and the old
drivers of ``irq``, ``hrdata[2]`` and ``hrdata[25]``), the tie nets of the
four spare groups, and 12 new nets.

The new paths at the corners of the layout tool's own timing, on the routed
database:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``hwdata[2]`` to the spare flop's data
     - +426.5 ps
     - +40.6 ps
     - +17.8 ps
   * - to ``irq``
     - +579.2 ps
     - +158.2 ps
     - +72.9 ps
   * - to ``hrdata[2]``
     - +269.1 ps
     - +242.9 ps
     - +111.8 ps
   * - to ``hrdata[25]``
     - +403.3 ps
     - +268.2 ps
     - +126.3 ps

Hold was met with the cells in place, so no spare buffer or inverter pair
was needed for delay. The flop's clock arrives at 88.6 ps at SS, against
87.6 ps for IRQ_ENABLE[1] and a mean of 89.1 ps over the ``hclk`` port
registers; sign-off counted 128 such registers, against 127 in release 1.1,
none of them outside its window of 93.8 ps.

Causes met on the way
=====================

* The net of ``hrdata[24]``, which has the function that CAP[25] needs, and
  the leaf net of IRQ_ENABLE[1:0], ``clknet_leaf_3_hclk``, both reach M6 in
  release 1.1. CAP[25] is built from the CAP select of the low address bits
  and the high address bits with two spares, and the flop takes the nearest
  leaf on M5 and below.
* Spare cells and their tie nets are dont_touch, which refuses every
  disconnection (ODB-0370, ODB-0372). The patch lifts the flag while it runs
  and sets it again at its end.
* A first patch put a spare inverter between the flop and ``scan_out[0]`` to
  keep chain 0's polarity. The placement check refuses a link that arrives
  inverted, and the plan has the flop itself ahead of ``scan_out[0]``, so the
  inverter went. Chain 0 now turns from even to odd parity, as the chain
  description gives.
* A first routing read the patched DEF into a scratch session and spliced
  the routes back into the DEF. Its database, read again from that DEF, held
  the supply pins first, and the LEF abstract written from it differed in
  pin order from the committed one. The changed nets are now routed on the
  patched database itself, every other net held as a special copy of its
  shapes with its own wire detached, and the wires are attached again
  afterwards.
* With the wires left attached while the copies stood, the router saw both
  and reported 865,509 markers (cut shorts of nets with themselves). Detached,
  only the 1,092 notch-port markers remain.

Sign-off, with --record
=======================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  frozen       15 of 15 items passed, 359 s
    PASS  gatesim      24 of 24 items passed, 581 s
    PASS  mutants      2 of 2 items passed, 980 s
    SIGNOFF PASS tmu: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks passed on the same database: the four-state reset
(``RESET X CHECK PASS``), the Vt mix (SLVT 12.09% of the routed cells), the
scan shift through all eight chains with lengths and order traced from the
netlist (chain 0 131 flops, odd parity, 135 free spare flops on no chain),
the clock report, the rules report (0 of 42,457 padded cells, 0 of 103,321
track checks, 0 of 81 trunk nets), the placement check and the per-layer
GDS comparison. ``make handoff`` wrote the hand-off set with the chain
description.

Release run
===========

In the same clone, beside the locked limits, on the database above::

    signoff run signoff/tmu.toml --release --out build/signoff/release

It took 28 minutes and ended with exit 0. The record check compared the
figures with the ``runs/signoff.csv`` that the run with ``--record`` had
written. Nothing was pending. At a release the extra bench does not count, so
the mutant figure is the design's own bench's: 28 of 30 caught, 20 of 20 in
control, as in release 1.1.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  placement    4 of 4 items passed, 245 s
    PASS  macros       15 of 15 items passed, 314 s
    PASS  crossings    7 of 7 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  coverage     4 of 4 items passed, 364 s
    PASS  frozen       15 of 15 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 401 s
    PASS  electrical   13 of 13 items passed, 490 s
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  slack        36 of 36 items passed, 500 s
    PASS  corners      11 of 11 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  routing      6 of 6 items passed, 776 s
    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  rtl          7 of 7 items passed, 841 s
    PASS  power        4 of 4 items passed, 962 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  ir           2 of 2 items passed, 1172 s
    PASS  exceptions   3 of 3 items passed, 1662 s
    PASS  constrained  19 of 19 items passed, 1662 s
    PASS  clocks       16 of 16 items passed, 1662 s
    PASS  sdc          21 of 21 items passed, 1663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults

Run again on a new machine
==========================

The build folder of the runs above was lost with their machine, and the
installed ``signoff`` is now version 1.6d. The release was run again from
a fresh clone of commit 22ed8a9, whose layout sources equal b547818's (the
later commits change the start's synthesis hints for the equivalence job and
the records), with ``build/`` linked to an empty folder and the locked
limits beside it:

* ``make signoff SIGNOFF_FLAGS=--record`` took 41.8 minutes, ended in
  ``SIGNOFF PASS tmu: 30 passed`` and passed the project's own checks
  (``RESET X CHECK PASS``, SLVT 12.09%, placement, rules, scan shift, clock
  report, per-layer GDS comparison). It rebuilt the same routed DEF
  (6db1041c...) and GDS (3672ab4c...) as above, and wrote a
  ``runs/signoff.csv`` equal to the committed one.
* ``signoff run signoff/tmu.toml --release --out build/signoff/release`` on
  that database took 26.4 minutes, with exit 0: ``SIGNOFF PASS tmu: 31
  passed; not applicable: antenna, levels, faults``, the record check 22 of
  22, every figure as in the tables of this record.

The release 1.2 timing models were read back on this database at SS, FF and
TT (run record: Read-back of the hand-off timing views, Release 1.2).

CI
==

A trial of ``.ci/run`` on a clean clone of 22ed8a9 with an empty ``HOME``
passed in 1,813 s (30.2 minutes), with the start built from the release 1.1
commit in the history. An earlier trial, on a clone of 74fd66d, failed at
the equivalence of the routed netlist after about 16 minutes: its search had
no answer after 8 minutes without hints for the release 1.1 part of the
netlist, and was ended. The start now keeps the release 1.1 synthesis stages
and the equivalence job takes them as hints beside the new ones (2 minutes
at 4 threads in a manual run).

With the except check of release 1.1 added, a trial on a clean clone of
b3b04bb passed in 2,104 s (35.1 minutes), all parts in a row. CI now runs
sign-off's checks of the sources (lock, design, bench, coverage, mutants)
beside the flow, and its routing, slack and structure checks beside the
project's checks of the routed layout, each in its own folder and outside
make's stamps. A trial on a clean clone of f3c9030 with an empty ``HOME``
passed in 1,199 s (20.0 minutes), every part and planted fault as before.
``make ci`` with an unknown sign-off check and stand-in flow targets was
seen to fail, with both sign-off parts' errors printed.

Frozen figures and layers
=========================

The frozen check compares the final DEF with the release 1.1 DEF and keeps
pins, pin order, outline, placement, base layers and clock tree, and the
layers M6 to M9 and V5 to V8. Its except list, written by ``make
frozen-except`` from the patch's match list, holds the spare flop as the
clock tree's new sink; the check reported no except name that matches no
change. Release 1.1's list (504 removed gates and 7 added flop patterns)
stands in its commit's configuration. Since the run on the new machine,
``make release-1-1-except-check`` writes it again with that release's own
script from the patch stage of the rebuilt start and fails on a
difference: on the database of that run it passed, and
``release-1-1-except-bad``, with one removed gate dropped from the patch
stage's list, saw the check fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 31
   * - base layers, M6 to M9, V5 to V8
     - 0 changes each

``make gds-layers`` compared the release 1.1 and 1.2 GDS layer by layer. The
lines below are from the rebuild of release 1.2 from its commit in the release
2.0 work (``make release-1-2-signoff``, whose routed DEF and GDS equal this
run's); an earlier copy of this excerpt gave 33 and 242 added shapes on M1 and
M2, which no run of this GDS prints::

    19/0    M1 drawing       changed: 0 shapes removed, 28 added; placement of VIA_VIA12
    20/0    M2 drawing       changed: 217 shapes removed, 240 added; placement of VIA_VIA12; placement of VIA_VIA23
    40/0    M4 drawing       changed: 39 shapes removed, 83 added; placement of VIA_VIA34; placement of VIA_VIA45
    50/0    M5 drawing       changed: 5 shapes removed, 27 added; placement of VIA_VIA45
    55/0    V5 drawing       equal
    60/0    M6 drawing       equal
    gds_layers: 775 placed cells differ, 9 of 42 layers changed
    gds_layers: only layers of M1 M2 M3 M4 M5 V1 V2 V3 V4 changed; every other layer is equal

The 775 placed cells that differ are via cells. Every layer below M1 and
every layer from V5 up is equal. The LEF abstract rebuilt from the database
is byte for byte the committed one; the Liberty models were rebuilt and
committed.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, SS (sign-off)
     - +22.9 ps
     - +22.8 ps
   * - setup slack, shift, SS, ``clk`` group (``scripts/worst_paths.tcl``)
     - +4,544.2 ps
     - +4,544.2 ps
   * - hold slack, worst corner (sign-off)
     - +14.0 ps
     - +14.0 ps
   * - core clock skew and insertion, SS (clock report)
     - 34.7 ps, 327.0 ps
     - 34.7 ps, 327.0 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 180.1 mW
     - 180.1 mW
   * - SLVT share of the routed cells
     - 12.1%
     - 12.1%
   * - synthesized cells (sign-off count), registers
     - 78,386, 14,209
     - 78,311, 14,210
   * - placed instances
     - 90,574
     - 90,574
   * - wire length
     - 680,589 um
     - 680,831 um
   * - scan chain 0
     - 130 flops
     - 131 flops
   * - free spares
     - 884
     - 872
   * - coverage, mutants (all, control)
     - 100%, 100%; 29/30, 20/20
     - 100%, 100%; 29/30, 20/20

Open and unchecked
==================

* The testbench is the RTL's. The spare implementation is covered by the
  proof before routing, sign-off's equiv and rtl checks and the gate-level
  simulation, not by a run of its own.
* The shift mode was not searched for crossings, as in release 1.1: the
  crossings check of the release run notes that a mode that only shifts
  scan chains is not searched. The scan shift simulation runs every chain.
* Sign-off's DRC deck runs on a draw of 116 of the die's 578 windows. In
  the release run's draw, wiring of 7 of the 31 changed nets lay in a drawn
  window (two windows beside the register block). On the database of the
  run on the new machine, ``signoff run signoff/tmu.toml --only drc --seed
  1`` and ``--seed 2`` (each with its own ``--out``) drew other windows and
  passed with 0 judged violations (89,928 and 87,974 markers in the rules
  that stock blocks break too, not judged). Together the three draws put
  wiring of 30 of the 31 changed nets, the spare flop's group among them,
  in a checked window; ``net7883`` (x 323 to 329 um, y 2.3 um) lay in none.
  The windows were read with ``scripts/drc_window_cover.py``, which takes a
  window's extent from its cut layers and reports which nets' wire pieces
  touch it; it does not say that a net's whole wiring was checked. It was
  run from the clone's ``build/`` as ``$PYTHON_EXE drc_window_cover.py --def
  tmu/final/tmu.def --nets runs/release_1_2_nets.txt`` with the three drc
  folders, and seen to fail on a net list that names a net not in the DEF.

::

    signoff/release/drc: 116 windows; 7 of 31 nets touch one
    signoff/drc_seed1/drc: 116 windows; 30 of 31 nets touch one
    signoff/drc_seed2/drc: 116 windows; 26 of 31 nets touch one
    drc_window_cover: 30 of 31 nets have wiring in a drawn window; not in any: net7883
