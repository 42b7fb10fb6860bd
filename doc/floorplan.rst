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

The lane abstract measures 1465.92 x 884.52 um. It holds the lane core of
1456.32 x 876.96 um that gives 54% utilization in the lane at 13 lags, with
its own margins. The column is as wide as a reorder memory (685.49 um) plus about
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
Lane                            1465.92      884.52
Side channel or middle channel  19.68        39.90
Column                          730.08
Side channel                    19.68
Lane                            1465.92      884.52
Edge channel                    19.68        18.90
Die                             3740.64      1846.74
=============================== ============ ============

The die is 2.03:1 and holds 6.91 mm2. The first plan gave about
3630 x 1800 um from a lane estimate of 1410 x 860 um, and the outline has
grown with the lane. The middle channel stays under the 40 um limit on
plain channels.

2.2 Core and rows
-----------------

The core is the bounding box of the four lanes, from (19.68, 18.90) to
(3720.96, 1829.52) um. Rows are cut 4 um clear of every lane and memory.
Rows at the height of the middle channels keep only their part in the
column and lose it in the side channels, so the channels and the mouths
where the buses turn into the column carry no rails, no via stacks and no
cells. The edge channels hold pins and wires only.

After placement the top's own cells cover 0.404 mm2, 34% of the core less
the lanes and memories (run 04 of the top records, commit 30a37c6). The column width is set by the memory,
not by the logic.

3 Lanes
=======

The lanes are placed as fixed blocks in the orientations below. The origin
is the lower left corner of the placed outline.

=========== ======= ============= ====================== ==============
Instance    Corner  Orientation   Origin (um)            Pin edge
=========== ======= ============= ====================== ==============
``u_lane0`` NW      MY            (19.68, 943.32)        east
``u_lane1`` NE      R0            (2255.04, 943.32)      west
``u_lane2`` SW      R180          (19.68, 18.90)         east
``u_lane3`` SE      MX            (2255.04, 18.90)       west
=========== ======= ============= ====================== ==============

In R0 the lane pins lie on its west edge, inside the band between its two
macro rows. Every lane clock pin lies 384.72 um across and 452.13 um
upright from the die centre (1870.32, 923.37 um), so each branch from a
root at the centre has the same Manhattan length of 836.85 um.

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
``u_reorder.u_north.u_macro``  R0            (1527.36, 1607.76)   y = 1607.76
``u_reorder.u_south.u_macro``  MX            (1527.36, 18.90)     y = 238.67
============================== ============= ==================== ===================

Both pin edges lie about 684.5 um from the horizontal centre line. The read-data
registers of the reorder buffer are placed along these edges.

4.2 Logic
---------

The placer sets the top's cells in the column rows, with the lanes fixed.
The input split gathers at the west side of the column, where the RF bus
arrives, and the output stage at the east side. The ring node is kept in a
strip 40 um deep across the column just under the north memory, which are
the nearest rows to its pins on the north edge.

Each lane has its own bank of feed and intake registers (``g_lane[k].*``,
140 cells), which drive every lane input and take the track stream. A bank
is kept in a region that starts at its lane's edge, spans the lane's pin
band with 20 um more at each end, and is as deep as the bank's area at 45%
fill. The table below gives the regions of run 04 (commit 30a37c6).

=========== ========================= =========================
Bank        Across (um)               Upright (um)
=========== ========================= =========================
``bank_0``  1489.60 to 1552.21        1214.28 to 1556.88
``bank_1``  2188.43 to 2251.04        1214.28 to 1556.88
``bank_2``  1489.60 to 1552.21        289.86 to 632.46
``bank_3``  2188.43 to 2251.04        289.86 to 632.46
=========== ========================= =========================

Every port meets a ``sg13g2_buf_4`` before any logic or register.

5 Pins
======

Each pin group is placed by name on the edge that its data flow meets. The
table below gives the groups.

========================================== ====== ======================== ================= ==========
Ports                                      Edge   Span (um)                Layers            Pitch (um)
========================================== ====== ======================== ================= ==========
``rf_*`` (131)                             west   y 909.72 to 937.02       Metal3, Metal5    0.42
``out_*`` (131)                            east   y 909.72 to 937.02       Metal3, Metal5    0.42
``clk``, ``rst_n``                         south  x 9.12 and 11.04         Metal2            1.92
``ring_*`` (12)                            north  west gap, x about 1506   Metal2, Metal4    0.96
``scan_en``, ``scan_mode``                 south  west gap, x about 1506   Metal2, Metal4    0.96
Chains 0 to 7, 16 to 23 and 32 to 35       south  west gap, x about 1506   Metal2, Metal4    0.96
Chains 8 to 15, 24 to 31 and 36 to 39      south  east gap, x about 2234   Metal2, Metal4    0.96
========================================== ====== ======================== ================= ==========

