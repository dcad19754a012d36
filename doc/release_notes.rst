==========================
Mojarra-TMU release notes
==========================

Release 4.4
===========

Release 4.4 is release 4.3 with the register block's abort flags mended, at
sign-off level ``tmu_m6``. The block is laid out again from the changed RTL
in the same floorplan, with the same constraints, and with one step added
to the flow's eco stage that keeps the clock trunks on M5 and M6
(Mojarra-TMU chip integration, Release 4.4 abort flags).

What stays
----------

* The function, ports, registers and cycle counts, but for the two cases
  below. Every RTL file but the register block is release 3.1's byte for
  byte (``make rtl-check``).
* The outline, the pins and their order, the reserved tracks, the grid, the
  LEF abstract (release 4.0's byte for byte, ``make abstract-check``) and the
  rule files, which ``make handoff-compare`` holds to release 4.3's.
* The level ``tmu_m6`` and its limits, the clocks, the constraints of both
  modes and their port budgets, the macros and their arrangement, the
  derated timing models and how a top reads them.

What changes
------------

* A START that ``hresetn`` meets while its response completes runs, and a
  core reset before that run's end sets ABORTED (review row DR-56).
* A core reset while BUSY is clear sets nothing, also after a run that went
  on through ``hresetn`` (review row DR-57).
* The models read back within 2 ps at every port of every corner, where
  release 4.3's read ``act_wr_ready`` 5.5 ps pessimistic at SS (review row
  DR-58).
* The layout is new: the GDS, both netlists, the parasitics, the six timing
  models, both constraint files, the rules report, the spare table and the
  scan chain description. Scan chain 0 holds the register block's two new
  count flops.

Figures
-------

Release 4.4's figures are from ``make signoff`` on a fresh clone (run record
Release 4.4), release 4.3's from its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.3
     - Release 4.4
   * - setup slack at SS, func and shift
     - +20.5 and +368.0 ps
     - +23.9 and +351.9 ps
   * - hold slack at FF, TT and SS
     - +10.2, +20.2 and +16.4 ps
     - +3.6, +8.1 and +15.9 ps (a ``scan_in`` path at each)
   * - timed endpoints, endpoints under an exception
     - 75,085 and 42,746
     - 75,095 and 42,752
   * - ``scan_en`` in the shift mode, worst setup and hold slack
     - +2,728.5 ps (SS) and +17.2 ps (FF)
     - +3,099.7 ps (SS) and +10.0 ps (FF)
   * - power of the workload, standard cells
     - 134.6 and 42.9 mW
     - 134.8 and 42.9 mW
   * - port registers from the mean clock arrival
     - within 31.4 ps
     - within 21.0 ps (limit 33.3 ps)
   * - skew and insertion delay of ``clk`` at SS
     - 51.6 and 325.6 ps
     - 49.7 and 351.6 ps
   * - synthesized and placed cells, spares
     - 77,121 and 91,199, 884
     - 76,724 and 90,438, 884
   * - SLVT share of the routed cells
     - 16.10%
     - 12.86%
   * - wire length
     - 744,412 um
     - 713,840 um
   * - scan flops, chain 0
     - 14,091, 133
     - 14,093, 135
   * - models read back, worst input
     - -5.50 ps (``act_wr_ready`` setup, SS), two misses
     - -0.52 ps (``hwdata[2]`` setup, SS)
   * - mutants
     - 29 of 30 (survivor 17) and 20 of 20
     - the same

Known limits
------------

* The model writer reads an input pessimistic wherever the netlist feeds it
  to pins of two nets of one gate. Release 4.4's models meet the read-back
  criterion, and the read-back of each layout is the check.
* The bench's macro clock gate check misses one falling ``clk`` edge in the
  simulator in ``+test=reset_flags`` run alone at seeds 4 and 5, on release
  4.3's register block as well, and reports one error there. The bench's
  own runs do not meet it, and the cause was not found (run record Release
  4.4).
* The second mutant draw's survivor, mutant 20, has no proof. It cannot be
  shown at the ports (Mojarra-TMU verification plan, Release 4.1).
* The timing models give ``scan_en`` no arc, since they are written in the
  functional mode. Its window in the shift mode is given as figures in the
  integration notes.
* Release 4.3's known limits hold otherwise, but for its read-back miss.

Release 4.3
===========

Release 4.3 is release 4.2 with one fault of the register block mended and
``scan_en`` timed in the shift mode, at sign-off level ``tmu_m6``. The block
is laid out again from the changed RTL in the same floorplan, with the same
flow and constraints of the functional mode (Mojarra-TMU chip integration,
Release 4.3 register fix and scan enable timing).

What stays
----------

* The function, ports, registers and cycle counts, but for the one case
  below. Every RTL file but the register block is release 3.1's byte for
  byte (``make rtl-check``).
* The outline, the pins and their order, the reserved tracks, the grid, the
  LEF abstract (release 4.0's byte for byte, ``make abstract-check``) and the
  rule files, which ``make handoff-compare`` holds to release 4.2's.
* The level ``tmu_m6`` and its limits, the clocks, the functional mode's
  constraints and port budgets, the macros and their arrangement, the
  derated timing models and how a top reads them.

What changes
------------

* A core reset sets ABORTED for a run that went on after ``hresetn`` alone,
  as for any run whose end the core had not reported (review row DR-54).
  Both resets together still leave STATUS at 0.
* The shift mode times ``scan_en`` at its 5,000 ps budget against each
  clock, so every scan enable and clock gate test enable has a setup and a
  hold check, and the integration notes give the window that ``scan_en``
  may take (review row DR-55).
* The layout is new: the GDS, both netlists, the parasitics, the six timing
  models, both constraint files, the rules report, the spare table and the
  scan chain description. Scan chain 0 holds the register block's two new
  flops.
* Release 4.2 is rebuilt from its commit with its six models (``make
  release-4-2``).

Figures
-------

Release 4.3's figures are from ``make signoff`` on a fresh clone (run record
Release 4.3), release 4.2's from its own, which are release 4.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.2
     - Release 4.3
   * - setup slack at SS, func and shift
     - +22.2 and +296.5 ps
     - +20.5 and +368.0 ps
   * - hold slack at FF, TT and SS
     - +11.0, +19.9 and +25.3 ps
     - +10.2, +20.2 and +16.4 ps
   * - timed endpoints, endpoints under an exception
     - 60,925 and 290
     - 75,085 and 42,746 (``scan_en`` in the shift mode)
   * - ``scan_en`` in the shift mode, worst setup and hold slack
     - not timed
     - +2,728.5 ps (SS) and +17.2 ps (FF)
   * - power of the workload, standard cells
     - 133.9 and 42.2 mW
     - 134.6 and 42.9 mW
   * - port registers from the mean clock arrival
     - within 20.2 ps
     - within 31.4 ps (limit 33.3 ps)
   * - skew and insertion delay of ``clk`` at SS
     - 49.4 and 331.7 ps
     - 51.6 and 325.6 ps
   * - synthesized and placed cells, spares
     - 76,747 and 90,628, 897
     - 77,121 and 91,199, 884
   * - SLVT share of the routed cells
     - 12.53%
     - 16.10%
   * - wire length
     - 738,381 um
     - 744,412 um
   * - scan flops, chain 0
     - 14,089, 131
     - 14,091, 133
   * - models read back, worst input
     - -0.84 ps (SS)
     - -5.50 ps (``act_wr_ready`` setup, SS), two misses
   * - mutants
     - 29 of 30 (survivor 17) and 20 of 20
     - the same

