=======================================
Read-back of the hand-off timing views
=======================================

The hand-off views of block ``tmu`` were read back on the routed database of
the release run (``make signoff`` from a fresh clone of commit 3ace4f9, run
record: Release 1.0), with the abstract and the timing models that
``make views`` wrote from it and that equal the committed ``views/``. The
read-back places the abstract as the only macro of a small top, times its
port paths with the model, and times the routed block with its own netlist,
parasitics and constraints in the same corner. The scripts in
``scripts/readback`` were run as follows, once at the slow corner and once at
the fast corner for hold, with ``CLONE`` the release run's checkout.

.. code-block:: text

   export PNR_RUN="$(make -s --no-print-directory -f tools/tools.mk --eval 'p: ; @echo $(PNR_RUN)' p TOOL_THREADS=4)"
   python3 scripts/readback/readback.py CLONE/build/tmu/views CLONE/build/tmu/final --out build/readback_rel --corner SS
   python3 scripts/readback/readback.py CLONE/build/tmu/views CLONE/build/tmu/final --out build/readback_rel/ff --corner FF

The tables below are from the release database. The arc-by-arc comparison
was made on an earlier routing of the same netlist (commit 196fc25, with the
notch obstruction set back, run record: Router markers at the notch), whose
port slacks differ from the release database's by 0.1 ps at most. Each
group's worst path was reported on both sides with
``-format full_clock_expanded`` and compared arc by arc, for the block's
worst port and for the model's worst port where they differ. The model's
delay arcs match the block's paths to within 0.7 ps, and its setup and hold
arcs match the block exactly when both are timed without drivers. Every
remaining difference comes from the drivers, the derates and the clock
reconvergence pessimism removal (CRPR) that a model cannot give.

Fixes to the scripts
====================

The top left the block's input drivers out, while the block was timed with
``BUFx2_ASAP7_75t_L`` on every input and on both clock ports. The model is
written without drivers, so the top timed it with ideal inputs, and every
input group differed from the block by the driver alone (up to 36 ps of
hold). The top now reads the corner's cell libraries, drives its ports with
the block's own driving cells, and takes the clock arrival at the reference
pins from the driven block. A third top without drivers is still timed
against the block without drivers, as a check that the model equals the block
timing it was written from.

At the fast corner the block run stopped at the first ``set_driving_cell``,
because the SDC names the slow corner's library. The block is now read from
a run-time copy of the SDC with the corner's library name.

The path reports are now written with ``full_clock_expanded``. Each group
also records the CRPR of its worst path, and every port's slack is written to
``ports.txt``, so that model and block can be compared port by port. The new
checks were each seen to fail once on a bad input (a driver line with an
unknown option, a report with CRPR turned off, a short line in
``ports.txt``).

Slow corner
===========

Slack in ps at SS. The model and derated model columns are timed with the
block's drivers. The derated model puts the block's 0.95 and 1.05 derates on
the macro. The difference is derated model minus block for the group's worst
paths, and port by port over the group.

=============  =====  =====  =====  =======  ==========  ==========  =============
Group          Check  Block  Model  Derated  Difference  Block CRPR  By port      
=============  =====  =====  =====  =======  ==========  ==========  =============
key_in         setup  123.9  125.8  125.8    +1.9        0.0         -2.7 to +1.9
key_in         hold   74.7   77.5   77.5     +2.8        0.0         -0.1 to +7.0
key_ready      setup  114.6  129.7  105.3    -9.3        8.69        -9.3 to -9.3
key_ready      hold   140.3  155.4  133.3    -7.0        8.69        -7.0 to -7.0
act_rd_req     setup  141.0  158.7  132.0    -9.0        8.69        -9.2 to -9.0
act_rd_req     hold   131.7  146.3  124.7    -6.9        8.69        -7.1 to -6.9
act_rd_ready   setup  97.1   99.4   99.4     +2.2        0.0         +2.2 to +2.2
act_rd_ready   hold   66.3   67.1   67.1     +0.8        0.0         +0.8 to +0.8
act_rdata      setup  63.6   65.7   65.7     +2.1        0.0         -4.8 to +2.4
act_rdata      hold   34.0   42.9   42.9     +8.9        0.0         -0.1 to +11.6
act_rdata_rdy  setup  137.1  154.9  128.1    -9.1        8.69        -9.1 to -9.1
act_rdata_rdy  hold   190.5  208.2  183.4    -7.1        8.69        -7.1 to -7.1
act_wr_req     setup  126.4  142.4  115.0    -11.5       8.69        -45.2 to -9.4
act_wr_req     hold   97.0   90.6   71.7     -25.3       25.27       -42.4 to -7.0
act_wr_ready   setup  41.9   44.2   44.2     +2.4        0.0         +2.4 to +2.4
act_wr_ready   hold   49.3   50.0   50.0     +0.8        0.0         +0.8 to +0.8
gather_out     setup  77.2   92.5   68.1     -9.1        8.69        -9.7 to -8.6
gather_out     hold   101.6  114.3  94.3     -7.3        8.69        -7.4 to -6.8
gather_ready   setup  42.8   44.9   44.9     +2.1        0.0         +2.1 to +2.1
gather_ready   hold   56.8   56.9   56.9     +0.1        0.0         +0.1 to +0.1
ahb_in         setup  368.9  369.4  369.4    +0.5        0.0         +0.2 to +1.5
ahb_in         hold   34.4   34.9   34.9     +0.5        0.0         +0.4 to +1.2
ahb_out        setup  360.5  380.0  352.0    -8.4        8.52        -13.5 to -8.2
ahb_out        hold   143.4  142.0  130.9    -12.5       13.61       -12.7 to -7.4
irq            setup  657.3  663.0  649.1    -8.2        8.52        -8.2 to -8.2
irq            hold   143.7  147.5  136.1    -7.6        8.52        -7.6 to -7.6
=============  =====  =====  =====  =======  ==========  ==========  =============

