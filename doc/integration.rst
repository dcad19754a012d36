=====================================
Mojarra-TMU chip integration
=====================================

The TMU is hardened flat as an L-shaped block: a 2:1 rectangle whose top-right
quarter is left to the activation-buffer controller. The controller abuts the
two inner edges of the notch, where the activation ports, their handshakes and
the core clock are placed. All coordinates below are in microns from the lower
left corner of the die. The outline was derived from the netlist of the RTL
freeze (85,026 synthesized cells at ``LANES = 6``, commit ce8a532) and is
fixed from then on: the floorplan takes the die and core polygons below as
fixed figures, so a new netlist moves neither the outline, the pins nor the
M8 and M9 supply straps. Release 1.1 is made by an ECO on the routed
database of release 1.0 and keeps its outline, pins, power grid and macros
(Release 1.1 ECO).
Release 1.2 is a metal-only change of the release 1.1 database, in which
every cell keeps its master and place (Release 1.2 metal-only ECO).
Release 2.0 is the 1.5 GHz speed grade, laid out again from the RTL in the
same outline, pins, pin order and M8 and M9 straps, with the LEF abstract of
release 1.2 byte for byte, so that it takes release 1.2's place (Release 2.0
speed grade). Release 3.0 is the 1.5 GHz grade in a smaller L of the same
shape, with an abstract of its own, for a new SoC floorplan. Where its
outline, pins, grid or figures differ from those given for releases 1.0 to
2.0, Release 3.0 compact derivative gives them. Release 3.1 is release 3.0
with its power recovered and release 3.0's abstract byte for byte, so that
it takes release 3.0's place (Release 3.1 power recovery). Release 4.0 is
release 3.1 laid out again with its signals below M7, for an SoC that routes
over the block on M7. Its abstract differs from release 3.1's only in the M7
obstruction (Release 4.0 for M7 routing). Release 4.1 replaces release 4.0
in the same floorplan, with release 4.0's abstract byte for byte and timing
models that a top uses without an input hold margin (Release 4.1 timing
views). Release 4.2 replaces release 4.1's six timing models and nothing
else (Release 4.2 timing models).

Outline
=======

The core area was derived from a starting utilization of 62% with the RTL
freeze netlist:

.. math::

   A_L = \frac{A_{cells} + A_{macros}}{0.62}
       = \frac{12{,}459 + 12{,}801}{0.62} = 40{,}742\ \mu m^2,
   \qquad H = \sqrt{A_L / 1.5} = 164.8\ \mu m

H is rounded up to an even number of 0.27 um rows, so that the inside corner
lies on a row boundary, and W = 2H. A margin of 2.16 um (eight rows) lies
between core and die on every edge, the notch edges included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core W x H
     - 330.48 x 165.24 um
   * - L core area
     - 40,956.4 um2
   * - starting utilization at RTL freeze (synthesized cells and macros over the L core)
     - 61.7%
   * - die polygon
     - (0, 0) (334.80, 0) (334.80, 86.94) (169.56, 86.94) (169.56, 169.56) (0, 169.56)
   * - core polygon
     - (2.16, 2.16) (332.64, 2.16) (332.64, 84.78) (167.40, 84.78) (167.40, 167.40) (2.16, 167.40)
   * - inside corner of the die
     - (169.56, 86.94)
   * - die bounding box
     - 334.80 x 169.56 um

The die is a true polygon. Rows, taps, the power grid and the routing
blockages stop at its edges, and nothing of the block lies in the notch.

Activation ports
================

The activation ports lie on the two inner edges of the notch. Each bit of
``act_rdata`` is followed by the same bit of ``act_wr_data``, in ascending bit
order away from the inside corner, so that each BF16 element keeps its read
and write bits together. Bits 0 to 127 lie on the horizontal inner edge and
bits 128 to 255 on the vertical inner edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order from the inside corner
     - First pin
     - Pitch
   * - horizontal inner edge (y = 86.94)
     - M5
     - ``clk``, ``rst_n``, ``act_rd_valid``, ``act_rd_ready``, ``act_rd_addr[0]`` to ``[12]``,
       ``act_rdata_valid``, ``act_rdata_ready``, ``act_wr_valid``, ``act_wr_ready``,
       ``act_wr_addr[0]`` to ``[12]``
     - x = 171.564
     - 0.192 um
   * - horizontal inner edge (y = 86.94)
     - M5
     - ``act_rdata[0]``, ``act_wr_data[0]``, ``act_rdata[1]``, ``act_wr_data[1]``, ... ``act_wr_data[127]``
     - x = 178.284
     - 0.576 um
   * - vertical inner edge (x = 169.56)
     - M4
     - ``act_rdata[128]``, ``act_wr_data[128]``, ... ``act_rdata[255]``, ``act_wr_data[255]``
     - y = 88.956
     - 0.288 um

Pin n of a row lies at the first pin plus n times the pitch. Every pin is
0.192 um long, reaches from the die edge into the block, and has the minimum
width of its layer (0.024 um). Pins lie on the routing tracks of their layer,
and 2 um next to the corner are kept free.

Clock and reset entry
---------------------

The core clock ``clk`` is the first pin of the horizontal inner edge, 2 um
from the inside corner, where the controller's clock also arrives. The root of
the core clock tree is placed there, so the farthest sinks lie about 1.5 H
away. ``rst_n``, which the controller shares, follows it. ``hclk`` enters
on the bottom edge with the AHB-Lite ports.

The clock trees give these arrivals at the registers of the routed
database of release 1.1, whose clock tree release 1.2 keeps (release run;
slow and fast from the clock report, typical from sign-off's mean arrival),
counted from the clock port with the input driver of the constraints. They
are release 1.2's figures. Release 2.0 has its own clock tree, and its
arrivals come from its run (Release 2.0 speed grade).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, sinks earliest to latest (ps)
     - 270.7 to 305.5
     - 207.6 (mean)
     - 161.7 to 186.4
   * - ``clk``, skew (ps)
     - 34.7
     -
     - 24.8
   * - ``hclk``, mean arrival (ps)
     - 87.2
     - 64.1
     - 50.9

The limits hold in both speed grades: skew at most 60 ps and insertion
delay at most 380 ps for ``clk`` at the slow corner.

Other ports
===========

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - First pin
     - Pitch
   * - left edge (x = 0), between the B and A banks, upwards
     - M4
     - ``gather_valid``, ``gather_ready``, ``gather_last``, ``gather_data[0]`` to ``[31]``,
       ``key_valid``, ``key_ready``, ``key_last``, ``key_data[0]`` to ``[127]``
     - y = 48.636
     - 0.192 um
   * - bottom edge (y = 0), right of the B banks, to the right
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hready``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - x = 184.476
     - 1.296 um

Buses are listed from bit 0 upwards. No pins lie on the top edge, the right
edge or the outer parts of the left and bottom edges.

Reserved tracks
===============

One routing track in four on M6 and M7 is reserved for the SoC's routes over
the block. The block places no signal wire, no supply wire and no via pad on
them, and each carries a routing blockage of the track's wire width
(0.032 um) across the die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserved track centre lines
   * - M6
     - horizontal
     - y = 0.016 + 0.256 n
   * - M7
     - vertical
     - x = 0.016 + 0.256 n

The other three tracks of each group of four belong to the block. The kit's
own track pattern is otherwise unchanged (M6 y pitch 0.064, M7 x pitch 0.064,
both from offset 0.016).

Supply
======

The block has one supply, VDD, and ground, VSS. Their pins are the M9 straps
of the grid. The table gives the grid of releases 1.0 to 1.2. Release 2.0
keeps the M8 and M9 rows and the pin straps as they stand. Its grid below M8
could have been designed again, off the reserved tracks, but its drop of
1.50% on VDD with the scaled macro powers left no reason to, so it is the
same grid, built by the same script (Release 2.0 speed grade).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VSS and VDD pair
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rows)
     - rails
   * - M5
     - vertical
     - 0.120
     - 2.64
     - straps, over the macros too
   * - M6, M7
     - horizontal, vertical
     - 0.032
     - 2.56
     - single-track straps on the two tracks after a reserved track
   * - M8
     - horizontal
     - 1.44
     - 9.12
     - mesh
   * - M9
     - vertical
     - 1.44
     - 9.12
     - mesh and block pins

VSS comes first in each pair and VDD follows half a pitch (4.56 um, centre to
centre) later on M8 and M9. The pitches are derived in the grid script from
the densest SRAM load and the 2% drop limit, and give 36 VDD and 37 VSS pin
straps on M9 over the whole L.
The SoC grid connects to the M9 straps from above. The SRAM macros take their
supply from the M5 straps through their M4 pins.

Routing layers
==============

Signals of the block use M2 to M7, and clock nets above the leaf buffers use
M5 and M6 only. M8 and M9 carry only the supply mesh, so the SoC may route
over the block on M8 and M9 between the straps and on the reserved M6 and M7
tracks. Release 4.0 keeps its signals below M7 and leaves every M7 track
without a strap to the SoC (Release 4.0 for M7 routing).

Views
=====

