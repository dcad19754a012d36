=========================
Clock tree and SRAM pins
=========================

The first clock trees were built on the first placed database (69,389
synthesized cells, ``LANES = 4``) with the settings of ``flow/config.mk``
(root buffer ``BUFx24_ASAP7_75t_L``, buffers only, a skew bound of 30 ps and a
slew aim of 45 ps at the slow corner). The bounds and the choice of buffers
alone are options of the tree builder beyond OpenROAD's, and reach
``flow/cts.tcl`` through ``CTS_HOOK``, which is ``tools/hooks/cts.tcl`` once
that file exists. Two ways of clocking the 24 SRAMs were
compared with ``scripts/clock_report.tcl`` on placement parasitics.

In the first, the SRAM clock pins were taken off ``clk`` before the tree was
built. Each pin then got a buffer of its own, fed from the net above the
nearest leaf buffer. In the second, the pins stayed on ``clk`` and the tree
builder treated them as register sinks.

Cause
=====

The first way spread the SRAM arrivals over 220 ps. B bank 10 was hung under
``clkbuf_leaf_0_clk``, a leaf buffer directly under the root that clocks only
clock gates, which the tree clocks early on purpose. The A banks were fed from
an upper fan-out net whose buffer stands far away, so the new buffers sat at
the end of long wires (98 ps of slew at their inputs).

.. code-block:: text

   corner  sinks  srams earliest_sink                 min_ps latest_sink                     max_ps skew_ps
   slow    13390      0 g_b_bank[10].u_sram.u_macro/clk 108.0 g_a_bank[3].u_sram.u_macro/clk  328.4   220.3

The tree builder of the router does not put the macros on a branch of their
own. With the pins left on the net, the SRAM clock pins arrived inside the
spread of the registers around them.

Decision
========

The SRAM clock pins stay on the clock net, and ``flow/cts.tcl`` builds one
tree for registers and SRAMs alike. The clock report lists the SRAM pins on a
line of their own at every run, so a tree that separates them again shows at
once.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins taken off, own buffers
     - Pins left on the tree
   * - skew, slow corner
     - 220.3 ps
     - 12.4 ps
   * - insertion delay, slow corner
     - 350.8 ps
     - 278.0 ps
   * - skew, fast corner
     - 141.4 ps
     - 16.2 ps
   * - SRAM clock pins, slow corner
     - 108.0 to 328.4 ps
     - 247.7 to 252.0 ps

Not checked
===========

Both trees were judged on placement parasitics only. The routed figures are
in ``runs/clock_trunks.rst``.