Outputs
-------

The model's clock-to-output arcs carry no derates, which are worth 11 to
28 ps on these groups (5% of arcs of 210 to 590 ps). With the derates put on
the macro, each arc equals the block's derated path from the clock port to
the output to within 0.5 ps. What is left is the block's CRPR, which the model
cannot give, and 2 ps from the clock port's driver. At the top the driver
sees the clock pin as one lumped capacitance and is not derated, so it gives
17.6 and 19.1 ps where the block's gives 15.7 and 18.6 ps.

CRPR depends on how much clock path the launching register shares with the
reference register of the port budgets,
``u_merge.g_lane[6].u_lane.g_element[0].held_invalid$_DFFE_PP_/CLK``. Outputs
launched outside the lane clock gate share only the port driver and the root
buffer (8.7 ps, or 4.0 ps without the driver, as in the earlier read-back).
The write-data registers of the lanes sit behind the same gate,
``u_merge.u_lane_gate.u_icg``, as the reference register. They share 25 to
44 ps of CRPR with it, and the lane 6 outputs (``act_wr_data[223:192]``)
share the most.

This explains the ``act_wr_req`` hold figures. The block's worst port is
``act_wr_data[180]`` (lane 5, CRPR 25.3 ps). The model cannot see CRPR and
picks ``act_wr_data[228]`` (lane 7), where the block has 102.7 ps with 32.8
ps of CRPR. The derated model there gives 71.7 ps, which is 102.7 ps less the
32.8 ps of CRPR, plus 1.8 ps from the clock driver and the arc. Without
drivers it is 102.7 ps less 28.1 ps of CRPR (74.6 ps), and the model without
derates (92.9 ps) adds back 18.3 ps of derate on its 365 ps arc. In the
block's report for ``act_wr_data[180]``, the last common buffer stands at
137.87 ps in the early launch path and at 163.14 ps in the late capture path,
and the difference is taken off as CRPR.

.. code-block:: text

   36.64   35.54   34.57  137.87 ^ clkbuf_0__015820_/Y (BUFx24_ASAP7_75t_L)
   39.04   37.58   40.58  163.14 ^ clkbuf_0__015820_/Y (BUFx24_ASAP7_75t_L)
          31.07    1.07  295.86 ^ u_merge.g_lane[6].u_lane.g_element[0].held_invalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   8.00  303.86   clock uncertainty
                 -25.27  278.59   clock reconvergence pessimism

In ``ahb_out``, ``hresp`` is launched by the reference register of the
``hclk`` budgets itself, so its whole clock path is common (CRPR 13.6 ps).
Setup on ``act_wr_req`` (-11.5 ps) is the same effect, with the model's worst
port at ``act_wr_data[11]`` (CRPR 25.3 ps) in place of the block's
``act_wr_valid``.

Inputs
------

Without drivers the model equals the block exactly on every input group. The
top and the block, both timed without drivers, give the same slack to 0.01
ps, except for 0.6 ps on ``hwdata[1]`` setup. The earlier differences of up
to 36 ps were the block's own drivers. On ``act_rdata[147]`` the driver adds
21.2 ps, and its 71 ps slew slows the path from the pin to the register from
56.4 to 74.8 ps.