The hand-off views are written by ``make views`` from the routed database in
``build/tmu_m6/final`` (``tmu.odb``, with its ``tmu.sdc`` and ``tmu.spef``)
into ``build/tmu_m6/views``. A release tree rebuilt from its commit writes its
own under its level's folder in that tree (View sets). The target reads the
database that is there and runs the layout only where it is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tmu.lef``
     - abstract of the block: 826 signal pins and the VDD and VSS pins, with obstructions
   * - ``tmu_SS_late.lib``, ``tmu_TT_late.lib``, ``tmu_FF_late.lib``
     - late timing model of the block at the slow, typical and fast corner
       of the cells, read by a top with ``read_liberty -max``
   * - ``tmu_SS_early.lib``, ``tmu_TT_early.lib``, ``tmu_FF_early.lib``
     - early timing model at the same corners, read with ``read_liberty -min``

The abstract keeps every signal pin at its routed place and layer, so it
carries the pin order of the tables above. The supply pins are the M9 straps
(36 VDD and 37 VSS). The size is the bounding box of the die (334.80 x
169.56 um), because the kit's technology LEF defines no overlap layer for an
L-shaped outline. The obstructions cover only the L, so the notch is free on
every layer. Releases 1.0 to 3.1 obstruct as follows, and release 4.0 obstructs
M7 only with its supply straps (Release 4.0 for M7 routing):

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction
   * - M1 to M5
     - the whole L
   * - M6, M7
     - the whole L except a band of 0.096 um centred on each reserved track
   * - M8, M9
     - the supply straps

The abstract writer of the router blocks M6 and M7 over the whole die, so
``flow/views_lef.py`` cuts these layers again around the reserved tracks.
Each band is one minimum-width wire (0.032 um) plus the minimum spacing
(0.032 um) on each side, so an SoC wire on a reserved track keeps its spacing
to the obstruction. No M6 or M7 wire of the block lies inside a band.

Each timing model is written in a session that loads only its own corner's
cell libraries, because a session with several corners gives every model the
slow clock-to-output. The SRAM views have one corner and serve all three. The
constraints are the routed database's without the ``set_driving_cell`` lines,
which the model would otherwise count into every arc of the clock port. The
models contain the clock tree delay as clock tree path arcs, so the top level
must time them with propagated clocks, and with its own driving cells and
wires on every port.

The clock-to-output arcs are written without the on-chip variation derates
of the block's constraints, while the setup and hold arcs of the inputs
already hold them, so a top puts the block's derates on the instance's delay
arcs (Release 4.1 timing views). Up to release 4.0 each model input pin was
one lumped capacitance of up to 24 fF, and a top kept up to 18 ps of hold
margin on small-driven ``act_rdata`` and ``key_valid`` inputs. From release
4.1 on every input pin is a buffer's input at the pin, at most 1.44 fF, and
no margin is needed.

Release 1.0's views were read back into a top that holds nothing else and
timed against the block (run record: Read-back of the hand-off timing
views). Its models give, with 2 fF on the pin and ideal input slew:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clock tree delay of ``clk``, earliest and latest (ps)
     - 232.7, 272.7
     - 176.4, 207.0
     - 143.6, 169.2
   * - clock tree delay of ``hclk``, earliest and latest (ps)
     - 52.2, 57.6
     - 40.5, 45.3
     - 34.2, 38.5
   * - ``clk`` to ``act_rd_valid`` (ps)
     - 515.0
     - 377.7
     - 305.3
   * - ``hclk`` to ``hrdata[0]`` (ps)
     - 455.8
     - 308.1
     - 227.6

Resets
======

``rst_n`` resets the core and is shared with the activation-buffer
controller. It is asserted asynchronously and released synchronously to
``clk`` through a two-stage synchronizer, which also synchronizes its
assertion, so the handshake outputs fall from the second ``clk`` edge after
``rst_n`` falls. ``hresetn`` resets the register block at ``hclk`` edges. The
interface specification (Resets) gives the register effects in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length (both clocks running)
     - Effect alone
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``hclk`` cycles
     - The running layer is abandoned and the handshake outputs are low while
       the core is in reset. Register contents are kept, and the next run
       must set NEW_SEQ. A run whose end the core had not yet reported ends
       with ABORTED, also one that went on after ``hresetn`` alone. A run
       whose end the core has already reported keeps DONE and RESULT and
       sets no ABORTED.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - The registers return to their reset values and ``irq`` falls. A run in
       progress continues through all its layers, BUSY stays set until it has
       ended, and the run sets neither DONE nor RESULT.
   * - both, ``hresetn`` low while the core's reset state crosses to the
       fabric
     -
     - Both sides return to idle, as after power-up, and ABORTED stays
       clear.

The minimum lengths are counted in cycles and hold in both speed grades;
with both clocks running, ``rst_n`` low for 15.0 ns (8 ``hclk`` cycles,
longer than 16 ``clk`` cycles at 666.6 or 740.7 ps) meets them (Mojarra-TMU
design specification, Clocking and resets).

During scan shift (``test_mode`` and ``scan_en`` high) both resets must be
held high.

Activation buffer ordering
==========================

A read request that the buffer accepts after it has accepted a write to the
same address must return the written data (review row DR-18). The TMU
relies on this when several A tokens merge into one B token: it issues the
read of a B beat only after every earlier write of that beat has been
accepted. Any other reader of the buffer gets the same ordering. The gather
list of a layer may be read by the next layer's consumer only after the entry
with ``gather_last`` has been accepted.

Merge threshold
===============

Release 1.1 adds the THRESHOLD register at offset 0x24 (RW, reset 0x8000)
and sets CAP[24], which reads 1 when the register is present. THRESHOLD[15:0]
is a signed score ``T`` in the units of the 16-bit score, and a layer merges
only edges whose score is at least ``T``. At the reset value every edge is
eligible, so software that never writes THRESHOLD sees the same block as
release 1.0, cycle for cycle at every port. A write while BUSY is set is
refused with ERROR, as for the other configuration registers, and a run uses
the value copied at its START in every layer.

A release 1.0 block reads CAP[24] as 0 and answers any access to 0x24 with
ERROR. A driver that serves both releases must therefore test CAP[24] before
it writes THRESHOLD. The register is specified in the interface
specification (Registers) and the merge rule in the design specification
(Edges and selection).

Key-error interrupt
===================

Release 1.2 adds bit 2, KEY_ERROR, to IRQ_ENABLE (0x0C) and sets CAP[25],
which reads 1 when the bit is present. The bit resets to 0 with bits [1:0]
when ``hresetn`` is asserted, and IRQ_ENABLE keeps its write rules (no wait
state, no range check, writable while BUSY). ``irq`` becomes

::

    irq = (DONE & IRQ_ENABLE[0]) | (ABORTED & IRQ_ENABLE[1]) | (KEY_ERROR & IRQ_ENABLE[2])

KEY_ERROR (STATUS[4]) keeps its rules. It is set at the end of a run that
broke the ``key_last`` rule, at the same ``hclk`` edge as DONE, and is
cleared by a write of 1 to STATUS[4]. The new interrupt is meant for
software that does not take the DONE interrupt but must learn that a run
ended with a key-stream error. It gives no earlier warning, since it rises
with DONE even when the error was in the first layer of a long run. No port,
no core clock logic, no memory and no clock crossing changes.

Bits [31:2] of IRQ_ENABLE were ignored before release 1.2, so software could
write ones to them. Such software now enables the KEY_ERROR interrupt. After
a run with a key-stream error ``irq`` then stays high until STATUS[4] is
cleared, also when the handler clears only DONE. A driver must therefore
write bit 2 as 0 unless it serves the new interrupt, or clear STATUS[4]
together with DONE. Bits [31:3] are still ignored. A driver that serves
several releases can test CAP[25], which earlier releases read as 0. The
rule and its timing are specified in the interface specification
(Interrupt).

Timing constraints
==================

The final stage writes one self-contained constraint file per mode from the
routed database, ``tmu_func.sdc`` and ``tmu_shift.sdc``. They need no other
file, and timing read with them equals timing read with the source
constraints of ``constraints/``. Every port delay counts from the rising edge
of its clock as it arrives at the block's registers, not at the clock port:
each ``set_input_delay`` and ``set_output_delay`` names, with
``-reference_pin``, the clock pin of the register nearest the mean clock
arrival of its domain, so the block's own clock tree latency is inside the
reference. Every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - ``-max`` delay
     - Release 2.0
     - Release 1.2
   * - func
     - key stream
     - ``clk``
     - 0.45 of the period
     - 300.0 ps
     - 333.3 ps
   * - func
     - activation ports
     - ``clk``
     - 0.35 of the period
     - 233.3 ps
     - 259.2 ps
   * - func
     - gather stream, scan chains 1 to 7
     - ``clk``
     - 0.50 of the period
     - 333.3 ps
     - 370.4 ps
   * - func
     - AHB-Lite, ``irq``, scan chain 0
     - ``hclk``
     - 0.50 of the period
     - 938 ps
     - 938 ps
   * - func
     - ``test_mode``, ``scan_en``
     -
     - held at 0 by case analysis, untimed
     -
     -
   * - func
     - ``rst_n``
     -
     - ``set_max_delay`` of one ``clk`` period without clock latency, no
       hold check
     - 666.6 ps
     - 740.7 ps
   * - func, shift
     - crossings between ``clk`` and ``hclk``, each way
     -
     - ``set_max_delay`` of one core period without clock latency, no
       hold check
     - 666.6 ps
     - 740.7 ps
   * - shift
     - every port but ``test_mode``, ``rst_n`` and ``hresetn``, with
       ``scan_en`` against both clocks
     - ``clk`` or ``hclk`` at 100 MHz
     - 0.50 of the period
     - 5,000 ps
     - 5,000 ps
   * - shift
     - ``scan_en`` against one clock to the other clock's registers
     -
     - ``set_max_delay`` of one shift period without clock latency, no
       hold check
     - 10,000 ps
     - 10,000 ps
   * - shift
     - ``test_mode``, ``rst_n``, ``hresetn``
     -
     - held at 1 by case analysis, untimed
     -
     -

