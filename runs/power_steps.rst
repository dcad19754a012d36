=====================================
Power recovery of the compact part
=====================================

Release 3.0 signed off at 201.4 mW on the workload at TT and 666.6 ps, 52.8
mW of it in the standard cells. Release 3.1's goals are 160 mW in all and
50.0 mW in the cells. Each step below was laid out in full (``make final``,
about five minutes) and its power taken by sign-off's power check alone
(``signoff run signoff/tmu_compact_lp.toml --only power``), then read with
``make power-breakdown``. Release 3.0's breakdown is ``runs/power_3_0.txt``.

Where the power went
====================

The breakdown of release 3.0 showed three quarters of the power in the
macros, and 96.9 mW of that in the views' clock-pin energy, which the views
charge at every edge of the macro clock pins (2.69 pJ a cycle) whether or
not the macro is enabled. The chip enables are high in 19.5% of the cycles
for an A bank, 54.8% for a B bank, 40.1% and 18.8% for the two norm and size
memories and under 2% for the edge memory and the gather map. Among the
standard cells, 1,688 registers of the memory wrappers and 1,035 of merge
control ran on the free-running clock (3.99 and 1.86 mW), and the
similarity array's 6,109 registers, behind a gate open in 74% of the cycles,
took 14.6 mW.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step, commit
     - Total mW
     - Cells mW
     - Sequential
     - Combinational
     - Clock network
     - Macros
   * - release 3.0, 09de83f (release run)
     - 201.39
     - 52.80
     - 22.54
     - 22.07
     - 8.18
     - 148.60
   * - macro and read-data gates, 7a4552c
     - 142.08
     - 50.42
     - 21.13
     - 21.97
     - 7.32
     - 91.67
   * - group gates of the merge engine and sequencer, 7e6f534
     - 141.57
     - 49.71
     - 20.23
     - 22.17
     - 7.32
     - 91.86
   * - lane stage gates, every gate at x2, 36548bb
     - 132.75
     - 41.17
     - 16.99
     - 18.39
     - 5.80
     - 91.57

The macro gates took the views' clock-pin energy from 96.9 to 41.0 mW, which
is what the views charge in the enabled cycles alone. The read-data gates
took the wrappers' registers from 3.99 to 2.84 mW. The group gates took
merge control from 1.98 to 0.97 mW. The similarity array's gate could not
close further: ``busy`` is high in 40,493 cycles of the workload, and a pass
is in flight in every one of them. The registers of the lanes after the
accumulator, 1,836 in six lanes, load in every cycle of a pass but carry a
result once per 8-cycle round. Clocked only when the stage before holds a
valid result (9% of the cycles), they took the similarity array from 34.4
to 27.6 mW, more than their own clock pins, because the logic behind them
stopped toggling as well. Each layout differs a little from the one before,
so a step's figures carry up to about 0.2 mW of layout difference
(combinational power rose by that in the group-gate step).

Clock tree
==========

The first two steps kept the clock gate wrapper's x1 gate. Behind a small
group the x1 gate left its registers late: in the group-gate step the tree
builder reported a skew of 49.0 ps and latencies of 292.7 to 341.7 ps, and
the latest register, ``u_merge.u_stream.read_index[6]``, sat 88 ps below its
gate. The project's clock report read 51.6 ps of skew (limit 60). Tried on
the same placed database with every gate sized up before the tree was built::

    x1 gates  CTS-0901  Latency 292.7 - 341.7 ps, skew 49.0 ps
    x2 gates  CTS-0901  Latency 252.4 - 286.7 ps, skew 34.2 ps
    x3 gates  CTS-0901  Latency 260.6 - 298.1 ps, skew 37.5 ps

The flow now sizes every gate to ``ICGx2_ASAP7_75t_R`` before the tree.
With the lane gates added, the tree builder reported 30.3 ps, and the routed
database 37.7 ps of skew and 318.4 ps of insertion delay at SS in the clock
report.

Clock-gating checks
===================

The timer checks each gate's enable against the cell's own setup and hold
time at its ``ENA`` pin (a clock gating check end-point), in both modes, and
sign-off judges those checks in its slack. ``set_clock_gating_check`` was
tried on release 3.0's database, on the clock, the cell and the pin, with
margins of 30 to 50 ps, and left the required time of the similarity array's
gate unchanged (632.3 ps, slack 90.1 ps), because the timer applies it only
to gating that it infers from plain logic. The constraints therefore add no
such command, and the margin at the gates is the cells' own check.
