===================
Constant registers
===================

The routed database of the RTL freeze (commit ce8a532) had 1,244 flip-flops
whose D input came from a tie cell (1,228 register pins on the shared tie-low
net after layout, runs/long_paths.rst). Synthesis keeps every register, so
each of them cost a scan flop, its share of the clock tree and its hold
buffers, and none served the function. They were removed in the RTL, in
commit 196fc25, with no change at the ports.

Cause
=====

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Cause
   * - similarity lanes, ``scale_held``, ``product_held``, ``norm_pair_held``,
       ``sum_held``, ``product_pair_held``
     - 1,194
     - every carry-save row was stored at the full width of its tree, while a
       3:2 tree leaves zeros above the columns a row can reach and below each
       carry row's shift, and the norm and scale rows are shifted values
   * - gather builder, ``no_wdata[15:0]``, ``gm_wdata[15:8]``
     - 24
     - fields of the norm and gather words that are always written as zero
   * - merge adders, ``order_large[7]``
     - 16
     - the hidden bit of the larger operand, always 1
   * - row maximum, ``em_wdata[15:7]``, ``em_addr[7]``
     - 10
     - the zero field of the edge word and the spare bit of a 7-bit A index

Fix
===

Each stage register of a lane's carry-save trees now stores only the bits
that its rows can set. A constant function in ``tmu_sim_lane`` repeats the
compressor's grouping on masks of the live bits, and the accumulator's mask
is iterated until it stops changing, since it feeds back. The partial
products are grouped by shift, so that rows of equal weight are compressed
together and span fewer bits (187 stored product bits a lane against 273).
The scale sum is 46 bits wide, since the signed product stays below 2^45.
The zero fields of the SRAM words, the hidden bit and the spare index bit are
driven as constants, and every SRAM write port keeps its width.

Six registers remain on the tie net, ``product_held[357]`` in each lane (row
17, bit 17). The bit is constant in function, since it needs bit 15 of two
carry rows to be equal and different at once, but the mask rule does not
follow that correlation. It is left stored rather than written as an
exception that a later change of the tree could make wrong.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL freeze (ce8a532)
     - After (196fc25, layout of 35decdb)
   * - flops with a constant D in the synthesized netlist
     - 1,244
     - 6
   * - synthesized cells, registers
     - 85,050, 16,104
     - 78,697, 14,152
   * - synthesized cell area
     - 24,842.2 um2
     - 23,733.3 um2
   * - starting utilization of the fixed L core
     - 61.7%
     - 59.0%
   * - worst setup slack after placement
     - +7.7 ps
     - +11.4 ps
   * - placed instances at the final stage, cell area
     - 97,126, 14,830 um2
     - 87,885, 13,304 um2
   * - worst setup and hold slack at the final stage (flow's own timing)
     - +17.9 ps, +13.4 ps
     - +30.4 ps, +13.9 ps

Synthesis's own estimate before repair moved from -58.7 ps to -212.1 ps,
with the worst endpoint now in the top-r selector's list behind the row
maximum. Single changes synthesized alone moved that estimate between -52
and -167 ps, and renaming a signal moved nothing, so the figure follows the
synthesis's choices more than the logic. After placement the worst path is
again in the merge engine's divider (+11.4 ps).

Checks: lint, all nine bench runs with identical cycle figures, the reset X
check, equivalence of the new synthesized netlist and of the routed netlist
with the new RTL. Equivalence of the old netlist with the new RTL was not
proved, because the register sets differ; a lane-only comparison of the old
and new ``tmu_sim_lane`` matched about 46,900 scores for each of four seeds,
and a planted one-bit masking error was caught.

Not changed: the gather builder keeps 25 pairs of flops that always hold
equal values (``no_ce`` and ``gm_ce``, the addresses and the upper data
bits), and a few registers that nothing reads stay in the RTL, where
synthesis removes them.