Inputs are driven by ``BUFx2_ASAP7_75t_L``. The activation outputs carry
2 fF and the other outputs 5 fF. The constraints derate cells and nets by
0.95 early and 1.05 late, and the SRAM arcs by 0.90 and 1.10.

The reference registers of the hand-off files are the ones picked with the
slow and fast corners loaded together, as the flow times the block. A tool
that loads one corner a session and runs the source constraints picks again
and can read a few picoseconds differently; the hand-off files hold the pick
fixed.

Power and IR drop
=================

The figures of this section are those of release 1.2; release 2.0's power
and IR drop are given under Release 2.0 speed grade.

Sign-off's power check runs the workload at the ``clk`` period of the
constraints and 1,876 ps on ``hclk`` and annotates every pin with its
activity. At 740.7 ps and the typical corner release 1.2 takes 180.1 mW, of
which 133.8 mW is in the SRAMs, 7.0 mW in the clock network and 3.2 mW is
leakage. Leakage at the slow corner is several times higher.

The grid of releases 1.0 to 1.2 was sized for the SRAMs at full access
rate: 6.8 mW for each A bank and 5.3 mW for each B bank and small memory,
which is 21.6 uA/um2 under the densest macros. Static drop with ideal
supplies on every M9 pin strap is
1.35% (9.4 mV) on VDD and 1.25% (8.8 mV) on VSS, both at B bank 5 near the
bottom edge, against a limit of 2% per rail. The chip grid must reach every
M9 strap of both rails, and its own drop comes on top of the block's.
Release 2.0 is analysed with 3.34 and 1.67 mW per macro and drops 1.50% on
VDD and 1.39% on VSS on the same grid (Release 2.0 speed grade).

SRAM views
==========

The three SRAM macros have one timing and power view each, at typical
conditions, which serves all three corners. Their arcs are derated by 0.90
and 1.10 in place of the cells' 0.95 and 1.05, and sign-off marks every path
that touches a macro as an estimate. No port path of the block passes
through an SRAM, so the port timing and the timing models rest on cell
views alone. The SRAM share of the power figure and the macro loads of the
grid rest on the typical view and the access power assumed above.

Spare cells
===========

Spare cells are placed for metal-only changes after tapeout. They stand in
groups, each a small cluster of the cells below, and every spare instance
name begins with ``spare_``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
   * - inverter (INV)
     - 2
   * - NAND2
     - 2
   * - NOR2
     - 2
   * - AOI22
     - 1
   * - OAI22
     - 1
   * - XOR2
     - 1
   * - buffer (BUF)
     - 1
   * - scan flop
     - 2
   * - tie-low cell
     - 1

Every input of a spare is tied low by the group's tie cell, including the
clock, data, scan input and scan enable pins of the flops. Every output is
left open. Spares and their tie nets are marked dont_touch, so that no later
optimization removes or resizes them. An ECO that uses a spare flop must join
its clock pin to a nearby leaf net of the clock. Unused spare flops are on
no scan chain, since they hold no state of the design, and the placement
check and the scan shift simulation exempt them from the rule that every
scan flop is on a chain. A used spare keeps its instance name but loses
that exemption, so an ECO that uses a spare flop must stitch it into a chain
of its clock domain.

The groups lie on a regular grid over the standard-cell area, in sites that
were free after the release 1.1 logic was placed; release 2.0 places the
same groups after its clock tree, every spare free. The grid is twice as
dense around the sequencer, the register block, the top-r selector, the
merge control and the gather builder, where late changes are most likely.
The spares make up about 1% of the placed instances: 68 groups, 884 cells,
in release 1.1 on a 22 um grid with 38 groups in the dense regions, and in
release 2.0 on a 22.6 um grid with 41 groups there, and in release 3.0 on a
18.468 um grid over the compact outline with 35 there. They keep to the
manufacturability rules like every other cell (one site of padding on each
side of a cell with five or more signal pins, no wire on a reserved track),
and none of them is an SLVT cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.1 and 1.2
   * - spare cells, tie cells included
     - 884 (68 of each group cell, 136 of INV, NAND2, NOR2 and scan flops)
   * - spare groups
     - 68 of 13 cells
   * - spare groups in the dense regions
     - 38 of the 68, 19 of them on points that the dense grid adds
   * - grid pitch (um)
     - 22.032

The hand-off set holds a table of every spare cell with its instance name,
cell, location and use. An unused spare is marked free, and a spare that an
ECO used is marked with the function that it has taken. Release 1.2 uses one
spare scan flop and spare gates. Their instance names are given in the run
record Release 1.2 (``runs/release_1_2.rst``).

Release 1.1 ECO
===============

Release 1.1 is made by a scripted ECO on the routed database of release 1.0,
not by a new layout. The start database is rebuilt from the release 1.0
commit and must have the checksum of the release's routed DEF before any
later step reads it. The ECO places the cells of the merge threshold and the
spare cells in free sites, removes the
cells that the patch leaves without a load, and reroutes the nets that it
touched. Only the new cells are sized for timing, and no start cell is
resized or moved. The following stay where release 1.0 has them:

* the outline, the pins and their order
* the power grid
* the macros
* the clock trunks
* every unchanged cell

The LEF abstract of release 1.1 is byte for byte the release 1.0 abstract,
so a top that holds release 1.0 takes release 1.1 with no change to its
floorplan or routing. The timing models are rebuilt from the ECO database,
and a top must time with the new ones.

The new flops are scan flops, clocked from the nearest leaf net of their
clock or clock gate. They are stitched into the chains of their own clock
domain and spread over the shortest chains, so the core chains stay within
one flop of each other. From release 1.1 on, GDS files are written without
timestamps, so two builds of the same geometry give the same file.

.. list-table::
   :header-rows: 1

   * - Change against release 1.0
     - Count
   * - cells added
     - 3,193 (2,009 of the patch and its timing repair at placement, 300 hold buffers after routing, 884 spare cells)
   * - cells removed
     - 504 gates that the patch left without a load
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 5,487

The clock arrivals, the power and the IR drop given in these notes for
release 1.2 were measured on the release 1.1 database (run record: Release
1.1), and the release 1.2 run gave the same skew, insertion delay, power and
IR drop (run record: Release 1.2). The figures
of the timing models under Views were read back from the release 1.0 models;
the release 1.1 and 1.2 models read back within a few picoseconds of the same
differences (run record: Read-back of the hand-off timing views).

Release 1.2 metal-only ECO
==========================

Release 1.2 is made on the routed database of release 1.1 by a change of
wires and vias alone. The start database is rebuilt by make from the release
1.1 commit (release 1.0 from its commit, then the release 1.1 ECO) and must
have the checksum of the release 1.1 routed DEF. The new logic uses spare
cells of release 1.1. A used spare's tie connections are removed and its
pins are joined to existing nets. No cell is added, removed, resized or
moved. The following stay as release 1.1 has them:

* every cell's master and place, fill and tap cells included
* every wire and via on M6 to M9 and V5 to V8, so the clock trunks, the
  reserved tracks and the power grid are unchanged
* the outline, the pins and their order

Only the M1 to M5 and V1 to V4 masks change. The changed nets are routed in
a session in which every other net, clock nets included, is held as fixed
wiring, with M5 as the top routing layer, and nets whose release 1.1 wiring
reaches M6 are never tapped. Sign-off compares the routed database with the
release 1.1 DEF and keeps the base layers and the wiring on M6 to M9 and V5
to V8. A per-layer comparison of the release 1.1 and 1.2 GDS shows which
layers changed.

The LEF abstract is byte for byte the release 1.0 abstract, as for release
1.1. The timing models are rebuilt from the release 1.2 database, because
the arcs to ``irq`` and ``hrdata`` change, and a top must time with the new
ones.

IRQ_ENABLE[2] is a used spare scan flop, which keeps its spare instance
name. Its clock pin is joined to the nearest ``hclk`` leaf net, and its clock
arrival must lie within sign-off's skew window for port registers, since it
takes ``hwdata[2]`` and drives ``irq``. It is stitched into chain 0 as the
last flop, between the last flop of release 1.1 and ``scan_out[0]``. Every
release 1.1 flop keeps its position counted from ``scan_in[0]``, and chain 0
is one flop longer, 131 flops. The spare drives ``scan_out[0]`` from its QN
output, so every bit of chain 0 reaches ``scan_out[0]`` one shift later and
inverted compared with release 1.1. Test patterns must take the chain
lengths, the order and the polarity of every link from the hand-off chain
description (Hand-off set).

The used spares, the length of chain 0, the nets rerouted and the slack of
the release 1.2 database are given in the run record Release 1.2
(``runs/release_1_2.rst``).

Release 2.0 speed grade
=======================