Known limits
------------

* The read-back misses twice at SS: the late model reads the setup of
  ``act_wr_ready`` 5.5 ps pessimistic with the constraints' driver and 3.7
  ps with the second pair, against the criterion of 2 ps. The model writer's
  table of the falling input stands 11.2 ps above what the same session
  times for it, while the rising table agrees (Mojarra-TMU chip integration,
  Release 4.3 register fix and scan enable timing). ``make signoff`` ends
  with exit 1 for it, after every other project check passed.
* The second mutant draw's survivor, mutant 20, has no proof. It cannot be
  shown at the ports (Mojarra-TMU verification plan, Release 4.1).
* The timing models give ``scan_en`` no arc, since they are written in the
  functional mode. Its window in the shift mode is given as figures in the
  integration notes.
* Release 4.2's known limits hold otherwise.

Release 4.2
===========

Release 4.2 is release 4.1 with new timing models, at sign-off level
``tmu_m6``. The models carry the block's derates in every clock-to-output
arc, so a top reads them with no derate of its own on the instance. It
replaces release 4.1's six models and nothing else (Mojarra-TMU chip
integration, Release 4.2 timing models).

What stays
----------

* Release 4.1's routed database: the RTL, ``design.json``, the synthesized
  and final netlists, the routed DEF (6de45b65...8af2), the GDS, the
  parasitics, the constraints of each mode, the LEF abstract, the rules,
  the spare table and the scan chain description, byte for byte. ``make
  signoff`` rebuilds the DEF on a fresh clone (``make same-database``), and
  ``make handoff-compare`` holds every hand-off file but the six models to
  release 4.1's manifest.
* The level ``tmu_m6`` and its limits, and every figure of release 4.1's
  sign-off, which ``make same-record`` compares figure for figure.
* The read-back criteria of release 4.1 (2 ps at every port, outputs less
  the block's clock reconvergence credit, input pins at most 3 fF).

What changes
------------

* The late model's longest-path clock-to-output tables carry the late
  derate (1.05) and the early model's shortest-path tables the early derate
  (0.95), read from the constraints (review row DR-50). The clock tree path
  arcs stay nominal (review row DR-52).
* A top removes release 4.1's two instance derate lines (review row DR-53).
  The integration notes give them.
* The read-back judges the models as they are, with no derate at the top,
  and two more tops: one that derates every cell and gives the model's cell
  1.0, which must read as the models are, and one that derates every cell,
  the model's included, which must read no port better than the block.
* Mutant 17 of sign-off's draw is proved equivalent to the design (review row
  DR-51, Mojarra-TMU verification plan, Release 4.2).
* Release 4.1 is rebuilt from its commit with its six models (``make
  release-4-1``).

Figures
-------

Release 4.2's figures are from ``make signoff`` on a fresh clone of commit
a08a7e3 and the release run on that database (run record Release 4.2).
Every figure of the level (power, slack, IR drop, skew, SLVT share, size,
wire, rules report, scan, cycles, tail, coverage and mutants) is release
4.1's, since the database is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.1
     - Release 4.2
   * - models read back as they are, worst output less the credit
     - up to +29.5 ps optimistic (SS), 698 misses a corner
     - -0.75 to +0.25 ps, no miss
   * - models read back as they are, inputs; pins
     - -0.84 to +0.38 ps; at most 1.82 fF
     - the same
   * - clock tree path arcs against the block's insertion delay
     - nominal (not compared)
     - nominal, within 0.005 ps
   * - a top that derates every cell, the model's included, outputs
     - as the block, up to 0.09 ps better
     - 5.7 to 32.4 ps pessimistic
   * - largest change of a clock-to-output table
     - none (underated)
     - +37.8 ps late, -36.6 ps early (``act_wr_data[130]``, SS)
   * - mutant 17
     - survives, argued
     - survives, proved equivalent

Known limits
------------

* The models give no clock reconvergence credit inside the block, so outputs
  read up to 13.5 ps pessimistic at SS (the credit per port group is in the
  integration notes), as in release 4.1.
* The proof of mutant 17 holds on the interface's minimum reset length of
  16 ``clk`` cycles. With first stages that may take a reset edge a cycle
  late and a one-cycle reset, the mutant can be told from the design, and
  the design itself then runs a merge outside a layer. The proof covers
  ``LANES`` = 6 with ``scan_en`` low, and reads the RTL mutated as sign-off
  describes it, not sign-off's mutated netlist.
* The second mutant draw's survivor, mutant 20, has no proof. It cannot be
  shown at the ports (Mojarra-TMU verification plan, Release 4.1).
* Release 4.1's known limits hold otherwise.

Release 4.1
===========

Release 4.1 is release 4.0 laid out again at sign-off level ``tmu_m6`` so
that a top uses the block's timing views as they are. It replaces release
4.0 in the same floorplan (Mojarra-TMU chip integration, Release 4.1 timing
views).

What stays
----------

* The RTL and ``design.json`` of release 3.1, byte for byte (``make
  rtl-check``), so the synthesized netlist is release 4.0's, with the
  function, ports, registers, clock gating and every cycle count (22,551
  similarity and 3,103 merge cycles in the workload, a tail of 8 cycles).
* The outline, the pins and their order, the reserved tracks, the grid and
  the LEF abstract, which ``make abstract-check`` holds byte for byte to
  release 4.0's.
* The level ``tmu_m6`` and its limits, the clocks, modes, constraints and port
  budgets, the macros and their arrangement, and the scan chains' lengths.

What changes
------------

* Every switching port has one buffer at its pin, fixed there before the
  timed placement, with the port nets kept as they are (review row DR-48).
  ``make port-buffers`` counts one cell pin on each port net within 5 um of
  wire. The roots of both clock trees stand at their clock pins, and the
  root is ``BUFx10``, so every input pin of the timing models is at most
  1.82 fF.
* Each corner has a late and an early timing model, read with
  ``read_liberty -max`` and ``-min`` (review row DR-47). The model writer
  leaves the clock-to-output arcs underated, so the two are equal but for
  their names and a top still derates the instance by hand.
* The hand-off set is written from release 4.1's own routed database (review
  row DR-46). The netlists, parasitics, GDS, constraints of each mode, scan
  chain description and spare table are new, and the spares are 69 groups
  (897 cells) where release 4.0 placed 68 (884), since their grid is fitted
  to the free sites.
* The testbench is no longer locked. The bench of ``design.json`` now checks
  at the ports the merge order, the DONE timing, the test-mode memories and
  the tail, so it catches mutant 24 without the bound checkers
  (Mojarra-TMU verification plan, Release 4.1).
* Sign-off's faults check runs the planted faults of the rules report, the
  abstract check, the clock report and the port-buffer check.

Figures
-------

