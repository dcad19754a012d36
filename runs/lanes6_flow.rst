=================
Six-lane layout
=================

The flow was run at ``LANES = 6`` from synthesis to GDS with the scripts of
commit 76c44cf. The netlist was synthesized from the working tree of that
commit, whose RTL differed from the commit, and has 85,050 cells (16,104
registers). The committed RTL synthesizes to 84,860 cells. A first six-lane
build from an earlier state of the working tree (84,181 cells) was overwritten
by this one, and its stage figures are not kept.

The floorplan script sized the L core to 330.48 x 165.24 um at a start
utilization of 61.67%. The run used eight threads. A repeat at four threads
from the same netlist gave the same figures at every stage.

Results
=======

Slack is at the slow corner for setup and at the fast corner for hold, in the
functional mode. Cells exclude fill, taps and macros.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold WNS
     - Cells
     - Cell area
   * - synthesis (ideal clocks, fan-out wires)
     - -58.7 ps, -4,497.8 ps
     -
     - 85,050
     - 24,842.2 um2
   * - placement
     - +8.6 ps, 0
     -
     - 92,174
     - 14,148.3 um2
   * - clock tree and repair
     - -26.8 ps, -686.0 ps
     - +1.0 ps
     - 95,804
     - 14,533.7 um2
   * - global routes, before repair
     - -24.7 ps, -490.2 ps
     - +0.5 ps
     -
     -
   * - global routes, after repair
     - +0.8 ps
     -
     -
     -
   * - final (extracted)
     - +11.5 ps, 0
     - +4.1 ps
     - 97,773
     - 14,812.1 um2

Global routing ended without overflow, and the router left 1,092 markers, the
pins on the two inner edges of the notch as in ``runs/first_route.rst``. The
closest ends after placement are the gather stream's data registers, reached
from the ``gather_ready`` port through 11 or 12 cells:

.. code-block:: text

   slack_ps  depth  unit         endpoint                                        startpoint
   8.6       12     u_merge      u_merge.u_stream.gather_data[23]$_DFFE_PP_/D    gather_ready
   12.4      12     u_merge      u_merge.u_stream.gather_data[17]$_DFFE_PP_/D    gather_ready
   13.0      8      u_key_norm   u_key_norm.partial_sum[6]$_DFF_P_/D             u_key_norm.square[173]$_DFF_P_/QN

The clock report and the rules report on the final database:

.. code-block:: text

   corner  sinks  srams  skew_ps  limit_ps  insert_ps  limit_ps  result
   slow    16030     24     29.0        60      325.9       380  PASS
   fast    16030     24     25.8        60      202.9       380  PASS

   rule              checked violations
   padding             45808          0
   reserved           112561          0
   clock trunk            96          0

Sign-off
========

Sign-off's timing checks and its layout checks were run on this database.
Every slack item passed in both modes and at all three corners:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +23.5 ps
     - ``act_wr_ready`` to ``u_merge.u_request.head_limit[3]``
   * - hold, func, FF
     - +12.6 ps
     - ``u_sim_array.lane[3].u_lane.product_held[215]`` to ``product_held[234]/SI``
   * - setup, shift, SS
     - +448.8 ps
     - ``u_regs.shadow_new_seq`` to ``u_sequencer.parity``
   * - hold, shift, FF
     - +12.6 ps
     - as in func

The placement, macro, grid and routing checks passed, with no opens, shorts
or spacing faults over 112,561 signal nets. Sign-off's own routing check does
not count the router's 1,092 notch markers. The electrical check failed on 30
scan-enable pins at the slow corner in both modes, which
``runs/scan_enable_slew.rst`` treats.

Rebuild by a report
===================

The database that sign-off read was built by ``make clock-report``. The
report depended on the final database by date, so a change of the RTL after
``make final`` started synthesis and every layout stage again, though not the
GDS, and left a final DEF newer than its GDS. The reports and the picture now
read the database that is there and build one only where it is missing. The
floorplan also follows the content of the netlist instead of its date, so a
synthesis that writes the same netlist again starts no layout run. A second
synthesis of the same working tree gave a netlist equal byte for byte, and no
stage ran after it.

``make check-placement`` failed on this placement because the upper row of B
banks stands one macro gap (2.16 um) above the lower row since
``runs/first_route.rst``, and the check asked for the two rows to touch. The
check now accepts a gap of up to ``MACRO_GAP``. It still fails when one upper
B bank is moved 1.84 um further up.

Not checked
===========

Antenna rules were not checked, because the kit has none. DRC, LVS, power and
IR drop were not run on this database. The worst setup and hold slacks of the
flow's own extraction are 12.0 ps and 8.5 ps below sign-off's.
