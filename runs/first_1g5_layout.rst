==================================
First layouts at 1.5 GHz (666.6 ps)
==================================

The release 2.0 flow was first run on release 1.2's sources with only the
core period changed, then changed one cause at a time. Every figure below is
setup slack at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock
gates, 5% OCV and 22 ps of setup uncertainty in, from the layout tool's own
timing: ideal clocks at placement, the built tree with estimated wires after
it, extracted wires at the final stage. Each run used 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Placed
     - Tree
     - Final
     - SLVT
   * - 1 (commit 80e3bb2)
     - release 1.2, 666.6 ps
     - -7.4 (TNS -14.3)
     - -35.7 (TNS -1,170.8)
     - not routed
     - 7.4%
   * - 2 (commit 3dac424)
     - as run 1
     - +12.5
     - +20.1
     - -0.1 (+5.9 at one corner)
     - 8.4%
   * - 3 (commit 565fbf1)
     - gather builder, key normalizer
     - +13.5
     - -72.4 (TNS -13,748.7)
     - stopped
     - 9.1%
   * - 4 (commit 391fbe9)
     - merge request and feed
     - +11.4
     - +13.5
     - +23.5
     - 26.9%
   * - 5 (commit 1bbecf1)
     - separate reset synchronizer of the clock gates
     - +11.9
     - +16.0
     - +14.7
     - 7.9%

Run 1
=====

Placement met within 7.4 ps (1.1% of the period), against the 5% that the
plan allows before the tree. The worst ends were the key normalizer's
compression stage and the merge size divider::

    hard path key_normalizer   slack    -7.4 ps  u_key_norm.square[65]$_DFF_P_/QN -> u_key_norm.partial_sum[10]$_DFF_P_/D
    hard path lane_product     slack    14.3 ps  u_sim_array.lane[4].u_lane.b_data[14]$_DFF_P_/QN -> u_sim_array.lane[4].u_lane.product_held[250]$_DFF_P_/D
    hard path list_count_nout  slack    30.9 ps  u_topr.list_count[0]$_DFFE_PP_/QN -> u_merge.n_out[3]$_DFFE_PP_/D
    hard path wr_ready_pending slack    29.4 ps  act_wr_ready -> u_merge.u_request.pending[5]$_DFF_P_/D
    hard path selector         slack    40.6 ps  u_sim_array.u_row_max.edge_score[1]$_DFFE_PP_/QN -> u_topr.entry_score[586]$_DFFE_PP_/D

After the tree 100 ends failed, in these groups (worst slack, ends):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst
     - Ends
   * - reset synchronizer
     - similarity array clock gate enable
     - -35.7
     - 1
   * - ``gather_ready``
     - gather stream registers
     - -34.2
     - 48
   * - reset synchronizer
     - ``gather_valid``
     - -26.1
     - 1
   * - key normalizer
     - key normalizer (squares to partial sums)
     - -25.0
     - 6
   * - ``act_wr_ready``
     - merge request
     - -19.1
     - 16
   * - ``u_merge.pair_count``
     - merge lane clock gate enable
     - -17.8
     - 1
   * - gather stream
     - ``gather_data``
     - -13.5
     - 10
   * - merge size divider
     - merge size divider
     - -13.1
     - 7
   * - key normalizer
     - ``key_ready``
     - -11.2
     - 1

Two causes were placement. The gather stream's 201 registers stood at x 185
to 226 um on the bottom edge, about 200 um from the gather pins on the left
edge, and the key handshake registers just as far from the key pins. The
request registers stood 60 to 100 um from the activation corner. The third
was the reset: the synchronized reset reached the clock gates, which sit next
to the clock root, through the buffer tree that serves every register, and
the gates' clock pins arrive about 230 ps before the registers'.

Run 2
=====

Placement regions were added for the gather stream (left edge at the gather
pins), the key handshake (left edge at the key pins) and the write request
(inside corner), and the two reset synchronizer flops were clocked from a
buffer of their own on the root net. Placement went to +12.5 ps and the tree
to +20.1 ps. The early reset clock was taken out again in run 5, because the
project's clock report measures the skew over every sink and read 191.1 ps
with it.

Run 3
=====

The RTL changes of the gather builder and the key normalizer moved the
placement of the lanes, and after the tree the lanes' product and accumulate
stages failed by up to 72.4 ps on 663 ends (FAx1 chains with 90 to 135 ps of
slew). The repair stopped because the miss was over 4% of the period, which
is its limit for higher prices. The run was stopped before detailed routing.

Run 4
=====

With the repair's price of area raised (``tools/hooks/repair.tcl``) the tree
met at +13.5 ps and the final stage at +23.5 ps, but the first repair step
sized all cells together at the higher price and took the SLVT share from 9.1%
at placement to 26.9% of the routed cells, over the limit of 25%. The price
went back to the default; the repair now only goes on to close the ends
within reach.

Run 5
=====

The clock gate enables take their own two-flop synchronizer of ``rst_n``
(``rst_gate``), so that their reset term no longer waits for the buffer tree
of every register's reset, and the reset synchronizer is placed at the inside
corner beside ``rst_n`` and the clock root. The known hard paths on the
routed database of run 5, with extracted wires at the slow corner::

    hard path lane_product     slack    19.8 ps
    hard path key_normalizer   slack    28.7 ps
    hard path list_count_nout  slack    46.6 ps
    hard path wr_ready_pending slack    29.0 ps
    hard path selector         slack    57.3 ps

(``make hard-paths`` with ``HARD_PATHS_STAGE=build/tmu/final`` and its SPEF,
on the database of run 2, before the RTL changes of runs 3 to 5.)

The project's own checks passed on run 5: skew 28.0 ps and insertion delay
330.0 ps at the slow corner, 0 rules violations, placement and chains, SLVT
7.89% of the cells.

Not judged here: the figures are the layout tool's; sign-off's timing on the
same database is in the release record.