The stream pins sit on every Metal3 and Metal5 track of a 27.3 um span in
the mouth of the middle channel (903.42 to 943.32 um), with the bits of the
north lanes to the north. The core clock pin is on the south edge at its
west end, so that the clock trunk runs along the south edge channel and
never enters a middle channel. The gaps are the strips of about 42 um
between a lane and a memory. Scan pins of the west lanes sit in the west
gap and those of the east lanes in the east gap, and the top's own chains
are shared between the two.

The top's core domain holds 3,860 flops, more than its seven chains take
at the limit of 500. The chains on ports 32 to 38 take 496 flops each, cut
in stripes from the north. Port 39 takes the 106 ring-domain flops first,
from the first stage of the ring reset synchronizer at ``scan_in[39]``, and
then the 388 core flops that remain, so this chain crosses once from the ring
domain into the core domain and ends on a core flop. An eighth core chain
would need a ninth top chain port pair.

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
clock buffers beside the lane pins saw up to 1.31%. The sign-off drop
check of run 04 (commit 30a37c6), which adds each lane's current from its own run (232 mW in
all), gave 0.032% on VDD and 0.044% on VSS at the top, with ideal supplies
on the TopMetal2 pins. With the lane's own figures the sums are 0.067% and
0.095% against the 3% limit.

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
pin, and the four branches are mirror images of one another, 836.85 um long
each. The feed clocks the lane and the column registers on that lane's
ports, so that a path across the lane boundary shares the tree down to the
feed. The tree builder balances those registers against the lane's internal
insertion delay, which the lane's timing view gives. Its own skew is bounded
to 0.15 ns, because unbounded it clocked the port registers up to 1.35 ns
apart in order to gain slack. Once built, every cell that drives a clock
net is kept from repair, which would otherwise shorten the lane feeds'
trees to gain slack on the port registers' own paths.

The column tap clocks every other register. Delay cells in front of it bring
the column registers' mean arrival to the lanes' latest arrival, which is
the lane clock pins' arrival plus the lane's latest internal delay at the
slew of its clock pin. Arrivals are compared on global-route parasitics,
and the cells are taken largest first from ``sg13g2_dlygate4sd3_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2``, each kept only where it does
not overshoot by more than 0.06 ns. The memory clock pins are taken off
before the tree is built and rejoin the leaf net of the register that
captures their read data, so that each memory and its capture registers
share the last branch. No clock buffer stands in a middle channel.

The ring domain is clocked through the clock mux, which has a tree of its
own. The mux's core clock input, which only scan shift selects, hangs from
the column tap itself, so that in shift mode the ring registers are clocked
about as late as the column's own registers. On a leaf of the column tree
they were clocked 1.3 ns after the core registers, and the ring node's
inputs missed hold by 0.50 ns.

7.2 Budgets
-----------

Insertion delay is budgeted at the slow corner as below. The lane's share is
the earliest and latest arrival that the lane publishes at its clock pin.
The routed figures are those of run 04 (commit 30a37c6), from flat timing of both levels at
maximum RC with the 5% late derate, along one path to a lane register and
one to a column register.

=================================================== ============ =========== ============
Segment                                             Length       Budget (ns) Routed (ns)
=================================================== ============ =========== ============
Trunk, clock pin to root output                     about 2.8 mm 1.6         0.80
Branch, root output to lane clock pin               0.84 mm      0.8         0.52
Lane tree, lane clock pin to lane registers                      1.8         1.55
Total to lane registers and macros                               4.2         2.87
Column tree, root output to column registers                     2.7         2.18
Limit from the core pin to any register or macro                 5.1         2.86
=================================================== ============ =========== ============

The last row is the latest arrival over all 15,088 core-domain sinks
without derates. The trunk runs unbuffered for its first 1.5 mm, along the
south edge channel. Two delay cells in front of the column tap
(``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd1_1``, 0.92 ns) clock the
column registers with the lane registers.

Skew across the core domain is limited to 0.7 ns, all 36 macro clock pins
included. It is shared out as follows, with the figures of run 04 (commit 30a37c6) without
derates.

