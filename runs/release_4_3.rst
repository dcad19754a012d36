===========
Release 4.3
===========

Release 4.3 mends one fault of the register block and times ``scan_en`` in
the shift mode, and is laid out again from the changed RTL with the same flow
and floorplan. This record gives the runs that decided it.

Register fix
============

A core reset that followed a fabric reset alone left ABORTED clear: the
abort term was ``run_request & core_in_reset``, and ``hresetn`` clears
``run_request`` while the core's run goes on. Two ``hclk`` flags now mark a
run that the core holds without a request since ``hresetn`` (Mojarra-TMU
design specification, Register block and interrupt). The bench's
``resets`` test ends with the three reset orders on a run that waits in its
first key phase. With release 4.2's RTL (a copy of commit f00e8b3 with the
new testbench) its run with seed 1 fails::

  ERROR 10846000 ps: STATUS 0x00000000 after the resets (fabric_first) during a run, expected 0x00000008
  ERROR 10848000 ps: irq 0 after the resets (fabric_first) with IRQ_ENABLE[1] set, expected 1
  BENCH FAIL

With the fix all twelve runs of the bench pass, and both orders' runs
(``+test=reset_orders``, seeds 8 and 9) print::

  resets in order fabric_first during a run: STATUS 0x00000008
  resets in order core_first during a run: STATUS 0x00000000
  resets in order together during a run: STATUS 0x00000000

The same two runs passed on a scratch copy with ``LANES`` = 2. The orders
first ran as two bench runs of their own; sign-off's design check then
failed with ``bench/runs: 14 runs (at most 12)``, so they moved to the end of
the ``resets`` test and the first clone's sign-off was stopped.

Scan enable in the shift mode
=============================

With the case analysis on ``scan_en`` removed from the shift constraints, the
first trial on the new layout gave setup slacks of -6,217.3 ps (SS, ``clk``)
and -5,515.0 ps (SS, ``hclk``) from ``scan_en``: its input delay against one
clock reached the other clock's registers through the crossing bound of
666.6 ps. Two false paths through the port took those pairs out, and the
slack check passed, but the next clone's sign-off failed its constrained
check::

  FAIL  constrained  18 of 19 items passed, 3159 s
          fail crossings/shift: clk to hclk: no bound on the paths to u_cdc.u_sync_busy.stage_first$_DFF_P_/SE, u_cdc.u_sync_busy.stage_second$_DFF_P_/SE and 131 more; hclk to clk: no bound on the paths to g_a_bank[0].u_sram.ce$_DFF_P_/SE, g_a_bank[0].u_sram.rdata[0]$_DFF_P_/SE and 14017 more

The false paths became ``set_max_delay -ignore_clock_latency`` through the
port at one shift period, 10,000 ps, which keeps those crossings bounded.
The routed DEF did not change (the shift-hold stage found nothing to mend
either way), and the worst path from ``scan_en`` into ``hclk`` registers is
now the one timed against ``clk`` through that bound. On
release 4.2's database the shift-hold stage, run with ``scan_en`` free,
found 8 scan enable pins 15.3 ps short of hold at FF and mended them with
two buffers; on the new layout it found none. ``make scan-en-timing`` on the
routed database::

  # corner clock setup SLACK_PS LATEST_PS ENDPOINT hold SLACK_PS EARLIEST_PS ENDPOINT
  SS clk setup 2728.5 7728.5 g_b_bank[3].u_sram.u_read_gate.u_icg/SE hold 57.5 -57.5 u_sim_array.lane[3].u_lane.sum_held[14]$_DFF_P_/SE
  SS hclk setup 3902.2 8902.2 u_regs.irq_enable[1]$_SDFFE_PP0P_/SE hold 169.2 -169.2 u_regs.result_layers_q[6]$_SDFFE_PP0P_/SE
  FF clk setup 3815.8 8815.8 g_b_bank[1].u_sram.u_read_gate.u_icg/SE hold 17.2 -17.2 u_key_norm.nm_wdata[31]$_DFF_P_/SE
  FF hclk setup 4419.5 9419.5 u_regs.irq_enable[1]$_SDFFE_PP0P_/SE hold 79.0 -79.0 u_regs.result_layers_q[6]$_SDFFE_PP0P_/SE

The ``scan_en`` tree is some twenty buffers deep and takes about 2 ns at SS
to the far clock gates, so its setup has thousands of picoseconds in hand
and hold at FF is the close side. ``make scan-en-timing-bad``, with the
case analysis put back, found no path at FF and stopped, as it must.

Layout
======

