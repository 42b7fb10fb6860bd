.. ===========================================================================
.. floorplan.rst  Top-level floorplan, power grid and clocking
.. ===========================================================================

=========================================
Kiewa-DPT floorplan and clocking
=========================================

1 Design
========

The top level ``kiewa_dpt`` is a rectangle of about 2:1. The four hardened
lanes fill its corners, and a column down the middle holds the top's own
logic and the two reorder memories. Each lane turns its pin edge to the
column. The RF input bus enters from the west and the output bus leaves to
the east, each through the channel between a north and a south lane. The
core clock enters at the southwest corner and reaches a root at the centre
of the column, from which matched branches feed the four lanes.

The lanes are mirror images of one another about the column centre and
about the horizontal centre line, so the four lane clock pins lie at the
same distance from the root. The outline is set by the lane abstract and
four figures in the flow's settings, and is fixed at RTL freeze.

2 Outline
=========

2.1 Derivation
--------------

The lane abstract measures 1539.84 x 937.44 um. It holds the lane core of
about 1530 x 930 um that gives 54% utilization in the lane, with its own
margins. The column is as wide as a reorder memory (685.49 um) plus about
22 um on each side for the row halo, the strap ends and the pins.

The die width and height follow from the lane and the channels. Lane
corners are rounded down onto the site grid (0.48 um) across and onto the
row grid (3.78 um) or the track grid (0.42 um) upright, so that every copy
meets the same tracks and no channel grows past its figure. The table below
gives the parts.

=============================== ============ ============
Part                            Across (um)  Upright (um)
=============================== ============ ============
Edge channel                    19.68        18.90
Lane                            1539.84      937.44
Side channel or middle channel  19.68        39.90
Column                          730.08
Side channel                    19.68
Lane                            1539.84      937.44
Edge channel                    19.68        18.90
Die                             3888.48      1952.58
=============================== ============ ============

The die is 1.99:1 and holds 7.59 mm2. The first plan gave about
3630 x 1800 um from a lane estimate of 1410 x 860 um, and the outline has
grown with the lane. The middle channel stays under the 40 um limit on
plain channels.

2.2 Core and rows
-----------------

The core is the bounding box of the four lanes, from (19.68, 18.90) to
(3868.80, 1935.36) um. Rows are cut 4 um clear of every lane and memory.
Rows at the height of the middle channels keep only their part in the
column and lose it in the side channels, so the channels and the mouths
where the buses turn into the column carry no rails, no via stacks and no
cells. The edge channels
hold pins and wires only.

After placement the column holds 1.143 mm2 of rows and 0.350 mm2 of cells,
a utilization of 31%. The column width is set by the memory, not by the
logic.

3 Lanes
=======

The lanes are placed as fixed blocks in the orientations below. The origin
is the lower left corner of the placed outline.

=========== ======= ============= ====================== ==============
Instance    Corner  Orientation   Origin (um)            Pin edge
=========== ======= ============= ====================== ==============
``u_lane0`` NW      MY            (19.68, 996.24)        east
``u_lane1`` NE      R0            (2328.96, 996.24)      west
``u_lane2`` SW      R180          (19.68, 18.90)         east
``u_lane3`` SE      MX            (2328.96, 18.90)       west
=========== ======= ============= ====================== ==============

In R0 the lane pins lie on its west edge, inside the band between its two
macro rows. Every lane clock pin lies 385.08 um across and 478.59 um
upright from the die centre (1944.24, 976.29 um), so each branch from a
root at the centre has the same Manhattan length of 863.67 um.

TopMetal1 over each lane, out to the die edge, carries the lane's own grid
and is blocked for the top. The top reaches the lanes only on Metal2 to
Metal5 at their pins and with TopMetal2 over them.

4 Column
========

4.1 Reorder memories
--------------------

The two reorder memories (``RM_IHPSG13_2P_512x32_c2_bm_bist``) are found by
their master. The one whose name holds ``north`` sits at the north end of
the column and the other at the south end, both centred across the column.
Their pins lie on the bottom edge of the macro, so the north memory is
placed R0 and the south memory MX, and both pin edges face the middle of the
column.

============================== ============= ==================== ===================
Instance                       Orientation   Origin (um)          Pin edge at (um)
============================== ============= ==================== ===================
``u_reorder.u_north.u_macro``  R0            (1601.28, 1713.60)   y = 1713.60
``u_reorder.u_south.u_macro``  MX            (1601.28, 18.90)     y = 238.67
============================== ============= ==================== ===================

Both pin edges lie 737 um from the horizontal centre line. The read-data
registers of the reorder buffer are placed along these edges.

4.2 Logic
---------