Release 2.0 is the 1.5 GHz speed grade of the block, sign-off level
``tmu_1g5``: the function of release 1.2, laid out again from the RTL with
``clk`` at 666.6 ps. It is made to take release 1.2's place in a top with no
change to the top's floorplan, routes or supply connection. Release 1.2
(level ``tmu``, 1.35 GHz) stays as it was signed off.

Drop-in terms
-------------

The following are release 1.2's in release 2.0:

* the outline, with the die and core polygons of Outline;
* every pin, with its layer, place and order (Activation ports, Other
  ports);
* the M8 and M9 straps, and the 36 VDD and 37 VSS pin straps on M9
  (Supply);
* the reserved tracks on M6 and M7, which carry no wire or via pad of the
  block (Reserved tracks);
* signals on M2 to M7, clock nets above the leaf buffers on M5 and M6, and
  only the supply on M8 and M9 (Routing layers);
* the manufacturability rules, each at zero violations: padding beside
  cells with five or more signal pins, nothing on a reserved track, clock
  trunks on M5 and M6; and SLVT cells at most 25% of the instances.

The LEF abstract of release 2.0 is release 1.2's byte for byte, and so
release 1.0's. Sign-off's rebuilt check compares the abstract written from
the release 2.0 database with the committed one. The abstract carries the
M8 straps as obstructions and the M9 straps as the VDD and VSS pins, so the
grid of release 2.0 changes only below M8 (review row DR-31).

Every cell and every wire below M8 is the new layout's. The 1.5 GHz path
reports added four placement regions (Mojarra-TMU design specification,
Floorplan and sizing); the congestion reports showed no overflow, so the
macro placement and the grid below M8 are those of release 1.2. The spare-cell groups of
release 1.1 are placed after the clock tree, all free, and IRQ_ENABLE[2] is
a register of the synthesis. The chains are stitched again, so test
patterns take their lengths, order and polarity from release 2.0's
``scan_chains.txt``. The timing models, constraints, netlists, parasitics,
GDS, spare table and chain description of the hand-off set are release
2.0's own, and a top takes them with the block.

Timing models at 1.5 GHz
------------------------

The timing models ``tmu_SS.lib``, ``tmu_TT.lib`` and ``tmu_FF.lib`` of
release 2.0 are written by ``make views`` from its routed database with the
constraints at 666.6 ps, one corner a session, and read back at SS, FF and
TT into a top that holds nothing else, like the models of the earlier
releases. The rules of Views hold for them: propagated clocks at the top,
the block's derates on the macro's delay arcs, no clock reconvergence
credit inside the block, and hold margin on small-driven inputs. The
figures of the table under Views are those of the release 1.0 models. For
release 2.0, ``make views-readback`` times each port group in the top with
the model and in the block with its own netlist and parasitics, at each
corner; the model-to-block differences are of the same kind and size as
release 1.2's (run record: Release 2.0, Views). The top times the block with
the release 2.0 models and ``tmu_func.sdc`` and ``tmu_shift.sdc`` at 666.6
ps (Timing constraints).

Clock entry and arrivals
------------------------

