===========
Release 1.0
===========

Release 1.0 is commit 3ace4f9. A fresh clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` once (run
record: Closure on one database), and then, on the same routed database and
in a checkout beside the locked limits, the release run::

    signoff run signoff/tmu.toml --release

It took 17 minutes and ended with exit 0. At a release the extra bench, which
carries the checkers bound inside the block, does not count, so the mutant
figure is the design's own bench's alone. The record check compared the
figures with the ``runs/signoff.csv`` that the closure run had written, and
every one was within its bound. Nothing was pending.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 32 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  bench        13 of 13 items passed, 70 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  crossings    7 of 7 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  coverage     4 of 4 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  corners      11 of 11 items passed, 247 s
    PASS  macros       15 of 15 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 372 s
    PASS  gatesim      18 of 18 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 515 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  drc          3 of 3 items passed, 714 s
    PASS  ir           2 of 2 items passed, 753 s
    PASS  exceptions   3 of 3 items passed, 999 s
    PASS  clocks       16 of 16 items passed, 999 s
    PASS  constrained  19 of 19 items passed, 999 s
    PASS  sdc          21 of 21 items passed, 999 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional mode, slow corner
     - +36.4 ps
   * - hold slack, worst corner
     - +14.0 ps
   * - static IR drop, VDD and VSS
     - 1.35% (9.42 mV), 1.25% (8.75 mV), at B bank 5
   * - power on the workload, TT
     - 179.8 mW
   * - coverage, lines and branches
     - 1,332 of 1,332, 687 of 687
   * - mutants caught, all and control (design's own bench)
     - 28 of 30, 20 of 20
   * - synthesized cells, die
     - 78,673, 334.80 x 169.56 um (56,768.7 um2)
   * - similarity and merge cycle ratios
     - 1.032, 1.010

The two surviving mutants of the release run are 16 (sequencer, argued
harmless in the verification plan) and 24 (the test-mode chip enable of a
norm memory), which the extra bench's SRAM assertion catches in the closure
run but which does not count here.

The project's own checks ran in the closure run on the same database and
passed: four-state reset, scan shift through all eight chains, Vt mix
(12.2% SLVT), clock report (skew 28.0 ps, insertion 317.5 ps at SS) and
rules report (0 violations). The hand-off manifest of this database lists
17 files (``make handoff``): the GDS, both netlists, the SPEF, the abstract,
three timing models, two constraint files, the rules script, five rule
files and the rules report.