The new RTL was synthesized and laid out with the flow unchanged. Two runs of
the whole flow at eight threads, one in the work folder and one by accident
in a copy of its build folder, wrote the same routed DEF, sha256
250e6aaab6a26a1ca3158f73e739ebddcfef69b3b937a999d9cd10a6c3e07a8d, in under
12 minutes each. The flow's router report keeps its 1,092 notch-edge
markers and no other. Synthesis gives 77,121 cells against release 4.2's
76,747 for the two new flops, as the mapping moves, and the routed block has
91,199 cells with 884 spares.

Sign-off
========

A fresh clone of commit 1c11c9c beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` as one
command in 74.3 minutes::

  SIGNOFF PASS tmu_m6: 30 passed; not applicable: frozen, antenna, levels, record
  PASS  mutants      2 of 2 items passed, 1908 s
          note: survivor 17 (all): rtl/tmu_sequencer.sv:99: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
  PASS  constrained  19 of 19 items passed, 2982 s
  PASS  clocks       16 of 16 items passed, 2982 s
          port_skew/func/SS/clk: 0.031435 ns (at most 0.03333), u_merge.u_stream.gather_last$_DFFE_PP_/CLK at 0.2983, mean 0.2669; 0 of 915 port registers over
  PASS  ir           2 of 2 items passed, 1851 s
          drop/VDD: 1.0269 % (at most 2), 7.19 mV at g_b_bank[2].u_sram.g_half[1].u_macro (83.312, 12.96)
          drop/VSS: 0.95443 % (at most 2), 6.68 mV at g_b_bank[2].u_sram.g_half[1].u_macro (83.312, 12.576)

The routed DEF was the work folder's (250e6aaa...7a8d), and the views that
the clone built equal the committed ones. The project's own checks then ran
on the same database: the four-state reset simulation, the Vt mix by unit
(16.10% SLVT), the scan chains and their shift, the clock report, the rules
report, the placement check, the abstract check of the committed and the
built abstract, the port-buffer check, the ``scan_en`` window and its
planted fault, the power breakdown and its three planted faults, the derate
step and its ten planted inputs, the read-back's ten planted faults, the
hand-off set and its comparison with release 4.2's manifest and its planted
fault all passed::

  clock report: PASS (slow skew 51.6 ps, insertion 325.6 ps; fast 37.9 and 196.4 ps)
  rules report: PASS
  check_placement: PASS
  abstract check: PASS
  port buffers: PASS, largest distance 4.18 um (limit 5.0 um)
  scan shift: PASS
  scan-en-timing-bad: scan_en held by case analysis was detected
  views-derate-bad: every planted fault stopped the step with its own message, and the real inputs passed
  views-readback-bad: 10 of 10 planted faults failed the read-back
  handoff-compare: 15 files new and 7 equal to release 4.2's
  handoff-compare-bad: the changed abstract and the old model were detected

The read-back failed at SS, and ``make signoff`` ended with exit 1 for it
alone::

  readback: FAIL 2 misses at SS
  readback: PASS at FF, models: every port within 2 ps, ...
  readback: PASS at TT, models: every port within 2 ps, ...

The hand-off comparison, release 4.2's checksum against release 4.3's
(first twelve digits)::

  file                      release 4.2  release 4.3  verdict
  rules/build_rules.py     101e155eab5d 101e155eab5d  equal
  rules/clock_route.tcl    63ec6a398b48 63ec6a398b48  equal
  rules/padding.tcl        898d7dcf8b7f 898d7dcf8b7f  equal
  rules/reserved.tcl       a51e64173c00 a51e64173c00  equal
  rules/rules.txt          ba766f637038 ba766f637038  equal
  rules/tracks.tcl         d6f47204f4ae d6f47204f4ae  equal
  rules_report.log         60bbf50af11c 7f60d6339706  new
  scan_chains.txt          9f706b651159 682236f6388d  new
  spares.txt               ff064bf35e66 3cfd500bfd17  new
  tmu.gds                  07e3e8252901 ad606c79ddcd  new
  tmu.lef                  eb62ad93fa3f eb62ad93fa3f  equal
  tmu.spef                 5b4c2af15e16 eeab643542d5  new
  tmu.v                    18f7308bc1c1 9d95393f5ce5  new
  tmu_FF_early.lib         7fd9d3ad9301 40b0c213085a  new
  tmu_FF_late.lib          80a7ac32f553 e3e268c8daab  new
  tmu_SS_early.lib         da5b298740b6 b81cd5839e0d  new
  tmu_SS_late.lib          bdd644fae5df 14bcba00e2b9  new
  tmu_TT_early.lib         d8110612b073 a440dbc0277a  new
  tmu_TT_late.lib          ae1f3985ecad 2369480359a1  new
  tmu_func.sdc             bc952d5f2203 4d19e076d372  new
  tmu_physical.v           08e5296ce674 291543538f46  new
  tmu_shift.sdc            f2f5a098cd4f 3dc51482474f  new

The manifest is kept as ``runs/handoff_4_3_manifest.txt``.

Figures
=======

Every figure of ``runs/signoff.csv`` that moved, release 4.2 against release
4.3, and why:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.2
     - Release 4.3
     - Cause
   * - ``setup_slack_ns``
     - 0.022207
     - 0.020462
     - the new placement and tree
   * - ``hold_slack_ns``
     - 0.010998
     - 0.010223
     - the same
   * - ``power_mw``, ``cell_power_mw``
     - 133.886, 42.2414
     - 134.555, 42.8534
     - the new layout, with 16.10% SLVT cells against 12.53% and 6,031 um
       more wire
   * - ``cell_area_um2``
     - 13551.4
     - 13591.9
     - the new netlist and repair
   * - ``synth_cells``
     - 76,747
     - 77,121
     - the two new flops and a new mapping
   * - ``wire_length_um``
     - 738,381
     - 744,412
     - the new placement
   * - ``timed_endpoints``
     - 60,925
     - 75,085
     - ``scan_en`` timed in the shift mode
   * - ``exceptions``, ``excepted_endpoints``
     - 16, 290
     - 17, 42,746
     - the bound of one shift period on ``scan_en``'s crossings
   * - ``max_delays_ns``
     - 0.6666
     - 10.6666
     - the same bound

The cycle counts, the ratios, the areas of core and die and the bench
figures are unchanged. The port registers lie within 31.4 ps of the mean
clock arrival, against 20.2 ps in release 4.2 and a limit of 33.3 ps.

Read-back
=========

The tables of every judgment are ``runs/readback_4_3.txt``. Worst figures
over both driver pairs, model minus block in ps, outputs less the block's
credit, positive optimistic:

.. list-table::
   :header-rows: 1

   * - Judgment, corner
     - Inputs
     - Outputs
   * - models, SS
     - -5.50 to +0.42 (two misses, ``act_wr_ready`` setup)
     - -0.73 to +0.25
   * - models, FF
     - -0.86 to +0.22
     - -0.32 to +0.12
   * - models, TT
     - -0.99 to +0.28
     - -0.42 to +0.18
   * - derates on every cell, 1.0 on the model's cell, SS / FF / TT
     - -5.82 to +0.12 / -0.96 to +0.04 / -1.15 to +0.09
     - -0.77 to +0.09 / -0.34 to +0.03 / -0.45 to +0.06
   * - derates on every cell, the model's included, SS / FF / TT
     - as the row above
     - -31.07 to -10.42 / -17.51 to -5.61 / -21.89 to -7.33, pessimistic

The two misses are one port at SS. With the constraints' driver the late
model gives ``act_wr_ready`` 61.07 ps of setup slack where the block has
66.57 ps, and 61.37 against 65.08 ps with the second pair. The model's worst
is the falling input, with a setup of 53.31 ps, while the block's falling
paths have 72.01 ps of slack and its worst is the rising input. In a session
with the model's constraints and the input at 0 delay and 10 ps of
transition, the falling input's setup is 45.44 ps and the rising one's 50.30
ps, against 56.68 and 50.28 ps in the model's first row: the rising table
agrees and the falling one stands 11.2 ps higher. Leaving the constraints'
exceptions or case analysis out of the block's timing changes none of the
falling paths. No cause in the design or the constraints was found, and the
model writer has no option that bears on it (tool notes, Timing models). The
miss is on the safe side, a setup that a top reads with time it does not
use, and it stays listed.

CI
==

``.ci/run`` on a clean clone of commit 1c11c9c, with an empty ``HOME`` and
nothing else running, ended with exit 0 after 2,425 s (40.4 minutes). Its
flow routed the same DEF (250e6aaa...7a8d)::

  rtl-check: 28 files equal to release 3.1 (a5ee10b418ca55bdd661675b53731680051e448e), 1 changed as listed: rtl/tmu_ahb_regs.sv
  PASS  mutants      2 of 2 items passed, 461 s
  PASS  slack        36 of 36 items passed, 587 s
  PASS  routing      6 of 6 items passed, 931 s
  formal: 2 passed, 0 failed

The early check on the clock-tree DEF, whose constrained check had failed on
the false paths in an earlier trial on commit 33ca2d7, passed. That earlier
trial was not counted. The commits after 1c11c9c change the records and the
documents alone.

Release run
===========

The release run ``signoff run signoff/tmu_m6.toml --release`` then ran in
the same clone, brought to commit 45f26af, which changes the records and the
documents alone, on the same database::

  PASS  mutants      2 of 2 items passed, 1338 s
  PASS  constrained  19 of 19 items passed, 2780 s
  PASS  faults       10 of 10 items passed, 341 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tmu_m6: 31 passed; not applicable: frozen, antenna, levels

It took 52.4 minutes. The ten planted faults, the three of the clock report
among them, were each caught with their own message, and every figure lies
within 2% of the record that ``make signoff`` wrote.
