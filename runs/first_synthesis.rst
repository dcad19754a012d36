================
First synthesis
================

The full design was synthesized flat from the RTL of commit d119f38 with the
infrastructure and top modules of the working tree (``make synth``), at the
RTL default ``LANES = 4``. The netlist is timed at the slow corner (SS,
0.63 V, 100 C) against ``constraints/tmu_func.sdc``. Every register of the RTL
keeps its own flop with the stored polarity of the RTL, only flops that have a
scan twin are used, and the four clock gates stay as instantiated. The 24 SRAM
macros enter as black boxes through their Liberty views. The tool settings and
log lines are in ``tools/``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (synth_cells)
     - 69,389
   * - standard cells, macros
     - 69,365, 24
   * - flops
     - 13,464
   * - cell area
     - 22,477 um2
   * - slack, layout estimate of synthesis
     - +16 ps
   * - slack, ideal clocks and no wire load (OpenSTA, SS)
     - +8.1 ps (WNS 0, TNS 0)
   * - slack, ideal clocks, fan-out wires, high-fanout nets unbuffered
     - -125 ps (TNS -12.9 ns)
   * - Vt mix (``make vtmix``)
     - LVT 83.85%, RVT 16.15%, SLVT 0%
   * - equivalence with the RTL (``make equiv``)
     - proved, 24 macros compared at their pins
   * - early sign-off on the netlist (``make signoff-early``)
     - lock, sdc (21 items), constrained (19), exceptions (3) pass in both modes

The third slack figure leaves the two high-fanout nets of the design without
buffers, which placement adds, so the first two figures bound what placement
should see. ``runs/runs.csv`` carries the third. Hold is not timed before the
clock tree.

Cells by unit
=============

A second build keeps every module and optimizes across their borders
(``make synth-units``), so that each cell is named under its unit. It has
70,128 standard cells, 1% more than the flat netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Planned
   * - similarity lanes (4 x 7,087)
     - 28,348
     - 4,608
     - 34,000
   * - A delay line, crossbar, bank addressing, row maximum
     - 4,696
     - 827
     - 5,000, and part of 8,000 with the selector
   * - merge lanes
     - 14,165
     - 2,784
     - 18,000 with the next row
   * - merge control, size pass, divider, gather builder and stream
     - 5,464
     - 1,197
     -
   * - top-r selector
     - 7,006
     - 1,544
     - 8,000 with the row maximum
   * - key normalizer
     - 3,113
     - 649
     - 5,000
   * - SRAM wrappers (24)
     - 4,019
     - 1,688
     -
   * - top-level logic (memory request muxes, handshake gating)
     - 2,791
     - 0
     -
   * - register block, sequencer, CDC, reset synchronizer
     - 526
     - 167
     - 5,000
   * - total
     - 70,128
     - 13,464
     - 75,000

The merge engine as a whole has 19,629 cells and 3,981 flops.

Threshold voltages
==================

LVT, RVT and SLVT cells of the slow corner were offered in three builds at
``LANES = 4``. With RVT offered beside LVT, synthesis trades slack for leakage
and the timing of the whole misses the clock on the merge-lane products. With
LVT alone (the RVT sequential view is read only for the clock gate, so some
flops still map to RVT) the estimate meets the clock and no SLVT is needed.

.. list-table::
   :header-rows: 1

   * - Cells offered
     - Cells
     - Estimate
     - Timing of the whole
     - SLVT
   * - LVT, RVT
     - 71,265
     - +6 ps
     - -92 ps
     - 0%
   * - LVT, RVT, SLVT
     - 69,259
     - -4 ps
     - -79 ps
     - 7.7%
   * - LVT (RVT flops)
     - 69,389
     - +16 ps
     - -125 ps
     - 0%

Port budgets
============

The first build took the port delays from the clock source and put an
estimated clock tree of 182 ps in front of the registers, which charged every
output path with the tree. Sign-off counts the budgets from the mean clock
arrival at the registers instead, so the synthesis script now takes the clocks
as arriving at the registers with no tree. Both builds below offered LVT and
RVT cells.

.. list-table::
   :header-rows: 1

   * - Port delays count from
     - Whole, ideal clocks
     - Estimate with trees
     - Latest path
   * - clock source
     - -135 ps
     - -63 ps
     - ``act_wr_ready`` to ``u_merge.u_request.head_limit``
   * - register clock arrival
     - -92 ps
     - +6 ps
     - ``u_merge.u_feed.beat_weight`` to ``u_mul.exact``

Lane count
==========

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Area (um2)
     - Estimate
   * - 2
     - 54,087
     - 10,901
     - 20,138
     - +5 ps
   * - 3
     - 61,353
     - 12,193
     - 21,288
     - +12 ps
   * - 4
     - 69,389
     - 13,464
     - 22,477
     - +16 ps
   * - 5
     - 76,942
     - 14,756
     - 23,629
     - +17 ps
   * - 6
     - 84,599
     - 16,048
     - 24,818
     - +10 ps

Each lane adds about 7,600 cells. ``LANES = 6`` brings the synthesized count
nearest 85,000 (84,599), so the parameter default in ``rtl/tmu.sv`` should
become 6. The floorplan figures then grow with 2,340 um2 of cell area over the
``LANES = 4`` netlist.

Long paths
==========

These stages are the deepest of the netlist. Depth counts the cells between
the launching and the capturing flop, full adders included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Depth
     - Slack without wires
   * - merge lanes
     - ``u_merge.u_feed.beat_weight`` to ``g_lane[*].u_lane.g_element[*].u_mul.exact``
     - 19 to 20 cells, 5 to 7 full adders
     - +8.1 ps
   * - similarity lanes
     - ``lane[*].u_lane.product_first`` to ``sum_held``, and ``a_stage`` to ``product_held``
     - 12 cells, 8 full adders
     - +70 ps
   * - key normalizer
     - ``u_key_norm.square`` to ``group_sum``
     - 16 cells, 11 full adders
     - +89 ps
   * - top-r selector
     - ``u_sim_array.u_row_max.edge_score`` to ``u_topr.entry_score``
     - 11 cells
     - +117 ps
   * - merge request
     - input ``act_wr_ready`` to ``u_merge.u_request.head_limit``
     - 10 cells after the port budget of 259 ps
     - +106 ps

The merge-lane product is the binding path. Its weight register drives the
multipliers of all 16 elements before the radix-4 recoding, which the timing
of the whole shows as a 125 ps miss until the net is buffered. A copy of the
weight register in each merge lane, or a register after the recoding, would
remove that load from the stage. The key normalizer's square-sum stage holds
11 full adders in series, more than the eight that the pipeline rule allows,
although it meets the clock today. One net in the key normalizer drives 846
register pins and is left to placement to buffer.

No multicycle or false path inside one clock was needed.

Not checked
===========

Hold, clock trees, wire parasitics and the shift mode were not timed in this
run beyond the early sign-off checks. SRAM timing rests on the macros' single
Liberty view, so all slack figures near the macros are estimates. The
testbench did not run on the netlist.