=================================================== =========== ============
Part                                                Budget (ns) Routed (ns)
=================================================== =========== ============
Spread inside one lane, earliest to latest arrival  0.30        0.14
Mismatch between the four branches                  0.05        0.003
Column against the lanes' mean arrival              0.20        0.08
Reserve                                             0.15
Limit, all registers and macro clock pins           0.70        0.22
=================================================== =========== ============

With the 5% derates applied to both ends, the same spread reads 0.50 ns.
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

The lane abstract does not tell how much gate and diffusion the lane's own
wires add behind a pin, so an antenna fault across the lane edge would not
show on the abstract. Before global routing a ``sg13g2_antennanp`` is
placed in the column beside every lane input and beside every top gate that
a lane output drives, 450 diodes in all. The router's own antenna repair
follows global routing. The rows are filled with ``sg13g2_fill_*`` cells
alone before detailed routing, because the decap cells break Metal1
spacing.

8.1 Spare cells (release 2.1)
-----------------------------

From release 2.1 both levels carry spare cells in their base layers, so that a
later logic fix can be made in metal alone. They stand in clusters. Each
cluster holds the cells below in one row, left to right, 16 cells of
223.2 um2 and 59.04 um in all.

=================== ====== ===================================================
Cell                Count  Inputs and output
=================== ====== ===================================================
``sg13g2_inv_2``    1      input low, output open
``sg13g2_buf_4``    1      input low, output open
``sg13g2_nand2_2``  1      inputs low, output open
``sg13g2_nor2_2``   1      inputs low, output open
``sg13g2_nand3_1``  1      inputs low, output open
``sg13g2_a21oi_2``  1      inputs low, output open
``sg13g2_o21ai_1``  1      inputs low, output open
``sg13g2_xor2_1``   1      inputs low, output open
``sg13g2_mux2_2``   1      inputs low, output open
``sg13g2_sdfrbp_1`` 1      ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B``
                           low, so the flop is held in reset; outputs open
``sg13g2_tielo``    5      25 inputs, at most 6 to a tie cell
``sg13g2_tiehi``    1      no load, the cluster's constant 1
=================== ====== ===================================================