With the drivers at the top, the check arcs agree with the block to within
0.4 ps on most inputs (hold arc 213.1 ps against 213.4 ps on
``act_rdata[147]``), and to within 2.4 ps on ``key_valid``, where the slew at
the top differs most from the block's and the tables are interpolated. The
driver's own delay differs, because the model gives each input pin as one
lumped capacitance, mostly the block's wire from the pin to its input buffer
(up to 22.9 fF on ``act_rdata``). The driver then sees no wire resistance and
takes 30.0 ps where the block's takes 21.2 ps on ``act_rdata[147]``, so the
model reads up to 11.9 ps better for hold and 5.5 ps worse for setup on
``act_rdata`` and ``key_valid``. The single-bit inputs gain 2 ps of setup
from the later clock at the top.

Fast corner
===========

The fast corner gives the same picture at about half the size. Hold slack in
ps at FF, with the block's drivers on both sides:

=============  =====  =======  ==========  ==========  =============
Group          Block  Derated  Difference  Block CRPR  By port      
=============  =====  =======  ==========  ==========  =============
key_in         27.4   26.8     -0.6        0.0         -0.7 to +4.4
key_ready      79.5   76.5     -3.1        4.47        -3.1 to -3.1
act_rd_req     56.5   53.4     -3.1        4.47        -3.2 to -3.1
act_rd_ready   36.5   36.5     +0.0        0.0         +0.0 to +0.0
act_rdata      18.0   17.3     -0.7        0.0         -0.7 to +7.8
act_rdata_rdy  89.5   86.3     -3.1        4.47        -3.1 to -3.1
act_wr_req     35.9   24.3     -11.6       13.04       -23.7 to -3.1
act_wr_ready   32.2   32.1     -0.1        0.0         -0.1 to -0.1
gather_out     62.2   59.1     -3.1        4.47        -3.4 to -3.0
gather_ready   39.8   39.2     -0.5        0.0         -0.5 to -0.5
ahb_in         14.2   14.0     -0.2        0.0         -0.2 to +0.5
ahb_out        65.3   58.5     -6.7        7.64        -6.8 to -3.4
irq            67.0   63.5     -3.5        4.33        -3.5 to -3.5
=============  =====  =======  ==========  ==========  =============

Without drivers, ``act_rdata`` keeps 0.7 ps of hold at FF and misses by
3.3 ps at SS. The block meets hold there only with the delay of the driver
that its constraints assume.

Integration
===========

A chip-level top must time the ``tmu`` model with propagated clocks and with
its own driving cells and wires on every port. It must put the block's
derates on the macro's delay arcs only, with
``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05`` (a global
derate without a kind does the same), and never with ``-cell_check``, because
the setup and hold arcs already hold the derates and the clock-to-output arcs
do not. Output paths then read 4 to 45 ps worse than the block's own timing,
because the model gives no clock reconvergence credit inside the block.
Inputs driven by a small cell can read up to 12 ps better for hold than the
block (``act_rdata``, ``key_valid``), because each pin is a lumped
capacitance, so the top must keep that much hold margin on those inputs.

Not checked
===========

The typical corner was not read back. The top is timed without wires, so the
model's input capacitances and output load tables were tried only at the
block's own loads and drivers. No port path passes through an SRAM (checked
with the fan-in of every output and the fan-out of every input), so the SRAM
derates of 0.90 and 1.10 were not exercised. The ports ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are in no group.
The model's clock insertion (minimum and maximum clock tree path arcs,
232.7 to 271.6 ps for a rising clock at SS), its pulse-width and period
checks, and its transition and capacitance limits were not compared with the
block. The 0.6 ps on ``hwdata[1]`` setup without drivers was not traced.

Release 1.1
===========

The views of release 1.1 were read back in the same way, on the database of
the release 1.1 run (fresh clone of commit 17bc1c7, run record: Release 1.1),
at SS, FF and TT, with the commands above and ``--corner`` set to each.
The LEF abstract is the release 1.0 abstract, so only the timing models are
new. Slack in ps at SS, as in the table above:

