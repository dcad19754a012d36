=========================
Layouts with port buffers
=========================

Release 4.1 lays release 4.0's synthesized netlist out again with a buffer at
every switching port's pin (Mojarra-TMU design specification, Release 4.1
port buffers and timing models). Three layouts were made, all in release
4.0's floorplan and with release 4.0's settings otherwise, on eight threads.
Each was read back against the release 4.1 criteria with the timing models
that ``make views`` wrote from it.

First layout
============

``flow/port_buffers.tcl`` gives ``scan_en`` and ``test_mode`` the buffer
that ``buffer_ports`` leaves out, places every port buffer at the free sites
nearest its pin before the timed placement, fixes it there and keeps the port
nets as they are. The first try placed the buffers in name order with two
free sites between them and put ``key_data[127]`` 5.15 um from its pin: the
left band's last pins lie above the last row below the first A bank's halo,
and the rows below were already taken by the buffers of lower bits. With the
ports farthest from any row placed first and one free site between buffers,
the farthest is ``key_data[121]`` at 4.17 um. The tie cell of the six
constant outputs fed 38 loads until the placement's repair split the ties,
so it is placed beside its six buffers after that repair.

The placed database met setup at +11.7 ps in the flow's estimate (release
4.0: +3.4 ps). Within 8 um of the notch's inside corner the first global
route used 60.4% of the horizontal and 66.8% of the vertical tracks, with no
gcell edge over capacity (release 4.0: 61.8% and 66.3%), and detailed routing
left only the 546 short and 546 end-of-line markers of the notch-edge ports,
as in release 4.0. Sign-off's slack and electrical checks passed on it::

  PASS  electrical   13 of 13 items passed, 619 s
  PASS  slack        36 of 36 items passed, 621 s
  figures: period_ns=0.6666 setup_slack_ns=0.020582 hold_slack_ns=0.006281

The worst hold path at FF is now an input, ``key_data[41]`` to
``u_key_norm.beat_data[41]``, since the constraints' driver sees a smaller
load and is faster. The hold repair of the clock tree stage found 38, 5,
536 and 2,002 endpoints to mend in its rounds (release 4.0: 36, 2 and
2,031), and put its buffers behind the port buffers.

The read-back, with the block's derates put on the models by hand, found
every signal port within 2 ps and every signal input pin under 1.4 fF. The
clock pins missed 3 fF: ``clk`` 3.46 fF at SS and 3.92 fF at FF, ``hclk``
3.15 fF at TT and 3.43 fF at FF. The tree builder had put the ``clk`` root,
a ``BUFx24``, 7.0 um from the pin, and its input alone is 2.27 fF at SS and
2.72 fF at FF.

Roots at the clock pins
=======================

The clock tree stage now fixes each tree's root at the free sites nearest
its pin, with the same search (``flow/pin_sites.tcl``): ``clk`` 2.92 um and
``hclk`` 2.49 um from their pins. The placed database was unchanged. ``clk``
fell to 2.73 fF at SS and 3.19 fF at FF, still over 3 fF at FF, since the
root's input and the shortest wire that the core margin allows (about 2.2
um) come to more than that. Setup was +14.8 ps and hold +11.7 ps in the
flow's view, and the clock report gave 45.3 ps of skew and 349.4 ps of
insertion delay at SS.

This layout also showed one input miss: ``act_wr_ready`` read 12.0 ps
pessimistic for setup at SS (model 45.1 ps, block 57.0 ps), with hold within
0.4 ps and no clock reconvergence credit. Every endpoint of that port reads
57.0 ps or more in the block, so the model's setup arc is not one path's. The
cause was not found. It did not appear in the other two layouts.

Smaller root
============

Every buffer of the kit from ``BUFx12f`` up has the same input (2.72 fF at
FF), and ``BUFx10`` takes 1.40 fF there. With ``CTS_ROOT_BUFFER`` set to
``BUFx10_ASAP7_75t_L`` the tree builder built a tree of 331.7 ps of insertion
delay and 49.4 ps of skew at SS (limits 380 and 60 ps), and the clock pins
came to 1.59 and 1.82 fF (``clk``, SS and FF) and 1.37 and 1.60 fF
(``hclk``). Setup was +18.3 ps and hold +11.6 ps in the flow's view. The
read-back passed at every corner with both driver and load pairs, with the
derates put on by hand. This layout is release 4.1's (routed DEF
6de45b65...).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0
     - First
     - Roots at the pins
     - ``BUFx10`` root
   * - setup, hold in the flow's view (ps)
     - +15.5, +8.3
     - +16.3, +8.0
     - +14.8, +11.7
     - +18.3, +11.6
   * - farthest port buffer (um of wire)
     - 187.8 (no buffer at most pins)
     - 4.18
     - 4.18
     - 4.18
   * - ``clk`` pin at SS, FF (fF)
     - 6.67, 7.13 (root 29.9 um off)
     - 3.46, 3.92
     - 2.73, 3.19
     - 1.59, 1.82
   * - skew, insertion delay at SS (ps)
     - 33.1, 354.0
     - not run
     - 45.3, 349.4
     - 49.4, 331.7
   * - read-back misses with the derates by hand, SS / FF / TT
     - 692 / 642 / 634
     - 1 / 2 / 2 (clock pins)
     - 2 / 1 / 0
     - 0 / 0 / 0

The read-back with the models as they are fails at every corner on 698
ports, every output among them, because the model writer leaves the
clock-to-output arcs underated (Mojarra-TMU chip integration, Release 4.1).
Release 4.0's ``clk`` pin capacitance is that of its committed models.