The scan flop is the design's own flop type, so a fix can add a register that
scan and reset treat as every other. It is not clocked and not on a chain.
A clock pin tied low keeps it off the clock tree, adds no clock power and no
skew. A fix that uses it must move all five inputs off their tie nets in
metal: ``CLK`` to the nearest leaf net of the tree, ``RESET_B`` to the
synchronized reset of its domain, ``SCE`` to ``scan_en``, ``SCD`` into a chain
(the next flop's ``SCD`` then takes its ``Q``) and ``D`` to its logic. The
tie cells limit each constant net to 6 loads, inside the Liberty fanout limit
of 8.

The number of clusters is 1.6% of the synthesized standard-cell area of the
level, rounded up. The clusters are spread on a square grid over the bounding
box of the rows, with a pitch that puts at least that many tile centres on
rows. Free row sites that the grid leaves farther than 1.2 pitches from every
point, such as the margins and channels of the top, get points of their own.
Each cluster then goes to the free row sites nearest its point. A standard
cell therefore lies within 1.2 pitches of a point, and within that plus half a
cluster (29.5 um) of the cluster's centre, in Manhattan distance, and the
cluster's move to free sites comes on top. The table below gives the plan
for both levels and the distance that the targets script measures on the
routed layouts (run 02 of the release 2.1 records). The top's farthest cell
lies 3 um beyond the bound, by that move.

============ ======== ========== ============ ========== ======================
Level        Clusters Grid pitch Bound        Measured   Synthesized cells
============ ======== ========== ============ ========== ======================
``dpt_lane`` 30       158.8 um   220 um       179 um     340,672 um2
Top          36       185.6 um   252 um       255 um     395,525 um2, lanes aside
============ ======== ========== ============ ========== ======================

The grid gives more clusters than the share asks for where its rows end in
fractions of a tile, and the top gets four more in its margins, so the
clusters hold 1.97% of the synthesized cell area in the lane and 2.03% at the
top, and 1.74% and 1.77% of the routed cell area. A wire to the farthest cell
loads a spare output with about 30 to 45 fF (at about 0.17 fF/um). At the slow
corner that adds about 0.15 to 0.35 ns to the single-drive gates
(``sg13g2_nand3_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``) and less to the
others. A fix on a path with little slack drives the long leg from the
cluster's ``sg13g2_buf_4``.

The clusters are placed and fixed in the placement script of each level
before the first global placement, so the placer, the clock tree and every
repair work around them. The gates and tie cells and their nets carry
``dont_touch``. The flops do not, since the tree builder must be free to read
them. The project's own scripts treat them as follows.

====================== =======================================================
Script                 Treatment
====================== =======================================================
Scan stitching         ``spare_*`` flops are left out of the chains.
``check-scan``         Counts the scan flops on no chain. Only ``spare_*``
                       flops whose clock is on a tie-low net may be there, so
                       a used spare flop left off the chains fails.
``check-targets``      Reports the clusters, their share of the standard-cell
                       area and the largest distance from a standard cell to
                       the nearest cluster at each level. Utilization and the
                       hold-buffer share count the spare cells as cells.
Clock report, windows  Leave out ``spare_*`` flops that carry no clock. A used
                       spare flop is measured as every other.
Placed-level checks    Accept unclocked clock pins on ``spare_*`` flops alone.
====================== =======================================================

The sign-off command needs no setting for the spare cells. Its ``equiv``,
``rtl``, ``structure``, ``constrained``, ``clocks`` and ``crossings`` checks
pass on both levels with them in place (run 02 of the release 2.1 records).

The lane's utilization after placement counts the spare cells too. They add
one point, 54.31% against 53.32% without them (release 2.0: 53.3%), within
the tolerance of 6 points about the 54% that set the outline.

8.2 Spares used by release 2.2
------------------------------

Release 2.2 adds the framing-error clear (Kiewa-DPT specification, section
2.11) to release 2.1's routed top in metal alone. The ECO stage maps the new
logic onto free spare gates and flops nearest the pins they drive and read,
and it wires the new flops as section 8.1 gives. The clock of each comes
from the nearest leaf net of its domain's tree with room for one more load,
its reset from the reset net of its register (a tie-high cell of its own
cluster where the register has no reset), its scan enable from the nearest
enable net with room, and its scan data from a chain flop beside it. A flop
of the ring domain joins a chain between two core flops, so that both of its
scan links are clock crossings in functional mode, which keep no hold check,
since a link inside the ring domain would need a delay cell for the ring's
0.60 ns of hold uncertainty. The new ring-domain paths that missed hold get
free spare gates in front of their flop, each wired as a buffer. The lane's
spares are not used. The table below gives the top's spares used and left
(run 02 of the release 2.2 records).

=================== ==== ========================================= ====== =====
Cell                Used For                                       Left   Of
=================== ==== ========================================= ====== =====
``sg13g2_nand2_2``  3    logic                                     33     36
``sg13g2_nor2_2``   2    logic                                     34     36
``sg13g2_nand3_1``  3    logic                                     33     36
``sg13g2_o21ai_1``  3    logic                                     33     36
``sg13g2_inv_2``    1    logic                                     35     36
``sg13g2_mux2_2``   4    logic 2, hold delay 2                     32     36
``sg13g2_xor2_1``   2    hold delay                                34     36
``sg13g2_buf_4``    3    hold delay                                33     36
``sg13g2_a21oi_2``  0                                              36     36
``sg13g2_sdfrbp_1`` 4    the four new registers                    32     36
``sg13g2_tiehi``    2    reset of the two registers without one    34     36
=================== ==== ========================================= ====== =====

The 25 gates and flops come from six clusters (21, 25, 26, 29, 30 and 31),
which leaves 335 of 360 and 30 clusters untouched. The scan chains hold 496
and 497 flops after the ECO, within the 500 of the requirements.

9 Flow and results
==================

The stages are run by make in the order below. Each saves its database in
build/kiewa_dpt, and the placed and final designs are also written as DEF.
Clock tree and routing repair work in four scenes, functional and shift
mode at the slow and fast corners, and setup repair also bounds the top's
side of every lane path by the lane port budgets.

======================= ================== ================================================
Target                  Output             Content
======================= ================== ================================================
``floorplan-top``       2_1_floorplan,     outline, lanes, memories, rows, pins, scan flops,
                        2_2_pdn            power grid and its connection check
``place-top``           3_1_global to      placement, lane banks, scan stitching, port
                        3_3_place          buffers, repair, legalization, congestion
``cts-top``             4_1_cts            trunk, branches, feeds, column tree and delay,
                                           setup and hold repair
``route-top``           5_2_route.odb,     lane diodes, repair at global route, antennas,
                        .def, .v, .spef    fill, detailed route, extraction
``eco-top``             final.odb, .def,   timing in the four scenes on extracted wires,
                        .v, .spef          repair and reroute of touched nets, route checks
``gds-top``             final.gds          the routed top merged with the cell, memory and
                                           lane layouts
``image-top``           final.png,         pictures of the final layout, placement, grid
                        pictures/          and congestion
``signoff-top``                            the sign-off command on the top
``signoff-top-quick``                      timing, constraints and electrical checks only
``signoff``                                every level from its sources, the sign-off
                                           command on both and the project's own checks
======================= ================== ================================================

The figures below are those of run 04 (commit 30a37c6), on the synthesized top netlist of
the 13-lag RTL (16,864 cells) and the lane's final views at 13 lags. Flow
figures are on the flow's own extraction and include the lane budget
bounds, flat figures on both levels' parasitics at maximum RC for slow and
minimum RC for fast, and sign-off figures on the sign-off's own
extraction.

=============================================== =================================
Figure                                          Value
=============================================== =================================
Worst setup slack, placed, ideal clocks         +0.57 ns
Utilization after placement                     34%
Top chains                                      7 of 496, 1 of 494
Congested gcells at placement                   8 edges, 11 tracks, with free tracks
Worst setup slack, routed, slow                 +0.21 ns
Worst hold slack, routed, slow and fast         +0.21 ns and +0.05 ns
Flat setup and hold, func, slow                 +0.11 ns and +0.19 ns
Flat hold, func, fast                           +0.008 ns
Sign-off setup and hold                         +0.14 ns and +0.016 ns
Hold buffers, share of the top's cell area      2.32% (1.61% with the lanes)
Insertion and skew, slow, flat, no derates      2.86 ns and 0.22 ns
Overflow at global route                        6 tracks on 5 edges, with free tracks
Router violations and antenna faults            0 and 0
Static drop at the top, VDD and VSS             0.032% and 0.044%
=============================================== =================================

10 Release 3.0, the 12-lag derivative
=====================================

10.1 Design
-----------

The derivative sets the lag count to 12, so each lane holds three memories
and the block 14, with 28 macro clock pins. The top keeps the plan of
section 1: four mirrored lanes in the corners, a column with the two reorder
memories, and the same pin sides, channels and clock structure. Only the
lane is laid out afresh. Its three memories are placed from the data flow.
The add-compare-select array writes every memory on each step, and the
backtracker reads them inside its lag window, so all three pin edges face
one logic band. The lane's pin edge turns to the column as before.

10.2 Outline
------------

The first synthesis of the derivative's lane (run 01 of the release 3.0
records) holds 17,343 cells in 277,846 um2 beside the three memories
(451,950 um2). The release 2.1 lane placed 1.242 times its synthesized cell
area, spare cells, scan and repair included, which gives about 345,000 um2
at 12 lags. At 54% the lane core then needs about 1,089,000 um2, memories
included. Two memories side by side are 1370.98 um wide, which is wider than
the lane of a 2:1 die at that area, so 54%, about 2:1 and the memory width
cannot all be met. The table below gives the outlines that were weighed.

