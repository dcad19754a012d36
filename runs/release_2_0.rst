===========
Release 2.0
===========

Release 2.0 is the 1.5 GHz speed grade of the block, level ``tmu_1g5``: the
function of release 1.2, laid out again from the RTL with ``clk`` at 666.6
ps in release 1.2's outline, pins, pin order and M8 and M9 straps. It is
commit 00c45e3. A fresh clone of it, with ``build/`` linked to an empty
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` once, in 45.4 minutes, and then, on the
same database, the release run ``signoff run signoff/tmu_1g5.toml
--release``.

Path of the run
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - What the run printed
   * - synthesis
     - 80,244 cells by sign-off's count, 14,085 registers, LANES = 6
   * - placement
     - four placement regions (201, 15, 156 and 2 registers); setup +11.9 ps
       at SS with ideal clocks
   * - clock tree
     - 68 spare groups of 13 cells (884), setup +16.0 ps and hold +15.0 ps
       with estimated wires
   * - routing, shift hold, final
     - no global-route overflow, 1,092 router markers, all of them the
       notch-port ones; +17.5 ps setup and +13.2 ps hold by the layout
       tool's own timing
   * - sign-off
     - ``SIGNOFF PASS tmu_1g5: 29 passed; not applicable: frozen, antenna,
       levels, faults, record`` (record writes the figures); reset check,
       Vt mix, scan shift, clock report, rules report and placement check
       pass; hand-off set written
   * - release run
     - ``SIGNOFF PASS tmu_1g5: 30 passed; not applicable: frozen, antenna,
       levels, faults`` in 27.1 minutes, with lock and record passing; at
       the release the extra bench does not count, so mutants are 28 of 30
       (survivors 16 and 24, the test-mode chip enable that only the bound
       SRAM assertion catches) and 20 of 20

The path from the release 1.2 sources to this database, with the failing
paths of each layout and their causes, is in ``runs/first_1g5_layout.rst``.

Known hard paths
================

The plan named five paths that release 1.2's database, shifted by the
shorter period, missed. Each was fixed at its cause and is met on the routed
release 2.0 database (``make hard-paths`` with the final stage's SPEF, slow
corner, worst path of each group):

.. list-table::
   :header-rows: 1

   * - Path
     - First 1.5 GHz placement
     - Routed release 2.0
     - Fix
   * - lanes' product stage
     - +14.3
     - +21.6
     - synthesis and repair at 666.6 ps, placement; no RTL change
   * - key normalizer
     - -7.4 (-25.0 after the tree)
     - +18.0
     - first carry-save level moved ahead of the square register (six
       full-adder levels to four in the stage); the worst path is now the
       square stage itself
   * - selector list count to ``n_out``
     - +30.9
     - +59.0
     - synthesis and repair at 666.6 ps; no RTL change
   * - ``act_wr_ready`` to the request's pending count
     - +29.4 (-19.1 after the tree)
     - +99.1
     - the port selects last between outcomes formed from registers, and a
       placement region at the activation corner
   * - selector
     - +40.6
     - +47.3
     - synthesis and repair at 666.6 ps; no RTL change

::

    hard path lane_product     slack    21.6 ps  u_sim_array.lane[4].u_lane.b_data[126]$_DFF_P_/QN -> u_sim_array.lane[4].u_lane.product_held[248]$_DFF_P_/D
    hard path key_normalizer   slack    18.0 ps  u_key_norm.beat_data[40]$_DFF_P_/QN -> u_key_norm.square_sum[27]$_DFF_P_/D
    hard path list_count_nout  slack    59.0 ps  u_topr.list_count[0]$_DFFE_PP_/QN -> u_merge.n_out[7]$_DFFE_PP_/D
    hard path wr_ready_pending slack    99.1 ps  act_wr_ready -> u_merge.u_request.pending[0]$_DFF_P_/D
    hard path selector         slack    47.3 ps  u_sim_array.u_row_max.edge_score[1]$_DFFE_PP_/QN -> u_topr.list_a[46]$_DFFE_PP_/D

The first placement's figures are from the release 1.2 RTL at commit
80e3bb2, before the tree; the routed figures are the release database's,
with extracted wires and propagated clocks.

Release 1.2 and release 2.0
===========================

Release 1.2's figures are from its release run (``runs/release_1_2.rst``)
and its rebuild below; release 2.0's from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (740.7 ps)
     - Release 2.0 (666.6 ps)
   * - setup slack, SS, func
     - +22.8 ps
     - +23.2 ps
   * - hold slack, FF
     - +14.0 ps
     - +12.6 ps
   * - power, workload
     - 180.1 mW (133.8 mW SRAMs)
     - 200.3 mW (148.6 mW SRAMs)
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25% (macros at 3.0 and 1.5 mW)
     - 1.50%, 1.39% (macros at 3.34 and 1.67 mW)
   * - cells, synthesized and placed
     - 78,311 and 90,574
     - 80,244 and 91,259
   * - spare cells
     - 884 in 68 groups (12 used)
     - 884 in 68 groups (none used)
   * - SLVT share of the routed cells
     - 12.09%
     - 10.80%
   * - wire length
     - 680,831 um
     - 728,296 um
   * - core-clock skew and insertion, SS
     - 34.7 ps, 327.0 ps
     - 19.7 ps, 323.7 ps
   * - utilization on the L core
     - 59.0%
     - 59.3%
   * - LEF abstract
     - release 1.0's
     - equal to release 1.2's byte for byte

SLVT share by unit of the routed netlist (``make vt-units``; gates count with
the registers that they feed):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2 cells, SLVT
     - Release 2.0 cells, SLVT
   * - similarity array
     - 45,824, 11.69%
     - 47,000, 9.77%
   * - merge lanes
     - 15,738, 14.37%
     - 16,557, 12.56%
   * - selector
     - 8,347, 10.78%
     - 7,909, 12.49%
   * - merge control
     - 6,873, 18.16%
     - 6,313, 17.66%
   * - memory wrappers
     - 6,158, 2.79%
     - 6,149, 4.78%
   * - key normalizer
     - 3,892, 16.14%
     - 3,801, 13.42%
   * - row maximum
     - 631, 34.07%
     - 487, 39.22%
   * - registers, crossings, sequencer, ports, clock tree, spares
     - 3,111, 5.5%
     - 3,043, 2.9%
   * - all
     - 90,574, 12.09%
     - 91,259, 10.80%

Sign-off report
===============

Lines of the ``make signoff`` run's report (the release run's are below the
table of the path of the run)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 16 (all): rtl/tmu_sequencer.sv:96: the case match for 'if (merge_done) begin' stuck at 1, in the logic of u_sequencer.core_done
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... power_mw=200.31 period_ns=0.6666 setup_slack_ns=0.023204 hold_slack_ns=0.012612 ...
    SIGNOFF PASS tmu_1g5: 29 passed; not applicable: frozen, antenna, levels, faults, record

The hand-off set's manifest lists 19 files, among them::

    c07181122bb4952efa51330eb97cd6f6d2d8fd103fe9811a4275a40aec9ebbb6  149302338  tmu.gds
    e14392cd7c02d1b812fda0c774e6dd9e781d77e06a5d6fa5f9b4c8b579229e56  236582  tmu.lef

CI
==

A trial of ``.ci/run`` on a clean clone of commit 1b931c2 (layout sources
equal to 00c45e3's) with an empty ``HOME`` passed in 27.2 minutes, while the
sign-off of this run took most of the machine beside it. A second trial, on
a clean clone of commit b459202 with the machine to itself, passed in 16.4
minutes (exit 0). Its parts: the baseline check and its planted fault, sign-off's lock,
design, bench, coverage and mutants checks (5 passed), the seven side-by-side
units and their planted changes, the flow to the final stage, equivalence of
the routed netlist (``Verdict: EQUIVALENT (exit 0)``), the placement, clock,
rules and scan shift checks with the planted faults of placement, spare
table and router markers, the early check on the clock-tree DEF, and
sign-off's routing, slack and structure checks on the routed DEF.

Release 1.2 rebuilt
===================

``make release-1-2-signoff`` took the files of commit b547818 from the
history, ran that tree's own ``make signoff`` (which rebuilt release 1.1 and
release 1.0 from the archives it holds) in 2,832 s, and checked the routed
DEF::

    release: make signoff took 2832 s, exit 0
    release: build/release_1_2/src/build/tmu/final/tmu.def has the release sha256 6db1041c93faa0d8cf83de8a9eead5d3e3fd54e9b92c86cbafe6ee21713bf522
    SIGNOFF PASS tmu: 30 passed; not applicable: lock, antenna, levels, faults

The GDS had sha256 3672ab4c..., as in release 1.2's run. The lock is not
compared in that tree, which has no locked limits beside it.

Views
=====

The abstract written from the release 2.0 database equals ``views/tmu.lef``,
release 1.2's, byte for byte. The timing models at SS, FF and TT were written
from the database and read back at each corner (``make views-readback``).

Not checked
===========

Sign-off's DRC deck ran on 116 of the die's 578 windows. The SRAM views are
typical only, so SRAM paths and power are estimates. The top module ``tmu``,
whose RTL change is wiring, was not run side by side on its own.