=============  =====  =====  =====  =======  ==========  ==========  =============
Group          Check  Block  Model  Derated  Difference  Block CRPR  By port
=============  =====  =====  =====  =======  ==========  ==========  =============
key_in         setup  104.7  106.5  106.5    +1.8        0.0         -2.7 to +2.0
key_in         hold   68.1   72.8   72.8     +4.7        0.0         -0.0 to +7.0
key_ready      setup  97.4   113.3  88.1     -9.3        8.77        -9.3 to -9.3
key_ready      hold   149.0  164.4  141.9    -7.1        8.77        -7.1 to -7.1
act_rd_req     setup  124.1  142.5  115.0    -9.1        8.77        -9.2 to -9.1
act_rd_req     hold   141.0  156.1  134.0    -7.0        8.77        -7.2 to -7.0
act_rd_ready   setup  99.3   101.8  101.8    +2.5        0.0         +2.5 to +2.5
act_rd_ready   hold   59.0   59.9   59.9     +0.9        0.0         +0.9 to +0.9
act_rdata      setup  65.4   67.5   67.5     +2.1        0.0         -4.6 to +2.4
act_rdata      hold   34.6   43.7   43.7     +9.1        0.0         -0.1 to +11.6
act_rdata_rdy  setup  133.4  151.3  124.3    -9.1        8.77        -9.1 to -9.1
act_rdata_rdy  hold   205.3  223.6  198.1    -7.2        8.77        -7.2 to -7.2
act_wr_req     setup  105.7  124.6  96.2     -9.5        8.77        -45.1 to -9.5
act_wr_req     hold   97.2   90.8   72.0     -25.3       25.17       -42.3 to -7.1
act_wr_ready   setup  32.5   34.5   34.5     +2.0        0.0         +2.0 to +2.0
act_wr_ready   hold   47.5   48.3   48.3     +0.8        0.0         +0.8 to +0.8
gather_out     setup  56.4   72.2   46.8     -9.6        8.77        -9.8 to -8.7
gather_out     hold   104.5  117.4  97.2     -7.4        8.77        -7.5 to -6.9
gather_ready   setup  47.2   49.3   49.3     +2.1        0.0         +2.1 to +2.1
gather_ready   hold   70.9   71.0   71.0     +0.1        0.0         +0.1 to +0.1
ahb_in         setup  297.7  298.5  298.5    +0.8        0.0         +0.5 to +1.3
ahb_in         hold   43.6   44.0   44.0     +0.4        0.0         +0.4 to +1.2
ahb_out        setup  267.6  291.7  259.2    -8.4        8.52        -14.3 to -8.1
ahb_out        hold   144.6  142.6  131.3    -13.3       14.35       -13.3 to -7.4
irq            setup  653.3  659.2  645.1    -8.2        8.52        -8.2 to -8.2
irq            hold   146.6  150.7  139.0    -7.6        8.52        -7.6 to -7.6
=============  =====  =====  =====  =======  ==========  ==========  =============

The block's own slacks moved where the ECO changed the paths: the AHB groups,
whose read data now include THRESHOLD (``ahb_out`` setup 267.6 ps against
360.5 ps in release 1.0), and by up to 21 ps in the others. The differences
between derated model and block are those of release 1.0, with the same
causes: the
derates that the model lacks on its clock-to-output arcs, the CRPR that it
cannot give (``act_wr_req`` and ``ahb_out`` hold again carry the most), and
the clock port driver. At FF the derated model minus the block lies between
-11.7 and +1.5 ps over the groups, at TT between -16.6 and +6.7 ps. The three
runs took about 4 s each and ended with exit 0. The read-back at TT is new
with release 1.1. The arc-by-arc comparison of release 1.0 was not repeated.

Release 1.2
===========

The views of release 1.2 were read back in the same way, on the database of
a fresh clone of commit 22ed8a9, whose layout sources are those of the
release commit b547818 (``make signoff`` rebuilt the release routed DEF,
sha256 6db1041c..., and the GDS, 3672ab4c..., of run record Release 1.2),
at SS, FF and TT, with the commands above and ``--corner`` set to each.
The LEF abstract is the release 1.1 abstract byte for byte, so only the
timing models are new. Slack in ps at SS, as in the tables above:

