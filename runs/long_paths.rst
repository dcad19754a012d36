============================================
Long paths in the merge lanes and normalizer
============================================

The first synthesis (runs/first_synthesis.rst) left two paths that broke the
pipeline rule of about eight full-adder levels or missed the clock before
buffering. Both were restructured without moving any cycle at the ports, in
commit ce8a532.

The merge weight register drove the radix-4 recoding of all 16 multipliers,
19 to 20 cells deep. Each merge lane now registers its own copy of the weight
on the lane clock, loaded in the same edge as its operands, so the shared net
went from one driver with 43 loads to one per lane with 19 loads. The cost is
105 flops.

The normalizer summed its 16 squares into four 17-bit group sums through 9 to
11 full adders in one stage. The stage now leaves a sum and a carry word
after three levels of 4:2 compressors (6 full adders), and the token
accumulator does the one carry-propagate add. The accumulate stage
synthesizes to 4 full adders in the whole design and 8 when the unit is
built alone, so the rule of about eight levels holds there too. Constant
bits are no longer stored, which takes the normalizer's 16 flops off the
shared tie-low net and brings its registers from 649 to 599.

Whole design as ``make synth`` builds it at ``LANES = 6`` (slack with fan-out
wires and without wires, in ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - merge weight to product
     - 20 cells, 7 FA, -103.1 / +17.4
     - 19 cells, 7 FA, -26.0 / +85.6
   * - normalizer compression stage
     - 17 cells, 10 FA, +6.7
     - 11 cells, 6 FA, +80.9
   * - normalizer accumulate stage
     - 20 cells, 5 FA, -13.3
     - 15 cells, 4 FA, +60.3
   * - whole design, worst and total negative slack
     - -106.3, -21.6 ns
     - -58.7, -4.5 ns

The old and new units were proved equal by induction over all matched
signals in Yosys, except the 150 weight nets that move by one cycle on
purpose, and ran side by side in Verilator for 14 million (normalizer) and 10
million (merge) cycles with no mismatch. The project's equivalence tool gave
no answer on the old RTL against the new unit netlist within its budget. All
testbench runs pass on the new RTL, and the routed netlist is proved equal to
it.

Still open: the worst synthesis path is now from the edge memory's read data
into the merge request logic, and the shared tie-low net still drives 1,228
register pins of constant registers in the similarity lanes, the gather
builder and the row maximum.