=========================================== ================== ================== ======= =============
Lane arrangement                            Lane (um)          Die (um)           Aspect  Utilization
=========================================== ================== ================== ======= =============
Two memories in the north row, one south    1390.56 x 797.58   3589.92 x 1672.86  2.15:1  53.8%
The same, made tall enough for 2:1          1390.56 x 858.63   3589.92 x 1794.96  2.00:1  47.5%
Three memories stacked beside the logic     about 1333 x 830   about 3475 x 1738  2.00:1  54%
Three memories in one row                   2086.07 x 531.77   4980.94 x 1141.23  4.36:1  54%
=========================================== ================== ================== ======= =============

The first arrangement is chosen, although its die is 2.15:1. It keeps the
54% that sets the outline, the plain channels of section 2 and the lane
plan of every earlier release, two memory rows whose pin edges face one
band, in which the add-compare-select array, the capture registers and the
pins sit together. The second arrangement would leave the lane 6.5 points
under 54%, outside the tolerance of the floorplan check. The third meets
54% and 2:1 on area. Its memories, each with its pins on the bottom edge,
would stand one above another, so the logic splits into three channels under
the memories, each holding four lags, and the add-compare-select chain
crosses the height of a memory (219.77 um) twice, where the chosen lane
keeps lags 0 to 7 in one row under the north pair. It was not laid out. One
row of three gives a die of over 4:1.

