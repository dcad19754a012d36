===========
Release 3.0
===========

Release 3.0 is the compact derivative of the 1.5 GHz grade, level
``tmu_compact``: release 2.0's function, clocks, pins and pin order in the L
of 70% starting utilization, laid out again from the RTL with ``clk`` at
666.6 ps. RTL freeze 3.0 is commit d6cdea0, and the release is commit
09de83f. A fresh clone of it, with ``build/`` linked to an empty folder and
the locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--record``
once, in 34.8 minutes, and then, on the same database, the release run
``signoff run signoff/tmu_compact.toml --release``. Its routed DEF equals the
one that the work folder built from the same commit, byte for byte (sha256
6940575d...0f67).

Path of the run
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run printed
   * - synthesis
     - 80,392 cells by sign-off's count, 14,085 registers, LANES = 6
   * - floorplan
     - core 303.48 x 151.74 um, L core 34,537.5 um2, start utilization
       70.39%; 83 pins on M4 and 83 on M6 on the left edge, one pair every
       0.256 um
   * - placement
     - four placement regions; setup +12.0 ps at SS with ideal clocks
   * - clock tree
     - 68 spare groups of 13 cells (884) on an 18.468 um grid, setup +7.0 ps
       and hold +14.9 ps with estimated wires
   * - routing, shift hold, final
     - no global-route overflow, 1,092 router markers, all of them the
       notch-port ones; +13.1 ps setup and +10.1 ps hold by the layout tool's
       own timing
   * - sign-off
     - ``SIGNOFF PASS tmu_compact: 29 passed; not applicable: frozen, antenna,
       levels, faults, record`` (record writes the figures); reset check, Vt
       mix, scan shift, clock report, rules report and placement check pass;
       hand-off set written
   * - release run
     - ``SIGNOFF PASS tmu_compact: 30 passed; not applicable: frozen, antenna,
       levels, faults`` in 20.6 minutes, with lock and record passing; at the
       release the extra bench does not count, so mutants are 28 of 30
       (survivors 16 and 24, the test-mode chip enable that only the bound
       SRAM assertion catches) and 20 of 20

The path from the first compact floorplan to this database, with the
failing runs and their causes, is in ``runs/first_compact_layout.rst``.

Known hard paths
================

Worst path of each of release 2.0's known hard paths on the routed release
3.0 database (``make hard-paths`` with the final stage's SPEF, slow
corner)::

    hard path lane_product     slack    19.6 ps  u_sim_array.a_stage[119]$_DFF_P_/QN -> u_sim_array.lane[0].u_lane.product_held[48]$_DFF_P_/D
    hard path key_normalizer   slack    19.9 ps  u_key_norm.beat_data[105]$_DFF_P_/QN -> u_key_norm.square_sum[61]$_DFF_P_/D
    hard path list_count_nout  slack    52.6 ps  u_topr.list_count[4]$_DFFE_PP_/QN -> u_merge.n_out[2]$_DFFE_PP_/D
    hard path wr_ready_pending slack   147.1 ps  act_wr_ready -> u_merge.u_request.pending[0]$_DFF_P_/D
    hard path selector         slack    83.8 ps  u_sim_array.u_row_max.edge_score[13]$_DFFE_PP_/QN -> u_topr.list_a[427]$_DFFE_PP_/D

The worst end of the database is none of these: it is the gather stream's
input from ``gather_ready`` (+18.6 ps at sign-off), whose paths carry hold
buffers from the clock tree stage.

Release 2.0 and release 3.0
===========================

Release 2.0's figures are from its release run (``runs/release_2_0.rst``);
release 3.0's from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - die bounding box
     - 334.80 x 169.56 um, 56,768.7 um2
     - 307.80 x 156.06 um, 48,035.3 um2
   * - L core, starting utilization
     - 40,956.4 um2, 59.3%
     - 34,537.5 um2, 70.4%
   * - placed utilization of the core (sign-off)
     - not recorded
     - 57.8%
   * - wire length
     - 728,296 um
     - 751,602 um
   * - global-route overflow, router markers
     - none, 1,092 at the notch ports
     - none, 1,092 at the notch ports
   * - setup slack, SS, func and shift
     - +23.2 ps, +352.6 ps
     - +18.6 ps, +337.5 ps
   * - hold slack, FF, TT, SS
     - +12.6 ps, +20.5 ps, +33.0 ps
     - +6.1 ps, +12.3 ps, +17.7 ps
   * - port registers from the mean arrival
     - 15.6 ps
     - 18.3 ps
   * - power, workload
     - 200.3 mW (148.6 mW SRAMs)
     - 201.4 mW (148.6 mW SRAMs)
   * - static IR drop, VDD and VSS
     - 1.50%, 1.39%
     - 1.50%, 1.40%
   * - cells, synthesized and placed
     - 80,244 and 91,259
     - 80,392 and 92,172
   * - SLVT share of the routed cells
     - 10.80%
     - 11.26%
   * - core-clock skew and insertion, SS
     - 19.7 ps, 323.7 ps
     - 25.7 ps, 310.8 ps
   * - core-clock skew and insertion, FF
     - 22.2 ps, 194.8 ps
     - 26.8 ps, 191.7 ps
   * - rules report
     - 0 of 42,254, 0 of 103,818, 0 of 89
     - 0 of 42,269, 0 of 104,692, 0 of 91
   * - LEF abstract
     - equal to release 1.2's byte for byte
     - new outline and pin table

