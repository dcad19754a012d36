===========
Release 4.0
===========

Release 4.0 is release 3.1 laid out again at level ``tmu_m6``, with signal
and clock nets on M1 to M6 and M7 left to the SoC between the block's supply
straps. The RTL, outline, macros, pins, pin order and grid are release
3.1's. The release commit is 5903be2. A fresh clone of it, with ``build/``
linked to an empty folder and the locked limits beside it, ran ``make
signoff SIGNOFF_FLAGS=--record`` once, in 44 minutes (a CI trial ran beside
its first 21 minutes), and then, on the same
database, the release run ``signoff run signoff/tmu_m6.toml --release``
ended in ``SIGNOFF PASS tmu_m6: 30 passed`` in 28 minutes, with the
mutants at 28 of 30 (survivors 17 and 24, as in release 3.1) and 20 of 20. Its routed DEF equals the one that the work folder built
from the same RTL and flow, byte for byte (sha256 ed87d83a...805c), and its
abstract passes the abstract check against release 3.1's.

First layout
============

The first layout of the level kept release 3.1's floorplan, because the
first global route without M7 had shown no overflow and a setup miss of the
size that the route stage repairs (run record First global route without
M7). ``make final`` on commit 1cbfd44 with the fixed grid of 9ce5f54 ran in
5.9 minutes on eight threads, and a second run from the floorplan gave the
same routed DEF (sha256 ed87d83a...).

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run printed
   * - floorplan
     - release 3.1's outline, core 303.48 x 151.74 um, start utilization
       69.65%; the fixed grid ``pdn: M5 pitch 2.640 offset 0.300, M6/M7
       pitch 2.560 offset 1.248, M8/M9 pitch 9.120 width 1.440 offset 2.000,
       18 V7 rows`` and 9,750 M5 to M6 vias, the floorplan DEF equal byte for
       byte to the one that the derived grid gave
   * - placement, clock tree
     - 88,374 cells after the tree, setup -3.1 ps and hold +15.0 ps on the
       placement estimate; the tree builder's latency 162.0 to 351.6 ps
       (release 3.1: 142.9 to 317.9 ps)
   * - global route
     - overflow of the first routes 48,573 tracks on 27,905 gcell edges,
       none at the end on any layer; tightest area (75.2, 3.4) um at 120% of
       what detailed routing can fill, 7.3% of the die above 100%
   * - repair on the global routes
     - setup -58.9 ps before and +6.6 ps after (route stage limit -15 ps);
       hold -5.8 ps before
   * - detailed route, shift-hold change, final
     - 1,092 router markers, all of them the notch-port ones (546 short,
       546 end-of-line), none other; setup +15.4 ps and hold +8.3 ps by the
       layout tool's own timing on extracted wires

Release 3.1's outline therefore stands as the level's outline: its global
route reached zero overflow with setup above -15 ps, and its first routed
pass met setup and hold on extracted wires at every corner at sign-off
(below). No channel, macro, pin side or strap was changed, no cell was
moved beside a bank by hand, and no ECO beyond the flow's scripted
shift-hold stage was needed. The three attempts that the outline-growth
rule asks for before growing were therefore never made. The track budget of
the B bank rows from the route stage's own first global route (``make
congestion-map``) gives M5 demand of 26% of the free tracks over the banks
and 31% in the channels, the fullest channel at 76%.

Comparison with release 3.1
===========================

Release 3.1's figures come from its release run (run record Release 3.1)
and the rebuilt tree's sign-off (run record Release 3.1 rebuilt), release
4.0's from ``make signoff`` on the fresh clone of 5903be2 and the release
run on its database (run ``release_4_0`` of the runs table, Sign-off reports
below). Sign-off's own report lines, release 4.0::

  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        10 of 10 items passed
  rules report: padding 40306/0, reserved 99999/0, M7 straps 13841/0, clock trunk 267/0
  M7: 238 straps of VDD VSS, 0.000 mm of signal and clock wire
  slow  13982 sinks, skew 33.1 ps (limit 60), insertion 354.0 ps (limit 380), clock report: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.0
   * - die area (bounding box), starting utilization
     - 48,035.3 um2, 69.65%
     - 48,035.3 um2, 69.65%
   * - signal wire M2, M3, M4, M5, M6, M7 (mm)
     - 101.3, 165.3, 136.5, 123.7, 128.9, 50.5
     - 107.2, 181.4, 143.7, 144.9, 132.7, 0
   * - signal wire in all, vias
     - 706.2 mm
     - 710.0 mm, 895,032 vias
   * - global-route overflow, every layer
     - 0
     - 0
   * - router markers
     - 1,092, all at the notch ports
     - 1,092, all at the notch ports
   * - setup, func, SS / TT / FF (ps)
     - +15.8 / +107.9 / +150.7
     - +19.1 / +103.1 / +145.7
   * - setup, shift, SS / TT / FF (ps)
     - +315.4 / +429.6 / +490.6
     - +319.1 / +433.1 / +495.9
   * - hold, func and shift, SS / TT / FF (ps)
     - +24.4 / +15.7 / +5.9
     - +24.9 / +16.7 / +9.1
   * - power, sign-off; clock-pin energy when enabled
     - 132.7 mW; 132.7 mW
     - 135.3 mW; 135.3 mW
   * - standard-cell power
     - 41.2 mW
     - 43.7 mW
   * - static IR drop, VDD and VSS
     - 1.02%, 0.95%
     - 1.02% (7.17 mV), 1.00% (7.01 mV)
   * - cells synthesized, placed; cell area
     - 76,747, 89,550; 13,470.6 um2
     - 76,747, 90,094; 13,668.5 um2
   * - SLVT share of the routed cells
     - 11.38%
     - 19.23%
   * - clock skew and insertion delay at SS (clock report)
     - 37.7, 318.4 ps
     - 33.1, 354.0 ps
   * - clock skew, latency and clock-pin slew (sign-off)
     - 34.4 ps
     - 38.1 ps, 306.3 ps, 37.0 ps
   * - port registers from the mean arrival (limit 33.3 ps)
     - 20.6 ps
     - 21.5 ps