10.3 Lane
---------

The lane core is 2877 sites by 209 rows, 1380.96 x 790.02 um, with the
margins of section 2.1, so the lane abstract measures 1390.56 x 797.58 um
(1,109,083 um2). The table below gives the memories in R0, in the order of
their lags.

================================= ====== ============= ================= =========
Instance                          Lags   Orientation   Origin (um)       Pin edge
================================= ====== ============= ================= =========
``g_memory[0].u_sram.u_macro``    0-3    R0            (4.80, 570.78)    south
``g_memory[1].u_sram.u_macro``    4-7    R0            (699.84, 570.78)  south
``g_memory[2].u_sram.u_macro``    8-11   MX            (699.84, 3.78)    north
================================= ====== ============= ================= =========

The two north memories face the band from above and the south memory from
below. The gap of 9.55 um between the north pair gets no cells. The
southwest corner, 695.04 um wide, holds logic. The band between the memory
rows is 347.23 um tall (223.55 to 570.78 um), and the 91 lane pins, scan
pins included, lie on its west edge on Metal3 at a pitch of 3.36 um, so they
span 302.4 um from the input stream at the top to the track stream at the
bottom. The add-compare-select
registers of lags 0 to 7 stay under the north row and those of lags 8 to 11
over the south memory, each group beside the memory that stores its lags,
so the cells run as an L along the band. The lane's placed utilization is
53.79% with spare cells (run 01 of the release 3.0 records).

10.4 Top
--------

The top's outline follows from the lane abstract by the rules of section 2,
with the same channels. The die is 3589.92 x 1672.86 um (6,005,434 um2,
2.15:1), 13% smaller than the 13-lag block. The column runs from 1429.92 to
2160.00 um across, and the middle channel is 39.90 um. The table below gives
the placements.

=========== ======= ============= ====================== ==============
Instance    Corner  Orientation   Origin (um)            Pin edge
=========== ======= ============= ====================== ==============
``u_lane0`` NW      MY            (19.68, 856.38)        east
``u_lane1`` NE      R0            (2179.68, 856.38)      west
``u_lane2`` SW      R180          (19.68, 18.90)         east
``u_lane3`` SE      MX            (2179.68, 18.90)       west
=========== ======= ============= ====================== ==============

Every lane clock pin lies 384.72 um across and 408.87 um upright from the die
centre (1794.96, 836.43 um), so each branch from the root has the same
Manhattan length of 793.59 um, 43 um less than at 13 lags. The reorder
memories sit at (1452.00, 1433.88) in R0 and at (1452.00, 18.90) in MX, both
pin edges facing the middle of the column.

10.5 Power grid
---------------

Both levels keep the grids of section 6 with the same widths and pitches.
The lane's Metal5 straps cross each of its three memories at a pitch of
20.16 um and join its TopMetal1 straps, and the top's TopMetal2 pairs join
the lanes' TopMetal1 pins. The 3% limit is shared out as before, 1.5% in the
lane and 1.5% at the top.

10.6 Clock tree
---------------

The tree keeps the structure of section 7: a trunk from the southwest pin
along the south edge channel to a root at the centre of the column, four
matched branches to the lane clock pins, and the column's own tree from the
same root. The lane tree drives 2,653 flops and six memory clock pins. The
branches are 43 um shorter than at 13 lags, and the lanes' clock pins are
reached at 1.156 to 1.312 ns at slow and 0.501 to 0.582 ns at fast over
both clock edges (run 02 of the release 3.0 records), against release 2.0's
1.194 to 1.346 ns and 0.522 to 0.607 ns. The integration notes give the
leading edge alone, which at fast ends at 0.576 ns (release 2.0: 0.601 ns). Insertion is 2.89 ns and skew 0.23 ns at slow over 14,502
sinks with the 28 memory clock pins. The
lane is delivered with its clock published as earliest and latest arrival at
its pins, taken from the routed layouts of both levels at all four
placements by ``make clock-windows`` in the derivative's build, as for the
125 MHz grade (Kiewa-DPT lane port budgets, section 5.3). Insertion must stay
under 5.1 ns and skew across the core domain under 0.7 ns with all 28 memory
clock pins.

10.7 Port budgets
-----------------

