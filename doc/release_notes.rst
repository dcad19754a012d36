===============================
Mojarra-TMU release 1.0 notes
===============================

Release 1.0 is the token merging unit ``tmu``, hardened flat on ASAP7 at
1.35 GHz with six similarity lanes, 24 SRAM macros and the L-shaped outline
of the RTL freeze. It is built from commit 3ace4f9 and judged on the routed
database that one ``make signoff`` built from a fresh clone (run records:
Closure on one database, Release 1.0).

Contents
========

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
============================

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
============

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
============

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
===========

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
