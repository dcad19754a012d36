==================
Hold in scan shift
==================

A slack run of sign-off (``--only slack,electrical``) on the final DEF of
``runs/clock_trunks.rst`` passed the functional mode at all three corners and
failed the shift mode twice:

.. code-block:: text

   fail output_setup/shift/SS: -0.32924 ns (at least 0), rst_n to act_wr_valid; 5 of 349 endpoints miss
   fail hold/shift/FF: -0.010854 ns (at least 0), rst_n to u_reset_sync.u_sync.stage_first$_DFF_P_/D; 1 of 27906 endpoints miss

Cause
=====

The flow repairs hold under the functional constraints, which take ``rst_n``
out of hold timing. Scan shift times ``rst_n`` as an input of ``clk`` with no
delay, and its short path into the first stage of the reset synchronizer then
arrived before the clock of that flop, which has about 250 ps of insertion
delay.

The setup miss is not a layout matter. In shift mode ``rst_n`` reaches
``act_wr_valid`` and four other outputs through the reset gating of the
handshakes, with no register between them. The shift constraints give the
input 50% and the output 50% of the 10 ns period, so this path has no time
left at all, and its 0.3 ns of wire and gates miss by that much.

Fix
===

The engineering change stage (``flow/eco.tcl``) now loads the routed design
with the shift constraints alone, takes out the fillers, extracts, repairs
hold to ``SHIFT_HOLD_MARGIN`` (5 ps) on incremental global routes, routes the
change in detail and fills again. It found one endpoint at -5.9 ps on the
flow's extraction and added 60 hold buffers. The final stage now starts from
this database.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - After
   * - setup, func, SS
     - +27.0 ps
     - +27.0 ps
   * - hold, func, FF
     - +10.8 ps
     - +13.0 ps
   * - hold, shift, FF
     - -10.9 ps
     - +13.0 ps
   * - setup, shift, SS (``rst_n`` to ``act_wr_valid``)
     - -329.2 ps
     - -329.1 ps
   * - flow setup and hold WNS, func (extracted)
     - +7.4 ps, +5.2 ps
     - +7.3 ps, +5.2 ps
   * - cells, cell area
     - 79,292, 11,999.7 um2
     - 79,352, 12,004.7 um2
   * - router markers
     - 1,092
     - 1,092

The flow reads setup 20 ps and hold 8 ps more pessimistic than sign-off in the
functional mode.

Not checked
===========

The shift-mode output paths from ``rst_n`` stay open. They need either a
change of the shift constraints for paths that pass straight from an input to
an output, or a register in the reset gating of the handshake outputs. The
electrical check of that run passed, and its row in ``signoff/pending`` is out
of date.