The lane keeps the budgets of the 125 MHz grade (Kiewa-DPT lane port
budgets, section 5.2), 3.00 ns outside for inputs and outputs in functional
mode, with -0.15 ns and -0.30 ns for hold. Their derivation holds at the new
distances. Each lane pin still faces the column across a side channel of
19.68 um, and its column register lies in a bank within the pin band, so
the wire share of up to 500 um stands. The unshared tree that gives the
0.26 ns of derate is at most the lane's own insertion plus its branch, and
both are shorter than at 13 lags. The published windows and the flat runs
of both levels judge the budgets at all four placements.

10.8 Spare cells
----------------

Spare clusters are counted as in release 2.1 (section 8.1), 1.6% of the
synthesized cell area of each level, spread on a square grid. The bound on
the Manhattan distance from a standard cell to the nearest cluster centre is
1.2 grid pitches plus half a cluster wherever a cluster fits near its grid
point.

At the top that is not so beside the two reorder memories. Each memory
leaves a strip of row sites 42.19 um wide between its side and the next
lane's edge, side channel included, and 219.77 um tall, which is too narrow
for a cluster of 59.04 um. The grid point that falls in the southeast strip
therefore gets its cluster in the first row above the south memory (cluster
0), and the cells of that strip are served from there. Distances are taken
as the targets script takes them, from a cell's origin to the mean of the
cluster's cell origins, which for cluster 0 is x = 2144.25 um, y =
245.70 um. The farthest origin in the strip lies in the die margin's row
(y = 18.90 um) one site inside the lane's edge (x = 2179.20 um), so the
bound in the strips beside the south memory is 226.80 um up plus 34.95 um
across, 262 um. The strips beside the north memory are 3.78 um shorter. The
table below gives both bounds of the top and the distances measured on the
layouts of run 02 of the release 3.0 records, by the targets script for the
whole level and by the same measure split at the strips' edges.

============ ======== ========== =================== ========== ===========================
Level        Clusters Grid pitch Bound               Measured   Cell area counted
============ ======== ========== =================== ========== ===========================
``dpt_lane`` 32       154.2 um   215 um              155 um     321,289 um2
Top, rows    42       168.4 um   232 um              182 um     398,707 um2, lanes aside
Top, strips                      262 um              256 um     as above
============ ======== ========== =================== ========== ===========================

The farthest cell at the top is lane 3's antenna diode at ``scan_out[7]``
(``u_lane3_diode_scan_out_7__0``), at the foot of the southeast strip. The
earlier text of this section gave 232 um as the top's only bound and took
that cell for an output port buffer. A wire of 256 um adds about 44 fF to a
spare's output (section 8.1), which a spare ``sg13g2_buf_4`` drives within
the slew limit, so the clusters are left where they are.

10.9 Frozen outline
-------------------

The derivative's RTL was frozen after its first full pass (Kiewa-DPT
specification, section 6.10). The table below gives the outline that it
fixes, from the layouts of run 02 of the release 3.0 records (commit
3660d5b), which later runs leave unchanged.

=============================================== ==========================
Figure                                          Value
=============================================== ==========================
Lane outline                                    1390.56 x 797.58 um
Lane area                                       1,109,083 um2
Die                                             3589.92 x 1672.86 um
Die area                                        6,005,434 um2
Aspect                                          2.15:1
Widest plain channel                            39.90 um
Lane utilization with spare cells               53.79%
Lane utilization without spare cells            52.67%
=============================================== ==========================

The outline joins the limits as die-area goals when closure of the
derivative begins.

11 Release 4.0, area recovery
=============================

11.1 Design
-----------

Release 4.0 keeps release 2.2's function, its four memories a lane and the
plan of section 1: four mirrored lanes in the corners, a column with the two
reorder memories, the same pin sides, channels and clock structure. The lane
is made narrower and the die follows from it. In the lane, the memory pair of
each row is placed side by side with no channel between them, as in release
3.0, in place of release 2.1's lane, in which the 85 um gap between each pair
(65 um between their halos) got no cells. The add-compare-select array writes all four memories on each
step and the backtracker reads them inside its lag window, so all four pin
edges face one logic band, lags 0 to 7 under the north pair and lags 8 to 12
over the south pair.

11.2 Outline
------------

