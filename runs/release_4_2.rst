===========
Release 4.2
===========

Release 4.2 is release 4.1's routed database with timing models that carry
the block's derates in every clock-to-output arc, and with mutant 17 proved
equivalent to the design. A fresh clone of commit a08a7e3, beside the
locked limits and with ``build/`` linked to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` as one command in 37.4 minutes::

  SIGNOFF PASS tmu_m6: 30 passed; not applicable: frozen, antenna, levels, record
  release: build/tmu_m6/final/tmu.def has the release sha256 6de45b650b7d8f06be1b5743b98dff601a32fb4ef0297d126a2987a0d7908af2
  handoff-compare: 6 files new and 16 equal to release 4.1's
  record: 21 figures of tmu_m6 in runs/signoff.csv equal those of runs/signoff_4_1.csv

Every project check passed, among them the derate step's ten planted inputs,
the read-back at SS, FF and TT with its ten planted faults, and the hand-off
comparison with its planted fault. The clone was then brought to commit
bb3138c, which adds the mutant 17 proof, its tool notes and the verification
plan and changes no flow, constraint or view file (``git diff --name-only
a08a7e3 bb3138c`` names the ``Makefile``, ``doc/verification.rst``,
``tests/formal/``, ``tools/README.rst`` and ``tools/logs/``), and the release
run ``signoff run signoff/tmu_m6.toml --release`` ran on the same database::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 5 s
  PASS  slack        36 of 36 items passed, 372 s
  PASS  mutants      2 of 2 items passed, 931 s
          note: survivor 17 (all): rtl/tmu_sequencer.sv:99: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
  PASS  ir           2 of 2 items passed, 1180 s
  PASS  faults       10 of 10 items passed, 133 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tmu_m6: 31 passed; not applicable: frozen, antenna, levels

It took 28.1 minutes. The mutants are 29 of 30 over all modules and 20 of 20
in control logic, by the bench of ``design.json`` alone, with mutant 17 the
only survivor, as in release 4.1, and coverage is 100% of lines and branches.
The ten planted faults of the project's checks were each caught with their
own message. The rebuilt check found the six committed models equal to the
built ones.

Timing models
=============

The derate step reads the factors from the constraints' derate lines (cells
and nets 1.05 and 0.95, the SRAM cells 1.10 and 0.90). No output's data cone
or clock network holds an SRAM or a cell with a derate of its own, so every
clock-to-output arc takes the cell and net factor. At each corner::

  views derate: tmu_SS_late: 357 groups (without sdf_cond) and 714 tables (cell_rise, cell_fall) scaled by 1.05, largest change 37.845 ps (act_wr_data[130] cell_rise 756.9 to 794.745 ps)
  views derate: tmu_SS_early: 357 groups (with sdf_cond) and 714 tables (cell_rise, cell_fall) scaled by 0.95, largest change 36.582 ps (act_wr_data[130] cell_rise 731.64 to 695.058 ps)
  views derate: tmu_FF_late: 357 groups (without sdf_cond) and 714 tables (cell_rise, cell_fall) scaled by 1.05, largest change 20.886 ps (act_wr_data[187] cell_fall 417.71 to 438.596 ps)
  views derate: tmu_FF_early: 357 groups (with sdf_cond) and 714 tables (cell_rise, cell_fall) scaled by 0.95, largest change 20.316 ps (act_wr_data[181] cell_fall 406.33 to 386.014 ps)
  views derate: tmu_TT_late: 357 groups (without sdf_cond) and 714 tables (cell_rise, cell_fall) scaled by 1.05, largest change 26.935 ps (act_wr_data[181] cell_rise 538.69 to 565.625 ps)
  views derate: tmu_TT_early: 357 groups (with sdf_cond) and 714 tables (cell_rise, cell_fall) scaled by 0.95, largest change 26.180 ps (act_wr_data[181] cell_rise 523.61 to 497.430 ps)

Each derated file differs from the model writer's only in its first line,
its library comment and the values of the scaled tables. The check arcs,
transitions, capacitances, limits, period, pulse width, power and the clock
tree path arcs are byte-equal to release 4.1's. On ``hrdata[2]`` at FF, which
13 registers launch, the two tables stay apart as the two sides need:

.. list-table::
   :header-rows: 1

   * - Table, smallest slew and load
     - Release 4.1, both models
     - Release 4.2 late
     - Release 4.2 early
   * - longest paths (address register through the read mux)
     - 257.77 ps
     - 270.659 ps
     - 257.77 ps
   * - shortest paths (a data register)
     - 127.55 ps
     - 127.55 ps
     - 121.173 ps

The 32 outputs that more than one register launches are ``hrdata[0]`` to
``hrdata[25]`` (5 to 15 registers), ``irq`` (6) and ``act_rd_valid``,
``act_rdata_ready``, ``act_wr_valid``, ``gather_valid`` and ``key_ready``
(2, the port register and the reset synchronizer). The read-back tables list
each of them with both sides.

Clock tree path arcs
--------------------

Both models' clock tree path arcs are the model writer's, nominal, and agree
with the block's minimum and maximum insertion delay over the 13,982
register and memory clock pins of ``clk`` and the 131 of ``hclk``, timed
without derates and without a driver on the clock ports, at every point of
the transition axis (0 to 319.7 ps), within 0.005 ps at SS, FF and TT. At SS
and zero transition the block's insertion is 243.71 to 307.15 ps on ``clk``
(rising) and 72.94 to 79.50 ps on ``hclk``.

Read-back
=========

The tables of both releases, each headed by its judgment, are
``runs/readback_4_2.txt`` (this run) and ``runs/readback_4_1.txt`` (release
4.1's models as ``make release-4-1`` rebuilt them, read again with the new
read-back). Worst figures over both driver pairs, model minus block in ps,
outputs less the block's credit, positive optimistic:

.. list-table::
   :header-rows: 1

   * - Judgment, corner
     - Release 4.1 inputs
     - Release 4.1 outputs
     - Release 4.2 inputs
     - Release 4.2 outputs
   * - models, SS
     - -0.84 to +0.38
     - +11.08 to +29.50, 698 misses
     - -0.84 to +0.38
     - -0.75 to +0.25
   * - models, FF
     - -0.61 to +0.22
     - +5.96 to +17.15, 698 misses
     - -0.61 to +0.22
     - -0.27 to +0.13
   * - models, TT
     - -0.73 to +0.28
     - +7.91 to +21.75, 698 misses
     - -0.73 to +0.28
     - -0.37 to +0.19
   * - derates on the instance (release 4.1's instruction), SS
     - -0.84 to +0.38
     - -0.75 to +0.25
     - not judged
     - not judged
   * - derates on every cell, 1.0 on the model's cell, SS / FF / TT
     - not judged
     - not judged
     - -1.02 to +0.09 / -0.72 to +0.03 / -0.85 to +0.05
     - -0.78 to +0.09 / -0.35 to +0.02 / -0.40 to +0.07
   * - derates on every cell, the model's included, SS / FF / TT
     - as the next column
     - up to +0.09 (SS), over the 0.01 allowed
     - -1.02 to +0.09 / -0.72 to +0.03 / -0.85 to +0.05
     - -32.38 to -10.21 / -18.26 to -5.71 / -23.14 to -7.28

Release 4.2's models read as they are give, at every port and corner, what
release 4.1's gave only with the derates put on the instance by hand. A top
that derates every cell and gives the model's cell 1.0 reads the same within
0.2 ps. One that derates the model's cell as well reads every output
pessimistic by 5% of its arc, as DR-53 expects, and every input as without
the derates but for its own derated drivers (0.15 to 0.40 ps more
pessimistic at SS). Input pins stay at most 1.59 fF at SS, 1.68 fF at TT and
1.82 fF at FF, on ``clk``.

Mutant 17 proof
===============

``make mutant17-proof`` in the work folder, four runs at a time::

  pass rtl_similarity: 1 of 1 proved in 20 s
  pass rtl_block: 6 of 6 proved in 83 s
  pass rtl_miter: 3 of 3 proved in 8 s
  pass late_similarity: 1 of 1 proved in 21 s
  pass late_block: 6 of 6 proved in 33 s
  pass late_miter: 3 of 3 proved in 10 s
  pass rtl_cover: 1 of 1 reached in 12 s
  pass late_cover: 2 of 2 reached in 14 s
  formal: 8 passed, 0 failed

``make mutant17-proof-bad``, a merge that starts again on its finished list::

  pass planted_block: done_in_layer, running_in_layer failed at step 32, 32 in 51 s, trace build/formal/bad/mutant17_planted_block/engine_0/trace.vcd
  pass planted_miter: done_equal failed at step 33 in 29 s, trace build/formal/bad/mutant17_planted_miter/engine_0/trace.vcd
  formal: 2 passed, 0 failed

Both traces start from reset (``rst`` and ``rst_gate`` high in their first
cycle). The equivalence checker, tried once on the same question, ended
without an answer after 12 minutes (tools notes, Equivalence). Sign-off's
own count is unchanged: mutant 17 survives its draw, as it must for a change
that no port can show.

Hand-off set
============

``make signoff`` wrote the hand-off set from the database, and ``make
handoff-compare`` held its manifest (``runs/handoff_4_2_manifest.txt``) to
release 4.1's (``views/release_4_1/manifest.txt``)::

  file                      release 4.1  release 4.2  verdict
  rules/build_rules.py     101e155eab5d 101e155eab5d  equal
  rules/clock_route.tcl    63ec6a398b48 63ec6a398b48  equal
  rules/padding.tcl        898d7dcf8b7f 898d7dcf8b7f  equal
  rules/reserved.tcl       a51e64173c00 a51e64173c00  equal
  rules/rules.txt          ba766f637038 ba766f637038  equal
  rules/tracks.tcl         d6f47204f4ae d6f47204f4ae  equal
  rules_report.log         60bbf50af11c 60bbf50af11c  equal
  scan_chains.txt          9f706b651159 9f706b651159  equal
  spares.txt               ff064bf35e66 ff064bf35e66  equal
  tmu.gds                  07e3e8252901 07e3e8252901  equal
  tmu.lef                  eb62ad93fa3f eb62ad93fa3f  equal
  tmu.spef                 5b4c2af15e16 5b4c2af15e16  equal
  tmu.v                    18f7308bc1c1 18f7308bc1c1  equal
  tmu_FF_early.lib         791cc0445f51 7fd9d3ad9301  new
  tmu_FF_late.lib          8fe884e17d67 80a7ac32f553  new
  tmu_SS_early.lib         5f0abbf604d8 da5b298740b6  new
  tmu_SS_late.lib          d02e3e996f5c bdd644fae5df  new
  tmu_TT_early.lib         671b66eb41b7 d8110612b073  new
  tmu_TT_late.lib          58127de24284 ae1f3985ecad  new
  tmu_func.sdc             bc952d5f2203 bc952d5f2203  equal
  tmu_physical.v           08e5296ce674 08e5296ce674  equal
  tmu_shift.sdc            f2f5a098cd4f f2f5a098cd4f  equal
  handoff-compare: 6 files new and 16 equal to release 4.1's

Figures
=======

The record that the run wrote equals release 4.1's row figure for figure
(21 figures, ``make same-record``): power 133.886 mW with 42.241 mW in the
cells, setup +22.2 ps and hold +11.0 ps, 738,381 um of wire, 90,628 cells and
13,551.4 um2. The project's checks gave release 4.1's figures as well: the
clock report's skew of 49.4 ps and insertion delay of 331.7 ps at SS, SLVT
at 12.53% of the routed cells, the rules report at zero on 40,378 padded
cells and 243 trunk nets, the port buffers at 4.18 um at most, 14,089 flops
on eight chains, the power breakdown at 133.886 mW. The release run's figures are release 4.1's
too: setup +22.2 / +117.3 / +163.2 ps (func, SS / TT / FF) and +296.5 ps
(shift, SS), hold +25.3 / +19.9 / +11.0 ps, IR drop 1.03% (7.18 mV) on VDD
and 0.95% on VSS, sign-off's clock skew 52.6 ps and clock slew 44.7 ps at TT,
port registers within 20.2 ps of the mean, 22,551 and 3,103 cycles.
Release 4.1's run record and release notes gave its setup slack at FF as
+164.2 ps. Its release run's report holds 0.163164 ns, as this one does, so
those two figures are corrected to +163.2 ps.

CI
==

``.ci/run`` on a clean clone of commit c53479b (the release records of this
run), with an empty ``HOME`` and nothing else running, passed in 21.5
minutes (1,292 s). Its flow routed the same DEF (sha256 6de45b65...8af2),
and every part passed. The mutant 17 proof ran beside the flow, adding no
time to it::

  rtl-check: 29 files equal to release 3.1 (a5ee10b418ca55bdd661675b53731680051e448e)
  port buffers: PASS, largest distance 4.18 um (limit 5.0 um)
  formal: 8 passed, 0 failed
  pass planted_block: running_in_layer failed at step 21 in 126 s, trace build/formal/bad/mutant17_planted_block/engine_0/trace.vcd
  pass planted_miter: done_equal failed at step 33 in 29 s, trace build/formal/bad/mutant17_planted_miter/engine_0/trace.vcd
  formal: 2 passed, 0 failed
  PASS  slack        36 of 36 items passed, 327 s
  PASS  routing      6 of 6 items passed, 508 s

The commits after c53479b change the integration notes' wording and the
tool list of ``.ci/run``, which now also checks that SymbiYosys is installed.