``clk`` enters at the same pin as before, the first of the horizontal inner
edge, 2 um from the inside corner, and ``hclk`` on the bottom edge with the
AHB-Lite ports. The clock tree is built again for 666.6 ps within the same
limits at the slow corner, skew at most 60 ps and insertion delay at most
380 ps. The arrivals under Clock and reset entry are release 1.2's. Release
2.0's routed database gives these arrivals at the registers (sign-off's mean
arrival, and the project's clock report over every sink, SRAM clock pins
included):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` sinks
     - ``clk`` skew
     - ``hclk`` mean arrival
   * - SS
     - 286.6 ps
     - 280.9 to 300.6 ps
     - 19.7 ps
     - 95.6 ps
   * - TT
     - 211.8 ps
     - not reported
     - not reported
     - 69.7 ps
   * - FF
     - 169.4 ps
     - 159.4 to 181.6 ps
     - 22.2 ps
     - 54.6 ps

The insertion delay at the slow corner is 323.7 ps, the SRAM clock pins
arrive at 283.1 to 293.4 ps (SS), and every register on a port path lies
within 15.6 ps of the mean. The port delays count from the mean arrival at
the registers, so a top reads them from the release 2.0 constraints and
models, not from release 1.2's.

Power and IR drop
-----------------

Power rises with the clock. Sign-off's power check runs the workload at
666.6 ps on ``clk``, the period that sign-off hands the bench and the power
workload, which must equal the constraints' period within 1% (review row
DR-29), and at 1,876 ps on ``hclk``. The core clock domain switches 1.5/1.35
times as often as in release 1.2: release 2.0 takes 200.3 mW on the
workload at TT, of which 148.6 mW in the SRAMs (an estimate, since their
views are typical only), against release 1.2's 180.1 mW.

The IR-drop analysis takes the macro power at the access rate of the faster
clock, scaled by 1.5/1.35: 3.34 mW for each ``fakeram_256x128`` and 1.67 mW
for each other macro, against 3.0 and 1.5 mW in release 1.2. The limit
stays 2% of static drop per rail. Release 1.2 measured 1.35% on VDD and
1.25% on VSS; release 2.0 measures 1.50% on VDD (10.5 mV, at B bank 5) and
1.39% on VSS, near the 1.35% x 1.11 that the scaling predicts. The chip grid
must reach every M9
strap of both rails, as before, and its own drop comes on top of the
block's.

Release 3.0 compact derivative
==============================

Release 3.0 is a compact derivative of the 1.5 GHz grade, sign-off level
``tmu_compact``. It has the function, clocks, pins and pin order of release
2.0 in a smaller L of the same shape. Release 2.0 stays the full-outline
1.5 GHz part and release 1.2 the 1.35 GHz part.

Not a drop-in
-------------

The outline, the pin positions and the supply straps of release 3.0 are new,
and so is its LEF abstract. A top built for release 2.0 cannot take it, and
it is meant for a new SoC floorplan. The following are release 2.0's:

* the function, the registers and the cycle counts
* the clocks, with ``clk`` at 666.6 ps, and the port budgets of Timing
  constraints
* every pin's edge and order, and the layer of every pin other than the key
  and gather pins
* the reserved tracks on M6 and M7 (Reserved tracks)
* the routing layers (Routing layers) and the manufacturability rules

The timing models, constraints, netlists, parasitics, GDS, spare table and
chain description are release 3.0's own. Its chains are stitched again, so
test patterns take their lengths, order and polarity from release 3.0's
``scan_chains.txt``.

Outline and notch
-----------------

The core margin is 2.16 um on every edge, as before. The outline is sized in
the design specification (Release 3.0 compact outline).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core W x H
     - 303.48 x 151.74 um
   * - L core area
     - 34,537.5 um2
   * - die polygon
     - (0, 0) (307.80, 0) (307.80, 80.19) (156.06, 80.19) (156.06, 156.06) (0, 156.06)
   * - core polygon
     - (2.16, 2.16) (305.64, 2.16) (305.64, 78.03) (153.90, 78.03) (153.90, 153.90) (2.16, 153.90)
   * - inside corner of the die
     - (156.06, 80.19)
   * - die bounding box
     - 307.80 x 156.06 um, 48,035.3 um2, 15.4% less than release 2.0's
       334.80 x 169.56 um

The notch left for the activation-buffer controller is 151.74 x 75.87 um,
from x = 156.06 to 307.80 and from y = 80.19 to 156.06, against 165.24 x
82.62 um beside releases 1.0 to 2.0. The controller must fit it, and abuts
its two inner edges as before.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - First pin
     - Pitch
     - Release 2.0 pitch
   * - notch's horizontal inner edge (y = 80.19), from the inside corner
     - M5
     - ``clk``, ``rst_n``, ``act_rd_valid``, ``act_rd_ready``, ``act_rd_addr[0]`` to ``[12]``,
       ``act_rdata_valid``, ``act_rdata_ready``, ``act_wr_valid``, ``act_wr_ready``,
       ``act_wr_addr[0]`` to ``[12]``
     - x = 158.076
     - 0.192 um
     - 0.192 um
   * - notch's horizontal inner edge (y = 80.19), from the inside corner
     - M5
     - ``act_rdata[0]``, ``act_wr_data[0]``, ``act_rdata[1]``, ``act_wr_data[1]``, ... ``act_wr_data[127]``
     - x = 164.796
     - 0.528 um
     - 0.576 um
   * - notch's vertical inner edge (x = 156.06), from the inside corner
     - M4
     - ``act_rdata[128]``, ``act_wr_data[128]``, ... ``act_rdata[255]``, ``act_wr_data[255]``
     - y = 82.236
     - 0.240 um
     - 0.288 um
   * - left edge (x = 0), between the B and A banks, upwards
     - M4 and M6 in turn, M4 first
     - ``gather_valid``, ``gather_ready``, ``gather_last``, ``gather_data[0]`` to ``[31]``,
       ``key_valid``, ``key_ready``, ``key_last``, ``key_data[0]`` to ``[127]``
     - y = 48.204
     - a pair every 0.256 um
     - 0.192 um, M4 only
   * - bottom edge (y = 0), right of the B banks, to the right
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       ``hclk``, ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hready``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - x = 184.476
     - 1.056 um
     - 1.296 um

Pin n of a row lies at the first pin plus n times the pitch, except on the
left edge. There the M6 pin of pair n lies at y = 48.336 + 0.256 n, on the
last track of a reserved period of M6, and the M4 pin of the pair on the M4
track nearest the middle of that period, so the M4 pins are not evenly
spaced. The row ends with ``key_data[127]`` on M6 at y = 69.328. Every pin
is 0.192 um long, reaches from the die edge into the block and has the
minimum width of its layer, 0.032 um on M6.

Supply
------

The grid is derived again for the compact outline and keeps the layers,
widths and pitches of Supply (Mojarra-TMU design specification, Release 3.0
compact outline). Its M8 and M9 straps lie over the smaller L, so their
places differ from release 2.0's. The supply pins are the M9 straps, 33 VDD
and 34 VSS pin shapes, and the SoC grid must reach every one of them from
above.

Clock entry and arrivals
------------------------

``clk`` enters at the first pin of the notch's horizontal inner edge, 2 um
from the inside corner, where the root of its tree is placed. ``hclk``
enters on the bottom edge with the AHB-Lite ports. The tree is built again
for the compact outline within the limits of Clock and reset entry. The
project's clock report over every sink gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay
     - ``clk`` skew
     - Release 2.0 insertion delay
   * - SS
     - 310.8 ps
     - 25.7 ps
     - 323.7 ps
   * - FF
     - 191.7 ps
     - 26.8 ps
     - 194.8 ps

Sign-off of the release database gives the mean arrivals at the registers,
from which the port delays count: ``clk`` at 265.8 ps (SS), 198.5 ps (TT)
and 160.4 ps (FF), ``hclk`` at 90.9, 66.5 and 52.3 ps. Every register on a
port path lies within 18.3 ps of the mean (limit 33.3 ps), and the SRAM
clock pins arrive at 263.9 to 275.0 ps at SS. A top reads the port delays
from release 3.0's constraints and timing models, which are written from
its routed database under the rules of Views. Read back at each corner, the
derated models lie within -9.7 to +7.5 ps of the block at SS, -5.8 to +5.6
ps at FF and -7.1 to +6.7 ps at TT (``make views-readback``).

Power and IR drop
-----------------

The workload of the testbench at 666.6 ps draws 201.4 mW in release 3.0
(200.3 mW in release 2.0), of which 148.6 mW are the SRAMs' and an estimate,
since their views are typical only (run record Release 3.0).

The IR-drop analysis takes the cells at the workload power and the macros at
release 2.0's figures, 3.34 mW for each ``fakeram_256x128`` and 1.67 mW for
each other macro. Release 3.0 drops 1.50% on VDD and 1.40% on VSS, worst at
B bank 5 near the bottom edge, against the limit of 2% per rail. The chip
grid's own drop comes on top of the block's.

View sets
---------

Every view set names the cell ``tmu``, so the compact and the full outline
share one cell name. The manifests of the hand-off sets from release 3.0 on
name their release and level. Releases 3.0 and 3.1 share the abstract, so
release 3.1's set may replace release 3.0's in a library, and release 4.0's
abstract differs from theirs in M7 alone. Release 2.0's set is written by
its own commit's flow, whose manifest names neither, so it is told by the
folder that it is built in and by its abstract's size (334.80 x 169.56 um
against 307.80 x 156.06 um). Two sets must never be put in one library,
since a top would then read one release's abstract or timing models with
another's netlist.

This tree's RTL and flow serve release 4.4 alone, and its ``views/`` holds
release 4.4's abstract and timing models. Release 4.0's abstract is kept
beside them as ``views/release_4_0/tmu.lef``, which the abstract check
compares with release 4.4's byte for byte, release 3.1's as
``views/release_3_1/tmu.lef``, and the hand-off manifests of releases 4.1,
4.2 and 4.3 as ``views/release_4_1/manifest.txt``,
``views/release_4_2/manifest.txt`` and ``views/release_4_3/manifest.txt``,
against the last of which ``make handoff-compare`` holds release 4.4's set.
Releases 4.0 to 4.4 share the abstract, so release 4.4's set replaces
release 4.3's in a library. Every
earlier release is rebuilt from its own commit with its own flow and kept
only with the checksum of its routed DEF:

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Commit
     - Routed DEF sha256
     - Rebuilt by
     - Hand-off set
   * - 4.4
     - ``tmu_m6``
     - this tree
     - 1edec653...
     - ``make signoff`` or ``make handoff``
     - ``build/tmu_m6/handoff/``
   * - 4.3
     - ``tmu_m6``
     - 1c11c9c
     - 250e6aaa...
     - ``make signoff`` in a checkout of that commit
     - ``build/tmu_m6/handoff/`` of that checkout
   * - 4.2
     - ``tmu_m6``
     - f00e8b3
     - 6de45b65...
     - ``make release-4-2``, to the six timing models
     - the models in ``build/release_4_2/src/build/tmu_m6/views/``; the other files are release 4.1's
   * - 4.1
     - ``tmu_m6``
     - 7cc8c6c
     - 6de45b65...
     - ``make release-4-1``, to the six timing models
     - the models in ``build/release_4_1/src/build/tmu_m6/views/``; the other files are those of ``build/release_4_1/src/build/tmu_m6/final/``
   * - 4.0
     - ``tmu_m6``
     - 5903be2
     - ed87d83a...
     - ``make release-4-0``, ``make release-4-0-signoff``
     - ``build/release_4_0/src/build/tmu_m6/handoff/``
   * - 3.1
     - ``tmu_compact_lp``
     - a5ee10b
     - 81ff4743...
     - ``make release-3-1``, ``make release-3-1-signoff``
     - ``build/release_3_1/src/build/tmu_compact_lp/handoff/``
   * - 3.0
     - ``tmu_compact``
     - 343858c
     - 6940575d...
     - ``make release-3-0``, ``make release-3-0-signoff``
     - ``build/release_3_0/src/build/tmu_compact/handoff/``
   * - 2.0
     - ``tmu_1g5``
     - 216c0e4
     - e29ed68f...
     - ``make release-2-0``, ``make release-2-0-signoff``
     - ``build/release_2_0/src/build/tmu/handoff/``
   * - 1.2
     - ``tmu``
     - b547818
     - 6db1041c...
     - ``make release-1-2``, ``make release-1-2-signoff``
     - ``build/release_1_2/src/build/tmu/handoff/``

The first target of each pair builds the routed database and checks its
checksum. The second signs the level off in the release's own tree, with
that tree's configuration, checks and locked limits, and writes its hand-off
set, in 30 to 45 minutes each. Each release also has a ``-bad`` target, in
which a routed DEF with one cell moved by one site must fail the checksum.
Release 1.2's own make rebuilds releases 1.1 and 1.0 from the archives that
it holds. In a checkout without the history, ``RELEASE_SOURCE=archive``
takes a release's sources from ``releases/``, the committed ``git archive``
of its commit (``make release-archive`` writes them). Release 4.0 has no
archive, because its tree holds the four earlier archives (116 MB), so it is
rebuilt from the history alone. Release 3.1's tree keeps its check of the
abstract against release 3.0's checksum (``make lef-check``), and release
4.0's tree its check against release 3.1's abstract. Release 4.0's sign-off
in its own tree records its figures afresh, and ``make release-4-0-signoff``
compares them with release 4.0's row, kept as ``runs/signoff_4_0.csv``.

``make release-3-0`` rebuilt release 3.0 with its checksum equal, and
``make release-3-0-signoff`` ended in ``SIGNOFF PASS tmu_compact: 29
passed`` (lock not applicable in the tree) in 20.3 minutes. ``make
power-breakdown-3-0`` on that run gives release 3.0's breakdown figure for
figure (run record Release 3.1).

Release 3.1 power recovery
==========================

Release 3.1 (sign-off level ``tmu_compact_lp``) is release 3.0 with clock
gates added for power (Mojarra-TMU design specification, Clock gating). It
takes release 3.0's place in the SoC floorplan: its LEF abstract is release
3.0's byte for byte (sha256 9627b4fa...), and the outline, the notch, every
pin, the pin order, the reserved tracks and the M8 and M9 supply straps are
release 3.0's. The function, the registers, CAP, the clocks, the port
budgets and every cycle count are unchanged, so software and the neighbors
see no difference.

The timing models are new, with the new power, and so are the netlists, the
parasitics, the GDS, the constraints of each mode, the spare table and the
scan chain description (the chains are stitched again, so test patterns take
their lengths and order from release 3.1's ``scan_chains.txt``). A top that
used release 3.0 swaps these views and keeps its floorplan and its routes
over the block.

Sign-off of the release 3.1 database gives the mean arrivals at the
registers, from which the port delays count: ``clk`` at 267.9 ps (SS),
202.0 ps (TT) and 164.3 ps (FF), ``hclk`` at 96.5, 71.2 and 56.3 ps. Every
register on a port path lies within 20.6 ps of the mean (limit 33.3 ps). The
clock report gives 34.4 ps of skew by sign-off's count (37.7 ps by the
project's, limit 60) and 318.4 ps of insertion delay at SS (limit 380 ps),
with the SRAM clock pins at 273.0 to 294.5 ps behind their gates. Read back at
each corner (``make views-readback``), every port group of the timing models
has positive slack in the small top at SS, FF and TT.

Power
-----

The macro views charge the energy of their clock pin (2.69 pJ a cycle) at
every clock edge that reaches the pin. In release 3.0 every macro clock pin
saw every edge. In release 3.1 each macro, or B bank pair, sits behind a
gate that passes only the edges of its enabled cycles, so the views charge
the clock-pin energy in those cycles alone. A compiler SRAM spends most of
that energy only when enabled, so on silicon the gates save less than the
views show. Each power figure below therefore has a second figure beside
it, from ``make power-breakdown``, with the views' clock-pin energy charged
only in the cycles in which each macro is enabled. For release 3.1 the two
agree, since its macros see no other edges.

.. list-table::
   :header-rows: 1

   * - Workload at TT, 666.6 ps
     - Release 3.0
     - Release 3.1
   * - total, sign-off
     - 201.4 mW
     - 132.7 mW
   * - total, clock-pin energy charged only when enabled
     - 145.6 mW
     - 132.7 mW
   * - SRAMs (46.8 mW of them the analysis figures of the limits)
     - 148.6 mW
     - 91.6 mW
   * - standard cells (total less the SRAMs)
     - 52.8 mW
     - 41.2 mW
   * - clock network
     - 8.2 mW
     - 5.8 mW
   * - leakage, of it in the cells
     - 3.25 mW, 0.16 mW
     - 3.26 mW, 0.16 mW

The figures come from the release runs (run records Release 3.0 and Release
3.1), read by ``make power-breakdown``.

The SRAM figures are estimates, since the views are typical only. The
standard-cell power (sign-off's total less the macros) carries the saving
that does not rest on the macro views.

The IR-drop analysis takes the cells at the workload power and the macros
at 3.34 and 1.67 mW each, as in release 3.0. The lower cell power takes the
drop from 1.50% to 1.02% on VDD and from 1.40% to 0.95% on VSS, worst at
B bank 5 near the bottom edge (``g_b_bank[2].u_sram.g_half[1]``), against
the limit of 2% per rail.

Release 4.0 for M7 routing
==========================

Release 4.0 (sign-off level ``tmu_m6``) is release 3.1 laid out again for an
SoC that runs wide buses over the block on M7. The block's signal and clock
nets stay below M7, so M7 carries only the block's supply straps. Release 3.1
stays the part of record for the current SoC. The function, the registers, CAP, the clocks, the port budgets, every
cycle count and the RTL are release 3.1's, so software and the neighbors see
no difference.

The outline, the notch, the pins and their order, the reserved tracks and the
grid are meant to be release 3.1's.
They are. The first layout without M7 routed in release 3.1's floorplan
with no overflow and met timing, so the die (307.80 x 156.06 um, 48,035.3
um2), the notch, every pin and its order and the supply straps on M5 to M9
are release 3.1's, and ``make abstract-check`` confirms that the abstract
differs only in its M7 obstruction.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use by the block
     - Open to the SoC
   * - M1 to M5
     - signals (wires on M2 to M5), rails on M1 and M2, clock trunks and
       supply straps on M5
     - nothing
   * - M6
     - signals, clock trunks, single-track supply straps, the M6 pins of the
       left edge
     - the reserved tracks
   * - M7
     - supply straps alone
     - every track without a strap, reserved tracks included
   * - M8, M9
     - supply mesh, M9 supply pins
     - between the straps

Clock nets above the leaf buffers use M5 and M6 only, as before.

Abstract
--------

Release 4.0's LEF abstract is release 3.1's but for the M7 obstruction. The
size, the pins with their layers and places, the supply pins (33 VDD and 34
VSS straps on M9) and the obstructions of M1 to M6, M8 and M9 are the same.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 3.1 obstruction
     - Release 4.0 obstruction
   * - M1 to M5
     - the whole L
     - the whole L
   * - M6
     - the whole L except a band of 0.096 um centred on each reserved track
     - the same
   * - M7
     - the whole L except a band of 0.096 um centred on each reserved track
     - the supply straps alone
   * - M8, M9
     - the supply straps
     - the same

``make abstract-check`` compares the two abstracts with the M7 obstruction
taken out of both, and holds release 4.0's M7 obstruction to exactly the M7
straps of its routed DEF (Mojarra-TMU verification plan, Abstract check).

M7 straps
---------

The M7 straps are single-track wires of the kit's minimum width. Each VSS
strap lies on the track after a reserved track and each VDD strap on the
track after that, so a pair stands after every tenth reserved track and the
straps take 2 of every 40 M7 tracks. Over the left half the straps run the
full height of the L, and over the right half they stop below the notch.
Positions are strap centre lines in um from the lower left corner of the die,
and the y extent is the metal's.

.. list-table::
   :header-rows: 1

   * - Net
     - Part
     - Width
     - First x
     - Last x
     - Pitch
     - Count
     - y extent
   * - VSS
     - left half
     - 0.032
     - 3.408
     - 154.448
     - 2.560
     - 60
     - 3.381 to 151.915
   * - VDD
     - left half
     - 0.032
     - 3.472
     - 154.512
     - 2.560
     - 60
     - 3.445 to 151.979
   * - VSS
     - right half, below the notch
     - 0.032
     - 157.008
     - 305.488
     - 2.560
     - 59
     - 3.381 to 77.840
   * - VDD
     - right half, below the notch
     - 0.032
     - 157.072
     - 305.552
     - 2.560
     - 59
     - 3.445 to 77.739

The reserved tracks of M7 lie at x = 0.016 + 0.256 n um, n = 0 to 1202, and
stay free of every shape of the block. The via pads of the V6 and V7 arrays
on the straps lie within the strap's width, so the straps are the whole of
the block's M7 metal.

The table was read from release 3.1's routed DEF (sha256 81ff4743...). The
grid is unchanged, so release 4.0 has the same straps, and the abstract check
compares them with release 4.0's routed DEF.

Views and arrivals
------------------

The timing models, netlists, parasitics, GDS, constraints of each mode,
spare table and scan chain description are release 4.0's own. The chains are
stitched again, so test patterns take their lengths and order from release
4.0's ``scan_chains.txt``. Release 4.0's commit holds its abstract and
timing models in ``views/``, and release 3.1's abstract as
``views/release_3_1/tmu.lef``.

The mean clock arrival at the registers is 306.3 ps at SS, 227.0 ps at TT
and 181.9 ps at FF for ``clk`` and 103.5, 74.8 and 58.9 ps for ``hclk``, and
the port registers lie within 21.5 ps of the mean (limit 33.3 ps). The clock
report gives a core-clock skew of 33.1 ps and an insertion delay of 354.0 ps
at SS (limits 60 and 380 ps). The workload draws 135.3 mW, 43.7 mW of it in
the standard cells, and the static IR drop is 1.02% on VDD and 1.00% on
VSS. The timing models were read back at each corner (``make
views-readback``): every port group of the derated model has positive slack
in the small top (at least 10.7 ps at SS, 13.8 ps at FF and 22.1 ps at TT),
and port by port the derated model lies within -20.4 to +17.6 ps of the
block at SS, -11.6 to +11.2 ps at FF and -14.5 to +14.7 ps at TT.

Release 4.1 timing views
========================

Release 4.1 (sign-off level ``tmu_m6``) replaces release 4.0 in the same
floorplan. The RTL, the synthesized netlist, the outline, the pins and their
order, the reserved tracks, the grid and the LEF abstract are release 4.0's,
byte for byte, so the top's floorplan, pin connections and supply need no
change. The layout is new, and with it the GDS, the final netlist, the
parasitics, the timing models, the constraints of each mode, the scan chain
description and the spare table. The chains are stitched again, so test
patterns take their lengths and order from release 4.1's
``scan_chains.txt``.

Release 4.1 puts one buffer at every switching port's pin and the roots of
both clock trees beside their clock pins (Mojarra-TMU design specification,
Release 4.1 port buffers and timing models), so that each model input pin is
a buffer's input and a few micrometres of wire.

Reading the models
------------------

A top reads both models of a corner, the late one with ``read_liberty -max``
and the early one with ``-min``, and links the cell ``tmu`` to the late
model. Both files carry every arc of the block, since the top's timer takes
any arc that the early model lacks from the late one. The models hold the
block's clock trees as clock tree path arcs, so the top times them with
propagated clocks, and with its own driving cells and wires on every port.

.. list-table::
   :header-rows: 1

   * - File
     - Library
     - Read with
   * - ``tmu_SS_late.lib``, ``tmu_TT_late.lib``, ``tmu_FF_late.lib``
     - ``tmu_SS_late``, ``tmu_TT_late``, ``tmu_FF_late``
     - ``read_liberty -max``
   * - ``tmu_SS_early.lib``, ``tmu_TT_early.lib``, ``tmu_FF_early.lib``
     - ``tmu_SS_early``, ``tmu_TT_early``, ``tmu_FF_early``
     - ``read_liberty -min``

Derates by hand
---------------

The setup arcs hold the block's derates as the block times setup (data late,
capture clock early) and the hold arcs as it times hold. The model writer
puts derates on no delay arc: on release 4.0's database at SS, seven
sessions with different derates (the block's, none, 1.05 or 0.95 on both
sides, the cell or the net derates alone, one global derate) gave all 714
clock-to-output groups and the 4 clock tree path groups equal to the last
digit, while the setup arcs moved by up to 39.3 ps and the hold arcs by up to
30.9 ps. The clock-to-output and clock tree arcs of both models are
therefore the block's delays without derates, and the late and early models
of a corner hold the same arcs. A top must still put the block's derates on
the instance's delay arcs, and on nothing else:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_tmu]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_tmu]

It never uses ``-cell_check``, since the check arcs already hold the
derates. Without the derates, a top reads every output 5% of its arc
optimistic, in setup and in hold: on release 4.1 up to 29.0 ps at SS, 21.3
ps at TT and 16.8 ps at FF against the block timed without clock
reconvergence pessimism removal. This request of release 4.0 stays for
release 4.1's models, because the model writer cannot remove it. Release
4.2's models carry the derates, and a top removes these lines (Changes for a
release 4.1 top).

Input hold margin
-----------------

The request for input hold margin is dropped. Every signal input pin of the
models is at most 1.44 fF (``key_data[118]`` at FF; release 4.0: up to 24.24
fF) and each clock pin at most 1.82 fF (``clk`` at FF; release 4.0: 7.13 fF).
Read back in a top that holds the abstract alone, with the constraints'
drivers and loads and with a second pair (``BUFx16f`` on the clocks,
``INVx1`` on the data inputs, 15 fF on every output), every input port
agrees with the block's own timing within 0.4 ps of setup and hold at SS,
FF and TT, and within 0.84 ps on the AHB-Lite inputs (release 4.0: hold up to
17.6 ps optimistic on ``act_rdata[153]`` at SS). No input path takes a clock
reconvergence credit.

Clock reconvergence credit
--------------------------

The models give no clock reconvergence pessimism removal (CRPR) inside the
block, so each output reads pessimistic at the top by the credit that the
block takes on its path. The credit depends on how much clock path the
launching register shares with the reference register of the port budgets,
and a little on the top's clock driver (with ``BUFx16f`` on the clocks the
largest credit at SS is 11.9 ps). With the derates put on by hand, every
output agrees with the block without CRPR within 0.31 ps with the
constraints' drivers and loads and within 0.75 ps with the second pair. Credit in ps on
release 4.1's routed database, with the constraints' drivers and loads:

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - ``key_ready``, ``act_rd_req``, ``act_rdata_rdy``, ``gather_out``
     - 12.8
     - 9.2
     - 7.2
   * - ``act_wr_req``
     - 5.8 to 12.8
     - 3.8 to 9.2
     - 2.7 to 7.2
   * - ``ahb_out``
     - 4.6 to 13.5
     - 3.0 to 10.0
     - 2.2 to 8.0
   * - ``irq``, setup and hold
     - 4.6 and 8.7
     - 3.0 and 5.1
     - 2.2 and 3.4
   * - every input group
     - 0
     - 0
     - 0

Arrivals and power
------------------

The mean clock arrival at the registers is 279.0 ps at SS, 207.4 ps at TT
and 166.9 ps at FF for ``clk`` and 83.1, 64.2 and 53.2 ps for ``hclk``
(release 4.0: 306.3, 227.0 and 181.9 ps, and 103.5, 74.8 and 58.9 ps), and
the port registers lie within 20.2 ps of the mean (limit 33.3 ps). The clock
report gives a core-clock skew of 49.4 ps and an insertion delay of 331.7 ps
at SS (limits 60 and 380 ps). The workload draws 133.9 mW, 42.2 mW of it in
the standard cells, and the static IR drop is 1.03% on VDD and 0.95% on VSS.

Release 4.2 timing models
=========================

Release 4.2 (sign-off level ``tmu_m6``) replaces release 4.1's six timing
models and nothing else. The GDS, both netlists, the parasitics, the
constraints of each mode, the LEF abstract, the rules, the spare table and
the scan chain description are release 4.1's byte for byte, and the hand-off
manifest gives the same checksums for them. A top that uses release 4.1
takes the six new models and makes one change in its constraints (Changes
for a release 4.1 top).

The models hold the block's on-chip variation in every timed arc. The model
writer gives each clock-to-output arc a table from the longest paths and one
from the shortest paths (the timing group with an ``sdf_cond``). In the late
model the longest-path tables carry the block's late derate of 1.05, and in
the early model the shortest-path tables carry its early derate of 0.95, as
the block times those paths: through standard cells and nets alone, since
no output path crosses an SRAM. Each side's table comes from its own paths,
which matters where several registers launch a port (``hrdata`` through the
read mux, ``irq`` and 30 others). The setup and hold arcs hold the derates as
in release 4.1. The clock tree path arcs stay nominal in both models, since a
top builds and balances its tree to them and no timed path of the top adds
them, and they equal the block's own minimum and maximum insertion delay of
each clock within 0.005 ps at SS, FF and TT. Transitions, pin capacitances
and limits are release 4.1's.

A top reads the late model with ``read_liberty -max`` and the early model
with ``-min``, as for release 4.1, and puts no derate of its own on the
instance. A top that derates every cell globally gives the model's cell a
derate of 1.0:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */tmu]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */tmu]

Read back in a top that holds the abstract alone, with the constraints'
drivers and loads and with the second pair, at SS, FF and TT:

.. list-table::
   :header-rows: 1

   * - Top
     - Inputs, model minus block
     - Outputs, model minus block less the credit
   * - no derate (as the models are)
     - -0.84 to +0.38 ps
     - -0.75 to +0.25 ps
   * - the block's derates on every cell, 1.0 on the model's cell
     - -1.02 to +0.09 ps
     - -0.78 to +0.09 ps
   * - the block's derates on every cell, the model's included
     - -1.02 to +0.09 ps
     - -32.38 to -5.71 ps, pessimistic

The figures are the widest over the three corners, from the read-back in
the release's ``make signoff`` (run record Release 4.2). Every input pin is at most 1.82 fF, and the
clock reconvergence credit per port group is release 4.1's (Clock
reconvergence credit).

A top that derates the instance anyway reads every output pessimistic by
5% of its arc, 10.2 to 32.4 ps at SS, 7.3 to 23.1 ps at TT and 5.7 to 18.3
ps at FF, on top of the credit. Its inputs read as with no derate but for
its own derated drivers, 0.15 to 0.40 ps more pessimistic at SS, since no
delay derate reaches a check arc.

Changes for a release 4.1 top
-----------------------------

Release 4.1's notes asked a top to derate the instance's delay arcs by hand
(Derates by hand). With release 4.2's models those two lines are removed:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 0.95 [get_cells u_tmu]
   set_timing_derate -cell_delay -late 1.05 [get_cells u_tmu]

Left in, they derate the outputs twice. A 580 ps clock-to-output arc at SS
then reads 639.5 ps instead of 609 ps, with false setup failures and hold
buffers that the top does not need. Nothing else in the top's constraints,
floorplan or connections changes.

Release 4.3 register fix and scan enable timing
===============================================

Release 4.3 (sign-off level ``tmu_m6``) replaces release 4.2. The outline,
the pins and their order, the reserved tracks, the grid, the LEF abstract and
the rule files are release 4.2's byte for byte, so the top's floorplan, pin
connections and supply need no change. The register block changes, and the
block is laid out again from the new RTL. The GDS, both netlists, the
parasitics, the six timing models, the constraints of each mode, the rules
report, the spare table and the scan chain description are new (``make
handoff-compare``). The models are derated as release 4.2's and are read in
the same way, with no derate on the instance (Release 4.2 timing models).
Scan chain 0 holds the register block's two new flops, so test patterns
take their lengths and order from release 4.3's ``scan_chains.txt``.

Register block
--------------

A core reset ends with ABORTED every run whose end the core had not yet
reported, also one that went on after ``hresetn`` alone (Mojarra-TMU
interface specification, Resets). A driver that finds BUSY set after a
fabric reset and resets the core to end that run now reads ABORTED and gets
its interrupt through IRQ_ENABLE[1]. Release 4.2 left STATUS at 0 and
``irq`` low in that case. Both resets together still leave STATUS at 0, and
nothing else in the registers changes.

Scan enable in the shift mode
-----------------------------

The shift constraints time ``scan_en`` at its 5,000 ps budget against each
clock, so every scan enable pin and clock gate test enable has a setup and a
hold check (Timing constraints). ``make scan-en-timing`` reads the routed
block with the hand-off constraints and gives the window in which ``scan_en``
may change at the block's pin, counted from the mean arrival of the clock
edge at the registers. The change must come no earlier than the first time
and settle no later than the second, for the capture at the next edge
10,000 ps later:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest change
     - Latest arrival
     - Worst setup end
   * - SS
     - ``clk``
     - -57.5 ps
     - 7,728.5 ps
     - test enable of a memory wrapper's read gate
   * - SS
     - ``hclk``
     - -169.2 ps
     - 8,902.2 ps
     - register block flop
   * - FF
     - ``clk``
     - -17.2 ps
     - 8,815.8 ps
     - test enable of a memory wrapper's read gate
   * - FF
     - ``hclk``
     - -79.0 ps
     - 9,419.5 ps
     - register block flop

A top meets every check inside the block when ``scan_en`` reaches the
block's pin between 0 and 7,700 ps after the mean arrival of the launching
edge of either clock, its own distribution included. The figures are from
the release's ``make signoff`` (run record Release 4.3). The timing models
give ``scan_en`` no arc, since they are written in the functional mode, which
holds it at 0.

Read-back
---------

Read back as in release 4.2, with no derate on the instance and with the
constraints' drivers and loads and the second pair, the models of release
4.3 give, model minus block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs
     - Outputs less the credit
     - Input pins
   * - SS
     - -5.50 to +0.42 ps
     - -0.73 to +0.25 ps
     - at most 1.61 fF
   * - FF
     - -0.86 to +0.22 ps
     - -0.32 to +0.12 ps
     - at most 1.84 fF
   * - TT
     - -0.99 to +0.28 ps
     - -0.42 to +0.18 ps
     - at most 1.70 fF

Every port meets the 2 ps criterion but one. At SS the setup of
``act_wr_ready`` reads 5.5 ps pessimistic with the constraints' driver and
3.7 ps with the second pair. The model writer's setup table of the falling
input stands 11.2 ps above what the block gives for it, while the rising
table agrees, so a top reads that input's setup with up to 5.5 ps to spare
that it does not use. The clock tree path arcs stay within 0.005 ps of the
block's insertion delay, and the tables of every judgment are kept as
``runs/readback_4_3.txt``.

Arrivals and power
------------------

The mean clock arrival at the registers is 266.9 ps at SS, 196.0 ps at TT
and 156.1 ps at FF for ``clk`` and 71.0, 54.3 and 45.1 ps for ``hclk``, and
the port registers lie within 31.4 ps of the mean (limit 33.3 ps). The clock
report gives a core-clock skew of 51.6 ps and an insertion delay of 325.6 ps
at SS (limits 60 and 380 ps). The workload draws 134.6 mW, 42.9 mW of it in
the standard cells, and the static IR drop is 1.03% on VDD and 0.95% on VSS.

Changes for a release 4.2 top
-----------------------------

A top that uses release 4.2 takes the whole new hand-off set and keeps its
floorplan, pin connections, supply and constraints. Its scan shift timing
can now hold the block's ``scan_en`` to the window above. Software that ends
a run after a fabric reset by resetting the core should wait for ABORTED.

Release 4.4 abort flags
=======================

Release 4.4 (sign-off level ``tmu_m6``) replaces release 4.3. The outline,
the pins and their order, the reserved tracks, the grid, the LEF abstract and
the rule files are release 4.3's byte for byte, so the top's floorplan, pin
connections and supply need no change. The register block changes, and the
block is laid out again from the new RTL. The GDS, both netlists, the
parasitics, the six timing models, the constraints of each mode, the rules
report, the spare table and the scan chain description are new (``make
handoff-compare``). The models are derated and read as release 4.3's.
Scan chain 0 holds the register block's two new count flops, so test
patterns take their lengths and order from release 4.4's
``scan_chains.txt``.

Register block
--------------

Two cases of release 4.3 are mended, and nothing else in the registers
changes (Mojarra-TMU design specification, Register block and interrupt):

* A START that ``hresetn`` meets while its response completes runs, and a
  core reset before the run's end now sets ABORTED, as for any run that
  went on after ``hresetn`` alone. Release 4.3 left STATUS at 0 in that case
  in some clock phases, and in every phase with ``clk`` at 740.7 ps.
* A core reset while BUSY is clear sets nothing, also after a run that went
  on through ``hresetn`` and has ended. Release 4.3 set ABORTED there in
  most clock phases.

The register block sees an idle core only from the fourth ``hclk`` cycle
after ``hresetn`` rises, which holds with ``clk`` at 711 MHz or more.

Scan enable in the shift mode
-----------------------------

``make scan-en-timing`` gives the window of ``scan_en`` on the new layout,
counted as in release 4.3:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest change
     - Latest arrival
     - Worst setup end
   * - SS
     - ``clk``
     - -30.1 ps
     - 8,099.7 ps
     - test enable of a similarity lane's clock gate
   * - SS
     - ``hclk``
     - -172.1 ps
     - 9,063.8 ps
     - register block flop
   * - FF
     - ``clk``
     - -10.0 ps
     - 8,995.5 ps
     - test enable of a similarity lane's clock gate
   * - FF
     - ``hclk``
     - -97.5 ps
     - 9,493.8 ps
     - register block flop

A top meets every check inside the block when ``scan_en`` reaches the
block's pin between 0 and 8,000 ps after the mean arrival of the launching
edge of either clock, its own distribution included.

Read-back
---------

Read back as in release 4.3, with no derate on the instance and with the
constraints' drivers and loads and the second pair, the models of release
4.4 give, model minus block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Inputs
     - Outputs less the credit
     - Input pins
   * - SS
     - -0.52 to +0.39 ps
     - -0.79 to +0.26 ps
     - at most 1.60 fF
   * - FF
     - -0.34 to +0.22 ps
     - -0.36 to +0.13 ps
     - at most 1.83 fF
   * - TT
     - -0.41 to +0.28 ps
     - -0.46 to +0.18 ps
     - at most 1.69 fF

Every port of every corner meets the 2 ps criterion, ``act_wr_ready``
included, and the clock tree path arcs stay within 0.005 ps of the block's
insertion delay. The tables of every judgment are kept as
``runs/readback_4_4.txt``.

Arrivals and power
------------------

The mean clock arrival at the registers is 288.8 ps at SS, 217.5 ps at TT
and 176.8 ps at FF for ``clk`` and 74.7, 56.4 and 46.1 ps for ``hclk``, and
the port registers lie within 21.0 ps of the mean at every corner (limit
33.3 ps). The clock report gives a core-clock skew of 49.7 ps and an
insertion delay of 351.6 ps at SS (limits 60 and 380 ps), against 325.6 ps
in release 4.3. The workload draws 134.8 mW, 42.9 mW of it in the
standard cells, and the static IR drop is 1.03% on VDD and 0.96% on VSS.
The figures are from the release's ``make signoff`` (run record Release
4.4).

Changes for a release 4.3 top
-----------------------------

A top that uses release 4.3 takes the whole new hand-off set and keeps its
floorplan, pin connections, supply and constraints. Its scan shift timing
may take the wider ``scan_en`` window above. Software needs no change.

Hand-off set
============

``make handoff`` copies the hand-off set from the routed database of
``make final`` into ``build/tmu_m6/handoff/``, and ``make signoff``
builds it after its checks. ``manifest.txt`` lists every file with its size
and SHA-256, and names the release (View sets).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tmu.gds``
     - the merged layout, cells and fill included; the SRAM cells are left
       empty, since the kit ships no layout for them
   * - ``tmu.v``, ``tmu_physical.v``
     - the scan-inserted netlist, without and with the fill and tap cells
   * - ``tmu.lef``
     - the abstract (Views), also committed under ``views/`` for the release
       that this tree builds
   * - ``tmu_SS_late.lib``, ``tmu_TT_late.lib``, ``tmu_FF_late.lib``,
       ``tmu_SS_early.lib``, ``tmu_TT_early.lib``, ``tmu_FF_early.lib``
     - the late and early timing models (Views, Release 4.2 timing models),
       also committed under ``views/`` for the release that this tree builds
   * - ``tmu.spef``
     - parasitics of the routed database
   * - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - the self-contained constraints of each mode
   * - ``rules/``
     - the rules script ``build_rules.py`` and the rules it writes for the
       installed kit (reserved tracks, padding, clock routing layers)
   * - ``rules_report.log``
     - the rules report of this database
   * - ``spares.txt``
     - the table of every spare cell, with its name, cell, location and use
       (Spare cells), generated from the routed DEF
   * - ``scan_chains.txt``
     - each scan chain's scan-in and scan-out ports, clock domain, length,
       flop order and link polarity, generated from the netlist of the routed
       database

Known limits
============

* The SRAM views are typical only (SRAM views above).
* Release 4.1's timing models need the block's derates put on the
  instance's delay arcs at the top, because the model writer leaves the
  clock-to-output arcs underated. Without them a top reads every output 5%
  of its arc optimistic, up to 29.5 ps at SS with the second driver pair.
  Release 4.2's models carry the
  derates and need none (Release 4.2 timing models).
* The models give no clock reconvergence credit inside the block, so the
  outputs read pessimistic at the top by the block's credit, up to 13.5 ps
  at SS (Release 4.1 timing views).
* Release 4.3's late model at SS reads the setup of ``act_wr_ready`` up to
  5.5 ps pessimistic, beyond the read-back's 2 ps (Release 4.3 register fix
  and scan enable timing). Release 4.4's models meet the criterion at every
  port, but the model writer can read an input pessimistic wherever the
  netlist feeds it to pins of two nets of one gate (Release 4.4 abort
  flags), which the read-back of each release checks.
* Up to release 4.0 the models read up to 18 ps optimistic for hold on
  small-driven ``act_rdata`` and ``key_valid`` inputs. Release 4.1 removes
  this with buffers at the pins.
* The router's own report keeps a short and an end-of-line spacing marker
  of each notch-edge port against the notch. The ports end on the die edge
  as the abstract publishes them, and sign-off's routing check finds no
  violation there.
* The abstract's size is the bounding box of the die, since the kit's
  technology LEF has no overlap layer for an L-shaped outline; the notch is
  free of obstructions on every layer.
* Unused spare flops are on no scan chain, so they are not scan tested until
  a change uses them and stitches them into a chain, as release 1.2 does
  with IRQ_ENABLE[2].