Release 2.2's RTL placed 359,600 um2 of cells in a lane core two memories
wide (59.1% at 232 rows, with the shared tie cells). Release 4.0's synthesis
holds 10.0% less standard-cell area than release 2.2's (specification,
section 7.3), which gave about 323,500 um2 placed and 230 rows for 54%. The
first placement of release 4.0's lane at 232 rows filled 52.7% of its core
less the memories, 320,700 um2, which at 54% needs 593,900 um2 beside the
four memories (602,601 um2 with their footprints), 1,196,500 um2 in all, or
866.4 um of height at the width of 1380.96 um. The lane core is therefore
229 rows. The table below gives the outlines that were weighed, with the
figures of the placed top for the chosen one (run 02 of the release 4.0
records).

======================================== ================== ================== ======= ==============
Lane arrangement                         Lane (um)          Die (um)           Aspect  Die area (um2)
======================================== ================== ================== ======= ==============
Release 2.1's width, 3034 sites          1465.92 x about    3740.64 x about    2.11:1  about 6,634,000
                                         847                1773
Two memories wide, 2877 sites, 229 rows  1390.56 x 873.18   3589.92 x 1824.06  1.97:1  6,548,229
======================================== ================== ================== ======= ==============

The narrower lane is chosen. Its die is 1.3% smaller and closer to 2:1,
because its rows have no unused gap between the memories, which the wider
lane must make up with about 28,000 um2 of extra core. The widest plain
channel is the middle channel of 39.90 um.

11.3 Lane
---------

The lane core is 2877 sites by 229 rows, 1380.96 x 865.62 um, with the
margins of section 2.1, so the lane abstract measures 1390.56 x 873.18 um
(1,214,209 um2). The table below gives the memories in the order of their
lags.

================================= ====== ============= ================= =========
Instance                          Lags   Orientation   Origin (um)       Pin edge
================================= ====== ============= ================= =========
``g_memory[0].u_sram.u_macro``    0-3    R0            (4.80, 646.38)    south
``g_memory[1].u_sram.u_macro``    4-7    R0            (699.84, 646.38)  south
``g_memory[2].u_sram.u_macro``    8-11   MX            (699.84, 3.78)    north
``g_memory[3].u_sram.u_macro``    12     MX            (4.80, 3.78)      north
================================= ====== ============= ================= =========

The band between the memory rows is 422.83 um tall (223.55 to 646.38 um),
and the lane pins lie on its west edge on Metal3 at a pitch of 3.36 um. The
add-compare-select registers of lags 0 to 7 stay under the north pair and
those of lags 8 to 12 over the south pair, each group beside the memory that
stores its lags, so the cells run as a U along the band. The lane's placed
utilization is 54.11% with spare cells (run 02 of the release 4.0 records).

11.4 Top
--------

The top's outline follows from the lane abstract by the rules of section 2,
with the same channels. The die is 3589.92 x 1824.06 um (6,548,229 um2,
1.97:1), 5.2% smaller than release 2.2's. The table below gives the
placements.

=========== ======= ============= ====================== ==============
Instance    Corner  Orientation   Origin (um)            Pin edge
=========== ======= ============= ====================== ==============
``u_lane0`` NW      MY            (19.68, 931.98)        east
``u_lane1`` NE      R0            (2179.68, 931.98)      west
``u_lane2`` SW      R180          (19.68, 18.90)         east
``u_lane3`` SE      MX            (2179.68, 18.90)       west
=========== ======= ============= ====================== ==============

Every lane clock pin lies 385.08 um across and 446.67 um upright from the
die centre (1794.96, 912.03 um), so each branch from the root has the same
Manhattan length of 831.75 um. The reorder memories sit at
(1452.00, 1585.08) in R0 and at (1452.00, 18.90) in MX, both pin edges
facing the middle of the column. The power grid, the clock tree's structure
and the port budgets are those of sections 6 to 8.

11.5 Frozen outline
-------------------

The outline of release 4.0 is frozen at its RTL freeze with the figures
below, taken from the layouts of run 02 of the release 4.0 records. The die
and lane areas are to join the limits as die-area goals for the closure of
release 4.0.

=============================================== ==========================
Figure                                          Release 4.0
=============================================== ==========================
Lane outline                                    1390.56 x 873.18 um
Lane area                                       1,214,209 um2
Die                                             3589.92 x 1824.06 um
Die area                                        6,548,229 um2
Aspect                                          1.97:1
Widest plain channel                            39.90 um
Lane utilization with spare cells               54.11%
Lane utilization without spare cells            53.09%
=============================================== ==========================