Worst hold path of each corner in the functional mode, from sign-off's
reports:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 3.1
     - Release 4.0
   * - SS
     - +24.4 ps, ``u_sim_array.lane[1].u_lane.dot[4]`` to
       ``lane[4].u_lane.scale_held[16]``
     - +24.9 ps, ``u_key_norm.beat_data[53]`` to
       ``g_a_bank[1].u_sram.rdata[100]``
   * - TT
     - +15.7 ps, ``act_rdata[19]`` to
       ``u_merge.g_lane[0].u_lane.g_element[1].operand[3]``
     - +16.7 ps, ``scan_in[7]`` to ``u_topr.entry_score[129]``
   * - FF
     - +5.9 ps, ``act_rdata[19]`` to
       ``u_merge.g_lane[0].u_lane.g_element[1].operand[3]``
     - +9.1 ps, ``scan_in[0]`` to ``u_regs.checked_write_phase``

What the M7 wire cost
=====================

The wire that release 3.1 ran on M7 went to M5 (+21.3 mm) and M3
(+16.1 mm), with a little more on every layer, 3.8 mm more in all. The
repairs paid for the slower layers with threshold voltage rather than
setup slack: SLVT cells rose from 11.38% to 19.23% of the routed cells
(20.5% in the similarity array, 29.8% in the key normalizer, 29.0% in the
selector, by ``make vt-units``), which is within the 25% limit but leaves
less room than release 3.1 did. Standard-cell power rose by 2.5 mW, mostly in the
combinational logic (+1.3 mW) and the clock network (+0.6 mW) with the
longer wires and 544 more cells, and stays 6.3 mW under its goal. The clock tree came out
longer at the clock-tree stage already (latency up to 351.6 ps against
317.9 ps), so the insertion delay at SS stands 26 ps under its 380 ps limit
against 62 ps in release 3.1. Both are listed among the release's known
limits.

Sign-off reports
================

``make signoff`` on the fresh clone of 5903be2 (record written), then the
release run on the same database::

  PASS  rebuilt      4 of 4 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        10 of 10 items passed
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tmu_m6: 29 passed; not applicable: frozen, antenna, levels, faults, record

  PASS  mutants      2 of 2 items passed
          note: survivor 17 (all): rtl/tmu_sequencer.sv:99: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
          note: survivor 24 (all): rtl/tmu_sram_w.sv:23: '~test_mode' stuck at 1, in the logic of g_norm_memory[0].u_sram.macro_ce
  PASS  record       23 of 23 items passed
  SIGNOFF PASS tmu_m6: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks of the same run passed: the four-state reset
(``RESET X CHECK PASS``), the Vt mix (0.00% SLVT synthesized, 19.23% routed),
the scan shift through all eight chains, the clock report, the rules report,
the placement check, the abstract check of the committed and the built
abstract, the Vt mix by unit, and the power breakdown (135.298 mW, in
``runs/power_4_0.txt``) with its three planted faults. The hand-off set was
written with a manifest naming release 4.0: GDS, the new LEF, Liberty at SS,
FF and TT, the netlists, SPEF, the constraints of each mode, the rules script
and report, the scan chains and the spare table. The timing models were read
back at each corner on the work folder's database of the same DEF (every port
group positive, at least 10.7 ps at SS).

CI
==

``.ci/run`` on a clean clone of 5903be2 with an empty ``HOME`` and the
locked limits beside it passed in 21.5 minutes, alone on the machine (``make
ci``: exit 0, sign-off's lock, design, bench, coverage and mutant checks
passed beside the flow, and its routing, slack and structure checks on the
routed DEF). A first trial on the same commit, started beside the release's
``make signoff``, ended in ``ERROR routing ... openroad exited with -9``: the
kernel's out-of-memory killer had ended one routing tile of sign-off's check
while the whole sign-off ran beside it. Every other part of that trial
passed. It is recorded here and was not counted. Later commits change
documents and records only.
