==================
Whole sign-off run
==================

The sign-off command ran whole, in both modes at the slow, typical and fast
corners, on the routed database that ``make final`` built from the RTL
freeze commit ce8a532 (``build/tmu/final/tmu.def`` and ``tmu.gds``). A first
run with ``--record`` wrote ``runs/signoff.csv``; every check that applies
passed, but it ended in FAIL because the pending list still held rows for IR
drop, DRC, LVS and the record, which the power-grid and stream fixes had
closed while the run was being prepared. With those rows removed and the
list deleted, a second whole run on the same database ended in PASS. Its
report lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  bench        13 of 13 items passed, 74 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  coverage     4 of 4 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  macros       15 of 15 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 310 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  slack        36 of 36 items passed, 326 s
    PASS  corners      11 of 11 items passed, 355 s
    PASS  crossings    7 of 7 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  lvs          7 of 7 items passed, 464 s
    PASS  gatesim      18 of 18 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  power        4 of 4 items passed, 868 s
    PASS  routing      6 of 6 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1217 s
    PASS  ir           2 of 2 items passed, 1229 s
    PASS  exceptions   3 of 3 items passed, 1651 s
    PASS  constrained  19 of 19 items passed, 1651 s
    PASS  clocks       16 of 16 items passed, 1651 s
    PASS  sdc          21 of 21 items passed, 1652 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional mode, SS / TT / FF
     - +27.5 / +100.7 / +140.2 ps
   * - setup slack, shift mode, SS
     - +469.1 ps
   * - hold slack, worst (FF)
     - +12.6 ps
   * - clock latency and skew, core clock
     - 301.9 ps, 32.8 ps
   * - static IR drop, VDD and VSS
     - 1.34% (9.35 mV), 1.24%
   * - power on the workload
     - 186.0 mW, of which 133.0 mW in the SRAMs
   * - synthesized cells, placed instances, cell area
     - 85,026, 97,126, 14,830 um2
   * - similarity and merge cycle ratios
     - 1.032, 1.010
   * - lines and branches covered, mutants caught
     - 100%, 100%, 28 of 30 and 19 of 20

The checks' own notes say what they left out or estimated: paths through
the SRAMs and the SRAM power rest on their typical-only views; the DRC deck
ran on 116 of the die's 578 windows and 88,201 markers lie in 13 rules that
stock blocks break too; LVS traced the GDS's metal and vias to the cells'
pins, since ASAP7 has no LVS deck; the RTL comparison rests on 20,000 random
cycles for 298 of 50,579 compare points (squares of the key normalizer); the
shift mode was not searched for crossings; glitch power is left out. The
project's own checks (``make clock-report rules-report scan-shift reset-sim
vtmix``) passed on the same database.
