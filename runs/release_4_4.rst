===========
Release 4.4
===========

Release 4.4 mends the register block's two abort flags of release 4.3 and is
laid out again from the changed RTL with the flow unchanged. This record
gives the runs that decided it.

Abort flags
===========

Release 4.3's flags judged, from synchronized levels of the core's busy and
done, whether the core held a run that the fabric had not started. A START
taken one ``hclk`` edge before ``hresetn`` showed as the core's busy only
after ``run_untracked`` had cleared on an idle core, and the one-cycle done
of a run that went on through ``hresetn`` was mostly missed by the
synchronizer, so ``run_unstarted`` stayed set for a later core reset of the
idle core. A two-bit count set by ``hresetn`` now keeps an idle core from
clearing ``run_untracked`` for three ``hclk`` cycles, and a core seen idle
clears ``run_unstarted`` as well.

``test_reset_flags`` runs at the end of the bench's ``resets`` test. With
release 4.3's register block and the new testbench, seed 1 fails::

  ERROR 13499000 ps: STATUS 0x00000000 after a core reset ended the START met by hresetn at clk phase 0.438, expected 0x00000008
  ERROR 13500000 ps: irq 0 after a core reset ended the START met by hresetn at clk phase 0.438 with IRQ_ENABLE[1] set, expected 1
  ERROR 15857000 ps: STATUS 0x00000008 after the core reset when idle after a run through hresetn 1 times, START at clk phase 0.125, expected 0
  ...
  ERROR 20607000 ps: STATUS 0x00000008 after the core reset when idle after a run through hresetn 2 times, START at clk phase 0.875, expected 0
  ERROR 20608000 ps: irq high after the core reset when idle after a run through hresetn 2 times, START at clk phase 0.875

and seed 2 with the same ten errors. ``+test=reset_flags`` alone fails on
release 4.3's block at seeds 1 to 6, with the START met by ``hresetn``
failing at phase 0.438 alone at 666.6 ps and at all eight phases at
740.7 ps, and the core reset of the idle core failing at every phase at
666.6 ps (one of four at 740.7 ps). With the mend all twelve runs of the
bench pass, and ``reset_flags`` passes its flag checks at seeds 1 to 6 and
at 740.7 ps. At ``LANES`` = 2 (a scratch copy) the ``resets`` runs and
``reset_flags`` at seeds 1 to 3 pass; the ``eligible`` run there ends at its
watchdog, since its budget is set for six lanes.

``reset_flags`` alone at seeds 4 and 5 also ends with one error of the
bench's macro clock gate check in ``g_a_bank[3]``, on release 4.3's and 4.4's
register blocks alike::

  ERROR 6526000 ps: macro clock gate (tmu_tb.dut.g_a_bank[3].u_sram.u_gate_check.u_macro): gated clock edges 1 in a cycle without ce, expected 0

Prints added to a copy of the check show its processes on ``clk`` missing
the falling edge at 6,525.347 ns, which the clock gate model sees, so the
gate's edge of the cycle before is counted into the next cycle, whose
enable is low. No other process of the check's sixteen copies saw that edge
either. The cause in the simulator was not found, and the bench's own runs
do not meet it.

Timing models
=============

On release 4.3's database the late model at SS read the setup of
``act_wr_ready`` 5.5 ps pessimistic. The model writer was run again on that
database in sessions of its own with one change each
(``tools/logs/act_wr_ready_joint.txt``). The falling input's table came from
the setup of ``u_merge.u_feed.act_wr_valid``, whose next state was an OA33
gate taking the port's buffer on A2 and A3 and, through an AND gate with the
inverse of A1, on B3. The writer counts all three as switching together,
while the block's timing counts only the two on one net, and the table stood
12.5 ps above the block's own margin of that path at every input
transition. With that gate's B3 arc disabled, or the input on B3 alone, the
writer agreed with the block within 0.03 ps. A false path through B3 does
not help, since the writer leaves out ``-through`` exceptions, and turning
the joint-input setting off in the writer alone moved other pins by up to
18 ps.

A search of the routed netlists for a cell that takes an input port's
signal on pins of two nets, within three levels of its buffer, finds that
gate on release 4.3's database and none on ``act_wr_ready`` in release
4.4's, whose synthesis built that logic differently. Release 4.4's models
read back within 2 ps at every port of every corner.

Layout
======

The new RTL was synthesized and laid out with the flow unchanged. Synthesis
gives 76,748 cells, 14,093 of them registers. The work folder's run and a
fresh clone's whole flow wrote the same routed DEF, sha256
0952c1475002d46667742f71e4624d1eb2d34cf249bccabb8f5e9fd80d5e168f, with setup
+19.6 ps and hold +9.9 ps by the flow's final report. On that database the
clone's ``make signoff`` ended in ``SIGNOFF FAIL tmu_m6 (not signed off): 29
passed; failed: faults``: every check of sign-off's own passed, while the
faults check found the project's rules report failing without any fault::

  clock trunk           333          1
  FAIL: clock trunk: 1 violations
    clknet_leaf_0_clk M4 (90.576 54.672) (90.696 54.696)

Every other project check passed on that database, the read-back included.
The trunk ran on M6 along y = 54.352 um and went on at 54.416 um; the two M5
stubs that join the tracks were bridged by 0.12 um of M4, below the reserved
M6 track at 54.288 um. Routing the net again alone, routing it first,
routing its two neighbours on M5 and M6 again with it, and routing all 333
trunks again first each left or made such jogs (one, one, one elsewhere and
five). An M4 obstruction over the jog, 0.05 um larger each side, with the
net routed again first, moved the jog three times and left none at the
fourth round; the eco stage now does that in a loop (Mojarra-TMU
verification plan, Release 4.4). The net is 18.6 um longer on M5 (49.7
against 31.1 um), and it feeds the tree buffer ``clkbuf_1_0__f_clk``, so the
flow's final report
reads setup +11.6 ps and hold +4.2 ps, and the clock report an insertion
delay of 351.6 ps and a skew of 49.7 ps at SS. The routed DEF is sha256
1edec65368aa77120424c77c9a7d138816ee0615179de996fc9a05884b123c1b.

