===========
Release 3.1
===========

Release 3.1 is the compact part with its power recovered, level
``tmu_compact_lp``: release 3.0's function, clocks, pins, outline and
abstract, with 73 clock gates added (16 macro, 16 read-data, 17 group and 24
lane stage gates) and every gate sized to the x2 cell before the clock tree.
The release commit is a5ee10b. A fresh clone of it, with ``build/`` linked
to an empty folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` once, in 23.3 minutes, and then, on the same
database, the release run ``signoff run signoff/tmu_compact_lp.toml
--release`` in 17.5 minutes. Its routed DEF equals the one that the work
folder built from the same RTL and flow, byte for byte (sha256
81ff4743...4371), and its abstract is release 3.0's (sha256 9627b4fa...).

Path of the run
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run printed
   * - synthesis
     - 76,747 cells by sign-off's count, 14,089 registers, LANES = 6
   * - floorplan
     - release 3.0's outline, core 303.48 x 151.74 um, start utilization
       69.65%; macros, pins and straps as release 3.0
   * - clock tree
     - 77 clock gates sized to ``ICGx2_ASAP7_75t_R``; the tree builder's
       latency 272.6 to 302.9 ps, skew 30.3 ps
   * - routing, final
     - no global-route overflow, 1,092 router markers, all of them the
       notch-port ones; +10.6 ps setup and +5.4 ps hold by the layout tool's
       own timing
   * - sign-off
     - ``SIGNOFF PASS tmu_compact_lp: 29 passed; not applicable: frozen,
       antenna, levels, faults, record`` (record writes the figures); reset
       check, Vt mix (SLVT 11.38%), abstract checksum, scan shift, clock
       report, rules report, placement check, power breakdown and its
       planted faults pass; hand-off set written with a manifest naming
       release 3.1
   * - release run
     - ``SIGNOFF PASS tmu_compact_lp: 30 passed; not applicable: frozen,
       antenna, levels, faults``, with lock and record passing; at the
       release the extra bench does not count, so mutants are 28 of 30
       (survivors 17 and 24: the ``STATE_LAYER`` match of ``core_done``,
       release 3.0's 16, and the test-mode chip enable that only the bound
       SRAM assertion catches) and 20 of 20

The steps from release 3.0 to this database, each laid out and its power
measured, are in ``runs/power_steps.rst``. The first fresh-clone sign-off,
on commit 116edd9, failed only the rebuilt check, because the committed
timing models were still release 3.0's (``views/tmu_*.lib`` differed in
their groups); the models of that database were committed (b9f1c9f). The
same run left mutant 17 alive (the sequencer's ``merge_done`` test held at 1
in the logic of ``core_done``), so the extra bench gained the done checker
(a5ee10b) before the run recorded here.

Power
=====

Sign-off's power check runs the testbench's workload at TT and 666.6 ps on
the routed netlist with its parasitics. ``make power-breakdown`` reads its
per-instance table and the activity (``runs/power_3_1.txt``, release 3.0's
``runs/power_3_0.txt``).

.. list-table::
   :header-rows: 1

   * - Part, mW
     - Release 3.0
     - Release 3.1
   * - total, sign-off (goal at most 160)
     - 201.39
     - 132.75
   * - total, clock-pin energy when enabled
     - 145.57
     - 132.75
   * - macros
     - 148.60
     - 91.57
   * - of it, analysis figures of the limits
     - 46.76
     - 46.76
   * - of it, the views' clock-pin energy
     - 96.85
     - 41.03
   * - of it, the rest of the views
     - 4.99
     - 3.78
   * - standard cells (goal at most 50.0)
     - 52.80
     - 41.17
   * - sequential
     - 22.54
     - 16.99
   * - combinational
     - 22.07
     - 18.39
   * - clock network
     - 8.18
     - 5.80
   * - leakage (in the parts above), of it in the cells
     - 3.25, 0.16
     - 3.26, 0.16

.. list-table::
   :header-rows: 1

   * - Unit, mW
     - Release 3.0
     - Release 3.1
   * - memory wrappers (macros included)
     - 107.34
     - 48.25
   * - similarity array
     - 33.50
     - 27.62
   * - clock tree and gates
     - 8.18
     - 5.80
   * - merge lanes
     - 2.52
     - 2.47
   * - merge control
     - 1.97
     - 0.95
   * - row maximum
     - 0.38
     - 0.28
   * - key normalizer
     - 0.32
     - 0.33
   * - sequencer
     - 0.17
     - 0.05
   * - registers and crossings, selector, ports
     - 0.26
     - 0.24

Duties
======

A macro's enable duty is the share of the workload's cycles with its chip
enable high; in release 3.1 its clock pin sees exactly those cycles.

.. list-table::
   :header-rows: 1

   * - Macro
     - Enable duty
     - Clock duty, release 3.0
     - Clock duty, release 3.1
   * - each A bank
     - 0.195
     - 1.000
     - 0.195
   * - each B bank
     - 0.548
     - 1.000
     - 0.548
   * - norm and size memory 0, 1
     - 0.401, 0.188
     - 1.000
     - 0.401, 0.188
   * - edge memory, gather map
     - 0.019, 0.014
     - 1.000
     - 0.019, 0.014

A gate's duty below is the share of the edges at its own clock input that it
passes. The lane stage gates sit behind the similarity array's gate, so
their share of all cycles is 0.125 x 0.741 = 0.093.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers behind each
     - Duty
   * - read-data gates of the A banks, B bank pairs, norm memories
     - 128, 128, 32
     - 0.185, 0.543, 0.389 and 0.178
   * - read-data gates of the edge memory and gather map
     - 32
     - 0.011, under 0.01
   * - lane stage gates (dot, scale, pair, score), each lane
     - 23, 171, 76, 23
     - 0.125
   * - the 14 group gates of the merge engine
     - 9 to 128
     - 0.000 to 0.028
   * - the 3 group gates of the sequencer
     - 9 to 36
     - under 0.002
   * - unit gates: similarity array, merge lanes, key normalizer, selector
     - 4,351, 2,989, 495, 1,544
     - 0.741, 0.171, 0.086, 0.006

Registers left on the free-running core clock, by the breakdown's count of
the routed netlist: 467 in merge control (1,035 in release 3.0), 22 in the
sequencer (85) and 32 in the memory wrappers (1,688), their request and
read-pending registers.

Clock tree and timing
=====================

Sign-off reads a skew of 34.4 ps at the registers (release 3.0: 25.7 ps by
the clock report), port registers within 20.6 ps of the mean arrival (limit
33.3 ps) and clock-pin slews of at most 29.7 ps at TT (limit 60). The
project's clock report reads 37.7 ps of skew and 318.4 ps of insertion delay
at SS (limits 60 and 380 ps), against 25.7 and 310.8 ps in release 3.0, and
lists each gated branch: the macro gates sit by their macros with the clock
at 230 to 250 ps, the read-data gates by their registers, and the unit gates
near the root at 80 to 145 ps. The SRAM clock pins arrive at 273.0 to 294.5
ps at SS, behind their gates (263.9 to 275.0 ps in release 3.0).

Worst hold path of the functional mode at each corner, before and after the
gates (sign-off's timing reports)::

    release 3.0  SS  +17.7 ps  act_rdata[158] -> u_merge.g_lane[4].u_lane.g_element[1].operand[14]
    release 3.0  TT  +12.3 ps  act_rdata[158] -> u_merge.g_lane[4].u_lane.g_element[1].operand[14]
    release 3.0  FF   +6.1 ps  act_rdata[158] -> u_merge.g_lane[4].u_lane.g_element[1].operand[14]
    release 3.1  SS  +24.4 ps  u_sim_array.lane[1].u_lane.dot[4] -> u_sim_array.lane[4].u_lane.scale_held[16]
    release 3.1  TT  +15.7 ps  act_rdata[19] -> u_merge.g_lane[0].u_lane.g_element[1].operand[3]
    release 3.1  FF   +5.9 ps  act_rdata[19] -> u_merge.g_lane[0].u_lane.g_element[1].operand[3]

Hold stays positive at every corner; at FF and TT the worst end is still an
activation input into a merge lane with a zero minimum input delay, and at SS
it moved into the lanes, where a stage register now sits behind a stage
gate. Setup is met by 15.8 ps at SS in the functional mode (18.6 ps in
release 3.0) and by 315.4 ps in the shift mode.

The timing models were read back at SS, FF and TT (``make views-readback``
on the database of the release commit, which the work folder built with the
same DEF checksum). Every port group of the derated model has positive slack
in the small top (at least 15.9 ps at SS, 15.2 ps at FF and 24.5 ps at TT),
and port by port the derated model lies within -23.1 to +17.8 ps of the
block at SS, -13.7 to +12.0 ps at FF and -17.1 to +14.9 ps at TT. The
widest are the activation read request and ready outputs, whose clock
reconvergence credit (23.2 ps at SS) the model cannot carry, and the hold of
``act_rdata``, which the model reads optimistic by the input driver, as in
release 3.0 (Mojarra-TMU chip integration, Views).

Release 3.0 and release 3.1
===========================

Release 3.0's figures are from its release run (``runs/release_3_0.rst``);
release 3.1's from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - power, sign-off; clock-pin energy when enabled
     - 201.4; 145.6 mW
     - 132.7; 132.7 mW
   * - standard cells; macros
     - 52.8; 148.6 mW
     - 41.2; 91.6 mW
   * - setup at SS, func and shift
     - +18.6, +337.5 ps
     - +15.8, +315.4 ps
   * - hold at FF, TT, SS
     - +6.1, +12.3, +17.7 ps
     - +5.9, +15.7, +24.4 ps
   * - skew and insertion delay at SS (clock report)
     - 25.7, 310.8 ps
     - 37.7, 318.4 ps
   * - IR drop, VDD and VSS
     - 1.50%, 1.40%
     - 1.02%, 0.95%
   * - cells synthesized, placed; cell area
     - 80,392, 92,172; 13,632.4 um2
     - 76,747, 89,550; 13,470.6 um2
   * - registers; clock gates
     - 14,085; 4
     - 14,089; 77
   * - SLVT share
     - 11.26%
     - 11.38%
   * - wire length
     - 751,602 um
     - 706,162 um
   * - router markers (all at the notch ports), DRC, LVS
     - 1,092, 0, clean
     - 1,092, 0, clean
   * - coverage; mutants with the extra bench
     - 100%, 100%; 29 of 30, 20 of 20
     - 100%, 100%; 29 of 30, 20 of 20

The cells fell by 2,622 placed instances, because the read-data registers
and the group registers lost their load multiplexers to the gates. Wire
length fell by 6%.

CI
==

``.ci/run`` on a clean clone of commit 5f5af0c, with an empty ``HOME``, the
locked limits beside it and nothing else running, ended with exit 0 in 11.4
minutes. It ran the model's and cases' checks, lint, the Vt mix fault, the
baseline and its fault, the abstract's checksum and its fault, sign-off's
lock, design, bench, coverage and mutant checks (``SIGNOFF PARTIAL
tmu_compact_lp: 5 passed``), the 13 side-by-side units against release 3.0
and their planted changes (4.8 and 2.0 minutes), the reset offset simulation
and its two faults, the gate and done checkers' four copies, the flow of
``tmu_compact_lp`` to the final stage, equivalence of the routed netlist with
the RTL (``Verdict: EQUIVALENT (exit 0)``), the placement, clock, rules and
scan checks with their planted faults, and sign-off's early check and its
routing, slack and structure checks on the routed DEF. Later commits change
documents only.

What else was run, and what was not
===================================

* Release 3.0's figures above are those of its own release run. ``make
  release-3-0-signoff`` rebuilt release 3.0 from commit 343858c with the
  same routed DEF (sha256 6940575d...) and ended in ``SIGNOFF PASS
  tmu_compact: 29 passed; not applicable: lock, frozen, antenna, levels,
  faults`` in 20.3 minutes (its survivor is mutant 16, the same mutant as
  release 3.1's 17); ``make power-breakdown-3-0`` on that run equals
  ``runs/power_3_0.txt`` line for line.
* The step layouts were judged by the power check alone, and sign-off's
  slack, clocks and electrical checks on the macro-gate and lane-gate steps.
