==========
Power grid
==========

The grid is built in the floorplan stage by ``flow/pdn.tcl``. It has M1 and
M2 rails on the rows, vertical M5 straps, single-track M6 and M7 straps beside
the reserved tracks, and an M8 and M9 mesh whose M9 straps are the block pins
of VDD and VSS. Every strap pitch and the M8 and M9 width are now derived in
the script from the densest SRAM load and the drop limit of 2% per rail
(0.7 V supply, 14 mV).

A sign-off run on the routed six-lane design failed the static drop on both
rails and found 11 markers of V7.M7.EN.1 along the bottom edge of the die:

.. code-block:: text

   drop/VDD  6.3904 % (at most 2), 44.7 mV at g_b_bank[0].u_sram.u_macro (10.52, 12.96)
   drop/VSS  6.0966 % (at most 2), 42.7 mV at g_b_bank[4].u_sram.u_macro (56.366, 12.576)
   rule/V7.M7.EN.1  11 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                    at (233.81, 3.38) in tmu, (228.69, 3.38) in tmu, (192.85, 3.38) in tmu and 8

Cause of the drop
=================

The voltage map put the worst points on the supply pins of the SRAMs, first
the B banks in the row along the bottom edge and then the W memories. Cells
reached 4.2% on VDD and 4.8% on VSS. Distance from the supply pins was not the
cause, because every M9 strap is a pin from the bottom of the die to the top
and no macro lies more than 10.8 um from one. The drop built up in the lower
grid under the load of the SRAMs. At full access rate a B bank draws 7.6 mA
(5.3 mW) over 361 um2 and a W memory 7.6 mA over 351 um2, about 21.6 uA/um2,
which is five times the mean density of the cells.

Two stages of the old grid took most of the drop at that density:

- The M8 straps of a net stood 21.6 um apart, so the current ran up to
  10.8 um in the 0.12 um M5 straps and the 0.032 um M7 straps. Together they
  form a sheet of 15.7 ohm per square, which gives about 19.7 mV (2.8%) by
  the uniform-load estimate.
- Each crossing of an M5 and an M6 strap has a single V5 cut of 11.8 ohm,
  and at a pitch of 5.376 by 5.12 um each cut fed 27.5 um2, or 0.59 mA and
  7.0 mV (1.0%).

Cause of the V7 markers
=======================

The grid builder ends each M7 strap at the outer edge of the last M8 strap.
Its default V7 array filled the whole 1.6 um width of the M8 strap (21 rows)
and left 4 nm of M7 beyond the outer cut, where the rule asks for 11 nm. A
scan of the old DEF found this at the bottom end of all 65 M7 straps; the
deck samples 116 of the 578 windows and so reported 11 of them.

Fix
===

``flow/pdn.tcl`` now takes the densest macro load from ``PDN_MACRO_MW`` in
``flow/config.mk`` (the Liberty power of the macro in the workload plus the
added access power) and sizes three stages to an eighth of the limit each,
1.75 mV:

- the area that one V5 cut feeds, which sets the M6 and M7 pitch (a multiple
  of the reserved-track period of 0.256 um) and the M5 pitch,
- the run in M5 and M7 to the nearest M8 strap, which sets the M8 and M9
  pitch,
- the run in M8 to the nearest M9 pin, which sets the M8 and M9 width. M8
  and M9 carry no signals, so this stage gets a third of the budget.

The rest of the limit is left for the spread of current, the rails and the
macro pins. The V7 arrays between M7 and M8 are limited to the number of rows
that keeps the outer cuts 11 nm inside the M8 strap. The M6 and M7 straps stay
single tracks beside the reserved tracks, and M8 and M9 still carry no signal
wires.

.. code-block:: text

   pdn: 21.56 uA/um2, M5 pitch 2.640, M6/M7 pitch 2.560, M8/M9 pitch 9.120 width 1.440, 18 V7 rows

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M5 straps, pitch
     - 5.376 um
     - 2.640 um
   * - M6 and M7 straps, pitch
     - 5.120 um
     - 2.560 um
   * - M8 and M9 straps, pitch and width
     - 21.6 um, 1.6 um
     - 9.12 um, 1.44 um
   * - M9 pin shapes, VDD and VSS
     - 16 and 16
     - 36 and 37
   * - V7 rows at each M7 and M8 crossing
     - 21
     - 18

The grid was first judged with ``analyze_power_grid`` on the placed
database (macro powers as in sign-off, the kit's resistance for M8, M9 and
V8). That analysis read 7.5% and 7.0% for the old grid and 1.39% and 1.12%
for the new one. Finer M6 and M7 straps alone (1.28 um) reached 2.6%, and an
M8 and M9 pitch of 10.8 um alone reached 5.3%.

Results
=======

The flow ran from the floorplan to the GDS at four threads in 4 minutes 10
seconds. Sign-off ran the power, IR, DRC, routing, slack, grid and electrical
checks on the result, and every item passed except the pending rows of ir and
drc, which no longer cover a failure.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - static drop, VDD
     - 6.39% (44.7 mV)
     - 1.34% (9.35 mV), g_b_bank[5] (83.31, 12.96)
   * - static drop, VSS
     - 6.10% (42.7 mV)
     - 1.24% (8.68 mV), g_b_bank[5] (83.31, 12.58)
   * - worst cell, VDD and VSS
     - 4.23% and 4.75%
     - 0.77% and 0.71%
   * - largest wire current on VDD
     - 3.97 mA
     - 0.99 mA
   * - V7.M7.EN.1 markers
     - 11
     - 0
   * - judged DRC rules
     - 1 failing
     - all pass
   * - router markers (routing check)
     - 0
     - 0
   * - signal wire length
     - 663,625 um
     - 662,142 um
   * - setup slack, func SS
     - 23.5 ps
     - 27.5 ps
   * - hold slack, worst corner
     - 12.6 ps
     - 12.6 ps

The router's own log still ends with the 1,092 markers between the pins and the
notch of the die, as before. It needed five rounds instead of two to reach
them.

Open points
===========

- The deck ran on 116 of 578 windows, as before. The DEF scan above covers
  every V7 cut (62,856 in the new grid, none short) but no other rule.
- Markers in the 13 rules that are not judged rose from 49,704 to 88,201,
  mostly V4.M5.AUX.2, V7.M8.AUX.2 and V5.M6.AUX.2, which scale with the number
  of grid vias.
- Macro power is what Liberty and the added macro power state, so the drop is
  an estimate. Current density was not checked against a limit, because the
  kit has none.
- The pending rows for ir and drc no longer cover a failure and must be
  removed. The supply table of the integration guide still gives the old
  pitches and widths.
