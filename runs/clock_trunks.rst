============================
Clock trunks and final views
============================

The second route, after the macro gaps of ``runs/first_route.rst``, left the
router with only the notch markers, but the rules report failed on the clock
trunks. With ``set_routing_layers -clock M5-M6`` alone, 35 pieces of trunk
wire lay outside M5 and M6:

.. code-block:: text

   clock trunk            93         35
   FAIL: clock trunk: 35 violations
     clknet_0_clk M7 (171.456 51.264) (171.488 54.176)
     clknet_0_clk M7 (165.952 62.528) (165.984 68.960)

Cause
=====

The layer range of the global router did hold. The guides of
``clknet_0_clk`` lay on M5 and M6, apart from the stacks down to the pins, and
none lay on M7. The detailed router left the guides where the trunks meet
signal wires, and took M7 (25 pieces) or long runs of M3 and M4 (10 pieces)
instead.

Fix
===

``flow/route.tcl`` now lists the trunk nets before global routing: every net
of the ``clk`` and ``hclk`` networks, traced from the ports through buffers and
clock gates, that reaches no register or SRAM clock pin (93 nets, against 698
leaf nets). The router's own per-net layer range, which both routers keep to
apart from the ways into pins, then holds these nets on M5 and M6. That
setting is not an OpenROAD command, so it is sourced from ``ROUTE_HOOK``, which
is ``tools/hooks/route.tcl`` once that file exists. This run took the hook from
outside the repository. Leaf nets keep every signal layer.

Results
=======

The design was routed again from the clock-tree database of the second run.
Timing is from the extracted SPEF, both corners loaded. The later hold repair
in scan shift (``runs/shift_hold.rst``) changed these figures by 0.1 ps of
setup and 60 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route
     - Final
   * - setup WNS, global routes before repair
     - -6.6 ps
     - -6.6 ps
   * - setup WNS, global routes after repair
     - +2.9 ps
     - +2.5 ps
   * - global route overflow
     - 0
     - 0
   * - router markers
     - 1,092 (notch pins)
     - 1,092 (notch pins)
   * - setup WNS, TNS (extracted)
     -
     - +7.4 ps, 0
   * - hold WNS (extracted)
     -
     - +5.2 ps
   * - cells (without fill, taps, macros)
     -
     - 79,292
   * - cell area
     -
     - 11,999.7 um2
   * - padding violations
     - 0
     - 0
   * - signal wire on reserved tracks
     - 0
     - 0
   * - trunk wire outside M5 and M6
     - 35
     - 0

The clock report on the final database, with extracted parasitics:

.. code-block:: text

   corner  sinks  srams earliest_sink         min_ps latest_sink          max_ps skew_ps  limit_ps insert_ps  limit_ps result
   slow    13390     24 ...edge_score[5]...   262.0  ...rdata[9]...        286.6    24.6        60     308.0       380 PASS
   slow   SRAM clock pins from 266.4 to 282.4 ps
   fast    13390     24 ...edge_score[5]...   152.8  ...size_read[3]...    168.7    15.9        60     181.6       380 PASS
   fast   SRAM clock pins from 157.3 to 166.9 ps
   slow   worst slew at a sink 38.5 ps
   fast   worst slew at a sink 28.3 ps

The root buffer stands 16.8 um from the ``clk`` pin at the inside corner. The
clock tree and repairs added 2,628 hold buffers, and repair on the global
routes 947 more. Detailed routing took 9 s of wall time at four threads.

Without the hooks
=================

Until ``tools/hooks/cts.tcl`` and ``tools/hooks/route.tcl`` exist, the stages
run with OpenROAD's options alone. A run of the clock tree and route stages
in that state, from the same placed database, gave the figures below. The
trunk layers then fail as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the hooks
     - Without
   * - clock tree stage setup WNS, hold WNS
     - -4.3 ps, -0.1 ps
     - +5.8 ps, +12.4 ps
   * - cells, cell area after the clock tree stage
     - 78,355, 11,821.2 um2
     - 80,881, 12,447.2 um2
   * - skew, insertion delay, slow corner (placement parasitics)
     - 11.4 ps, 315.9 ps
     - 13.7 ps, 279.9 ps
   * - setup WNS on global routes after repair
     - +2.5 ps
     - +11.6 ps
   * - trunk wire outside M5 and M6
     - 0
     - 23

Not checked
===========

The router still reports the 1,092 notch markers. The build of record depends
on a hook file that is not yet in ``tools/``, and without it the rules report
fails on the trunks as above. Hold repair aimed at 15 ps of margin, and the
worst hold slack after extraction is 5.2 ps (``u_sim_array.lane[2]``, from
``product_held[79]`` to ``sum_held[19]``). The worst setup path is the
configuration crossing from ``u_regs.shadow_tokens[5]`` into the sequencer.