Sign-off
========

A fresh clone of commit 1c5c537 beside the locked limits, with ``build/``
linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` as one
command in 79.4 minutes and ended with exit 0::

  SIGNOFF PASS tmu_m6: 30 passed; not applicable: frozen, antenna, levels, record
  PASS  faults       7 of 7 items passed, 85 s
  PASS  mutants      2 of 2 items passed, 1934 s
          note: survivor 17 (all): rtl/tmu_sequencer.sv:99: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
  PASS  constrained  19 of 19 items passed, 3268 s
  PASS  clocks       16 of 16 items passed, 3268 s
  slack hold/func/FF: 0.003594 ns (at least 0), scan_in[3] to g_b_bank[0].u_sram.rdata[76]$_DFF_P_/SI
  clocks port_skew/func/FF/clk: 0.020992 ns (at most 0.03333), u_merge.u_feed.writes_done$_DFFE_PP_/CLK at 0.1978, mean 0.1768

It routed the work folder's DEF (1edec653...3c1b), and the views it built
equal the committed ones. The project's own checks then ran on the same
database and all passed::

  RESET X CHECK PASS
  scan chains: PASS
  scan shift: PASS
  clock report: PASS (slow skew 49.7 ps, insertion 351.6 ps; fast 39.2 and 212.0 ps)
  rules report: PASS (333 trunk nets, 0 violations)
  check_placement: PASS
  abstract check: PASS
  port buffers: PASS, largest distance 4.18 um (limit 5.0 um)
  scan-en-timing-bad: scan_en held by case analysis was detected
  views-derate-bad: every planted fault stopped the step with its own message, and the real inputs passed
  readback: PASS at SS, FF and TT (models, pessimistic and global)
  views-readback-bad: 10 of 10 planted faults failed the read-back
  handoff-compare: 15 files new and 7 equal to release 4.3's
  handoff-compare-bad: the changed abstract and the old model were detected

``make scan-en-timing`` on that database::

  SS clk setup 3099.7 8099.7 u_sim_array.lane[0].u_lane.u_scale_gate.u_icg/SE hold 30.1 -30.1 u_merge.g_lane[0].u_lane.g_element[0].operand[8]$_DFF_P_/SE
  SS hclk setup 4063.8 9063.8 u_regs.result_layers_q[2]$_SDFFE_PP0P_/SE hold 172.1 -172.1 u_cdc.u_sync_reset.stage_first$_DFF_P_/SE
  FF clk setup 3995.5 8995.5 u_sim_array.lane[0].u_lane.u_scale_gate.u_icg/SE hold 10.0 -10.0 u_merge.g_lane[0].u_lane.g_element[0].operand[8]$_DFF_P_/SE
  FF hclk setup 4493.8 9493.8 u_regs.result_layers_q[2]$_SDFFE_PP0P_/SE hold 97.5 -97.5 u_cdc.u_sync_reset.stage_first$_DFF_P_/SE

The read-back tables are kept as ``runs/readback_4_4.txt`` and the hand-off
manifest as ``runs/handoff_4_4_manifest.txt``; release 4.3's record is kept
as ``runs/signoff_4_3.csv``.

Figures that moved
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.3
     - Release 4.4
     - Why
   * - hold at FF, TT, SS
     - +10.2, +20.2, +16.4 ps
     - +3.6, +8.1, +15.9 ps
     - new tree and routing; the worst path is ``scan_in[3]`` into a read
       register's scan input, which the first layout held by +8.8 ps at FF
       before the trunk was routed again and made part of the tree later
   * - setup at SS, func and shift
     - +20.5, +368.0 ps
     - +23.9, +351.9 ps
     - new synthesis and placement
   * - insertion delay and skew at SS
     - 325.6 and 51.6 ps
     - 351.6 and 49.7 ps
     - new tree; one trunk 18.6 um longer on M5
   * - port registers from the mean arrival
     - within 31.4 ps
     - within 21.0 ps
     - new tree
   * - synthesized and placed cells, SLVT share
     - 77,121 and 91,199, 16.10%
     - 76,724 and 90,438, 12.86%
     - new synthesis (two more flops and the count logic) and repair
   * - ``scan_en`` window
     - -17.2 to +7,728.5 ps
     - -10.0 to +8,099.7 ps
     - new scan enable tree
   * - models read back, worst input
     - -5.50 ps, two misses
     - -0.52 ps
     - no gate takes ``act_wr_ready`` on pins of two nets

Power (134.8 against 134.6 mW), IR drop (1.03% and 0.96%), the cycles, the
area and the LEF abstract are unchanged or within a few tenths.

CI trial
========

``.ci/run`` on a clean clone of commit 1c5c537, with an empty ``HOME`` and
``build/`` linked to an empty folder, ran alone in 44.3 minutes (2,657 s)
and ended with exit 0. It routed the same DEF (1edec653...3c1b), with the
eco stage's trunk step taking the same four rounds.

Release run
===========

``signoff run signoff/tmu_m6.toml --release`` in a clone at 846dc8e (records
and documents only after 1c5c537), on the same database, ended in 51.7
minutes::

  PASS  faults       10 of 10 items passed, 254 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tmu_m6: 31 passed; not applicable: frozen, antenna, levels

Not run
=======

The mended register block was not simulated at the netlist level beyond the
sign-off's own gate-level runs.