=============  =====  =====  =====  =======  ==========  ==========  =============
Group          Check  Block  Model  Derated  Difference  Block CRPR  By port
=============  =====  =====  =====  =======  ==========  ==========  =============
key_in         setup  104.7  106.5  106.5    +1.8        0.00        -2.7 to +2.0
key_in         hold   68.1   72.8   72.8     +4.7        0.00        -0.0 to +7.0
key_ready      setup  97.4   113.3  88.1     -9.3        8.77        -9.3 to -9.3
key_ready      hold   149.0  164.4  141.9    -7.1        8.77        -7.1 to -7.1
act_rd_req     setup  124.1  142.5  115.0    -9.1        8.77        -9.2 to -9.1
act_rd_req     hold   141.0  156.1  134.0    -7.0        8.77        -7.2 to -7.0
act_rd_ready   setup  99.3   101.8  101.8    +2.5        0.00        +2.5 to +2.5
act_rd_ready   hold   59.0   59.9   59.9     +0.9        0.00        +0.9 to +0.9
act_rdata      setup  65.4   67.5   67.5     +2.1        0.00        -4.6 to +2.4
act_rdata      hold   34.6   43.7   43.7     +9.1        0.00        -0.1 to +11.6
act_rdata_rdy  setup  133.4  151.3  124.3    -9.1        8.77        -9.1 to -9.1
act_rdata_rdy  hold   205.3  223.6  198.1    -7.2        8.77        -7.2 to -7.2
act_wr_req     setup  105.7  124.6  96.2     -9.5        8.77        -45.1 to -9.5
act_wr_req     hold   97.2   90.8   72.0     -25.3       25.17       -42.3 to -7.1
act_wr_ready   setup  32.5   34.5   34.5     +2.0        0.00        +2.0 to +2.0
act_wr_ready   hold   47.5   48.3   48.3     +0.8        0.00        +0.8 to +0.8
gather_out     setup  56.4   72.2   46.8     -9.6        8.77        -9.8 to -8.7
gather_out     hold   104.5  117.4  97.2     -7.4        8.77        -7.5 to -6.9
gather_ready   setup  47.2   49.3   49.3     +2.1        0.00        +2.1 to +2.1
gather_ready   hold   70.9   71.0   71.0     +0.1        0.00        +0.1 to +0.1
ahb_in         setup  296.7  297.6  297.6    +0.8        0.00        +0.5 to +1.3
ahb_in         hold   40.6   41.0   41.0     +0.4        0.00        +0.4 to +1.2
ahb_out        setup  207.1  233.9  198.5    -8.6        8.52        -14.3 to -8.1
ahb_out        hold   144.7  142.7  131.4    -13.3       14.36       -13.3 to -7.4
irq            setup  579.2  588.7  571.0    -8.2        8.52        -8.2 to -8.2
irq            hold   158.2  162.8  150.6    -7.6        8.52        -7.6 to -7.6
=============  =====  =====  =====  =======  ==========  ==========  =============

The block's own slacks moved only where the spare cells changed the paths.
``ahb_out`` setup fell from 267.6 ps in release 1.1 to 207.1 ps: its worst
port is now ``hrdata[6]``, whose read path runs through the address decode
net ``eco_net_041940``, one of the nets that the patch tapped for the
IRQ_ENABLE read select. The tap's wire took the net's load to 10.5 fF and
its slew to 178 ps at SS (block path report of this read-back).
``hrdata[2]``, which the spares now drive, has 269.1 ps. ``irq`` moved to
579.2 ps of setup (653.3 ps) and 158.2 ps of hold (146.6 ps), and
``ahb_in`` to 296.7 ps of setup (297.7 ps; worst port ``hwdata[1]``) and
40.6 ps of hold (43.6 ps; worst port ``hwdata[2]``, which now also feeds the
spare flop's data). Every other group has the release 1.1 figures. The differences
between derated model and block are those of release 1.1 to within 0.2 ps,
with the same causes. At FF the derated model minus the block lies between
-11.7 and +1.5 ps over the groups, at TT between -16.6 and +6.7 ps, as in
release 1.1. The three runs ended with exit 0.

Release 2.0
===========

The views of release 2.0 were read back at SS, FF and TT on the database of
its release run (``make views-readback`` in the fresh clone of commit
00c45e3), with the abstract, equal to release 1.2's byte for byte, and the
models written at 666.6 ps. The three runs ended with exit 0. The derated
model minus the block lies between -10.4 and +11.3 ps over the groups at SS,
between -6.8 and +2.0 ps at FF and between -8.0 and +7.8 ps at TT, against
-11.7 to +1.5 ps (FF) and -16.6 to +6.7 ps (TT) in release 1.2. The causes
are those above: the clock-to-output arcs without derates, the clock
reconvergence credit that the model cannot give, and the drivers. The
largest positive difference is ``act_rdata`` hold at SS (+11.3 ps), where
the model reads 11.3 ps more hold slack than the block, as the known limit
for small-driven inputs states. The worst groups at SS (slack in ps)::

    group          side  check  timed  block  model  derated  model-block  derated-block
    act_rdata      from  hold     257   52.7   64.0     64.0        +11.3          +11.3
    act_wr_req     to    hold     270   55.7   67.4     49.0        +11.8           -6.6
    gather_ready   from  setup      1   25.0   27.4     27.4         +2.4           +2.4
    ahb_out        to    setup     28  377.7  394.9    367.2        +17.2          -10.4