The placer sets the top's cells in the column rows, with the lanes fixed.
The input split gathers at the west side of the column, where the RF bus
arrives, and the output stage at the east side. The ring node is kept in a
strip 40 um deep across the column just under the north memory, which are
the nearest rows to its pins on the north edge.

5 Pins
======

Each pin group is placed by name on the edge that its data flow meets. The
table below gives the groups.

========================================== ====== ======================== ================= ==========
Ports                                      Edge   Span (um)                Layers            Pitch (um)
========================================== ====== ======================== ================= ==========
``rf_*`` (131)                             west   y 962.64 to 989.94       Metal3, Metal5    0.42
``out_*`` (131)                            east   y 962.64 to 989.94       Metal3, Metal5    0.42
``clk``, ``rst_n``                         south  x 9.12 and 11.04         Metal2            1.92
``ring_*`` (12)                            north  west gap, x about 1580   Metal2, Metal4    0.96
``scan_en``, ``scan_mode``                 south  west gap, x about 1580   Metal2, Metal4    0.96
Chains 0 to 7, 16 to 23 and 32 to 35       south  west gap, x about 1580   Metal2, Metal4    0.96
Chains 8 to 15, 24 to 31 and 36 to 39      south  east gap, x about 2308   Metal2, Metal4    0.96
========================================== ====== ======================== ================= ==========

The stream pins sit on every Metal3 and Metal5 track of a 27.3 um span in
the mouth of the middle channel (956.34 to 996.24 um), with the bits of the
north lanes to the north. The core clock pin is on the south edge at its
west end, so that the clock trunk runs along the south edge channel and
never enters a middle channel. The gaps are the strips of about 42 um
between a lane and a memory. Scan pins of the west lanes sit in the west
gap and those of the east lanes in the east gap, and the top's own chains
are shared between the two.

6 Power grid
============

6.1 Straps
----------

The top carries power on TopMetal1 and TopMetal2, each with VSS and VDD
straps in pairs about every 50 um. TopMetal1 is blocked over the lanes, so
its pairs lie in the column. The first and last pairs sit in the middle of
the side channels, where the lane feeds and their clock buffers are placed,
and the others are spread evenly between them. The TopMetal2 pairs are
centred on the middle channels, so that the short TopMetal1 pieces between
two lanes meet a TopMetal2 strap of each net. The table below gives the
layers.

=========== ========== ============ ============== ===========================================
Layer       Width (um) Pitch (um)   Pair step (um) Role
=========== ========== ============ ============== ===========================================
Metal1      0.44       3.78                        cell rails in the column
Metal5      3.00       20.0                        local straps across the memory pins
TopMetal1   4.00       49.96        10             upright straps, stacked vias to the rails
TopMetal2   6.00       50.0         16             block supply pins, joins lanes and column
=========== ========== ============ ============== ===========================================

The lanes bring their own grid with supply pins on TopMetal1. The top adds
no strap over a lane and only drops TopVia2 arrays where its TopMetal2
straps cross the lane's TopMetal1 pins of the same net.

The memory pins VDD!, VDDARRAY! and VSS! run upright on Metal4, and no top
strap crosses them. Metal5 straps across each memory join those pins and
reach the TopMetal1 straps above. One strap crosses every 10 um, so the
47 um tall VDD! band at the pin edge gets at least two straps of each net.

6.2 Static drop
---------------

The limit of 3% on each rail is shared out as 1.5% inside the lane and 1.5%
at the top, because the drops of the two levels add. At the top the supply
enters on the TopMetal2 straps, which are the block pins, and reaches a lane
through one via array. A column cell is at most 25 um along a rail from a
strap of its net.

An estimate from the routed top, with the top's own cells alone at an
activity of 0.1 and a supply of 1.08 V, gave 31 mW and a worst drop of
0.17% on VDD and 0.16% on VSS. In earlier runs without the side-channel
pairs, or with an end strap that overhung the rows and so got no vias, the
clock buffers beside the lane pins saw up to 1.31%. The sign-off
drop check, which adds the lanes' current, has not been run.

7 Clocking
==========

7.1 Structure
-------------

The core clock runs from the pin at the southwest corner east along the
south edge channel, which has no rows, to a first trunk buffer at the south
end of the west gap. A second buffer halfway up the gap and the root buffer
at the column centre complete the trunk. The root drives five buffers
alone, which are four lane branches and the column tap.

Each branch has a buffer halfway to its lane clock pin and a feed beside the
pin, and the four branches are mirror images of one another, 863.67 um long
each. The feed clocks the lane and the column registers on that lane's
ports, so that a path across the lane boundary shares the tree down to the
feed. The tree builder balances those registers against the lane's internal
insertion delay, which the lane's timing view gives. Its own skew is bounded
to 0.5 ns, because unbounded it clocked the port registers up to 1.35 ns
apart in order to gain slack.