SLVT share by unit of the routed netlist (``make vt-units``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 cells, SLVT
     - Release 3.0 cells, SLVT
   * - similarity array
     - 47,000, 9.77%
     - 47,211, 11.36%
   * - merge lanes
     - 16,557, 12.56%
     - 16,129, 10.40%
   * - selector
     - 7,909, 12.49%
     - 8,065, 14.89%
   * - merge control
     - 6,313, 17.66%
     - 6,481, 14.21%
   * - memory wrappers
     - 6,149, 4.78%
     - 6,532, 4.99%
   * - key normalizer
     - 3,801, 13.42%
     - 4,037, 13.55%
   * - row maximum
     - 487, 39.22%
     - 550, 39.64%
   * - registers, crossings, sequencer, ports, clock tree, spares
     - 3,043, 2.9%
     - 3,167, 3.9%
   * - all
     - 91,259, 10.80%
     - 92,172, 11.26%

Timing models read back
=======================

``make views-readback`` on the release database (the work folder's, equal
byte for byte) read the abstract and each corner's model back as the only
macro of a small top and compared every port group with the routed block.
The derated model minus the block lies within -9.7 to +7.5 ps at SS, -5.8 to
+5.6 ps at FF and -7.1 to +6.7 ps at TT, over 26 groups at each corner.

Sign-off report
===============

Lines of the ``make signoff`` run's report::

    PASS  bench        16 of 16 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 218 s
    PASS  coverage     4 of 4 items passed, 260 s
    PASS  slack        36 of 36 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 990 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 16 (all): rtl/tmu_sequencer.sv:96: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... die_area_um2=48035 ... wire_length_um=7.516e+05 power_mw=201.39 period_ns=0.6666 setup_slack_ns=0.018556 hold_slack_ns=0.006056 ...
    SIGNOFF PASS tmu_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The hand-off set's manifest names the release::

    # release 3.0, the compact derivative of the 1.5 GHz grade, sign-off level tmu_compact; every release names its cell tmu, so two releases' views never go into one library

Lines of the release run's report::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 742 s
            note: survivor 16 (all): rtl/tmu_sequencer.sv:96: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
            note: survivor 24 (all): rtl/tmu_sram_w.sv:15: '~test_mode' stuck at 1, in the logic of g_norm_memory[0].u_sram.macro_ce
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tmu_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Release 2.0 rebuilt
===================

``make release-2-0`` extracted commit 216c0e4 into ``build/release_2_0/``
and ran its own ``make final``; the routed DEF has release 2.0's sha256
e29ed68f...d27f. ``make release-2-0-bad`` moved one cell and saw the check
fail. ``make release-2-0-signoff`` then ran that tree's ``make signoff`` in
26.7 minutes, exit 0, with the checksum equal::

    release: build/release_2_0/src/build/tmu/final/tmu.def has the release sha256 e29ed68fb409b1cfe3c16a81757fed4560526ecd12617714b66b1b62e067d27f
    SIGNOFF PASS tmu_1g5: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock is not applicable in the tree, which has no locked limits beside it.

CI
==

``.ci/run`` on a clean clone of commit f8784de, with an empty ``HOME``, the
locked limits beside it and nothing else running, ended with exit 0 in 11.6
minutes. It ran the model's and cases' checks, lint, the Vt mix fault, the
baseline and its fault, sign-off's lock, design, bench, coverage and mutant
checks (``SIGNOFF PARTIAL tmu_compact: 5 passed``, mutants 29 of 30 and 20
of 20 with the extra bench), the seven side-by-side units and their planted
changes, the reset offset simulation and its two faults, the flow of
``tmu_compact`` to the final stage, equivalence of the routed netlist with
the RTL (``Verdict: EQUIVALENT (exit 0)``), the placement, clock, rules and
scan checks with their planted faults, and sign-off's early check and its
routing, slack and structure checks on the routed DEF. The later commits
change documents and records only.

Not checked
===========

Level ``tmu`` (release 1.2) was not rebuilt in this release. No first stage of the reset synchronizer that
settles late within a cycle is modelled (the reset offset simulation adds
whole cycles).
