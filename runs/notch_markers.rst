==============================
Router markers at the notch
==============================

The router's own report of every routed database since the first route held
1,092 markers, which sign-off's routing check did not find. They are one
short and one end-of-line spacing at each of the 546 ports on the two notch
edges (256 on M4 along x = 169.56 um, 290 on M5 along y = 86.94 um):

.. code-block:: text

   [WARNING DRT-9950] 1092 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: act_rd_addr[0]). No wire mends them.

Cause
=====

The floorplan gives the router the die as a polygon, and the router covers
the notch with an obstruction on every layer, flush with the die edge. The
ports on the notch edges end on that edge, as the abstract publishes them, so
each port shape touches the obstruction. Cutting the port shapes back by 1 to
150 nm left the markers at the edge and added open wire ends.

Attempt at the cause
====================

The obstruction on the port layers was set back from the notch edges by the
layer's spacing to wide metal (72 nm; 24 to 48 nm still left 546 spacing
markers). The router then ended with no marker, and the abstract was
unchanged. A sign-off run on that database (commit 196fc25 with the set-back)
failed its routing check, because the router had used the freed spacing for
wires of two ports at the inside corner:

.. code-block:: text

   fail rules/Corner_Spacing/M4: 1 ... act_rdata[129] and obstruction ... at 169.543 86.922 um
   fail rules/Metal_Spacing/M4: 3 ... act_rdata[129] ... at 169.543 86.922 um, act_rdata[147] ... at 169.538 87.084 um, ... at 169.538 93.228 um
   fail rules/Metal_Spacing/M5: 1 ... act_rdata[129] ... at 169.536 86.928 um

Sign-off's checker keeps the notch flush with the die edge and exempts only
the port shapes, so the set-back was withdrawn.

What stands
===========

The obstruction is flush again, and the route and eco stages sort the
router's report with ``flow/route_markers.py``. A marker passes only if it is
a short or an end-of-line spacing between one notch-edge port and the
obstruction, on that port's layer and on the notch edge; any other marker
fails the stage. ``make route-markers-bad`` plants a spacing marker on M2
into a copy of the report, and the script fails on it. The routed database
of commit 35decdb:

.. code-block:: text

   route markers in build/tmu/route/drc.rpt: 1092; 546 port shapes on 2 notch edges
     Lef58SpacingEndOfLine        M4      256
     Lef58SpacingEndOfLine        M5      290
     Short                        M4      256
     Short                        M5      290
   route markers: 1092 in all, 546 short and 546 end-of-line at notch-edge ports, 0 other

The markers at the notch ports therefore remain in the router's report, and
no other marker can hide among them.
