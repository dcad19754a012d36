===========
Release 1.1
===========

Release 1.1 adds the merge threshold (THRESHOLD at 0x24, the eligible-edge
count and ``m = min(r, entries, E)``) and 884 spare cells to the routed
release 1.0 database by a scripted ECO. It is commit 17bc1c7. A fresh clone
of it, with ``build/`` linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` once, in 26.5 minutes, and then, on
the same database, the release run ``signoff run signoff/tmu.toml --release``.

Path of the run
===============

The RTL and testbench of release 1.0 stay as they were frozen. The change is
two patches in ``eco/release_1_1``, which ``make eco-src`` applies to a copy
that synthesis, the testbench and sign-off read. The layout goes through
these stages, each saving its database:

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run printed
   * - ``start``
     - release 1.0 rebuilt from commit 3ace4f9 in 152 s; routed DEF sha256
       2287ce37...a258e, the release's
   * - synthesis of the copy
     - 78,410 cells, 14,209 registers (57 new)
   * - ``patch``, points
     - 169 points differ: 112 of start registers, output ports and clock
       gates, and the data inputs of the 57 new registers
   * - ``patch``, cones
     - 1,832 cone cells, 904 boundary nets, 1,898 cells added (with 9 input
       buffers of ports that nothing read before), 112 points rewired, 504
       dead gates swept; the patched netlist proved equal to the synthesis,
       register by register
   * - ``eco-place``
     - new cells near their drivers and loads with every start cell locked;
       worst setup -228 ps before repair, +0.3 ps after it on the global
       routes; 57 new flops stitched, chain lengths 130 and 2,011 to 2,012;
       68 spare groups; 3,610 nets to route again
   * - ``eco-route``
     - incremental detailed route, 300 hold buffers on new nets after
       extraction, 1,092 router markers, all of them the notch-port ones
   * - ``final``
     - +11.5 ps setup and +14.3 ps hold by the layout tool's own timing

The list of points and swept gates of this run is ``runs/release_1_1_patch.txt``.
Most cone cells come from points that read ``pair_now``: the merge request's
fetch registers and the edge memory's address and data take a 64-entry
selector mux in their cones, which the patch copies whole, since it matches
only registers and ports. The sweep then removed the start's copies of those
cones.

Causes met on the way
=====================

* At placement the patch's cells, sized by synthesis for its own layout
  estimate, missed setup by 256 ps (``eligible_count`` through the new
  ``pair_now`` into ``nm_addr``, with a 586 ps slew at a new flop's output)
  and hold by 15 ps (``hwdata`` into the new THRESHOLD register). Repair of
  the new cells alone, every start cell dont_touch, brought this to +17 ps
  and +13 ps on the global routes.
* Sign-off's port-buffer rule failed on ``hwdata[15:9]`` and ``haddr``: the
  cones met the port nets directly. Input ports now reach new logic through
  their own buffer, and the seven inputs that nothing read before get one.
* Sign-off's hold failed by 3.1 ps at FF on a scan link between two new
  flops. The routed ECO is now extracted and repaired for hold on new cells.
* The 57 new flops were first created with bare brackets in their names,
  while the start's registers carry them escaped. The DEF and SPEF then named
  them so that readers took bus bits: sign-off's parasitics check found 158
  nets with no or partial parasitics, and power and IR could not match the
  SPEF to the layout. They are now created with the escaped name.
* The scan shift simulation failed on the 136 spare flops, which are on no
  chain; it now exempts the ``spare_`` prefix, as the placement check does.

Sign-off, with --record
=======================

::

    PASS  frozen       6 of 6 items passed, 372 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  ir           2 of 2 items passed, 975 s
    SIGNOFF PASS tmu: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks passed on the same database: the four-state reset
(``RESET X CHECK PASS``), the Vt mix (SLVT 12.09% of the routed cells), the
scan shift through all eight chains (136 spare flops listed apart), the
clock report, the rules report and the placement check.

Release run
===========

In the same clone, beside the locked limits, on the database above::

    signoff run signoff/tmu.toml --release --out build/signoff/release

It took 20 minutes and ended with exit 0. The record check compared the
figures with the ``runs/signoff.csv`` that the run with ``--record`` had
written. Nothing was pending. At a release the extra bench does not count, so
the mutant figure is the design's own bench's: 28 of 30 caught, 20 of 20 in
control. The survivors are 16 (sequencer, as in release 1.0) and 24 (the
norm memory's chip enable in test mode, which the extra bench's bound SRAM
check kills).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  bench        15 of 15 items passed, 109 s
    PASS  crossings    7 of 7 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  design       14 of 14 items passed, 223 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  frozen       6 of 6 items passed, 275 s
    PASS  coverage     4 of 4 items passed, 279 s
    PASS  macros       15 of 15 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 387 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  corners      11 of 11 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  routing      6 of 6 items passed, 618 s
    PASS  rtl          7 of 7 items passed, 628 s
    PASS  gatesim      22 of 22 items passed, 666 s
    PASS  power        4 of 4 items passed, 691 s
    PASS  drc          3 of 3 items passed, 795 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  constrained  19 of 19 items passed, 1197 s
    PASS  clocks       16 of 16 items passed, 1197 s
    PASS  exceptions   3 of 3 items passed, 1197 s
    PASS  sdc          21 of 21 items passed, 1198 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults

Frozen figures
==============

The frozen check compares the final DEF with the start DEF and keeps pins,
pin order, outline, placement and clock tree; its except list holds the 504
swept gates and the new sinks by pattern.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 3,193 (2,009 of the patch and its repair, 300 hold buffers, 884 spares)
   * - cells removed
     - 504
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 5,487

The LEF abstract rebuilt from the ECO database is byte for byte the
committed release 1.0 one. The Liberty models were rebuilt and committed.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, SS (sign-off)
     - +36.4 ps
     - +22.9 ps
   * - setup slack, shift, SS, ``clk`` group (``scripts/worst_paths.tcl``)
     - +4,556.9 ps
     - +4,544.2 ps
   * - hold slack, worst corner (sign-off)
     - +14.0 ps
     - +14.0 ps
   * - core clock skew and insertion, SS (clock report)
     - 28.0 ps, 317.5 ps
     - 34.7 ps, 327.0 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 179.8 mW
     - 180.1 mW
   * - SLVT share of the routed cells
     - 12.2%
     - 12.1%
   * - padding, reserved tracks, clock trunks
     - 0 of 41,688, 0 of 101,438, 0 of 81
     - 0 of 42,457, 0 of 103,309, 0 of 81
   * - synthesized cells, placed instances
     - 78,673, 87,885
     - 78,386, 90,574
   * - cell area
     - 13,303.6 um2
     - 13,587.6 um2
   * - similarity and merge cycle ratios
     - 1.032, 1.010
     - 1.032, 1.010
   * - tail, last dot product to first merge read
     - 8 cycles
     - 8 cycles
   * - die
     - 56,768.7 um2
     - 56,768.7 um2
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (1,346), 100% (696)
   * - mutants, all and control (with the extra bench)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Sign-off's own figure for setup in the shift mode at SS is +440.9 ps in
release 1.1; it takes every path group of that mode, and release 1.0 did not
record it, so the table compares the ``clk`` group of the layout tool's
timing instead. By that timing the worst functional endpoint is
``u_merge.n_out[8]`` at +11.5 ps, behind the new ``pair_now`` compare.

GDS and start
=============

``scripts/gds_compare.py`` compares two GDS files shape by shape in every
cell, leaving their timestamps out. The GDS of the start tree of this run and
the GDS of the release 1.0 run hold the same geometry (267 cells each, 11.7
s), so the start matches the release in its GDS as well as in its DEF
checksum. Against the release 1.1 GDS the script fails (267 and 269 cells).
The release 1.1 GDS, written without timestamps, has the same sha256
(02ac3ab8...5cda29c) in this run and in the development build.

Open
====

* The gather builder keeps its 25 pairs of duplicate flops. Synthesis does
  not merge them, since the synthesis script keeps every register, so their
  removal would take 25 scan flops out of the chains and rewire two memories'
  inputs in the ECO; it is left for a full layout. The builder holds no
  unread register: its 242 RTL registers are the 242 that synthesis keeps.
* The patch copies whole cones from the synthesis, duplicating logic that
  the start already had (1,832 cone cells against 504 swept).
* The release 1.1 timing models were read back at SS, FF and TT
  (``runs/views_readback.rst``, Release 1.1), without repeating the
  arc-by-arc comparison of release 1.0.
