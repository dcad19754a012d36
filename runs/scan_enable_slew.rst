============================
Slew on the scan-enable tree
============================

Sign-off's electrical check on the six-lane database of ``runs/lanes6_flow.rst``
failed at the slow corner in both modes:

.. code-block:: text

   fail slew/func/SS: 30 pins over; worst rebuffer1774/A 0.3341 ns (at most 0.32),
        u_merge.u_stream.buffer[58]$_DFFE_PP_/SE 0.334 ns (at most 0.32)
   fail slew/shift/SS: 30 pins over; worst rebuffer1774/A 0.3341 ns (at most 0.32)

All 30 pins are on the ``scan_en`` network: the SE pins of scan flops in the
gather stream, the key normalizer and the similarity array, and the inputs of
buffers that the flow put on that net.

Cause
=====

Both modes set ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``),
so the flow's timer carries a constant on the whole network and gives it no
slew. The flow's own reports read 79 ps at ``rebuffer1774/A``. The tree was
still built, because the repair buffered the 16,108 scan-enable pins for load
and wire length, but never for slew. ``rebuffer1768`` (``INVx2_ASAP7_75t_R``) drove 29
loads over 41 um and reached 333 ps on its output. Sign-off checks slew on
every pin whatever the case analysis. With the case lifted the flow's timer
showed the same miss:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   rebuffer1774/A                        320.00  343.17  -23.17 (VIOLATED)
   u_merge.u_stream.buffer[58]$_DFFE_PP_/SE  320.00  343.10  -23.10 (VIOLATED)

Fix
===

``flow/scan_enable.tcl`` lifts the case analysis from ``scan_en`` for one step
and sets it back afterwards. Every ``repair_design`` of the flow (placement,
clock tree, global routes) now runs with the case lifted and a slew margin of
10% (``SLEW_MARGIN``), so the tree is buffered for slew from the first
placement on. The electrical report of every stage is written the same way,
so ``electrical.rpt`` shows what sign-off will check.

The route stage now also extracts the detailed wires and repairs slew and
functional hold on them before fill, with an incremental detailed route. A
first run with the slew repair alone ended at -1.8 ps of functional hold in
the flow's own report (``u_sim_array.lane[3].u_lane.sum_held[43]``), because
the later stages repair hold in scan shift only, and functional hold had
dropped by 3.4 ps from the global routes to the wires. A run with no slew
margin ended at 0.0 ps for the same reason. The post-route repair added 101
hold buffers and brought the flow's worst hold to +3.3 ps.

Results
=======

Both databases come from the same netlist of 85,050 cells. Sign-off ran
``--only electrical,slack`` on the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - sign-off slew, SS, both modes
     - 30 pins over, 0.334 ns worst
     - 0 pins over, 0.222 ns worst (not on ``scan_en``)
   * - sign-off electrical items
     - 11 of 13 pass
     - 13 of 13 pass
   * - ``scan_en`` tree, worst slew (flow, SS, case lifted)
     - 343.2 ps, 29 pins over 320 ps
     - 198.4 ps, 0 pins over 288 ps
   * - ``scan_en`` tree, buffers and inverters, levels
     - 1,084, 19
     - 1,062, 27
   * - sign-off setup, func, SS
     - +23.5 ps
     - +34.9 ps
   * - sign-off hold, FF, both modes
     - +12.6 ps
     - +6.6 ps
   * - flow setup WNS after placement
     - +8.6 ps
     - +5.5 ps
   * - flow setup WNS, TNS after the clock tree
     - -26.8 ps, -686.0 ps
     - -0.4 ps, -0.4 ps
   * - flow setup WNS on global routes, after repair
     - +0.8 ps
     - +3.0 ps
   * - flow final setup, hold (extracted)
     - +11.5 ps, +4.1 ps
     - +19.8 ps, +3.3 ps
   * - cells, cell area
     - 97,773, 14,812.1 um2
     - 96,513, 14,834.5 um2
   * - clock skew, insertion delay, slow corner
     - 29.0 ps, 325.9 ps
     - 30.5 ps, 315.2 ps
   * - clock skew, insertion delay, fast corner
     - 25.8 ps, 202.9 ps
     - 18.0 ps, 191.5 ps
   * - rules report (padding, reserved, trunk)
     - 0 of 45,808, 0 of 112,561, 0 of 96
     - 0 of 45,757, 0 of 111,255, 0 of 98
   * - router markers
     - 1,092 (notch pins)
     - 1,092 (notch pins)

``make scan-shift`` passes on the new netlist, every chain shifting through
the rebuilt tree (16,104 flops on 8 chains).

Not checked
===========

The worst hold slack in sign-off moved from the scan inputs of the similarity
lanes to the ``act_rdata`` input ports into the merge lanes' operand registers
(``act_rdata[33]`` to ``u_merge.g_lane[1].u_lane.g_element[0].operand[1]``).
The flow reads this path at +12.3 ps, 5.7 ps above sign-off, so its hold
repair does not reach it. The layout checks, DRC, LVS, power and IR drop were
not run on the new database. The ``tmu:electrical`` row of ``signoff/pending``
now fails sign-off as out of date.
