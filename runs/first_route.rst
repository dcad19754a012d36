===========
First route
===========

The clock tree, timing repair and routing stages were first run on the placed
database of the first synthesis at four threads. The tree met its targets and
global routing ended without overflow, but detailed routing left 1,123
markers and the fill step stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Result
   * - clock tree and repair
     - +0.4 ps
     - +7.8 ps
     - 78,177
     - 11,799.6 um2 of cells
   * - global route, before repair
     - -20.9 ps
     - +0.3 ps
     - 78,177
     - overflow 0, tightest spot 119% at (116.3, 12.5)
   * - global route, after repair
     - +15.0 ps
     -
     -
     - 1,322 hold buffers added
   * - detailed route
     -
     -
     -
     - 1,123 markers, fill stopped

Causes
======

Thirty-one markers lay where macros stand back to back. The macro script
placed the A pairs, the B columns, the two B rows and the W pairs edge to edge,
and the macros' M1 to M4 edge metal then breaks the spacing rules:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_b_bank\[1\].u_sram.u_macro inst:g_b_bank\[4\].u_sram.u_macro
     bbox = (45.8260, 2.1600) - (45.8460, 23.7600) on Layer M4
   violation type: Corner Spacing
     srcs: inst:g_b_bank\[1\].u_sram.u_macro inst:g_b_bank\[6\].u_sram.u_macro

The other 1,092 markers are a short and an end-of-line spacing for each of the
546 pins on the two inner edges of the notch. The router takes the notch as an
obstruction, so every pin that reaches the die edge there touches it, and no
wire can mend that:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
     srcs: net:act_rdata[128] obstruction:
     bbox = (161.4600, 84.8720) - (161.4600, 84.9760) on Layer M4

The fill step asked for the RVT filler alone and found none for the rows of
LVT cells.

Fixes
=====

``MACRO_GAP`` (2.16 um, two halos) now separates every pair of macros that
stand back to back, and floorplan and placement were run again on the same
netlist. The B block grew to x = 183.4 um and 47.5 um in height, the W block
to x = 232.3 um, and the key and gather pins start 2.16 um higher on the left
edge. Placement met setup again (+21.0 ps, 74,846 cells, 11,465.7 um2).
``FILL_CELLS`` now names the fillers of all three threshold voltages.

After the change the router left only the 1,092 notch markers. OpenROAD's
own checker (``drt::check_drc``) was run on the routed DEF of that second run
as a cross-check and reported none at the notch pins. It reported 563 other
markers (316 ``Lef58EolKeepOut``, 99 corner spacing, 99 metal spacing, 46
end-of-line spacing, 3 minimum width) that the router does not count. That bare
check also marks the edges of its tiles, which sign-off leaves out, so these
markers were not sorted further.

Not checked
===========

Whether sign-off's routing check counts the notch pins, and which of the
markers of the bare OpenROAD check are real, is open until the routing check
of sign-off is run on the final DEF.
