=========================
Closure on one database
=========================

After the fixed outline, the removal of the constant registers, the bound
tail and SRAM checkers, the settled ``hresetn`` case, the sorted router
markers and the hand-off constraints had landed, the project was cloned
afresh at commit 3ace4f9, ``build/`` was linked to an empty folder, and one
command built and judged everything::

    make signoff SIGNOFF_FLAGS=--record

It ran synthesis, the layout from the floorplan to the GDS, the views, the
whole sign-off command, the four-state reset simulation, the threshold-voltage
mix, the scan shift through all eight chains, the clock skew and insertion
report and the rules report, all on the one routed database, and then the
hand-off set. It took 23 minutes and ended with exit 0. The record it wrote
is ``runs/signoff.csv``. The clone had no locked limits beside it, so the
lock item had nothing to compare there; the lock check passes in the
project's own checkout, and the release run on the same database compared it
(run record: Release 1.0).

Verdict
=======

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  bench        13 of 13 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  crossings    7 of 7 items passed, 164 s
    PASS  coverage     4 of 4 items passed, 171 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  macros       15 of 15 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  corners      11 of 11 items passed, 347 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  gatesim      18 of 18 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 494 s
    PASS  routing      6 of 6 items passed, 538 s
    PASS  power        4 of 4 items passed, 555 s
    PASS  drc          3 of 3 items passed, 656 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  constrained  19 of 19 items passed, 1156 s
    PASS  exceptions   3 of 3 items passed, 1156 s
    PASS  clocks       16 of 16 items passed, 1156 s
    PASS  sdc          21 of 21 items passed, 1156 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tmu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

    RESET X CHECK PASS
    PASS: SLVT is 0.00% of the cells, within the limit of 25%     (synthesized netlist)
    PASS: SLVT is 12.22% of the cells, within the limit of 25%    (routed DEF)
    scan shift: PASS
    clock report: PASS
    rules report: PASS

Worst paths
===========

Sign-off reads the worst setup slack as +36.4 ps and the worst hold slack as
+14.0 ps. The lists below are from the router's timer on the same database,
with the hand-off constraints of each mode, one corner a session
(``scripts/worst_paths.tcl``); its worst setup endpoint reads 6 ps lower
than sign-off's, because it picks the port reference register with both
corners of the flow in mind.

Setup at the slow corner, ``clk`` group, both modes' functional paths:

.. list-table::
   :header-rows: 1

   * - Mode
     - Endpoint
     - Slack (ps)
   * - func
     - ``u_key_norm.partial_sum[7]``
     - +30.4
   * - func
     - ``u_sim_array.lane[3].u_lane.product_held[171]``
     - +34.4
   * - func
     - ``u_merge.u_request.pending[8]``
     - +38.3
   * - func
     - ``u_merge.u_stream.buffer_count[2]``
     - +39.3
   * - func
     - ``u_sim_array.lane[4].u_lane.product_held[90]``
     - +40.5
   * - shift
     - ``u_merge.u_request.pending[8]``
     - +4,556.9
   * - shift
     - ``u_merge.u_request.head_limit[0]``
     - +4,563.0
   * - shift
     - ``u_merge.u_request.head_limit[2]``
     - +4,566.2
   * - shift
     - ``u_merge.u_request.pending[6]``
     - +4,566.4
   * - shift
     - ``u_merge.u_request.pending[4]``
     - +4,566.8

The ``hclk`` group's worst setup endpoints are ``hrdata[6]``, ``hrdata[7]``,
``u_regs.layers[4]``, ``hrdata[3]`` and ``hrdata[5]`` (+361.1 to +375.9 ps in
func), and the crossing paths under ``set_max_delay`` keep +488 ps or more.

Hold at the fast corner (the same in both modes for ``clk``, since scan
shift paths are data paths of the scan flops in either mode):

.. list-table::
   :header-rows: 1

   * - Clock
     - Endpoint
     - Slack (ps)
   * - clk
     - ``u_sim_array.lane[1].u_lane.sum_held[54]``, scan input
     - +13.9
   * - clk
     - ``u_sim_array.lane[2].u_lane.sum_held[12]``, scan input
     - +14.3
   * - clk
     - ``u_sim_array.lane[4].u_lane.product_held[205]``, scan input
     - +14.4
   * - clk
     - ``u_sim_array.lane[2].u_lane.sum_held[34]``, scan input
     - +14.5
   * - clk
     - ``u_sim_array.lane[3].u_lane.product_held[292]``, scan input
     - +14.5
   * - hclk
     - ``u_regs.merge[5]``
     - +14.8
   * - hclk
     - ``u_regs.layers[7]``
     - +16.4

Rules report
============

::

    rule              checked violations
    padding             41688          0
    reserved           101438          0
    clock trunk            81          0
    clock nets: 81 trunk, 729 leaf; trunk layers M5 M6
    rules report: PASS

Clock report at the slow corner: 14,078 sinks, skew 28.0 ps (limit 60),
insertion 317.5 ps (limit 380); at the fast corner 18.4 ps and 190.9 ps.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze (ce8a532, whole run)
     - Closure (3ace4f9, make signoff)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed (lock not compared in the clone)
   * - synthesized cells, registers
     - 85,026, 16,104
     - 78,673, 14,152
   * - placed instances, cell area
     - 97,126, 14,830 um2
     - 87,885, 13,304 um2
   * - starting utilization of the L core
     - 61.7%
     - 59.0%
   * - worst setup, func, SS
     - +27.5 ps
     - +36.4 ps
   * - worst hold
     - +12.6 ps
     - +14.0 ps
   * - clock skew and insertion, SS
     - 31.9 ps, 347.5 ps
     - 28.0 ps, 317.5 ps
   * - SLVT share of the routed cells
     - 20.8%
     - 12.2%
   * - static IR drop, VDD and VSS
     - 1.34%, 1.24%
     - 1.35%, 1.25%
   * - power on the workload (TT)
     - 186.0 mW
     - 179.8 mW
   * - router markers in the router's report
     - 1,092 (notch ports), not sorted
     - 1,092 (notch ports), sorted, 0 other
   * - padding, reserved, trunk checks
     - 0 of 45,728, 0 of 111,893, 0 of 117
     - 0 of 41,688, 0 of 101,438, 0 of 81
   * - flops with a constant D
     - 1,244
     - 6
   * - last dot product to first merge read
     - not measured
     - 8 cycles in every layer of every run (``make bench``)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20 (28 of 30 by the design's own bench alone)
   * - DRC markers in judged rules
     - 0
     - 0

No item of the run failed, so no row was added to a pending list, and no
target or margin was changed to reach the verdict.

Not checked
===========

The DRC deck ran on 116 of the die's 578 windows, as sign-off samples them,
and 87,138 markers lie in 13 rules that stock blocks break too. LVS traced
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
The SRAM timing and power views are typical only. The RTL check rests on
20,000 random cycles for 111 of 44,723 compare points. The shift mode was not
searched for crossings.
