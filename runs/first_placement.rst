===============
First placement
===============

The synthesized netlist of the first synthesis (69,389 cells, ``LANES = 4``)
was taken through ``make floorplan place`` with the constraints
``constraints/tmu_func.sdc`` at the slow corner, four threads and placement
seed 1. The floorplan script sized the L from the netlist, placed the 24 macros
and 828 signal pins, swapped all 13,464 flops for scan flops, and built the
power grid and the reserved-track blockages. Placement ordered the scan chains
after a first global placement, then placed for timing, repaired slew and
load, legalized with the padding of the manufacturability rules, and repaired
setup.

Two runs gave the same figures, so the flow repeats at a fixed thread count.

Cause and fix
=============

The first grid left every M5 strap without a via to the M6 straps, and the
grid check reported the lower half of both supply nets as cut off from the pins
(``PSM-9098``, 5,086 failed vias of type ``M5 -> M6``). The M6 straps are single
tracks so that they stay off the reserved tracks, and the grid builder only
makes a via that fits inside the crossing of its two wires, which the V5 pads
never do on a 0.032 um wire. The same happened in OpenROAD itself. The power
grid script now adds the kit's ``VIA56`` at every crossing of an M5 and an M6
strap of one net (2,678 vias) and runs ``check_power_grid`` on both nets, which
now report all shapes connected.

The scan stitch at first stopped on ``scan_out[0]``, which the netlist drives
through a buffer from a shared tie cell. The stitch now removes a tie together
with the buffers between it and the port.

Setup repair after detailed placement closed the remaining paths:

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |    TNS     | Viol
      0 |       0 |       0 |        0 | ... | -130.721 |    -2445.7 |   80
  final |     418 |   25010 |      357 | ... |   19.796 |        0.0 |    0

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before setup repair
     - After placement
   * - worst setup slack, slow corner (target -37 ps)
     - -130.7 ps
     - +20.8 ps
   * - total negative slack
     - -2,445.7 ps
     - 0
   * - failing endpoints
     - 80
     - 0
   * - standard cells, taps and endcaps, macros
     - 
     - 75,074, 6,157, 24
   * - cell area (without taps)
     - 
     - 11,485 um2
   * - utilization of the L core (cells and macros)
     - 61.8% at the start
     - 65.6%
   * - Vt mix of the placed cells
     - 
     - LVT 26.5%, RVT 66.4%, SLVT 7.1%
   * - global route trial, usage and overflow
     - 
     - 16.3%, 0 after 5 extra iterations
   * - scan chains
     - 
     - 8: 98 flops on ``hclk``, 7 of 1,909 or 1,910 on ``clk``

The worst paths all meet. The closest ends lie in the merge engine's gather stream
(``u_merge.u_stream.gather_data`` from the ``gather_ready`` port, 12 cells) and
the key normalizer's sum of squares (``u_key_norm.square_total``, 20 to 24
cells). ``build/tmu/place/timing.txt`` lists the 40 worst ends of each clock
with depth and unit. The tightest spot of the trial route is over the pin edge
of B bank 8 (104 um, 2 um), at 119% of what detailed routing can fill, and 3.6%
of the die is above 100%.

``make check-placement`` passes on this layout, and ``make
check-placement-bad`` shows it failing on the five faults of
``tests/cases/placement_bad/faults.txt``. The early sign-off run on the placed
DEF passed its lock and tap checks.

Not checked
===========

Slack is from ideal clocks and placement parasitics, with the port delays
still counted from the clock source. Hold is not repaired before the clock
tree. The static IR drop of the new grid is not analysed yet, and pdngen
removed 165 of the M4 to M5 vias of the three macros at the left core edge
(``Ripup`` in ``failed_vias.rpt``); those macros keep their other connections.