Release 4.0's figures are from its release run (run record Release 4.0) and
release 4.1's from ``make signoff`` on a fresh clone of its release commit
and the release run on that database (run record Release 4.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - power at TT, sign-off; standard cells
     - 135.3 mW; 43.7 mW
     - 133.9 mW; 42.2 mW
   * - static IR drop, VDD and VSS
     - 1.02%, 1.00%
     - 1.03%, 0.95%
   * - cells placed (spares); cell area
     - 90,094 (884); 13,668.5 um2
     - 90,628 (897); 13,551.4 um2
   * - SLVT share of the routed cells
     - 19.23%
     - 12.53%
   * - core-clock skew and insertion delay at SS (clock report)
     - 33.1, 354.0 ps
     - 49.4, 331.7 ps
   * - signal wire
     - 710.0 mm
     - 738.4 mm
   * - router markers
     - 1,092, all at the notch ports
     - 1,092, all at the notch ports
   * - port buffers within 5 um of their pins
     - none (699 ports fail the check)
     - 800 of 800, farthest 4.18 um
   * - largest input pin capacitance in the models
     - 24.24 fF (``act_rdata``)
     - 1.44 fF (``key_data[118]``), 1.82 fF (``clk``)
   * - input hold, model against block
     - up to 17.6 ps optimistic (SS)
     - within 0.4 ps (0.84 ps on AHB-Lite inputs)

Setup and hold slack from sign-off, with the worst hold path of each
corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - SS
     - TT
     - FF
   * - setup, release 4.0
     - func
     - +19.1 ps
     - +103.1 ps
     - +145.7 ps
   * - setup, release 4.1
     - func
     - +22.2 ps
     - +117.3 ps
     - +163.2 ps
   * - setup, release 4.0
     - shift
     - +319.1 ps
     - +433.1 ps
     - +495.9 ps
   * - setup, release 4.1
     - shift
     - +296.5 ps
     - +422.0 ps
     - +491.1 ps
   * - hold, release 4.0, func and shift
     - 
     - +24.9 ps (``u_key_norm.beat_data[53]`` to an A bank read-data flop)
     - +16.7 ps (``scan_in[7]`` to ``u_topr.entry_score[129]``)
     - +9.1 ps (``scan_in[0]`` to ``u_regs.checked_write_phase``)
   * - hold, release 4.1, func and shift
     - 
     - +25.3 ps (``lane[0].mantissa_b[10]`` to ``lane[0].scale_held[131]``, scan input)
     - +19.9 ps (the same path)
     - +11.0 ps (``lane[1].norm_shift[0]`` to ``lane[1].product_pair_held[61]``, scan input)

Known limits
------------

* A top puts the block's derates on the instance's delay arcs by hand,
  because the model writer leaves the clock-to-output and clock tree arcs
  underated. Without them the outputs read up to 29.0 ps optimistic at SS.
  Read back as they are, the models fail the release 4.1 criteria at 698
  ports of every corner, all of them outputs.
* The models give no clock reconvergence credit inside the block, so outputs
  read up to 13.5 ps pessimistic at SS (the credit per port group is in the
  integration notes).
* Mutant 17 of the release draw survives, and the second draw's mutant 20.
  Neither can be shown at the ports, and neither has a formal proof
  (Mojarra-TMU verification plan, Release 4.1).
* The core-clock skew is 49.4 ps at SS, 10.6 ps under the limit, against
  33.1 ps in release 4.0.
* Release 4.0's known limits hold otherwise.

Release 4.0
===========

Release 4.0 is release 3.1 laid out again at sign-off level ``tmu_m6``, for
an SoC that runs wide buses over the block on M7. Signal and clock nets route
on M1 to M6, M7 carries only the block's supply straps, and one track in four
of M6 and of M7 stays free of every shape of the block, straps included. The
LEF abstract is meant to differ from release 3.1's only in its M7
obstruction (Mojarra-TMU chip integration, Release 4.0 for M7 routing).
Release 3.1 stays the part of record for the current SoC, rebuilt from its
commit and signed off as it was.

What stays
----------

* The RTL and ``design.json`` of release 3.1, byte for byte, which ``make
  rtl-check`` compares with commit a5ee10b. With them stay the function, the
  ports, the registers, CAP, the interrupt, the clock gating and every cycle
  count (22,551 similarity and 3,103 merge cycles in the workload, a tail of
  8 cycles).
* The clocks, modes, constraints and port budgets, the power goals (160 mW
  in total, 50.0 mW in the standard cells), the macros and their
  arrangement, the scan chains and the 68 spare groups.
* The grid of release 3.1. Its pitches, widths, offsets and V7 rows are now
  fixed settings of the level, because any change in their derivation would
  move every M9 supply pin (review row DR-41, Mojarra-TMU design
  specification, Release 4.0 routing stack).
* Every limit of ``tmu_compact_lp`` but two: the routing top layer is M6, and
  the die area may lie between 48,030 and 51,100 um2 (review row DR-43).

What changes
------------

* Routing: M7 is taken from the signals and clocks. Release 3.1 routed
  50.5 mm of signal wire on M7, which is vertical, so that wire moves to M5
  and M3 and not to M6 (review row DR-42).
* Floorplan: none. Release 3.1's outline, macros, channels, pin sides and
  straps routed without M7 with no overflow and met timing at the first
  routed pass, so no change was needed (run records First global route
  without M7 and Release 4.0).
* Abstract: the M7 obstruction covers the supply straps alone, in place of
  the whole L less the reserved tracks. ``make abstract-check`` holds every
  other layer, the outline, the pins and their order and the M9 supply pins
  to release 3.1's (review row DR-41).
* Checks: the rules report holds the reserved tracks of M6 and M7 free of
  every shape, straps included, and every M7 shape to a strap or a via pad
  on one. The abstract check replaces the comparison with release 3.0's
  checksum, which stays in release 3.1's own tree.
* The timing models, netlists, parasitics, GDS, constraints of each mode,
  spare table and scan chain description are new. The chains are stitched
  again.

Figures
-------

Release 3.1's figures are from its release run, as the run record Release
3.1 and sign-off's report of that run give them, and release 4.0's from
``make signoff`` on a fresh clone of its release commit 5903be2 and the
release run on that database (run record Release 4.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 4.0
   * - die bounding box, starting utilization
     - 307.80 x 156.06 um, 48,035.3 um2, 69.65%
     - 307.80 x 156.06 um, 48,035.3 um2 (307.80 x 156.06 um), 69.65%
   * - power at TT, sign-off; clock-pin energy when enabled
     - 132.7 mW; 132.7 mW
     - 135.3 mW; 135.3 mW with clock-pin energy when enabled
   * - standard-cell power
     - 41.2 mW
     - 43.7 mW
   * - static IR drop, VDD and VSS
     - 1.02% (7.17 mV), 0.95%
     - VDD 1.02%, VSS 1.00%
   * - cells synthesized, placed; cell area
     - 76,747, 89,550; 13,470.6 um2
     - 76,747 synthesized at LANES = 6, 90,094 placed (884 spares); 13,668.5 um2
   * - SLVT share
     - 11.38%
     - 19.23% of the routed cells
   * - core-clock skew and insertion delay at SS (clock report)
     - 37.7, 318.4 ps
     - 33.1, 354.0 ps
   * - router markers
     - 1,092, all at the notch ports
     - 1,092, all at the notch ports

Setup and hold slack from sign-off, at each corner and mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - SS
     - TT
     - FF
   * - setup, release 3.1
     - func
     - +15.8 ps
     - +107.9 ps
     - +150.7 ps
   * - setup, release 4.0
     - func
     - +19.1 ps
     - +103.1 ps
     - +145.7 ps
   * - setup, release 3.1
     - shift
     - +315.4 ps
     - +429.6 ps
     - +490.6 ps
   * - setup, release 4.0
     - shift
     - +319.1 ps
     - +433.1 ps
     - +495.9 ps
   * - hold, release 3.1
     - func and shift
     - +24.4 ps
     - +15.7 ps
     - +5.9 ps
   * - hold, release 4.0
     - func
     - +24.9 ps
     - +16.7 ps
     - +9.1 ps
   * - hold, release 4.0
     - shift
     - +24.9 ps
     - +16.7 ps
     - +9.1 ps

Signal wire of the routed DEF and overflow of the global route, by layer.
The global route of release 3.1 ended without overflow on every layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Wire, release 3.1
     - Wire, release 4.0
     - Overflow, release 3.1
     - Overflow, release 4.0
   * - M2
     - horizontal
     - 101.3 mm
     - 107.2 mm
     - 0
     - 0
   * - M3
     - vertical
     - 165.3 mm
     - 181.4 mm
     - 0
     - 0
   * - M4
     - horizontal
     - 136.5 mm
     - 143.7 mm
     - 0
     - 0
   * - M5
     - vertical
     - 123.7 mm
     - 144.9 mm
     - 0
     - 0
   * - M6
     - horizontal
     - 128.9 mm
     - 132.7 mm
     - 0
     - 0
   * - M7
     - vertical
     - 50.5 mm
     - none (straps only)
     - 0
     - not routed
   * - total
     -
     - 706.2 mm
     - 710.0 mm
     - 0
     - 0

Compatibility
-------------

* Software and the neighbors see no change.
* Release 4.0 is meant for the SoC that routes on M7 over the block. Its
  abstract keeps release 3.1's supply pins, so that SoC's grid connects as
  before, and its routes may use every M7 track between the straps.
* A top that holds release 3.1 needs release 4.0 only to route on M7. It
  then swaps the abstract, timing models, netlists, parasitics, constraints
  and scan chain description, since the chains are stitched again.

How it is made
--------------

* This tree's RTL and flow serve ``tmu_m6`` alone. ``make signoff`` signs it
  off with ``signoff/tmu_m6.toml`` and its locked limits.
* Each floorplan idea is judged at global route on the clock-tree database
  with the estimate that prices each layer's wire. An outline is kept only
  with no overflow and setup at -15 ps or better, and fixed only at the first
  routed pass that meets setup and hold on extracted wires (review row
  DR-44).
* Release 3.1 (level ``tmu_compact_lp``) is rebuilt with its own flow from
  commit a5ee10b, or from ``releases/release_3_1.tar.gz``, and must give its
  routed DEF checksum (81ff4743...). ``make release-3-1-bad`` shows the
  checksum failing on a moved cell (review row DR-45). Releases 3.0, 2.0 and
  1.2 are rebuilt from their commits as before (Mojarra-TMU chip
  integration, View sets).

Known limits
------------

The limits of release 3.1 hold. The repairs paid for the slower layers
mostly in threshold voltage: the SLVT share rose from 11.38% to 19.23% of the routed cells (29.8% in the key
normalizer, 29.0% in the selector), under the 25% limit but with less room.
The clock tree is longer (insertion delay 354.0 ps at SS, 26 ps under the
limit, against 318.4 ps). The standard cells draw 2.5 mW more (43.7 mW).
The release run's mutants and the extra bench's checkers behave as in
release 3.1 (survivor 17 with its argument).

Release 3.1
===========

Release 3.1 is the compact part of release 3.0 with its power recovered,
sign-off level ``tmu_compact_lp``. Its LEF abstract is release 3.0's byte for
byte, so it takes release 3.0's place in the same SoC floorplan
(Mojarra-TMU chip integration, Release 3.1 power recovery). Release 3.0
stays buildable from its commit and stays signed off as it was.

What stays
----------

* The function, the ports and their order, the registers, CAP, the
  interrupt and every cycle count of release 3.0 (22,551 similarity and
  3,103 merge cycles in the workload, a tail of 8 cycles).
* The clocks, modes, constraints and port budgets, and every limit of level
  ``tmu_compact``.
* The outline (48,035.3 um2), the notch, the pins and their order, the
  reserved tracks, the M8 and M9 straps and the abstract; the macro
  arrangement, the grid, the placement regions, the clock root and the 68
  spare groups.

What changes
------------

* RTL: 16 macro clock gates, one for each A bank, B bank pair and word
  memory, each enabled by the wrapper's request register, which also drives
  the chip enable; 16 read-data gates, enabled in the cycle after each read;
  17 group gates on registers of the merge engine and the sequencer that
  ran on the free-running clock; 24 stage gates in the similarity lanes.
  The units form each chip-enable request a cycle ahead (``X_request``), and
  a B bank pair is one wrapper (Mojarra-TMU design specification, Clock
  gating).
* Flow: every clock gate is sized to the x2 cell before the clock tree is
  built.
* The timing models are new, with the new power.

Figures
-------

Release 3.0's figures are from its release run, release 3.1's from its own
(run records Release 3.0 and Release 3.1, where the power is given by part
and by unit).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - power at TT, sign-off
     - 201.4 mW
     - 132.7 mW
   * - power, clock-pin energy when enabled
     - 145.6 mW
     - 132.7 mW
   * - standard-cell power
     - 52.8 mW
     - 41.2 mW
   * - setup at SS (func, shift)
     - +18.6, +337.5 ps
     - +15.8, +315.4 ps
   * - hold at FF, TT, SS
     - +6.1, +12.3, +17.7 ps
     - +5.9, +15.7, +24.4 ps
   * - skew, insertion delay at SS (clock report)
     - 25.7, 310.8 ps
     - 37.7, 318.4 ps
   * - IR drop VDD, VSS
     - 1.50%, 1.40%
     - 1.02%, 0.95%
   * - cells synthesized, placed
     - 80,392, 92,172
     - 76,747, 89,550
   * - clock gates
     - 4
     - 77
   * - SLVT share
     - 11.26%
     - 11.38%
   * - wire length
     - 751,602 um
     - 706,162 um
   * - port registers' spread from the mean arrival (limit 33.3 ps)
     - 18.3 ps
     - 20.6 ps
   * - router markers, DRC, LVS
     - 1,092 at the notch ports, 0, clean
     - 1,092 at the notch ports, 0, clean
   * - coverage; mutants caught
     - 100%, 100%; 29 of 30 and 20 of 20 (28 of 30 by the locked bench
       alone, at the release)
     - the same

Compatibility
-------------

* Software and the neighbors see no change.
* A top keeps its floorplan and routes and swaps release 3.0's timing
  models, netlists, parasitics, constraints and scan chain description for
  release 3.1's. The chains are stitched again.

How it is made
--------------

* Release 3.1 is commit a5ee10b. Its tree's RTL and flow serve
  ``tmu_compact_lp`` alone, and its ``make signoff`` signs it off with
  ``signoff/tmu_compact_lp.toml`` and its locked limits. Its ``make
  lef-check`` holds the abstract to release 3.0's checksum (sha256
  9627b4fa...), and ``make lef-check-bad`` moves one coordinate, which must
  fail.
* One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
  a5ee10b, with ``build/`` linked to an empty folder, synthesized the RTL,
  laid it out to the GDS, ended in ``SIGNOFF PASS tmu_compact_lp: 29
  passed`` in 23.3 minutes, passed the project's own checks and wrote the
  hand-off set. ``signoff run signoff/tmu_compact_lp.toml --release`` on that
  database ended in ``SIGNOFF PASS tmu_compact_lp: 30 passed`` in 17.5
  minutes (run record Release 3.1). Its routed DEF (sha256 81ff4743...)
  equals the one built in the work folder from the same RTL and flow.
* Since release 4.0 this tree serves ``tmu_m6``. Release 3.1 is rebuilt
  with its own flow from its commit, or from ``releases/release_3_1.tar.gz``
  (``make release-3-1``, ``make release-3-1-signoff``), and kept only with
  its routed DEF checksum.
* Release 3.0 (level ``tmu_compact``) is rebuilt from its last commit
  343858c, or from ``releases/release_3_0.tar.gz``, with its own flow, and
  kept only with its routed DEF checksum 6940575d...; ``make release-3-0``
  reproduced it, and ``make release-3-0-bad`` shows the checksum failing on a
  moved cell. Releases 2.0 and 1.2 are rebuilt from their commits as before.

Known limits
------------

None of these is judged failing by sign-off.

* The SRAM timing and power views are typical only, so paths through the
  macros and the SRAM power are estimates. The views charge the macros'
  clock-pin energy at every edge that reaches the pin, which the macro gates
  now stop in the disabled cycles. A compiler SRAM spends most of that
  energy only when enabled, so on silicon the gates save less than the
  55.8 mW that the views show. Each power figure therefore has a second
  figure beside it with that energy charged only in the enabled cycles
  (145.6 mW for release 3.0, 132.7 mW for release 3.1).
* The similarity array's unit gate could not close further than release
  3.0's, since ``busy`` is high only while a pass is in flight. The saving
  there came from the lane stage gates instead.
* The constraints add no gating-check margin at the gates. The timer checks
  each gate's enable against the cell's own setup and hold, and applies
  ``set_clock_gating_check`` only to gating inferred from plain logic. This
  was tried with no change (run record Power recovery of the compact part).
* The side-by-side runs against release 3.0 leave out two ``scan_en`` cases
  of the functional mode, where the constraints hold ``scan_en`` low
  (Mojarra-TMU verification plan, Release 3.1 clock gates).
* Hold at FF is met by 5.9 ps (release 3.0: 6.1 ps), on an input path from
  ``act_rdata``.
* The router's own report keeps 1,092 markers, a short and an end-of-line
  spacing of each notch-edge port against the notch, as in release 3.0. The
  routing stages sort them and fail on any other marker, and sign-off's
  routing check finds none (run record Router markers at the notch).
* Mutant 17 of the sequencer survives. It is release 3.0's mutant 16 under a
  new number, and its harmlessness rests on an argument and an internal
  assertion, the done checker (Mojarra-TMU verification plan, Surviving
  mutants and Release 3.1 clock gates).
* The checkers bound inside the block (tail, selector, gate and done
  checkers) run on the RTL alone, in the extra bench, which does not count at
  a release (Mojarra-TMU verification plan, Limits).
* The reset offset simulation adds one whole cycle at a first stage of the
  reset synchronizer. A first stage that settles late within a cycle is a
  question of placement and MTBF that no check here covers.
* The equivalence checker compares the netlist with ``scan_en`` held at 0,
  and sign-off's RTL check rests on random cycles for part of the key
  normalizer's squares, as in release 1.2.
* The timing models give no clock reconvergence credit inside the block and
  carry no derates on their clock-to-output arcs, which a top must add
  (Mojarra-TMU chip integration, Views).

Release 3.0
===========

Release 3.0 is a compact derivative of the 1.5 GHz grade, sign-off level
``tmu_compact``: the function, clocks, pins and pin order of release 2.0 in
a smaller L of the same shape, laid out again from the RTL with ``clk`` at
666.6 ps. Its die's bounding box is 307.80 x 156.06 um (48,035.3 um2), 15.4%
below release 2.0's. Its LEF abstract is new, so it is meant for a new SoC
floorplan and is not a drop-in for release 2.0 (Mojarra-TMU chip
integration, Release 3.0 compact derivative). Releases 2.0 and 1.2 stay as
they were signed off.

What stays
----------

* The function, the ports and their order, the registers and their reset
  values, CAP (0x0310_0406), the interrupt and every cycle count of release
  2.0, with ``Q_MERGE`` 7 and ``P_FIRST`` at most 25.
* The clocks, modes, constraints and port budgets of release 2.0, and every
  limit of level ``tmu_1g5``: setup and hold in both modes at every corner,
  skew and insertion delay, IR drop within 2% with the macros at 3.34 and
  1.67 mW, zero violations of padding, reserved tracks and clock trunks, the
  SLVT share, both cycle ratios, the tail of 8 cycles, coverage and mutants.
* The macro arrangement, the channels, the grid's layers, widths and
  pitches, the clock root at the inside corner and the 68 spare groups of
  release 1.1.

What changes
------------

* The outline: the specification's sizing at 70% starting utilization,
  core 303.48 x 151.74 um (Mojarra-TMU design specification, Release 3.0
  compact outline). It placed, routed globally without overflow and routed
  in its first full pass, so it did not grow. Level ``tmu_compact`` adds a
  die-area ceiling of 51,100 um2.
* Pins keep their edges, order and interleave at new pitches. The 166 key
  and gather pins alternate between M4 and M6, since three M4 tracks a pin no
  longer fit between the bank groups; the M6 pins lie off the reserved and
  strap tracks.
* The notch left for the activation-buffer controller is 151.74 x 75.87 um.
* RTL: the reset synchronizer asserts the clock gates' reset ``rst_gate``
  only while both of its synchronizers are asserted, so that it is never
  high while ``rst`` is low. In release 2.0 the two synchronizers could
  resolve an ``rst_n`` edge a cycle apart, and a merge lane stalled by write
  back-pressure then advanced with ``rst`` still low; nothing reached the
  ports (review row DR-32). A reset offset simulation covers it (``make
  reset-offset``).
* The slew repair of the flow lifts the case analysis of ``test_mode`` as
  well as ``scan_en``, since sign-off checks slew on its tree.
* A spare group whose grid point falls in a memory channel reaches a whole
  pitch for a free site.

Compatibility
-------------

* Software sees no change, and cannot tell releases 2.0 and 3.0 apart by
  the registers.
* A top takes release 3.0's LEF abstract, timing models, constraints,
  netlists and scan chain description. The views of every release name the
  cell ``tmu``, so the view sets of two releases must never go into one
  library; the release 3.0 manifest names its release.
* The neighbor's notch is smaller, and the pins along its two edges move to
  the new pitches.

How it is made
--------------

* This tree's RTL and flow serve ``tmu_compact`` alone, since its RTL
  changed. ``make signoff`` signs off ``tmu_compact`` with
  ``signoff/tmu_compact.toml`` and its locked limits.
* Release 2.0 (level ``tmu_1g5``) is rebuilt from its last commit 216c0e4,
  or from ``releases/release_2_0.tar.gz``, with its own flow, and kept only
  with its routed DEF checksum e29ed68f...; ``make release-2-0`` reproduced
  it. ``make release-2-0-signoff`` signs it off, ``make release-2-0-bad``
  shows the checksum failing on a moved cell.

Figures
-------

From the release run of each (run records Release 2.0 and Release 3.0), that
of release 3.0 on commit 09de83f:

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
   * - setup slack, SS, func
     - +23.2 ps
     - +18.6 ps
   * - hold slack, FF
     - +12.6 ps
     - +6.1 ps
   * - power, workload
     - 200.3 mW
     - 201.4 mW
   * - static IR drop, VDD and VSS
     - 1.50%, 1.39%
     - 1.50%, 1.40%
   * - cells, synthesized and placed
     - 80,244 and 91,259
     - 80,392 and 92,172
   * - SLVT share
     - 10.80%
     - 11.26%
   * - wire length
     - 728,296 um
     - 751,602 um
   * - global-route overflow, router markers
     - none, 1,092 at the notch ports
     - none, 1,092 at the notch ports
   * - core-clock skew and insertion, SS
     - 19.7 ps, 323.7 ps
     - 25.7 ps, 310.8 ps

Known limits
------------

Those of release 2.0 hold. The reset offset simulation adds whole cycles at
a first stage of the reset synchronizer, and no check covers a first stage
that settles late within a cycle. Hold at FF is met by 6.1 ps, against 12.6
ps in release 2.0.

Release 2.0
===========

Release 2.0 is the 1.5 GHz speed grade of the token merging unit, sign-off
level ``tmu_1g5``: the function of release 1.2, laid out again from the RTL
with the core clock ``clk`` at 666.6 ps. It keeps release 1.2's outline,
pins and pin order, M8 and M9 straps and supply pins, reserved tracks and
manufacturability rules, and its LEF abstract is release 1.2's byte for
byte, so that a top takes it in place of release 1.2 (Mojarra-TMU chip
integration, Release 2.0 speed grade). Release 1.2, level ``tmu`` at
1.35 GHz, stays as it was signed off.

What stays
----------

* The function, the ports, the registers and their reset values and rules,
  and the interrupt are those of release 1.2. CAP reads 0x0310_0406 as in
  release 1.2, since no register encodes the clock or the release
  (Mojarra-TMU interface specification, Registers).
* Every cycle count of the design specification holds. No register is added
  from the last key beat accepted to the first merge read request, which
  the testbench checks exactly in every layer, nor after it, so ``Q_MERGE``
  stays 7 and ``P_FIRST`` at most 25 (Mojarra-TMU design specification,
  Cycle counts).
* ``hclk`` at 1,876 ps (533 MHz), asynchronous; the modes ``func`` and
  ``shift``, with scan shift at 100 MHz on both clocks; the minimum reset
  lengths, which are counted in cycles.
* The goals of release 1.2: the die area of the L of release 1.0 (bounding
  box 334.80 x 169.56 um, 56,768.7 um2), the cell ceiling, signal routing
  on M2 to M7 and the supply on M8 and M9, similarity and merge cycle
  ratios within 5%, a tail of 8 cycles (at most 14), core clock skew at
  most 60 ps and insertion delay at most 380 ps at SS, zero violations of
  padding, reserved tracks and clock trunks on M5 and M6, SLVT cells at most
  25% of the instances, scan shift through every chain and the four-state
  reset.

What changes
------------

* Constraints: ``clk`` at 666.6 ps, setup at SS 0.63 V 100 C with 5% OCV
  and 22 ps uncertainty, hold at FF (and SS, TT) with 8 ps. The port
  budgets keep their shares of the shorter period: keys 300.0 ps,
  activation ports 233.3 ps, gather 333.3 ps, AHB-Lite 938 ps, scan ports
  half of their clock's period. The crossings are bounded to one core
  period, 666.6 ps, in both modes, as is ``rst_n`` to its synchronizer.
  ``design.json`` gives ``clk`` 0.6666 ns, so sign-off hands the bench and
  the power workload the new period.
* RTL, with no change of cycles at any port: the key normalizer's first
  carry-save level of the 16 squares moves ahead of the square register,
  and the stage after it keeps two 4:2 levels; the gather builder's 25
  pairs of duplicate flops are removed, one register driving both
  memories' ports; the merge request selects with ``act_wr_ready`` last,
  and the merge feed keeps the end of the pair's writes and a copy of the
  lanes' valid bit in registers, for the lane clock gate's enable; the
  clock gate enables take a second reset synchronizer of ``rst_n``
  (Mojarra-TMU design specification, Key normalizer, Merge engine, Gather
  builder and stream, Clocking and resets). Each changed unit ran side by
  side with its release 1.2 version for 10,000,000 cycles (``make
  side-by-side``).
* Layout: a new layout from synthesis to the final stage in place of a
  change of the release 1.2 database. The outline, the pins and their
  order, and the M8 and M9 straps and supply pins are fixed. The 1.5 GHz
  path reports added four placement regions (gather stream, key handshake,
  write request, reset synchronizers); the congestion reports showed no
  overflow, so the macro placement and the grid below M8 stay release
  1.2's. The
  spare-cell groups of release 1.1 are placed after the clock tree, all
  free, and IRQ_ENABLE[2] is a register of the synthesis.
* The macro powers of the IR-drop analysis scale with the access rate by
  1.5/1.35, to 3.34 mW for each ``fakeram_256x128`` and 1.67 mW for each
  other macro; the limit stays 2% per rail.

Compatibility
-------------

* Software sees no change and cannot tell the two grades apart by the
  registers.
* The LEF abstract is unchanged, so a top that holds release 1.2 keeps its
  floorplan, its routes over the block and its supply connection. It must
  take release 2.0's timing models, constraints and netlists, and clock the
  block at 1.5 GHz.
* Power rises with the clock (Mojarra-TMU chip integration, Release 2.0
  speed grade).
* The chains are stitched again in the new layout; test patterns take the
  chain lengths, order and link polarity from release 2.0's
  ``scan_chains.txt``.

How it is made
--------------

* The source baseline is release 1.2's patched sources: ``rtl/``, ``tb/``,
  ``model/``, ``tests/cases/`` and ``design.json`` are what release 1.2's
  own ``make eco-src`` writes, and ``make baseline`` compares them file for
  file (``make baseline-bad`` sees a changed file fail). The ECO patches of
  releases 1.1 and 1.2 left main.
* ``make signoff`` signed off ``tmu_1g5`` with ``signoff/tmu_1g5.toml`` and
  its locked limits; since release 3.0 the release 2.0 tree does so
  (``make release-2-0-signoff``).
* The first 1.5 GHz placement met timing within 7.4 ps (1.1% of the period)
  before the clock tree, with 7.4% SLVT cells.

Figures
-------

From the release run of each (run records Release 1.2 and Release 2.0):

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
     - 180.1 mW
     - 200.3 mW
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
     - 1.50%, 1.39%
   * - cells, synthesized and placed
     - 78,311 and 90,574
     - 80,244 and 91,259
   * - SLVT share
     - 12.09%
     - 10.80%
   * - wire length
     - 680,831 um
     - 728,296 um
   * - core-clock skew and insertion, SS
     - 34.7 ps, 327.0 ps
     - 19.7 ps, 323.7 ps

Earlier releases
----------------

* Level ``tmu`` stays locked. Release 1.2 is rebuilt and signed off from
  the release 1.2 tree that make extracts from its commit b547818, or from
  the committed archive ``releases/release_1_2.tar.gz``
  (``RELEASE_SOURCE=archive``, for a checkout without the history), with
  that tree's own configuration, sources and flow. ``make release-1-2``
  builds the routed database, and ``make release-1-2-signoff`` signs off
  level ``tmu`` on it. The routed DEF must have the sha256
  6db1041c93faa0d8cf83de8a9eead5d3e3fd54e9b92c86cbafe6ee21713bf522, and
  ``make release-1-2-bad`` shows the check failing on a DEF with one cell
  moved.
* Releases 1.1 and 1.0 are rebuilt through that tree, from the archives
  that it holds.

Known limits
------------

Those of release 1.0 hold: the SRAM views are typical only, the timing
models carry no derates on their clock-to-output arcs and give no clock
reconvergence credit inside the block, and small tokens merge one pair
every 12 cycles. The limits that came from the ECOs of releases 1.1 and 1.2
(the gather builder's duplicate flops, the duplicated cone logic, the spare
flop at the end of chain 0) do not apply to the new layout. Mutant 16 of the
sequencer still survives (29 of 30 caught, 28 of 30 by the locked bench
alone), with the argument of the verification plan.

Release 1.2
===========

Release 1.2 adds a key-error interrupt to release 1.1 as a metal-only change
of its routed database. Every cell keeps its master and its place, fill
included, and only the M1 to M5 and V1 to V4 masks change. The outline, the
pins and their order, the power grid, the clock trunks and the reserved
tracks are those of release 1.1, and the LEF abstract is the release 1.0
abstract, byte for byte. The figures of the release 1.2 database are given
in the run record Release 1.2 (``runs/release_1_2.rst``).

What it adds
------------

* IRQ_ENABLE[2] (0x0C) enables the KEY_ERROR interrupt, so that
  ``irq = (DONE & IRQ_ENABLE[0]) | (ABORTED & IRQ_ENABLE[1]) | (KEY_ERROR & IRQ_ENABLE[2])``.
  The bit resets to 0 with ``hresetn``, and IRQ_ENABLE keeps its write rules
  (no wait state, no range check, writable while BUSY). CAP[25] reads 1.
* KEY_ERROR is set at the end of a run, so the new interrupt rises at the
  same ``hclk`` edge as DONE and never earlier. It is a run-end error
  interrupt for software that does not take the DONE interrupt
  (Mojarra-TMU interface specification, Interrupt).
* The hand-off set gains ``scan_chains.txt``, which gives each chain's
  scan-in and scan-out ports, length, flop order and link polarity,
  generated from the routed database. ``spares.txt`` marks every used spare
  with its function (Mojarra-TMU chip integration, Hand-off set).

Compatibility
-------------

* Software that wrote ones to the unused bits of IRQ_ENABLE, which release
  1.1 and earlier ignored, now enables the KEY_ERROR interrupt. After a run
  with a key-stream error ``irq`` then stays high until STATUS[4] is
  cleared, even when the handler clears DONE. Such software must write bit 2
  as 0 or clear STATUS[4] as well.
* Scan chain 0 has 131 flops, one more than in release 1.1. Its new last
  flop, ahead of ``scan_out[0]``, is the used spare that holds
  IRQ_ENABLE[2], and every other flop keeps its position in its chain. Since
  the spare drives ``scan_out[0]`` from its QN output, every earlier bit of
  chain 0 leaves one shift later and inverted, so the chain's parity turns
  from even to odd. Chains 1 to 7 are unchanged. Test patterns must take the
  chain lengths, order and link polarity from ``scan_chains.txt``.
* The timing models are rebuilt, since the arcs to ``irq`` and ``hrdata``
  change.

How it is made
--------------

* The change is ``eco/release_1_2/rtl.patch`` and ``tests.patch``, which
  ``make eco-src`` applies after release 1.1's patches. Its synthesis has
  exactly the registers of the spare implementation, IRQ_ENABLE[2] being one
  flop with the synchronous ``hresetn`` reset of bits [1:0].
* The start is the release 1.1 routed database, rebuilt from the release 1.1
  commit and checked against the checksum of its routed DEF.
* The patch is designed at gate level. A spare scan flop, which has no reset
  pin, holds IRQ_ENABLE[2] with spare gates on its data input for the reset
  and the write, and spare gates form the read data and ``irq``. The flop
  keeps its spare name, and the patched netlist is proved equal to the
  release 1.2 synthesis with a generated match list from spare instance to
  RTL register. ``make spare-patch-bad`` shows that a wrong match and the
  unpatched netlist are refused.
* The changed nets are routed with every other net held as fixed wiring
  and M5 as the top layer. Sign-off keeps the base layers and the wiring on
  M6 to M9 and V5 to V8 of release 1.1, and a per-layer comparison of the
  two GDS files shows which layers changed.

Main figures
------------

From the release 1.2 run, commit b547818 (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict
     - SIGNOFF PASS, 30 passed; release run: ``SIGNOFF PASS tmu: 31 passed``
   * - worst setup, func, SS, and worst hold
     - +22.8 ps, +14.0 ps
   * - core clock skew and insertion, SS
     - 34.7 ps, 327.0 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 180.1 mW, of which 133.8 mW in the SRAMs
   * - synthesized cells, placed instances
     - 78,311, 90,574
   * - metal-only ECO against release 1.1
     - 0 cells added, removed, resized or moved; 12 spares used; 31 nets
       rerouted on M1 to M5; only M1 to M5 and V1 to V4 differ in the GDS
   * - scan chains
     - chain 0 131 flops (130 in release 1.1), chains 1 to 7 2,011 to
       2,012 flops, unchanged
   * - coverage, mutants
     - 100% of lines and branches; 29 of 30 and 20 of 20 (28 of 30 by the design's own bench alone)

Known limits
------------

Those of release 1.1 hold. Unused spare flops remain on no scan chain. The
release 1.2 timing models were read back at SS, FF and TT with the same
model-to-block differences as release 1.1 (run record: Read-back of the
hand-off timing views, Release 1.2); the worst ``hrdata`` setup at the block
fell from 267.6 to 207.1 ps at SS, on the address decode net that the patch
tapped.

Release 1.1
===========

Release 1.1 adds the merge threshold and spare cells to release 1.0 by a
scripted ECO on its routed database. It is built from commit 17bc1c7 and
judged on the database that one ``make signoff`` built from a fresh clone
(run record: Release 1.1). The outline, the pins and their order, the power
grid, the macros, the clock trunks and every unchanged cell are those of
release 1.0, and the LEF abstract is the release 1.0 abstract, byte for byte.

What it adds
------------

* THRESHOLD (0x24, RW, reset 0x8000) holds a signed score T. An edge is
  eligible when its score is at least T, and a layer merges the first
  ``m = min(r, NA, E)`` edges of the selector's order, E being the number of
  eligible edges. START copies T for every layer of the run, and a write while
  BUSY is refused with ERROR. CAP[24] reads 1. At the reset value every edge
  is eligible, so software that never writes THRESHOLD sees release 1.0
  exactly, cycle for cycle (Mojarra-TMU interface specification, Registers).
* 68 groups of spare cells (884 cells: INV, NAND2, NOR2, AOI22, OAI22, XOR2,
  BUF, scan flops and tie cells), inputs tied low, outputs open, on a 22 um
  grid twice as dense over the control units, listed in the hand-off set's
  ``spares.txt`` (Mojarra-TMU chip integration, Spare cells).
* GDS files are written without timestamps; two builds of this release gave
  the same file.

How it is made
--------------

* ``rtl/``, ``tb/``, ``model/`` and ``tests/`` hold release 1.0. The change
  is ``eco/release_1_1/rtl.patch`` and ``tests.patch``, which
  ``make eco-src`` applies to a copy.
* ``make start`` rebuilds the release 1.0 routed database from commit
  3ace4f9 and checks its DEF checksum.
* ``make patch`` lists the 169 compare points that differ between the start
  netlist and the new synthesis by an equivalence run, adds the 57 new
  registers and the fan-in cones of the changed points, sweeps the 504 gates
  left without a load, and proves the patched netlist equal to the synthesis.
* ``make eco-place eco-route`` place the new cells in free sites with every
  start cell locked, repair timing on new cells only, hang the new flops on
  the nearest clock leaf and into the shortest chains of their domain, add
  the spares, and reroute only the nets whose pins changed.

Main figures
------------

From the release 1.1 run (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict
     - SIGNOFF PASS, 30 passed; release run: ``SIGNOFF PASS tmu: 31 passed``
   * - worst setup, func, SS, and worst hold
     - +22.9 ps, +14.0 ps
   * - core clock skew and insertion, SS
     - 34.7 ps, 327.0 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 180.1 mW, of which 133.8 mW in the SRAMs
   * - synthesized cells, placed instances
     - 78,386, 90,574
   * - ECO against release 1.0
     - 3,193 cells added, 504 removed, 0 resized, 0 moved, 5,487 nets rerouted
   * - similarity and merge cycle ratios, tail
     - 1.032, 1.010, 8 cycles
   * - coverage, mutants
     - 100% of lines and branches; 29 of 30 and 20 of 20 (28 of 30 by the design's own bench alone)

Known limits
------------

Those of release 1.0 below hold, and:

* The gather builder keeps its 25 pairs of duplicate flops, since removing
  them would take 25 scan flops out of the chains in the ECO.
* The patch duplicates logic that the start already had (1,832 cone cells
  against 504 swept).
* The release 1.1 timing models were read back at SS, FF and TT and differ
  from the block as the release 1.0 models did (run record: Read-back of the
  hand-off timing views); the arc-by-arc comparison was not repeated.

Release 1.0
===========

Release 1.0 is the token merging unit ``tmu``, hardened flat on ASAP7 at
1.35 GHz with six similarity lanes, 24 SRAM macros and the L-shaped outline
of the RTL freeze. It is built from commit 3ace4f9 and judged on the routed
database that one ``make signoff`` built from a fresh clone (run records:
Closure on one database, Release 1.0).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, 27 modules, ``LANES = 6``
     - ``rtl/``
   * - design, interface and integration specifications, verification plan,
       review table
     - ``doc/``
   * - bit-exact reference model, case generator and ten cases
     - ``model/``, ``tests/cases/``
   * - port-level testbench, its bound checkers and the SRAM models
     - ``tb/``
   * - constraints of the functional and shift modes
     - ``constraints/``
   * - synthesis script, layout flow, rules script and own checks
     - ``tools/``, ``flow/``, ``scripts/``
   * - LEF abstract and timing models at SS, TT and FF
     - ``views/``, proved equal to the ones rebuilt from the routed database
   * - hand-off set: GDS, netlists with and without physical cells, SPEF,
       self-contained SDC per mode, rules and rules report, manifest
     - ``make handoff`` into ``build/tmu/handoff/``

Changes since the RTL freeze
----------------------------

* The outline is fixed at the L of the RTL freeze, and the placement check
  fails on any other.
* 1,238 registers that held a constant were removed from the RTL, with no
  change at the ports (78,673 synthesized cells against 85,026).
* ``hresetn`` alone during a run of several layers lets the whole run
  continue, without DONE, RESULT or ``irq`` (Mojarra-TMU interface
  specification, Resets).
* The tail of requirement 12 is measured in every layer of every run by a
  checker bound to the RTL, and the first pair of a layer is checked to be
  read one beat a cycle.
* The router's markers at the notch ports are sorted, and any other marker
  fails the route.
* The final stage writes self-contained constraints of each mode for
  integration.

Main figures
------------

From the closure run (``runs/closure.rst``) unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed; release run: ``SIGNOFF PASS tmu: 30 passed``
   * - worst setup, func, SS, and worst hold
     - +36.4 ps, +14.0 ps
   * - core clock skew and insertion, SS
     - 28.0 ps, 317.5 ps
   * - static IR drop, VDD and VSS
     - 1.35%, 1.25%
   * - power on the workload, TT
     - 179.8 mW, of which 133.8 mW in the SRAMs
   * - synthesized cells, placed instances
     - 78,673, 87,885
   * - die, bounding box
     - 334.80 x 169.56 um, 56,768.7 um2
   * - similarity and merge cycle ratios
     - 1.032, 1.010
   * - last dot product to first merge read
     - 8 cycles (``make bench``)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught
     - 29 of 30 and 20 of 20 (28 of 30 by the design's own bench alone, which binds at a release)

Known limits
------------

* The SRAM timing and power views are typical only. Paths through the
  macros, the SRAM power and the grid's macro loads are estimates.
* The timing models carry no derates on their clock-to-output arcs and give
  no clock reconvergence credit inside the block. A top must put the
  block's derates on the macro and keep up to 12 ps of hold margin on
  ``act_rdata`` and ``key_valid`` (Mojarra-TMU chip integration, Views).
* The router's own report keeps 1,092 markers of the notch ports against the
  notch, which the route stage sorts and sign-off's routing check does not
  find.
* Mutant 16 of the sequencer survives, and its harmlessness rests on an
  argument and an internal assertion, not on a proof.
* The merge's pair preparation limits small tokens to one pair every 12
  cycles, as the design specification states.

Not checked
-----------

* The DRC deck ran on 116 of the die's 578 windows, as sign-off samples them.
* LVS traced metal and vias to the cells' pins; the kit has no LVS deck.
* The RTL check rests on 20,000 random cycles for 111 of 44,723 compare
  points; equivalence holds ``scan_en`` at 0.
* The shift mode was not searched for crossings, and glitch power is left
  out of the power figure.
* The views were read back at SS and FF, not TT, and without wires at the
  top (run record: Read-back of the hand-off timing views).
* No silicon exists; every figure is from the tools named in the run
  records.
