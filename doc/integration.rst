.. ===========================================================================
.. integration.rst  Integration notes for the chip team
.. ===========================================================================

==============================
Kiewa-DPT integration notes
==============================

1 Design
========

Kiewa-DPT is delivered as one hard block, ``kiewa_dpt``, that holds four
placements of the hardened lane ``dpt_lane`` and a central column. The block
is timed in IHP SG13G2 at 115 MHz (8.70 ns) with 5% OCV at the slow corner
(1.08 V, 125 C) for setup and at the slow and fast (1.32 V, -40 C) corners for
hold. The figures below come from run 09 of the top records (commit
1aeeda2), whose layouts release 1.0 (run 10, commit eeb9044) rebuilt byte
for byte, unless another run is given. Release 1.1 changes the fit at the
edge lags as a logic ECO on release 1.0's layouts, and section 15 gives what
changes for the chip.

The chip team receives the GDS, the abstract, the timing models, the netlists,
the parasitics and the constraints of both levels from ``make handoff``
(section 11), together with the clock and hold report and the lane's port
budgets with its clock published as earliest and latest arrival at its pins
(Kiewa-DPT lane port budgets, section 4).

2 Outline and orientation
=========================

The block is a rectangle of 3740.64 x 1846.74 um (2.03:1), placed R0 with the
core clock pin at its southwest corner, beside the chip's clock input pad. The
west edge faces the frame-buffer controller, which abuts it, and the east
edge faces the route to the scan converter. The lanes sit at the four corners
(``u_lane0`` NW, ``u_lane1`` NE, ``u_lane2`` SW, ``u_lane3`` SE) and the column
runs north to south between them. The floorplan document gives the placement
of lanes, column and memories in full.

3 Pins
======

Signal pins sit on the edge that their data flow meets. The table below gives
each group with its layers and position, as the routed block places them.

========================================== ====== ======================== =================
Ports                                      Edge   Position (um)            Layers
========================================== ====== ======================== =================
``rf_valid``, ``rf_ready``, ``rf_first``,  west   y 909.72 to 937.02       Metal3, Metal5
``rf_data[127:0]``
``out_valid``, ``out_ready``,              east   y 909.72 to 937.02       Metal3, Metal5
``out_first``, ``out_data[127:0]``
``clk``, ``rst_n``                         south  x 9.12 and 11.04         Metal2
``ring_clk``, ``ring_rst_n``,              north  x about 1506             Metal2, Metal4
``ring_in_*``, ``ring_out_*``
``scan_en``, ``scan_mode``                 south  x about 1506             Metal2, Metal4
``scan_in``, ``scan_out`` 0-7, 16-23,      south  x about 1506             Metal2, Metal4
32-35
``scan_in``, ``scan_out`` 8-15, 24-31,     south  x about 2234             Metal2, Metal4
36-39
========================================== ====== ======================== =================

The stream pins fill every Metal3 and Metal5 track of a 27.3 um span at
0.42 um pitch, so the chip's wires to them arrive on those two layers
straight from the west and from the east.

4 Supply
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply
pins are the horizontal TopMetal2 straps of the block's own grid, 6 um wide,
in pairs every 50 um across the die. Each strap ends 19.68 um inside the west
and east edges. The abstract carries no TopMetal2 obstruction, since the
straps are the only TopMetal2 shapes of the block. The chip's grid joins them
by continuing its own TopMetal2 straps across that margin onto the block's,
on the same 50 um pitch, or by a TopMetal2 ring around the block with a stub
to each strap. Every strap of each net must be joined, because the
block's static drop figures assume supply at every TopMetal2 pin.

5 Layers
========

The block uses every routing layer. The lanes route signals on Metal1 to
Metal5 and carry their grid on Metal5 and TopMetal1. The column routes
signals on Metal1 to TopMetal1, and the block's grid uses TopMetal1 and
TopMetal2. The chip may therefore route no signal over the block. Its abstract
gives obstructions over the whole die on Metal1 to TopMetal1 and none on
TopMetal2, where the supply pins are the block's only shapes. A router that
reads only the abstract can therefore route chip signals on TopMetal2
between the straps, so the chip must place its own TopMetal2 routing
blockage over the block, clear of its straps and of the block's supply pins
(design review, row N3). Hand-offs made
before release 3.0 also covered TopMetal2, pins included, and their
abstracts are made again this way when the release is rebuilt.

6 Clock
=======

The core clock enters at ``clk`` on the south edge, 9.12 um from the west
corner, on Metal2. Inside the block it runs as a buffered trunk along the
south channel to a root at the centre of the column, and from there over
matched branches to the four lane clock pins and the column. The chip's clock
must arrive at ``clk`` with a transition no slower than that of a
``sg13g2_buf_4`` driving the pin, which the constraints assume.

The table below gives the block's insertion delay from the edge at ``clk`` to
its sinks, flops and the 36 macro clock pins together, without derates, from
run 09 of the top records (commit 1aeeda2). The chip's tree balances against
these figures. They include the delay of the assumed driver (about 0.15 ns at
slow), and they are timed on the hand-off parasitics of section 11.

======== ============= ============ ========== ==============
Corner   Earliest (ns) Latest (ns)  Skew (ns)  Limit
======== ============= ============ ========== ==============
slow     2.692         2.887        0.195      5.1 insertion, 0.7 skew
fast     1.136         1.241        0.105
======== ============= ============ ========== ==============

With the 5% derates the arrivals spread from 2.557 to 3.031 ns at slow and
from 1.080 to 1.303 ns at fast. The earlier clean-checkout run (run 06 of the
top records), before the ECO stage, gave 2.638 to 2.862 ns at slow and 1.070 to 1.182 ns at fast on the
flow's parasitics scaled to each corner. The clock tree is the same in both
runs.

The ring clock ``ring_clk`` (50 MHz, asynchronous to ``clk``) enters on the
north edge and clocks the ring node alone through the clock mux
``u_ring_clock``. In shift mode the mux selects ``clk`` instead, so both
domains shift from the core pin.

7 Port timing
=============

The constraints give each port group a delay from the chip's clock edge, as
the requirements state them. The delays count from the clock arrival at the
register nearest the mean arrival at the block's registers, taken with the
late derate for maximum and the early derate for minimum delays, so the
block's insertion delay is not charged against them. The hand-off
constraints give those arrivals as numbers for each corner.

================================= ========== =========== ========================
Ports                             Max (ns)   Min (ns)    Clock
================================= ========== =========== ========================
``rf_*`` inputs, ``rf_ready``     3.50       0.00        ``clk``
``out_ready``, ``out_*``          4.30       0.00        ``clk``
``ring_in_*``, ``ring_out_*``     9.00       0.00        ``ring_clk``
``scan_*``                        4.35       0.00        ``clk``
``rst_n``, ``ring_rst_n``         8.70       no hold     asynchronous, bounded
================================= ========== =========== ========================

In shift mode every port but the resets and clocks has 16.0 ns of the
40 ns period outside the block. Every input is driven by a ``sg13g2_buf_4`` and every output drives 10 fF
in the constraints. A chip that drives or loads a port more heavily must time
that port again from the hand-off views.

8 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must stay low for at least
two ring-clock periods (40 ns). The resets can be applied in either order and
alone. The clocks need not run while both resets are low, so both can be
asserted before the first clock edge. While one reset alone is low, the clock
of the other domain must run without a pause. After ``rst_n`` ends,
``rf_ready`` stays low until the ring node has sent its configuration to the
core. After ``ring_rst_n`` ends, the ring node waits for ``ring_in_valid`` low
before it takes a frame. The specification
gives the effect of each reset in full.

9 Scan
======

