==============================
First layouts of the compact L
==============================

The compact derivative was first laid out in the 70% outline (core 303.48 x
151.74 um, die bounding box 48,035.3 um2) with release 2.0's netlist, then
with the netlists of the reset synchronizer variants of release 3.0. Setup slack
is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5%
OCV and 22 ps of setup uncertainty in, from the layout tool's own timing:
ideal clocks at placement, the built tree with estimated wires after it,
extracted wires at the final stage. Hold is at the fast corner. Each run used
8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Placed
     - Tree
     - Global route, after repair
     - Final, setup and hold
     - Router markers
   * - 1 (working tree on 216c0e4)
     - release 2.0, 80,268 cells
     - +13.6
     - +20.9, hold +15.0
     - no overflow, +9.6
     - +11.0, +8.9
     - 1,092, all at the notch-edge ports
   * - 2 (commit fcd0a07)
     - release 3.0, 80,844 cells
     - +11.4
     - -34.2 (one end), hold +15.0
     - no overflow, +16.8
     - +20.2, +13.7
     - 1,092, as run 1
   * - 3 (commit 0f4e1f7)
     - as run 2
     - +11.4
     - -34.2 (one end), hold +15.0
     - no overflow
     - +20.4, +13.8
     - 1,092, as run 1
   * - 4 (commit ce01eb5)
     - two synchronizers, ``rst_gate`` a cycle late on assertion, 80,421 cells
     - +12.8
     - +12.9, hold +14.9
     - no overflow, +15.4
     - +10.9, +11.0
     - 1,092, as run 1
   * - 5 (commit d6cdea0, RTL freeze 3.0)
     - two synchronizers, ``rst_gate`` while both are asserted, 80,416 cells
     - +12.0
     - +7.0, hold +14.9
     - no overflow, +14.4
     - -12.7, +12.0 (sign-off: -4.0 ps at 4 ends)
     - 1,092, as run 1
   * - 6 (commit 78909ed)
     - as run 5
     - +12.0
     - +7.0, hold +14.9
     - no overflow, +14.4
     - +13.1, +10.1
     - 1,092, as run 1

Outline
=======

Placement of run 1 met with 13.6 ps to spare, and its trial global route
ended without overflow after the router's own iterations. The tightest place
was the pin edge of the fourth B bank column facing its channel, by the
inside corner, not the corner itself::

    [INFO GRT-9038] Overflow of the first routes: 51733 tracks on 29249 gcell edges, 29249 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    [INFO GRT-9011] Tightest area (153.9, 9.1) (156.2, 11.4) um: 122% of what detailed routing can fill; 6.3% of the die is above 100%.

Detailed routing cleared it with no marker beyond the 1,092 that release 2.0
keeps at its notch-edge ports, so no channel was widened, no partial blockage
was added and the outline did not grow. The first full pass of the 70%
outline routed, which fixed the outline. Runs 2 and 3 show the same picture
(tightest gcell 123%, 8.1% of the die above 100%).

The first spare placement of run 1 stopped: a grid point fell in the channel
between the two norm and size memories, which their hold buffers fill, and no
free site lay within half a pitch. Such a point now reaches a whole pitch.

Clock tree of the new netlist
=============================

After the tree, one end missed: the second stage of the reset synchronizer
that forces the clock gates open, clocked at 282 ps of tree, into the enable
of the similarity array's gate at the root (47 ps)::

    u_reset_sync.gate_stage_second$_DFF_P_/CLK  282.39
    u_sim_array.u_gate.u_icg/ENA                639.71 arrival, 605.52 required
    slack -34.19 (VIOLATED)

Release 2.0 has the same path through its gate synchronizer. The repair on
the global routes closed it, and the routed database meets it.

Reset synchronizer of runs 2 and 3
==================================

Runs 2 and 3 fed both second stages of the reset synchronizer from one first
stage, so that ``rst`` and ``rst_gate`` could not resolve a cycle apart. A
whole sign-off of run 3 passed every check but three: the views and the
record, which were not yet written for the level, and the crossings::

    fail reset/rst_n: rst_n to u_reset_sync.stage_first: stage 1 of 2 (u_reset_sync.stage_first) must feed one flip-flop of its own clock and nothing else, and feeds u_reset_sync.gate_stage_second, u_reset_sync.stage_second

The check is right: a first stage that is still settling can resolve
differently in two second stages, which is the offset that the shared stage
was meant to remove. Run 4 kept release 2.0's two synchronizers and held
``rst_gate`` back a cycle on assertion, so that it never rose before
``rst``. Its layout met every sign-off check that was run on it (slack,
electrical, crossings, structure), but the testbench's selector checker,
which expects the selector to clear at every edge with ``rst`` high, failed
in six of the twelve runs: an idle selector's gate stayed closed for that
cycle. Run 5 asserts ``rst_gate`` only while both synchronizers are
asserted, so it is never high while ``rst`` is low and equals ``rst``
whenever the two resolve together (Mojarra-TMU design specification,
Clocking and resets).

Setup at the gather stream's input
==================================

Run 5 ended with a setup miss on the paths from ``gather_ready`` to the
gather stream's registers, which sign-off measured too::

    fail setup/func/SS: -0.004017 ns (at least 0), gather_ready to u_merge.u_stream.buffer_count[0]$_DFF_P_/D; 4 of 30050 endpoints miss, by 0.006822 ns in all

The routed database of the routing stage met these paths by 13.1 ps. Two
causes took the rest. The shift-hold stage found no hold miss under the scan
shift constraints, but the layout tool padded 60 ends that met hold narrowly
and downsized the ``gather_ready`` input buffer from ``BUFx6f_ASAP7_75t_SL``
to ``BUFx2_ASAP7_75t_R``; that stage cannot see functional setup. And the
port delays take their reference from the clock tree as it is timed when the
constraints are read, before the extracted wires, so the stages after
extraction timed the ports against another reference than sign-off does.
Run 6 reads the constraints again after each extraction, repairs setup once
more on the extracted routes after the last hold repair, and lets the hold
repairs on extracted wires mend only the ends that miss. Its final stage
reports setup +13.1 ps and hold +10.1 ps.

Sign-off checks between the runs
================================

``signoff run signoff/tmu_compact.toml --only
slack,electrical,clocks,sdc,routing,power,ir`` on run 2 passed slack (36 of
36), power, routing and IR drop (VDD 1.50%, VSS 1.40%), and failed
electrical::

    fail slew/func/SS: 11 pins over; worst max_cap22344/A 0.4414 ns (at most 0.32), _124229_/B 0.4405 ns (at most 0.32)

The 11 pins are one net of ``test_mode``'s tree, an inverter driving 28 fF
across 63 um. Both modes hold ``test_mode`` by case analysis, so the layout
tool's timer gave the net no slew and its repair never saw it, as it had
been for ``scan_en``. The repair now lifts both cases (run 3).

The drop of 1.50% is what release 2.0 has at the same strap pitch. The plan
had scaled release 2.0's drop with the area to 1.77 to 1.94%, but the worst
node is the supply pin of a bottom-row B bank (``g_b_bank[5]`` at (83.3,
13.0) um), which stands where it stood in release 2.0.