The column tap clocks every other register. Delay cells in front of it are
added one at a time until the column registers are clocked no earlier than
the lane registers. The memory clock pins are taken off before the tree is
built and rejoin the leaf net of the register that captures their read
data, so that each memory and its capture registers share the last branch.
No clock buffer stands in a middle channel.

7.2 Budgets
-----------

Insertion delay is budgeted at the slow corner as below. The lane's share is
the earliest and latest arrival that the lane publishes at its clock pin.
The figures of the first routed top are given beside the budgets, on the
flow's own extraction and without the 5% derates.

=================================================== ============ =========== ============
Segment                                             Length       Budget (ns) Routed (ns)
=================================================== ============ =========== ============
Trunk, clock pin to root output                     about 2.9 mm 1.6         0.73
Branch, root output to lane clock pin               0.86 mm      0.8         0.50
Lane tree, lane clock pin to lane registers                      1.8         1.04 to 1.78
Total to lane registers and macros                               4.2         2.27 to 3.01
Column tree, root output to column registers                     2.7         1.71 to 2.23
Limit from the core pin to any register or macro                 5.1         3.01
=================================================== ============ =========== ============

The trunk runs unbuffered for its first 1.6 mm, along the south edge
channel. The column tap is delayed by a delay cell, so that the column
registers are clocked with the lane registers.

Skew across the core domain is limited to 0.7 ns, all 36 macro clock pins
included. It is shared out as follows.

=================================================== =========== ============
Part                                                Budget (ns) Routed (ns)
=================================================== =========== ============
Spread inside one lane, earliest to latest arrival  0.30        0.26 (view)
Mismatch between the four branches                  0.05        0.009
Column against the lanes' mean arrival              0.20        0.06
Reserve                                             0.15
Limit, all registers and macro clock pins           0.70        0.70
=================================================== =========== ============

With the 5% derates applied to both ends, the same spread reads 0.98 ns.
The cost of the unshared tree on paths across the lane boundary is carried
in the lane port budgets.

8 Routing
=========

The top routes signals on Metal2 to TopMetal1 and the clock on Metal3 to
TopMetal1. A middle channel of 39.90 um has 95 horizontal tracks on Metal3
and 95 on Metal5 at a pitch of 0.42 um, for a bus of 131 signals. The
global router therefore cuts horizontal capacity only lightly outside the
column, and the usual cut on Metal3 applies in the column alone, not in the
side channels, where the buses turn. The table
below gives the adjustments, which the placer reads too.

=========== ================ ==========================
Layer       Whole die        Added in the column proper
=========== ================ ==========================
Metal2      0.65
Metal3      0.10             0.45
Metal4      0.15
Metal5      0.10
TopMetal1   0.15
=========== ================ ==========================

With 0.10 the router sees about 171 tracks in each channel. Part of a bus
moves to the die-edge margin only if the global route shows overflow there.

9 Flow and results
==================

The stages are run by make in the order below. Each saves its database in
build/kiewa_dpt, and the placed design is also written as DEF for sign-off.

=================== ================== ================================================
Target              Database           Content
=================== ================== ================================================
``floorplan-top``   2_1_floorplan,     outline, lanes, memories, rows, pins, scan flops,
                    2_2_pdn            power grid and its connection check
``place-top``       3_1_global to      placement, scan stitching, repair, legalization,
                    3_3_place          slow-corner timing and channel congestion
``cts-top``         4_1_cts            trunk, branches, feeds, column tree, hold repair
``route-top``       5_1_global,        hold repair at global route, antennas, detailed
                    5_2_route          route, fill, extraction
``image-top``                          pictures of placement, grid and congestion
=================== ================== ================================================

The first run used the synthesized top netlist (14,582 cells) and the
lane's own abstract and slow timing view, written from the routed lane.
All figures below are at the slow corner, the routed ones on the flow's
own extraction.

=============================================== ===================================
Figure                                          Value
=============================================== ===================================
Worst setup slack, placed, ideal clocks         +0.46 ns (target -0.44 or better)
Utilization of the column rows                  31%
Top chains                                      7 of 458 or 459, 1 of 106
Congested gcells at global route, west channel  0
Congested gcells at global route, east channel  0
Congested gcells elsewhere                      5, in the side channels
Worst setup slack after the clock tree          +0.13 ns
Worst setup slack, routed                       +0.84 ns
Worst hold slack, routed                        +0.06 ns
Hold buffers, routed                            682, 2.2% of cell area
Router violations                               0
=============================================== ===================================

Before the rows and the column's Metal3 cut were taken out of the bus
mouths, the same run had 5 congested gcells in each channel and 4 beside
them. The static drop and the sign-off checks of the top have not been
run.