The block has 40 scan chains, each between its own ``scan_in`` and
``scan_out`` pins, and none longer than 500 flops. Lane ``k`` uses ports
``8k`` to ``8k+7``, and the column uses ports 32 to 39. Shift runs at 25 MHz
(40 ns), with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` selects ``clk``
for the ring domain at the clock mux, opens the clock gates through
``scan_en`` and bypasses the reset synchronizers, so both domains shift from
``clk``. Port 39 holds the 106 ring-domain flops followed by 388 core flops.

========= ======== ================= ===============
Ports     Chains   Flops each        Level
========= ======== ================= ===============
0 to 31   32       349 or 350        lanes
32 to 38  7        496               column
39        1        494               ring and column
========= ======== ================= ===============

10 Ring
=======

The ring carries 4-bit frames with a valid bit in and out on the north edge,
at 50 MHz with 9 ns input and output delay. The block is ring node 1 and
forwards every nibble three cycles later, its own frames included (interface
section 3.1). The interface document gives the frame format and the register
map.

11 Hand-off files
=================

``make handoff`` writes the views below into ``build/handoff/LEVEL/`` for
both levels (``dpt_lane`` and ``kiewa_dpt``) from their final databases, and
``make signoff`` runs it after the sign-off runs. It then loads each mode and
corner in a fresh timing session with these files alone and stops on an
unmatched object, an unannotated net or a slack more than 5 ps from
sign-off's.

=============================== ===============================================
File                            Content
=============================== ===============================================
``LEVEL.gds``                   layout; the top merges lanes, memories and
                                filler cells
``LEVEL.lef``                   abstract with signal pins, supply pins and
                                obstructions on Metal1 to TopMetal1 (to
                                TopMetal2 before release 3.0)
``LEVEL_{slow,typ,fast}.lib``   timing model, one corner a session, for
                                ``func`` (section 12)
``kiewa_dpt_shift_{slow,typ,``  top timing model for ``shift``
``fast}.lib``
``LEVEL.v``                     final netlist
``LEVEL_{max,nom,min}.spef``    parasitics for slow, typical and fast
``LEVEL.MODE.CORNER.sdc``       constraints by mode (``func``, ``shift``) and
                                corner, standalone
=============================== ===============================================

The parasitics are extracted with the PDK's reference rules, which are
nominal. Maximum RC scales the capacitance by 1.12 and minimum RC by 0.88,
with resistance at nominal, which is what sign-off applies. The PDK's own
maximum and minimum rule sets differ from nominal by +11.4% and -11.3% in
capacitance and by 2.5% in resistance on the routed lane (run 01 of the
hand-off records).

The constraints source no file of an installed tool. Where a port delay
counts from the mean clock arrival at the registers, each corner's file
gives that arrival as a number taken from the routed block. A chip that
times the block from these views uses the file of the corner that it
analyses.

The top's GDS holds filler cells only. Metal, active and poly fill have not
been drawn, and the density rules have not been run.

The ``area`` attribute of the Liberty models is the one that the model writer
gives (5,465,037 um2 for the top and 1,058,691 um2 for the lane at release
3.0), not the outline. An area roll-up takes the outline from the abstract's
``SIZE`` (3589.92 x 1672.86 um at release 3.0).

12 Top timing models
====================

The top's Liberty models hold one cell, ``kiewa_dpt``, with setup and hold
arcs at every input and clock-to-output arcs at every output, written from
the routed top with the lane models and the hand-off parasitics. Each mode
has models of its own. In ``shift`` the ring ports are timed from ``clk``,
because the clock mux then clocks the ring domain from the core pin, and the
``func`` models have no arc from ``clk`` at those ports. A chip that times
scan shift must therefore load ``kiewa_dpt_shift_CORNER.lib``.

``make handoff`` times every port of the top twice in each mode and corner,
once on the top netlist with the lane models and once on the model placed in
a wrapper, both with the hand-off constraints and parasitics of that
corner. The ring's generated clock is then defined on the model's
``ring_clk`` pin. A model written by the router is optimistic at several
ports, so each port check on which it gives more slack than the netlist
takes that difference, rounded up to the next picosecond, as a margin in the
hand-off model. The check then fails on any port check that a hand-off model
makes more than 5 ps easier than the netlist, and on any check that the
model lacks. The causes of the margins are given below, from run 02 of the
hand-off records on release 1.0's hand-off.

========================================= ==================== ===================
Cause                                     Ports                Margin at slow (ns)
========================================= ==================== ===================
A bound that ignores clock latency        ``rst_n``,           up to 2.49 (func),
(resets, clock-domain crossing) meets an  ``ring_rst_n``,      2.83 (shift)
arc that has the latency taken off        ``scan_in[39]``
The model's pin loads and arcs stand in   ``rf_*``, outputs,   up to 0.131
for the port nets and the clock tree,     ``scan_in``
which the netlist times with their
parasitics
========================================= ==================== ===================

The margins hold at the drivers and loads of the hand-off constraints
(section 7). With them the models are at most 1.6 ps optimistic and up to
169 ps pessimistic, on the latest ``rf_data`` arrival at slow. A chip that
drives or loads a port differently, or that times a reset as a synchronous
input, should time that port from the netlist.

13 Power
========

At the activity of the sustained workload run, the sign-off power check
gives 232 mW for the block at the typical corner. The static drop is 0.07% of the supply on VDD and 0.10% on
VSS over both levels, against the limit of 3% a rail, which the floorplan
document shares out as 1.5% to the lane and 1.5% to the top.

14 Open items
=============

The items below are open at hand-off.

- Metal fill and the density rules have not been run on the block.
- The top's abstract is not checked against its layout beyond its outline
  and pins. The timing models' margins are checked only at the drivers and
  loads of the hand-off constraints.
- Port 39 mixes the ring-domain flops with core flops in one chain, and so
  crosses from the ring domain into the core domain once.
- The least hold margin at the fast corner is +0.102 ns inside the lanes and
  +0.122 ns at the top, on memory write data and on the first stage of the
  ring reset synchronizer from ``scan_in[39]``.

15 Release 1.1
==============

Release 1.1 gives the subsample fit an offset at the edge lags
(specification, section 2.5). A sample tracked at lag 0 now carries a
displacement from 0 to +128 and one at lag ``LAGS``-1 one from
``256*(LAGS-1) - 128`` to ``256*(LAGS-1)``. Ports, widths, beat order and
line latency (551 cycles) are those of release 1.0. The change was made as a
logic ECO on the routed databases of release 1.0, so the outline, the pins
and their order, the clock tree and the placement of every cell that the
change did not touch are kept, which sign-off's frozen check confirms at both
levels. ``make signoff`` rebuilds release 1.0, applies the ECO and writes the
hand-off of release 1.1 into ``build/eco/handoff/``, with the same files as
section 11, checked in fresh timing sessions and with the top models timed
against the top netlist as section 12 gives.

The table gives the block's main figures in both releases (release 1.0 from
run 10 of the top records, release 1.1 from run 03 of the ECO records).

=================================== ============== ==============
Figure                              Release 1.0    Release 1.1
=================================== ============== ==============
Setup slack, slow, lane and top     +0.504, +0.142 +0.495, +0.142
Hold slack, fast, lane and top      +0.102, +0.122 +0.105, +0.121
Insertion delay, slow and fast      2.887, 1.241   2.884, 1.240
Skew, slow and fast                 0.195, 0.105   0.194, 0.104
Hold-buffer share of cell area      1.62%          1.72%
Thinnest lane input hold margin     +0.125         +0.125
Power, workload, typical corner     232.4 mW       233.0 mW
=================================== ============== ==============

The ECO kept the clock trees of both levels. The lane's published clock
windows moved by at most 0.022 ns, from the extraction of rerouted nets
beside the tree, and the clock windows check passes on the release 1.1
layouts (Kiewa-DPT lane port budgets, section 4.5). The chip's integration of
release 1.0 therefore stands for release 1.1, with the new GDS, netlists,
parasitics and timing models in place of the old ones.


16 Release 2.0, the 125 MHz grade
=================================

Release 2.0 is a speed grade of release 1.1: the same function, ports, pin
sides and order, outline (top 3740.64 x 1846.74 um, lane 1465.92 x
884.52 um), 18 memories and four lane placements, the same line rate (a line
per 544 cycles) and latency (551 cycles), implemented again at both levels
for a core clock of 125 MHz (8.00 ns). ``make signoff`` builds it after
releases 1.0 and 1.1, in a tree of its own under ``build/g125/tree``, and
writes its hand-off into ``build/g125/tree/build/handoff/``, with the files
of section 11, checked in fresh timing sessions, and the top models timed
against the top netlist as section 12 gives. The chip's integration of
release 1.1 stands for the grade, with the grade's views in place of the old
ones and the differences below. The figures are those of run 01 of the grade
records, whose layouts the release run rebuilds.

What differs from release 1.1
-----------------------------

- Core clock 8.00 ns in functional mode. The ring clock (20 ns), the shift
  clock (40 ns from the core pin), the uncertainty (0.26 ns setup, 0.05 ns
  hold) and the 5% derates are those of release 1.1.
- Port budgets (section 7): the ports that had half the core period get
  4.00 ns in place of 4.35 ns. The RF inputs (3.5 ns), the output bus
  (4.3 ns) and the ring ports (9.0 ns) keep their budgets. The reset ports
  and the crossings are bounded to one core period, 8.00 ns in place of
  8.70 ns.
- Lane port budgets: unchanged. The 0.70 ns came off the lane's inside share
  (Kiewa-DPT lane port budgets, section 5.2).
- Published lane clock: new windows, from the grade's routed layouts at all
  four placements (Kiewa-DPT lane port budgets, section 5.3). At the lane's
  ``clk`` pin the leading edge arrives from 1.194 to 1.346 ns at slow and
  from 0.522 to 0.601 ns at fast. The windows are written into the lane's
  Liberty views as a comment, as in release 1.1.
- Window margins (ns), the least of each kind over both corners: input
  setup 0.355, input hold 0.123, output setup 0.290, output hold 0.312. In
  release 1.1 the input hold margin was 0.125 and the output setup margin
  0.391 (Kiewa-DPT lane port budgets, section 4.5), and release 1.0's input
  setup margin 1.006. The input setup margin fell because the top's share
  of the lane inputs, set by the core reset's path from its synchronizer
  to ``u_lane3``, is 2.29 ns at slow against 1.66 ns in release 1.0, of
  the 3.00 ns outside share.
- Scan: chain 39 starts on the core flop nearest ``scan_in[39]`` and then
  runs through the ring-domain flops, so that port's input path is timed on
  the core clock (Kiewa-DPT lane port budgets, section 5.5). The chain
  lengths are those of section 9 (longest 496).
- Power: 256.23 mW for the block at the typical corner from the sustained
  workload run at 125 MHz, against 233.0 mW for release 1.1 at 115 MHz. Each
  lane takes 51.85 mW (47.07 mW in release 1.1). The static drop is 0.09% of
  the supply on VDD and 0.07% on VSS over both levels.
- Partition utilization: 53.3% of the lane's core, against the 54% that set
  the outline at RTL freeze (release 1.1: 53.1%). The lane's cell area grew
  from 374,949 to 376,526 um2, because synthesis maps for the tighter clock
  and repair sizes the memory read and the add-compare-select loop up.

Timing at sign-off
------------------

====================================== ============== ==============
Figure                                 Release 1.1    Release 2.0
====================================== ============== ==============
Core period (ns)                       8.70           8.00
Setup slack, slow, lane and top        +0.495, +0.142 +0.253, +0.341
Hold slack, fast, lane and top         +0.105, +0.121 +0.101, +0.128
Insertion delay, slow and fast         2.884, 1.240   2.902, 1.252
Skew, slow and fast                    0.194, 0.104   0.239, 0.118
Hold-buffer share of cell area         1.72%          1.66%
Least lane window margin               +0.125         +0.123
Power, workload, typical corner        233.0 mW       256.2 mW
====================================== ============== ==============

At 8.00 ns the memory reads bind: the lane's read of macro 2 into the
backtracker (+0.253 ns) and the top's read of the north reorder macro
(+0.341 ns). A chip that delays the lane's clock or the reorder macros'
clock against the flops that capture their data takes it from these
margins.

17 Release 2.1, read gating and spare cells
===========================================

Release 2.1 is the next base-layer implementation of the 125 MHz grade and
a drop-in for release 2.0: the same ports, pin sides and order, outline,
18 memories, four lane placements, clocks, modes, port budgets, line rate
and latency. ``make signoff`` builds it after releases 1.0, 1.1 and 2.0, in
a tree of its own under ``build/r2p1/tree``, and writes its hand-off into
``build/r2p1/tree/build/handoff/``, with the files of section 11, a list of
the spare cells of each level, the fresh-session check and the top models
timed against the top netlist as section 12 gives. The figures are those of
run 02 of the release 2.1 records.

What differs from release 2.0
-----------------------------

- Power: each lane reads only the macros that a backtrack step can use
  (Kiewa-DPT specification, section 3.7). Sign-off's workload power at the
  typical corner is 44.77 mW a lane (51.85 mW in release 2.0) and
  227.84 mW for the block (256.23 mW), against release 2.1's goals of 46.0
  and 235.0 mW. The table below gives the lane by group.
- Spare cells: 30 clusters in the lane and 36 at the top, each of 16 cells
  (nine gates, a scan flop with reset, five tie-low cells and a tie-high
  cell, 223.2 um2), fixed in the base layers with their inputs tied low
  (Kiewa-DPT floorplan, section 8.1). ``dpt_lane_spares.csv`` and
  ``kiewa_dpt_spares.csv`` in the hand-off give every spare cell by cluster,
  cell, origin, orientation and the nets of its pins, in the level's own
  coordinates. A lane's spare cells appear at the top through the lane's
  placement transform (section 2).
- Utilization: the lane's placed utilization is 54.3% with the spare cells
  and 53.3% without them (release 2.0: 53.3%), against the 54% that set the
  outline. The lane's cell area at
  sign-off is 384,070 um2 (376,526 um2).
- Scan: the spare flops are on no chain and have their clock tied low. The
  chains and their lengths are those of section 9.

The table below gives the lane's sign-off power by group, from sign-off's
power figures by instance.

=============================== ============ ============ ==========
Lane group, workload, typical   Release 2.0  Release 2.1  Change
=============================== ============ ============ ==========
Lane macros, reads and writes   19.73 mW     13.53 mW     -6.19 mW
Clock tree and clock gates      5.06 mW      5.23 mW      +0.17 mW
Registers                       22.00 mW     21.16 mW     -0.84 mW
Other logic                     5.07 mW      4.85 mW      -0.22 mW
Spare cells                     0            0.00 mW
Lane total                      51.85 mW     44.77 mW     -7.08 mW
=============================== ============ ============ ==========

The top's own cells take 48.76 mW (48.84 mW in release 2.0), of which the
two reorder macros take 9.88 mW. The writes of the lane macros are those of
release 2.0, so the macros' fall is the reads that the window leaves out.

Timing at sign-off
------------------

====================================== ============== ==============
Figure                                 Release 2.0    Release 2.1
====================================== ============== ==============
Core period (ns)                       8.00           8.00
Setup slack, slow, lane and top        +0.253, +0.341 +0.203, +0.318
Hold slack, fast, lane and top         +0.101, +0.128 +0.107, +0.129
Insertion delay, slow and fast         2.902, 1.252   3.035, 1.310
Skew, slow and fast                    0.239, 0.118   0.249, 0.154
Hold-buffer share of cell area         1.66%          1.83%
Least lane window margin               +0.123         +0.099
Power, workload, typical corner        256.2 mW       227.8 mW
====================================== ============== ==============

The window margins (ns), the least of each kind over both corners, are
1.250 for input setup, 0.099 for input hold, 0.145 for output setup and
0.296 for output hold (release 2.0: 0.355, 0.123, 0.290 and 0.312). The
published lane clock windows are those that ``make clock-windows`` wrote
into the lane's Liberty views from release 2.1's layouts. At 8.00 ns the
lane's worst setup path is in the SAD (+0.203 ns) and its memory read
follows (+0.231 ns), and the top's worst is the scan output of lane 1 to
``scan_out[14]`` (+0.318 ns) beside the north reorder read (+0.324 ns).
The new read enables close at +1.829 ns at slow (paths 04).

18 Release 2.2, framing-error clear
===================================

Release 2.2 is a metal-only fix of release 2.1's top. STATUS bit 0, the
framing error, becomes write-one-to-clear (Kiewa-DPT interface
specification, section 3.2), and the clear reaches the core with the
configuration file (Kiewa-DPT specification, section 2.11). The base layers,
pins, outline, lane placements, clock tree, power grid and TopMetal2 of
release 2.1's top are unchanged, and the lane is release 2.1's, with its
views, sign-off run and hand-off files. The change is in metal and vias on
Metal1 to Metal5 alone. ``make signoff`` builds it after release 2.1 in a
tree of its own under ``build/r2p2/tree`` and writes its hand-off into
``build/r2p2/tree/build/handoff/``, with the files of section 11, the spare
lists with each spare's state (free, used or tie), the fresh-session check
and the top models timed against the top netlist as section 12 gives. The
figures are those of run 02 of the release 2.2 records.

What differs from release 2.1
-----------------------------

- Register map: a ring write to address 3 with data bit 0 at 1 clears the
  framing error. STATUS bit 1 and the other registers are unchanged, and
  LINE_COUNT and the configuration are unchanged by a clear.
- Configuration crossing: 13 bits of held data in place of 12. The flag
  crosses under the crossing's existing scheme (held data, loaded once the
  synchronized request arrives).
- Spare cells: 25 of the top's 360 spare gates and flops are in use, in six
  clusters (Kiewa-DPT floorplan, section 8.2). ``kiewa_dpt_spares.csv``
  marks them ``used``. The lane's spares are all free.
- Scan: the four new flops are on chains 32, 33, 34 and 39, which hold 496,
  497, 497 and 496 flops. The other chains are those of section 9.
- Power: 227.86 mW for the block at the typical corner on the workload
  (227.84 mW in release 2.1).

Timing at sign-off
------------------

The table below gives the top's figures beside release 2.1's. The lane's
are release 2.1's.

====================================== ============== ==============
Figure                                 Release 2.1    Release 2.2
====================================== ============== ==============
Setup slack, slow, top                 +0.318         +0.319
Hold slack, fast, top                  +0.129         +0.078
Flat setup, slow, and hold, fast       +0.021, +0.092 +0.051, +0.062
Insertion delay, slow and fast         3.035, 1.310   3.04, 1.31
Skew, slow and fast                    0.249, 0.154   0.25, 0.15
Hold-buffer share of cell area         1.83%          1.8%
Power, workload, typical corner        227.84 mW      227.86 mW
====================================== ============== ==============

The new paths are those of the clear. The ring node's write decode and the
clear request run in the ring domain at 20.0 ns with more than 3.9 ns of
setup slack, and the core's new paths into the framing error bit and the
load flag have more than 3.5 ns. The top's least hold slack is now on the
ring-domain paths of the clear. In the ECO stage's own timing at fast, the
paths into the file-pending flag and the new flops hold +0.064 to +0.186
ns, those into the two ring flops after their spare gates wired as buffers. The lane
clock windows of release 2.1 hold unchanged within 1 ps.

19 Release 3.0, the 12-lag derivative
=====================================

Release 3.0 is a smaller block with the function, ports, register map,
clocks and modes of release 2.2, built with 12 lags in place of 13
(Kiewa-DPT specification, section 6). Each lane holds three memories, so
the block holds 14 memories with 28 memory clock pins. Both levels are laid
out again in a smaller outline (Kiewa-DPT floorplan and clocking, section
10), so the chip must take the new abstracts, layouts and views of both
levels in place of release 2.2's. ``make signoff`` builds the derivative in
a tree of its own under ``build/r3p0/tree``, and its hand-off is written
into ``build/r3p0/tree/build/handoff/``. The figures are those of run 02 of
the release 3.0 records and of the own checks and reports on its layouts,
which runs 03 and 04 left unchanged. Run 04 signed off both levels with the
die-area goals and passed the release bars on both, and the open items at
the end of this section say what remains.

What differs from release 2.2
-----------------------------

- The lag count is 12, so a track lag runs from 0 to 11 and a displacement
  from 0 to 2,816 (0x0000 to 0x0B00) in place of 0 to 3,072, in the same
  format. A sample tracked at lag 11 carries 2,688 to 2,816. No register
  reports the lag count, and software must take it from the release
  (specification, sections 6.1, 6.2 and 6.8).
- Each lane holds three memories (``g_memory[0]`` to ``g_memory[2]``), and
  the block holds 14 with the two reorder memories, in place of 18. The
  clock tree reaches 28 memory clock pins in place of 36.
- The block measures 3589.92 x 1672.86 um (6,005,434 um2, 2.15:1) in place
  of 3740.64 x 1846.74 um, and the lane 1390.56 x 797.58 um (1,109,083 um2)
  in place of 1465.92 x 884.52 um. The outline is frozen (floorplan,
  section 10.9).
- The lanes keep their corners and orientations, and the north and east
  lanes move with the outline (table below).
- The pins keep their edges, layers and order at both levels, and their
  positions follow the smaller outline (tables below).
- The block's supply straps number 33 a net (release 2.2: 35 on VDD and 36
  on VSS).
- The insertion delay and the lane's published clock windows are new, from
  the derivative's layouts (tables below).
- A lane chain holds 331 or 332 flops in place of 349 or 350, and the
  column's chains hold 492 to 497.
- The lane holds 32 spare clusters and the top 42, and none of their gates
  or flops is in use. In release 2.2 the top used 25 of its 360.
- Sign-off's workload power at the typical corner is 39.97 mW a lane and
  208.92 mW for the block (release 2.2: 44.77 and 227.86 mW), against the
  goals of 46.0 and 235.0 mW.
- The hand-off also holds the final DEF of each level, the lane's published
  clock windows and a scan chain list for each level.

What is unchanged
-----------------

The ports (19 ports of 91 bits at the lane and 20 of 358 bits at the top),
the beat order, the register map and the ring protocol are release 2.2's.
A lane accepts a line every 544 cycles, and the workload run at 12 lags
measures a latency of 551 cycles and 3.765 samples a cycle (specification,
section 6.5). The core clock is 8.00 ns in functional mode, the ring clock
20 ns and the shift clock 40 ns from the core pin, with the uncertainty and
derates of release 2.0. The block's constraints are release 2.2's, so the
port timing of section 7 with the changes of release 2.0 stands. The resets
are those of section 8, each at least 40 ns long, in either order or alone.
The supply pair, the 6 um TopMetal2 straps in pairs on a 50 um pitch and the
layers of sections 4 and 5 are kept, and every strap of each net must be
joined, as before.

Placement and pins
------------------

The table below gives the lane placements in the top's coordinates, from
the final DEF of run 02.

=========== ======= ============= ==================== ====================
Instance    Corner  Orientation   Origin (um)          Release 2.2 (um)
=========== ======= ============= ==================== ====================
``u_lane0`` NW      MY            (19.68, 856.38)      (19.68, 943.32)
``u_lane1`` NE      R0            (2179.68, 856.38)    (2255.04, 943.32)
``u_lane2`` SW      R180          (19.68, 18.90)       (19.68, 18.90)
``u_lane3`` SE      MX            (2179.68, 18.90)     (2255.04, 18.90)
=========== ======= ============= ==================== ====================

The top's pin groups are given below from the same DEF. Each group keeps
the edge, the layers and the order along the edge of release 2.2's final
DEF.

========================================== ====== ======================== ====================== =================
Ports                                      Edge   Position (um)            Release 2.2 (um)       Layers
========================================== ====== ======================== ====================== =================
``rf_valid``, ``rf_ready``, ``rf_first``,  west   y 822.78 to 850.08       y 909.72 to 937.02     Metal3, Metal5
``rf_data[127:0]``
``out_valid``, ``out_ready``,              east   y 822.78 to 850.08       y 909.72 to 937.02     Metal3, Metal5
``out_first``, ``out_data[127:0]``
``clk``, ``rst_n``                         south  x 9.12 and 11.04         x 9.12 and 11.04       Metal2
``ring_clk``, ``ring_rst_n``,              north  x 1428.48 to 1433.28     x 1503.84 to 1508.64   Metal2, Metal4
``ring_in_*``, ``ring_out_*``
``scan_en``, ``scan_mode``                 south  x 1421.28                x 1496.64              Metal2, Metal4
``scan_in``, ``scan_out`` 0-7, 16-23,      south  x 1422.24 to 1440.48     x 1497.60 to 1515.84   Metal2, Metal4
32-35
``scan_in``, ``scan_out`` 8-15, 24-31,     south  x 2149.92 to 2168.16     x 2225.28 to 2243.52   Metal2, Metal4
36-39
========================================== ====== ======================== ====================== =================

The lane's 91 pins keep the west edge, Metal3, the 3.36 um pitch and the
order of release 2.1's lane. They span y 247.80 to 550.20 um in the lane's
own coordinates (291.06 to 593.46 um at 13 lags), with ``clk`` at y 388.92
um. The lane's supply pins stay on TopMetal1.

Clock
-----

The clock keeps the structure of section 6. The table below gives the
block's insertion delay from the edge at ``clk`` to its 14,502 sinks, flops
and the 28 memory clock pins together, without derates, from the own
checks on the layouts of run 02. It includes the delay of the assumed
driver.

======== ============= ============ ========== ==========================
Corner   Earliest (ns) Latest (ns)  Skew (ns)  Release 2.2, latest, skew
======== ============= ============ ========== ==========================
slow     2.662         2.894        0.231      3.04, 0.25
fast     1.128         1.239        0.111      1.31, 0.15
======== ============= ============ ========== ==========================

With the 5% derates the arrivals spread from 2.529 to 3.038 ns at slow and
from 1.072 to 1.301 ns at fast. The limits of 5.1 ns insertion and 0.7 ns
skew are unchanged.

The lane's clock is published as the earliest and latest arrival at its
``clk`` pin, over all four placements, from ``make clock-windows`` on the
layouts of run 02 (commit 3660d5b). The table below gives the windows with
the 5% derates.

======== ==================== ====================
Corner   Leading edge (ns)    Trailing edge (ns)
======== ==================== ====================
slow     1.156 to 1.312       1.156 to 1.307
fast     0.501 to 0.576       0.507 to 0.582
======== ==================== ====================

The budgets hold for every arrival inside these windows. The least margins
over both corners are 0.485 ns for input setup, 0.140 ns for input hold,
0.255 ns for output setup and 0.307 ns for output hold (release 2.1's lane:
1.250, 0.099, 0.145 and 0.296 ns). The arrivals from the ``clk`` pin to the
lane's registers and memory pins stay in the comment at the head of the
lane's Liberty views, as before.

Port budgets
------------

The lane keeps release 2.1's budgets, one set for all four placements,
which the sign-off configuration of the derivative's lane applies at every
port. Each input is driven by a ``sg13g2_buf_4`` and each output drives
10 fF. The table below gives the delays outside the lane.

====== ================ ================ ================ ================
Mode   Input max (ns)   Input min (ns)   Output max (ns)  Output min (ns)
====== ================ ================ ================ ================
func   3.00             -0.15            3.00             -0.30
shift  16.0             -0.15            16.0             -0.30
====== ================ ================ ================ ================

The flat runs through the lane pins passed at slow and fast in both modes
with these budgets held at all four placements (run 02).

Scan and spare cells
--------------------

The block keeps its 40 scan port pairs and each lane its 8 chains, with
lane ``k`` on ports ``8k`` to ``8k+7``. The table gives the chains from the
scan shift check of run 06, which shifted all 48.

========= ======== ================= ===============
Ports     Chains   Flops each        Level
========= ======== ================= ===============
0 to 31   32       331 or 332        lanes
32        1        496               column
33 to 38  6        497               column
39        1        498               ring and column
========= ======== ================= ===============

Port 39 holds one core flop, then the 110 ring-domain flops and then 387
core flops. The spare flops, 32 in each lane and 42 at the top, are on no
chain and have their clock tied low.

Each spare cluster holds the 16 cells of release 2.1. The own checks of
run 02 give the figures below.

============ ======== ======= =============== ============== ======================
Level        Clusters Cells   Share of cells  Farthest cell  Gates and flops used
============ ======== ======= =============== ============== ======================
``dpt_lane`` 32       512     2.00%           155 um         0 of 320
Top          42       672     2.06%           256 um         0 of 420
============ ======== ======= =============== ============== ======================

The farthest cell is given as its Manhattan distance to the nearest
cluster.

Hand-off files
--------------

``make handoff`` writes the files of section 11 and the spare lists for
both levels. ``make handoff-publish``, run in the derivative's tree after
the hand-off, the own checks and the clock windows, adds the files below.
It stops when any result that it reads is older than a final DEF, and when
a traced chain is broken or differs in length from the scan shift check.

================================ ==============================================
File                             Content
================================ ==============================================
``LEVEL.def``                    final layout, byte for byte the DEF that runs
                                 02 to 04 signed off
``dpt_lane_clock_windows.txt``   earliest and latest arrival (ns) at the
                                 ``clk`` pin of each lane placement and over
                                 all four, both edges, slow and fast
``LEVEL_scan_chains.txt``        each chain with its ports and length, then its
                                 flops in shift order from ``scan_in``
``LEVEL_spares.csv``             spare cells by cluster, as in release 2.2
================================ ==============================================

In the top's chain list a lane flop carries its lane instance
(``u_lane0/...``). In run 02 the fresh-session check read the 12 sessions
of both levels within 5 ps of sign-off, and the check of the top models
passed on 183 port groups in 6 sessions, typical corner included.

Clear latency
-------------

The framing-error clear works as in release 2.2. Its bound of 21 ring-clock
plus 21 core-clock periods is 588 ns at 8.00 ns, and the worst case that can
occur is 27 ring periods (540 ns), a derived figure that simulation does not
produce. The testbench's worst case, a clear behind a train of
configuration writes, reads STATUS bit 0 as 0 after 420 ns (run 03 of the
release 3.0 records, specification section 6.9).

Timing at sign-off
------------------

The table below gives the main figures beside release 2.2's, whose lane is
release 2.1's.

====================================== ================ ================
Figure                                 Release 2.2      Release 3.0
====================================== ================ ================
Setup slack, slow, lane and top        +0.203, +0.319   +0.417, +0.320
Hold slack, fast, lane and top         +0.107, +0.078   +0.102, +0.118
Flat setup, slow, and hold, fast       +0.051, +0.062   +0.049, +0.084
Insertion delay, slow and fast         3.04, 1.31       2.89, 1.24
Skew, slow and fast                    0.25, 0.15       0.23, 0.11
Hold-buffer share of cell area         1.8%             1.7%
Least lane window margin               +0.099           +0.140
Static IR drop, VDD and VSS            0.08%, 0.07%     0.07%, 0.07%
Lane utilization with spare cells      54.3%            53.79%
Power, lane and block                  44.77, 227.86 mW 39.97, 208.92 mW
====================================== ================ ================

The lane's worst setup path is the read of ``g_memory[1]`` into
``u_backtrack.word[35]`` (+0.417 ns), where release 2.1's lane was bound
by its SAD (+0.203 ns).

Open items
----------

The items below are open for release 3.0.

- Metal fill and the density rules have not been run, as for every
  release.
- The own reports give the clock and the windows at slow and fast only.
  The typical views are checked in the fresh sessions and the model check.
- The top models carry the lane models' difference from flat timing. At
  the top's ``scan_out`` ports in ``func`` the lane's slow arc is about
  0.09 ns shorter than the flat path (Kiewa-DPT paths record 06). The flat
  check of both netlists covers it and passes, and the model check does not
  see it.
- The lane's mutant draw keeps two control mutants (92 and 110) that no
  test can catch. Property checks show that neither changes a lane output
  that matters (Kiewa-DPT verification, section 9.2).
- Port 39 crosses from the ring domain into the core domain once, and the
  top's abstract and the model margins are checked as section 14 gives.

20 Release 4.0, area recovery
=============================

Release 4.0 is release 2.2's block in less standard-cell area and a smaller
outline. Its function, cycle for cycle once the reset crossings of section
21 are laid over release 2.2, its 13 lags, its 18 memories, its ports, its
register map, its clocks and modes and its constraints are those of release
2.2 (Kiewa-DPT specification, section 7). Both levels are laid
out again, and the chip must take the new abstracts, layouts and views of
both levels in place of release 2.2's. ``make signoff-4p0`` builds the
release in a tree of its own under ``build/r4p0/tree``, and its hand-off is
written into ``build/r4p0/tree/build/handoff/``. The figures are those of
run 03 of the release 4.0 records and of the own checks, reports and
hand-off on its layouts, which the release run (run 04, a clean checkout of
commit 73236ad) rebuilt byte for byte. The top level has since been
replaced with the reset crossings of section 21, which gives its new
figures, and the lane is unchanged.

What differs from release 2.2
-----------------------------

- The block measures 3589.92 x 1824.06 um (6,548,229 um2, 1.97:1) in place
  of 3740.64 x 1846.74 um, and the lane 1390.56 x 873.18 um (1,214,209 um2)
  in place of 1465.92 x 884.52 um. The outline is frozen (Kiewa-DPT
  floorplan and clocking, section 11.5).
- The lanes keep their corners and orientations. The north lanes move
  11.34 um down and the east lanes 75.36 um west (table below).
- The pins keep their edges, layers and order at both levels. The stream
  pins and the lane pins move down, and the ring and scan pins move west
  (tables below).
- Displacement bits 15:12 of every lane come from a constant, so 16 pins of
  ``out_data`` never switch (below).
- The top's abstract has no TopMetal2 obstruction, as section 5 gives.
  Release 2.2's hand-off abstract, made before release 3.0, still covered
  TopMetal2. The supply straps number 35 on ``VDD`` and 36 on ``VSS``, as in
  release 2.2.
- The lane's timing views are characterized on sign-off's extraction with a
  guard of 20 ps (below).
- Sign-off, the layout flow and every own check read the PDK's cell Liberty
  (revision 0.1.4). Release 2.2 was signed off on the flow platform's copy
  (revision 0.1.3), which has no input capacitance ranges (below).
- The insertion delay and the lane's published clock windows are new, from
  release 4.0's layouts.
- A lane chain holds 296 or 297 flops in place of 349 or 350, and the
  column's chains hold 405 to 407 in place of 496 or 497.
- The lane holds 27 spare clusters and the top 32, and none of their gates
  or flops is in use. In release 2.2 the lane held 30 and the top 36, and
  the top used 25 of its 360 gates and flops.
- Sign-off's workload power at the typical corner is 42.72 mW a lane and
  214.06 mW for the block (release 2.2: 44.77 and 227.86 mW), against the
  goals of 46.0 and 235.0 mW.
- The hand-off also holds the final DEF of each level, the lane's published
  clock windows and a scan chain list for each level, as since release 3.0.

What is unchanged
-----------------

The ports (19 ports of 91 bits at the lane and 20 of 358 bits at the top),
the beat order, the register map, the ring protocol, the line rate and the
latency are release 2.2's, because every output is the same as release
2.2's in every cycle once the crossings of section 21 are laid over it. The block holds 18 memories with 36 memory clock pins.
The core clock is 8.00 ns in functional mode, the ring clock 20 ns and the
shift clock 40 ns from the core pin, with the uncertainty and derates of
release 2.0. The constraints are release 2.2's files, and the hand-off
constraints of both levels differ from release 2.2's only in the clock
arrivals that they take from the routed layouts. The port timing of section
7 with the changes of release 2.0 therefore stands, and the lane keeps
release 2.1's port budgets, one set for all four placements, as section 19
gives them. The resets are those of section 8. The supply pair, the 6 um
TopMetal2 straps in pairs on a 50 um pitch that end 19.68 um inside the
west and east edges, and the layers of section 5 are kept, and every strap
of each net must be joined, as before.

Placement and pins
------------------

The table below gives the lane placements in the top's coordinates, from
the final DEF of the hand-off.

=========== ======= ============= ==================== ====================
Instance    Corner  Orientation   Origin (um)          Release 2.2 (um)
=========== ======= ============= ==================== ====================
``u_lane0`` NW      MY            (19.68, 931.98)      (19.68, 943.32)
``u_lane1`` NE      R0            (2179.68, 931.98)    (2255.04, 943.32)
``u_lane2`` SW      R180          (19.68, 18.90)       (19.68, 18.90)
``u_lane3`` SE      MX            (2179.68, 18.90)     (2255.04, 18.90)
=========== ======= ============= ==================== ====================

The top's pin groups are given below from the same DEF, beside those of
release 2.2's final DEF. Each group keeps its edge, its layers and its
order along the edge.

========================================== ====== ======================== ====================== =================
Ports                                      Edge   Position (um)            Release 2.2 (um)       Layers
========================================== ====== ======================== ====================== =================
``rf_valid``, ``rf_ready``, ``rf_first``,  west   y 898.38 to 925.68       y 909.72 to 937.02     Metal3, Metal5
``rf_data[127:0]``
``out_valid``, ``out_ready``,              east   y 898.38 to 925.68       y 909.72 to 937.02     Metal3, Metal5
``out_first``, ``out_data[127:0]``
``clk``, ``rst_n``                         south  x 9.12 and 11.04         x 9.12 and 11.04       Metal2
``ring_clk``, ``ring_rst_n``,              north  x 1428.48 to 1433.28     x 1503.84 to 1508.64   Metal2, Metal4
``ring_in_*``, ``ring_out_*``
``scan_en``, ``scan_mode``                 south  x 1421.28                x 1496.64              Metal2, Metal4
``scan_in``, ``scan_out`` 0-7, 16-23,      south  x 1422.24 to 1440.48     x 1497.60 to 1515.84   Metal2, Metal4
32-35
``scan_in``, ``scan_out`` 8-15, 24-31,     south  x 2149.92 to 2168.16     x 2225.28 to 2243.52   Metal2, Metal4
36-39
========================================== ====== ======================== ====================== =================

Every stream pin moves 11.34 um down and every ring and scan pin 75.36 um
west. Only ``clk`` and ``rst_n`` stay where they were. The ring and scan
pins sit where release 3.0 placed them, since both releases have the same
die width.

The lane's 91 pins keep the west edge, Metal3, the 3.36 um pitch and the
order of release 2.1's lane. They span y 285.60 to 588.00 um in the lane's
own coordinates (291.06 to 593.46 um in release 2.2), with ``clk`` at
y 426.72 um (432.18 um). The lane's supply pins stay on TopMetal1.

Constant displacement bits
--------------------------

Displacement lies between 0 and 256*(``LAGS``-1), which is 3,072 (0x0C00)
at 13 lags (specification, section 2.6), so its bits 15:12 are 0 in every
beat, as in release 2.2. Release 2.2 carried them through its output
registers. Release 4.0 carries 12 displacement bits from the fit to the
output and drives bits 15:12 of every lane from one tie-low cell through
buffers (specification, section 7.4). The pins below are therefore low at
all times, in both modes and during either reset.

====== ========================
Lane   Constant pins
====== ========================
0      ``out_data[15:12]``
1      ``out_data[47:44]``
2      ``out_data[79:76]``
3      ``out_data[111:108]``
====== ========================

These pins have no timing arc and no function in the top's Liberty models
and no timed path in the netlist. A chip session on the netlist finds no
path through them, but one on the models lists a chip register that they
drive as an unconstrained endpoint. The chip should therefore set
``set_case_analysis 0`` on the 16 pins of its block instance (design
review, row N4). A chip-level test sees them tied low. Sign-off lists the 16 pins
as allowed constant outputs with this reason. Strain bit 15 of each lane
(``out_data[32k+31]``) always equals bit 14 (``out_data[32k+30]``), as in
release 2.2, and both pins are now driven from one output register.

Clock
-----

The clock keeps the structure of section 6. The table below gives the
block's insertion delay from the edge at ``clk`` to its 12,662 sinks, flops
and the 36 memory clock pins together, without derates, from the own
checks on the layouts of run 03. It includes the delay of the assumed
driver.

======== ============= ============ ========== ==========================
Corner   Earliest (ns) Latest (ns)  Skew (ns)  Release 2.2, latest, skew
======== ============= ============ ========== ==========================
slow     2.707         3.033        0.325      3.04, 0.25
fast     1.159         1.299        0.140      1.31, 0.15
======== ============= ============ ========== ==========================

With the 5% derates the arrivals spread from 2.572 to 3.184 ns at slow and
from 1.101 to 1.364 ns at fast. The limits of 5.1 ns insertion and 0.7 ns
skew are unchanged.

The lane's clock is published as the earliest and latest arrival at its
``clk`` pin, over all four placements, from ``make clock-windows`` on the
layouts of run 03. The table below gives the windows with the 5% derates,
beside those of release 2.2's hand-off.

======== ==================== ==================== ====================== ======================
Corner   Leading edge (ns)    Trailing edge (ns)   Release 2.2, leading   Release 2.2, trailing
======== ==================== ==================== ====================== ======================
slow     1.169 to 1.332       1.167 to 1.324       1.196 to 1.353         1.193 to 1.345
fast     0.511 to 0.587       0.517 to 0.593       0.524 to 0.600         0.530 to 0.605
======== ==================== ==================== ====================== ======================

The budgets hold for every arrival inside these windows. The margins below
count the lane's own share from its mean clock arrival, while the lane's
constraints count it from the arrival at its reference register, which lies
about 0.09 ns later at slow, so the output margins are that much smaller
than given and the input margins that much larger (design review, row N2).
Flat timing, which times the true arrivals, holds every budget. The least
margins over both corners are 0.480 ns for input setup, 0.136 ns for input
hold, 0.125 ns for output setup and 0.273 ns for output hold (release 2.2: 1.248,
0.099, 0.145 and 0.296 ns). Input setup lost most, because the top's share
of the lane inputs at slow grew from 1.381 to 2.074 ns of the 3.00 ns
outside share. The windows are published in ``dpt_lane_clock_windows.txt``
and, with the arrivals inside the lane, as a comment at the head of each
lane view.

Timing views and cell libraries
-------------------------------

The lane's timing views are written from the lane's final database, one
corner in each session with only that corner's libraries loaded, because a
session that holds several corners gives every view the slow clock to
output. A chip must likewise load one corner's views in each session. Each
view is timed on sign-off's extraction of the final DEF at its corner's RC
(maximum at slow, nominal at typical, minimum at fast), which is written
beside the views before they are made. These parasitics are the hand-off's
``dpt_lane_{max,nom,min}.spef`` byte for byte, apart from the date in their
header. The views are written from the lane's functional constraints without
the port driver, so that the top times its own drivers. Every setup and
hold check and every clock-to-output arc is then made 20 ps harder
(``r4p0/flow/dpt_lane/views.tcl``). The guard was raised from 10 ps
because, before any guard, the view of one output (``u_lane3/trk_cost[5]``)
was 12.6 ps optimistic against flat timing at slow hold on the same
parasitics (specification, section 7.7). ``make check-views`` compared all
1,056 lane pin checks of the four placements in run 03 and found every view
13.1 to 26.4 ps harder than flat timing. The top's Liberty models are
written with these views and carry the same guard.

The views cover ``func`` alone. The top's ``shift`` sessions use them too,
and ``scan_en`` and ``scan_mode`` have no arc in them, because ``func``
holds both low. At the top both modes hold ``scan_en`` and ``scan_mode`` by
case analysis, so no path from either pin is timed in any mode, and the
top's models carry no arc for them either. A chip that switches
``scan_en`` between shift and capture has no timing for that switch from
the block (design review, row N5).

The ``minimum_period`` of each top model is the column's own, 7.664 ns at
slow, and leaves out the lanes, whose views give 7.922 ns. The block's
shortest core period is the larger of the two, as flat timing gives
(+0.078 ns of setup slack at 8.00 ns), so a chip must not read the block's
margin from the top model's clock-pin check (design review, row N1).

Two revisions of the PDK's cell Liberty exist at the same three corners.
Release 4.0 reads the PDK's own copy at every step. Both sign-off
configurations name it for each corner, and the layout flow, the lane
views, the hand-off's own sessions (``r4p0/flow/handoff/corners.tcl``),
flat timing, ``check-views`` and the clock windows read it too. The table
below gives the two copies.

============= ====================================== ======== ======================================
Copy          Location                               Revision Read by
============= ====================================== ======== ======================================
PDK           ``$PDK_ROOT/ihp-sg13g2/libs.ref/``     0.1.4    every step of release 4.0
              ``sg13g2_stdcell/lib``
Flow platform copy in the flow's IHP SG13G2 platform 0.1.3    sign-off when no corner names a file,
                                                              and the sign-off of release 2.2
============= ====================================== ======== ======================================

The files are ``sg13g2_stdcell_slow_1p08V_125C.lib``,
``sg13g2_stdcell_typ_1p20V_25C.lib`` and
``sg13g2_stdcell_fast_1p32V_m40C.lib`` in both copies. Every step reads the
memory from the PDK's ``sg13g2_sram`` library
(``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``
and ``_fast_1p32V_m55C``), whose fast corner is at -55 C. Revision 0.1.4
gives the input pins rise and fall capacitance ranges, and the timer loads
late paths with the upper end of each range. Revision 0.1.3 gives one value
for each pin. Apart from the ranges, the two revisions differ by at most
4.2 ps in a delay table (``sg13g2_a21oi_2`` at slow) and 2.8 ps in a flop's
setup or hold table, and their pin capacitances agree within 0.1%, except
at ``RESET_B`` of ``sg13g2_sdfrbp_1`` (-4.2% at slow in 0.1.4) and of
``sg13g2_sdfrbp_2`` (+5.7% at fast). On the lane's final layout and
sign-off's extraction, the worst setup path at slow reads +0.078 ns with
revision 0.1.4 and +0.232 ns with 0.1.3 (run 03). A chip must time
release 4.0's views and netlists with revision 0.1.4, because revision
0.1.3 is optimistic on late paths.

The ECO stages of both levels time the routed and the repaired layouts on
OpenROAD's extraction of their DEFs, with the PDK's rules and the corner
scaling that sign-off uses, in place of the router's extraction. The ECO's
last report and sign-off agree within 1 ps at slow (+0.078 ns on both for
the lane, +0.336 and +0.337 ns for the top).

The ``area`` attribute of the Liberty models is the one that the model
writer gives (5,968,714 um2 for the top and 1,155,842 um2 for the lane), not
the outline, which an area roll-up takes from the abstract's ``SIZE``.

Scan and spare cells
--------------------

The block keeps its 40 scan port pairs and each lane its 8 chains, with
lane ``k`` on ports ``8k`` to ``8k+7``. The table gives the chains from the
scan shift check of run 05, which shifted all 48.

========= ======== ================= ===============
Ports     Chains   Flops each        Level
========= ======== ================= ===============
0 to 31   32       296 or 297        lanes
32        1        405               column
33 to 38  6        406               column
39        1        407               ring and column
========= ======== ================= ===============

Port 39 starts on one core flop and then runs through the ring-domain
flops, as since release 2.0. The spare flops, 27 in each lane and 32 at the
top, are on no chain and have their clock tied low.

Each spare cluster holds the 16 cells of release 2.1. The own checks of
run 03 give the figures below.

============ ======== ======= ================== ============== ======================
Level        Clusters Cells   Share of cell area Farthest cell  Gates and flops used
============ ======== ======= ================== ============== ======================
``dpt_lane`` 27       432     1.79%              159 um         0 of 270
Top          32       512     1.89%              253 um         0 of 320
============ ======== ======= ================== ============== ======================

The farthest cell is given as the Manhattan distance from a cell's origin to
the centre of its cluster. ``LEVEL_spares.csv`` marks each spare ``free`` or ``tie``.

Hand-off files
--------------

``make handoff`` writes the files of section 11 and the spare lists, and
``make handoff-publish``, run after the own checks, ``check-views`` and the
clock windows, adds the DEFs, the lane's clock windows and the chain lists.
The model check and ``check-views`` each record a digest of every hand-off
file that they read, and ``handoff-publish`` stops when a file no longer
matches its record. The lane views are compared without the window comment,
which ``make clock-windows`` writes after both checks. The hand-off of run
03 was published after this comparison passed. The table
below lists the set in ``build/r4p0/tree/build/handoff/``.

================================================= ====================================== ===============
File                                              Content                                Mode or corner
================================================= ====================================== ===============
``dpt_lane/dpt_lane.gds``                         lane layout                            all
``dpt_lane/dpt_lane.lef``                         lane abstract, signal pins on Metal3,  all
                                                  supply pins on TopMetal1, obstructions
                                                  on Metal1 to TopMetal1
``dpt_lane/dpt_lane.def``                         final lane layout                      all
``dpt_lane/dpt_lane.v``                           final lane netlist                     all
``dpt_lane/dpt_lane_{slow,typ,fast}.lib``         lane timing views, the published       ``func``, one
                                                  windows as a comment                   corner each
``dpt_lane/dpt_lane_{max,nom,min}.spef``          lane parasitics                        slow, typ, fast
``dpt_lane/dpt_lane.func.{slow,typ,fast}.sdc``    lane constraints with its port budgets ``func``, each
                                                                                         corner
``dpt_lane/dpt_lane.shift.{slow,typ,fast}.sdc``   lane constraints with its port budgets ``shift``, each
                                                                                         corner
``dpt_lane/dpt_lane_clock_windows.txt``           earliest and latest arrival at the     slow, fast
                                                  lane's ``clk`` pin, each placement
                                                  and all four
``dpt_lane/dpt_lane_scan_chains.txt``             8 chains, flops in shift order         ``shift``
``dpt_lane/dpt_lane_spares.csv``                  27 spare clusters, 432 cells           all
``kiewa_dpt/kiewa_dpt.gds``                       block layout with lanes, memories and  all
                                                  filler cells
``kiewa_dpt/kiewa_dpt.lef``                       block abstract, supply pins on         all
                                                  TopMetal2, obstructions on Metal1 to
                                                  TopMetal1
``kiewa_dpt/kiewa_dpt.def``                       final top layout                       all
``kiewa_dpt/kiewa_dpt.v``                         final top netlist, lanes as instances  all
``kiewa_dpt/kiewa_dpt_{slow,typ,fast}.lib``       top timing models                      ``func``, one
                                                                                         corner each
``kiewa_dpt/kiewa_dpt_shift_{slow,typ,fast}.lib`` top timing models                      ``shift``, one
                                                                                         corner each
``kiewa_dpt/kiewa_dpt_{max,nom,min}.spef``        top parasitics                         slow, typ, fast
``kiewa_dpt/kiewa_dpt.func.{slow,typ,fast}.sdc``  top constraints                        ``func``, each
                                                                                         corner
``kiewa_dpt/kiewa_dpt.shift.{slow,typ,fast}.sdc`` top constraints                        ``shift``, each
                                                                                         corner
``kiewa_dpt/kiewa_dpt_scan_chains.txt``           40 chains, flops in shift order, lane  ``shift``
                                                  flops with their instance
``kiewa_dpt/kiewa_dpt_spares.csv``                32 spare clusters, 512 cells           all
``check.txt``, ``model_check.txt``                fresh-session check and model check    every session
                                                  reports
================================================= ====================================== ===============

The published lane views of run 03, without their window comment, are byte
for byte the views that the top's sign-off read, as its recorded input
checksums show, and the GDS of both levels and the lane abstract are those
that sign-off read. In run 03 the fresh-session check read the 12 sessions of
both levels within 5 ps of sign-off, and the model check passed on 183 port
groups in 6 sessions, typical corner included.

Timing at sign-off
------------------

The table below gives the main figures beside release 2.2's, whose lane is
release 2.1's. Release 2.2's slacks were read with cell Liberty revision
0.1.3 and release 4.0's with 0.1.4.

====================================== ================== ==================
Figure                                 Release 2.2        Release 4.0
====================================== ================== ==================
Cell area, lane and top (um2)          384,070, 455,081   335,811, 378,417
Setup slack, slow, lane and top        +0.203, +0.319     +0.078, +0.337
Hold slack, fast, lane and top         +0.107, +0.078     +0.098, +0.100
Flat setup, slow, and hold, fast       +0.051, +0.062     +0.078, +0.098
Insertion delay, slow and fast         3.04, 1.31         3.03, 1.30
Skew, slow and fast                    0.25, 0.15         0.33, 0.14
Hold-buffer share of cell area         1.8%               2.0%
Least lane window margin               +0.099             +0.125
Static IR drop, VDD and VSS            0.08%, 0.07%       0.06%, 0.08%
Lane utilization with spare cells      54.3%              54.11%
Power, lane and block                  44.77, 227.86 mW   42.72, 214.06 mW
====================================== ================== ==================

Open items
----------

The items below are open for release 4.0.

- Metal fill and the density rules have not been run, as for every release.
- Every check of release 4.0 reads cell Liberty revision 0.1.4. No check
  is run with the flow platform's revision 0.1.3, which gives the lane's
  worst path 0.154 ns more setup slack at slow.
- The lane views cover ``func`` alone, the 16 constant pins have no arc
  and no function in the top's models, ``scan_en`` and ``scan_mode`` are
  not timed in any mode, and the top models' ``minimum_period`` leaves out
  the lanes (design review, rows N1, N4 and N5).
- The published output margins of the lane windows are about 0.09 ns too
  large at slow (design review, row N2).
- The top abstract leaves TopMetal2 open between the straps, so the chip
  places its own blockage there (design review, row N3).
- The top GDS holds every shape of the cells that the lane also uses twice,
  which the chip's merge inherits (design review, row N8). The geometry is
  the same, and sign-off's DRC and LVS passed on it.
- The clock and hold report is written to
  ``build/r4p0/tree/build/reports/clock_report.txt`` beside the hand-off and
  not into it. The lane port budgets document gives the windows of release
  4.0 in its section for it.
- The own reports give the clock and the windows at slow and fast only.
  The typical views are checked in the fresh sessions and the model check.
- Port 39 crosses from the ring domain into the core domain once, and the
  top's abstract and the model margins are checked as section 14 gives.

21 Reset crossings, releases 3.0 and 4.0
========================================

Releases 3.0 and 4.0 carry the repaired clock-domain crossings of Kiewa-DPT
specification, section 8. A reset of either domain no longer lets the block
complete a transfer with a word taken before the reset, and no reset of one
domain reaches a register of the other except through a synchronizer. The
lanes are unchanged, byte for byte in their final DEFs, and so are their
abstracts, layouts and views. Both top levels are laid out again from
synthesis in their frozen outlines, so the chip must take the new top
abstract, layout, netlist, views and parasitics of each release in place of
those released at commits 1e26c75 (release 3.0) and 73236ad (release 4.0).

What the chip sees
------------------

- The ports, the register map, the ring protocol, the line rate, the
  latency, the clocks, the modes and the constraint files are unchanged.
- After a core reset, ``rf_ready`` rises within 8 ring-clock periods plus 8
  core-clock periods after the later release of ``rst_n`` and
  ``ring_rst_n`` (interface section 2.2), and never on a file taken before
  the reset.
- After a ring reset, LINE_COUNT and STATUS read 0 until the core's state
  has arrived, within 12 ring-clock periods plus 6 core-clock periods after
  ``ring_rst_n`` rises. A read whose nibble 1 is taken at the fifth ring
  edge after ``rst_n`` falls, or later, returns 0 until the core has sent
  its new state (interface section 3.2).
- A line whose beat 0 is accepted 12 ring-clock plus 12 core-clock periods
  or more after ``ring_rst_n`` rises takes the reset values (specification
  section 4.2).
- Each transfer between the clocks starts one source-clock period later.
  The bound of a STATUS clear becomes 23 ring-clock plus 23 core-clock
  periods (644 ns at 8.00 ns), and a clear written after ``rst_n`` rises is
  handled from the fifth ring edge in place of the third (specification
  section 2.11, interface section 4).
- The resets keep their minimum low time of 40 ns. Section 8 gives when the
  clocks must run while a reset is low.

The top level
-------------

The crossings add six flops in the column and the ring domain, so the
chains of ports 32 to 39 change length and order. The table below gives
each release's top against the layout it replaces, from sign-off's
recorded runs.

===================== ===================== ===================== ===================== =====================
Figure                Release 4.0           Release 4.0 at        Release 3.0           Release 3.0 at
                                            73236ad                                     1e26c75
===================== ===================== ===================== ===================== =====================
Cell area (um2)       379,391               378,417               453,455               454,273
Setup, sign-off (ns)  +0.336                +0.337                +0.326                +0.320
Hold, sign-off (ns)   +0.116                +0.100                +0.116                +0.118
Workload power (mW)   213.78                214.06                208.64                208.92
Clear latency         320 ns                300 ns                420 ns                420 ns
Longest scan chain    407                   406                   498                   497
Insertion delay (ns)  3.02                  3.03                  2.95                  2.89
Skew (ns)             0.31 (0.60 derated)   0.33 (0.61 derated)   0.27 (0.55 derated)   0.23 (0.51 derated)
Least window margin   0.156 ns              0.125 ns              0.142 ns              0.140 ns
===================== ===================== ===================== ===================== =====================

The own checks and the hand-off of both releases were run again on the new
tops, and each passed: the model check, the hand-off sessions, scan,
unknown-state, flat timing, the targets, the clock windows and, for release
4.0, the lane views and the flow's correlation with sign-off (run 05 of the
release 4.0 records and run 06 of the release 3.0 records).
