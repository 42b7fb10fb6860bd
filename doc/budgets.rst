.. ===========================================================================
.. budgets.rst  Port budgets of the hardened lane
.. ===========================================================================

===========================
Kiewa-DPT lane port budgets
===========================

1 Design
========

The lane ``dpt_lane`` is hardened once and placed four times, so one set of
port budgets must hold at all four placements. Every lane input except
``trk_ready`` goes straight to a register, and every output comes from
one. On the top side each lane port is served by a column register that
branches from the lane's clock feed close to the lane pins. The budgets
are derived as if a path across the lane boundary joined two registers that
share only the clock trunk. The built tree also shares the lane feed down to
that branch, so the derivation overstates the unshared tree, and the
published windows of section 4 give no credit for the shared part either.

Budgets count from the mean clock arrival at the lane's registers, as the
constraints write them with ``at_mean_arrival``. The 5% derate slows one
branch of the tree and speeds the other, and about 2.6 ns of unshared tree
on each side costs 0.26 ns in each direction, for setup and for hold. Every
budget carries that 0.26 ns.

2 Derivation
============

2.1 Setup
---------

The outside share of a lane input is the column register's clock-to-output
delay, its wire to the lane pin, the unshared tree and the spread of the
column's port registers about their mean arrival. The outside share of a
lane output is the wire from the lane pin, the column register's setup
time, the unshared tree and the same spread. The table below gives the
slow-corner figures with the late derate.

==================================================== ========== ==========
Part                                                 Input (ns) Output (ns)
==================================================== ========== ==========
Column register clock to output                      0.45
Wire and repeaters, up to 500 um                     0.60       0.60
Column register setup                                           0.33
Unshared clock tree at 5% derate                     0.26       0.26
Port register spread about the mean arrival          0.30       0.30
Sum                                                  1.61       1.49
Budget                                               3.00       3.00
Left to the top for detours and repair               1.39       1.51
==================================================== ========== ==========

Inside the lane, an input has 8.70 - 0.26 - 3.00 = 5.44 ns from its pin to
the setup point of its register, and an output has the same from the
register's clock pin to the lane pin. After placement, with ideal clocks,
the lane's input paths had at least 2.27 ns of slack against this budget
and its output paths 4.56 ns.

``trk_ready`` is the one input that does not end on a single register. It
drives the enables of the backtracker's output skid buffer directly, so its
inside path fans out to every entry register and is the longest input path
of the lane. It keeps the common budget of 3.00 ns, because that path fits in
the 5.44 ns inside share with margin. In the lane's sign-off (run 07 of the
lane records, rerun at commit 887df8a) its worst setup slack is 2.18 ns at the slow corner, against
at least 3.81 ns for the inputs that go straight to a register. A budget of
its own would only give the top time that its register beside the lane pin
does not need.

2.2 Hold
--------

At the fast corner with the early derate, the earliest input from a column
register arrives 0.12 ns (clock to output) plus 0.02 ns (wire) after its
edge. With the column clocked 0.26 ns early against the lane, the input's
minimum delay is 0.14 - 0.26 = -0.12 ns, rounded to -0.15 ns. An output
must reach the column register no earlier than its hold time (0.06 ns)
plus 0.26 ns less the 0.02 ns of wire, which gives an output minimum delay
of -0.30 ns. The lane repairs hold against these figures, so the top adds no
hold buffers on lane ports.

3 Budgets
=========

The budgets below are written into the lane's constraints for both modes.
Shift mode gives 16 ns of its 40 ns period to the outside, as the top's
own shift budget does, and keeps the hold figures because the clock tree is
the same.

========= ============== ============ ============ ============= =============
Mode      Clock period   Input max    Input min    Output max    Output min
========= ============== ============ ============ ============= =============
func      8.70 ns        3.00 ns      -0.15 ns     3.00 ns       -0.30 ns
shift     40.0 ns        16.00 ns     -0.15 ns     16.00 ns      -0.30 ns
========= ============== ============ ============ ============= =============

Every port but ``clk`` has a ``sg13g2_buf_4`` driver, and every output a
10 fF load. Clock to output, setup and hold figures above are estimates
from the slow-corner synthesis reports and the cells' fast-corner tables,
and flat timing of both levels with extracted parasitics at all four
placements is the check that replaces them.

4 Published clock
=================

4.1 Windows
-----------

The lane's clock is published by the tolerance method, as the earliest and
latest arrival of its leading and trailing edges (Distortion and Tolerance
Mechanisms in High-Speed Clock Delivery, section on clock tolerance). Two
sets of windows are given. The first is at the lane's ``clk`` pin, from the
flat timing of the routed top with all four lanes and their parasitics, and
covers every placement. The second is inside the lane, from its ``clk`` pin
to its sinks, from the routed lane alone timed with the transition that the
top delivers at the pin (0.064 ns rising and 0.060 ns falling at slow,
0.029 ns and 0.028 ns at fast). Both take the 5% derates of the
constraints, early 0.95 and late 1.05 on cells and nets. The parasitics are
the hand-off SPEFs of both levels, whose capacitance is scaled by 1.12 at
slow and 0.88 at fast with resistance at nominal, as sign-off does.
Arrivals of the trailing edge count from the ideal falling edge at the core
pin.

``make clock-windows`` writes the figures to build/reports/clock_windows.txt,
which the lane's timing views and the integration notes take as they stand.
The table below gives them from run 09 of the top records, the full
``make signoff`` of commit 1aeeda2 (run 03 of the report records).

=================================== ======== ================ ================
Place                               Corner   Leading (ns)     Trailing (ns)
=================================== ======== ================ ================
``clk`` pin, all four lanes         slow     1.198 to 1.354   1.194 to 1.345
Inside, registers on input ports    slow     1.369 to 1.626   1.335 to 1.576
Inside, registers on output ports   slow     1.375 to 1.626   1.335 to 1.571
Inside, all 2,798 flops             slow     1.364 to 1.634   1.332 to 1.587
Inside, 8 macro clock pins          slow     1.371 to 1.608   1.340 to 1.565
``clk`` pin, all four lanes         fast     0.521 to 0.598   0.527 to 0.604
Inside, registers on input ports    fast     0.573 to 0.697   0.558 to 0.677
Inside, registers on output ports   fast     0.573 to 0.697   0.558 to 0.677
Inside, all 2,798 flops             fast     0.573 to 0.704   0.558 to 0.686
Inside, 8 macro clock pins          fast     0.565 to 0.664   0.556 to 0.654
=================================== ======== ================ ================

The four pins lie within 0.007 ns of one another at slow and 0.005 ns at
fast, so one window serves every placement. The trailing edge keeps within
0.01 ns of the leading edge at the pin and within 0.06 ns inside, because
the tree holds only non-inverting buffers and two clock gates. The mean
arrival of the lane's flops from its pin, from which the budgets count, is
1.497 ns at slow and 0.645 ns at fast. Shift mode uses the same tree, so its
leading windows are the same and its trailing edge counts from 20 ns.

4.2 Window arithmetic
---------------------

A path across the lane boundary joins a column register, clocked anywhere
in its window from C\ :sub:`e` to C\ :sub:`l`, and a lane register, clocked
at the lane pin anywhere from P\ :sub:`e` to P\ :sub:`l` plus its inside
arrival. The lane's own timing covers the part from its mean arrival M to
its registers, so only two clock terms reach the top.

* A = C\ :sub:`l` - (P\ :sub:`e` + M), the column clocked late against the
  lane's earliest reference, binds input setup and output hold.
* B = (P\ :sub:`l` + M) - C\ :sub:`e`, the lane's latest reference against
  the column clocked early, binds input hold and output setup.

With D the top's share of a path outside the clock (column clock to lane
pin for inputs, lane pin to the column register's setup or hold point for
outputs), the published budgets hold for any arrival inside the windows
when the four margins below are not negative.

=============== ===================================
Check           Margin
=============== ===================================
Input setup     input max - A - D\ :sub:`max`
Input hold      D\ :sub:`min` - B - input min
Output setup    output max - B - D\ :sub:`max`
Output hold     D\ :sub:`min` - output min - A
=============== ===================================

The column windows are those of the 140 or 141 registers on each lane's
ports, the worst over the four banks, and D is the worst over the paths
through the lane pins in the same flat sessions. The table below gives the
result of run 09 of the top records (commit 1aeeda2).

====== ====== ======= ======= =========== ========== ============ ===========
Mode   Corner A (ns)  B (ns)  Input setup Input hold Output setup Output hold
====== ====== ======= ======= =========== ========== ============ ===========
func   slow   0.336   0.252   1.006       0.228      0.394        0.351
func   fast   0.137   0.160   2.177       0.125      1.923        0.319
shift  slow   0.336   0.252   14.630      0.228      13.394       0.351
shift  fast   0.137   0.160   15.477      0.125      14.923       0.319
====== ====== ======= ======= =========== ========== ============ ===========

Every margin is positive, so the budgets of section 3 hold in both modes
for every arrival inside the published windows. The thinnest are input hold
at fast (0.125 ns) and output setup at slow (0.394 ns). The top's share of
that output path is 2.35 ns, which uses 1.42 ns of the 1.51 ns that
section 2.1 leaves to the top beyond its estimate of 0.93 ns. The target
fails when a margin is negative.

4.3 Origin of the 0.26 ns
-------------------------

The windows carry no credit for the tree that both registers share, so
each side counts its own insertion from the core pin. At slow the column
registers arrive at 2.81 ns on average and the lane's flops at 1.28 ns plus
1.50 ns. The 5% derate moves each side by 5% of its insertion in opposite
directions, 0.14 ns on the column and 0.14 ns on the lane, or 0.28 ns in
each direction, which is the 0.26 ns of section 1 for about 2.6 ns on each
side. Of the lane's share, 0.07 ns lies inside the lane and is carried by
its own timing against the mean arrival, so 0.06 ns reaches the top at the
pin. The rest of A is spread and balance, as the table below shows for
slow in run 09 of the top records. The column mean is the mean of the four
banks, and the lane mean is the middle of the pin window plus M.

===================================================== ==========
Part of A at slow                                     Value (ns)
===================================================== ==========
Column late derate and bank spread above the mean     0.219
Column mean against the lane mean (2.812 - 2.773)     0.039
Lane pin mean against its early arrival               0.078
A                                                     0.336
===================================================== ==========

At fast the same parts give 0.113, -0.015 and 0.039 ns, or 0.137 ns. The
column registers arrive slightly ahead of the lane's mean at fast. Both
values of A fit the 0.56 ns that section 2.1 allows for the unshared tree
and the port register spread, and A at fast stays under the 0.26 ns that
the output minimum of section 2.2 assumes.

4.4 Earlier figures
-------------------

Run 01 of the report records published the windows from the release
layouts (commit e6d11a3), with the flow's SPEF scaled to maximum and minimum
RC. Run 09 reads the hand-off parasitics, and its top carries the 29 hold
buffers of the ECO stage (run 08 of the top records). The clock tree holds
the same 3,071 cells in both runs, so the pin windows, which moved later by
0.03 to 0.04 ns at slow and by 0.05 to 0.06 ns at fast, follow from the
change of parasitics. The table below sets the main figures of the two runs
side by side.

============================================ ================ ================
Figure                                       Run 01           Run 09
============================================ ================ ================
``clk`` pin, leading, slow (ns)              1.169 to 1.317   1.198 to 1.354
``clk`` pin, leading, fast (ns)              0.476 to 0.543   0.521 to 0.598
Mean arrival of lane flops, slow, fast (ns)  1.469, 0.609     1.497, 0.645
A and B at slow (ns)                         0.367, 0.203     0.336, 0.252
A and B at fast (ns)                         0.156, 0.113     0.137, 0.160
Input hold margin at fast (ns)               0.173            0.125
Output setup margin at slow (ns)             0.474            0.394
============================================ ================ ================

4.5 Release 1.1
---------------

The edge-fit ECO of release 1.1 kept the lane's and the top's clock trees
(sign-off's frozen check). Rerouted nets beside the tree and the ECO's new
loads and buffers still move the extracted arrivals by a few picoseconds,
so the windows and margins were taken again from the release 1.1 layouts,
in run 03 of the ECO records. The windows of the hand-off lane views of
release 1.1 are these. The table gives the figures that moved.

============================================ ================ ================
Figure                                       Release 1.0      Release 1.1
============================================ ================ ================
``clk`` pin, leading, slow (ns)              1.198 to 1.354   1.196 to 1.354
``clk`` pin, leading, fast (ns)              0.521 to 0.598   0.520 to 0.598
Inside, all flops, leading, slow (ns)        1.364 to 1.634   1.364 to 1.648
Inside, all flops, leading, fast (ns)        0.573 to 0.704   0.573 to 0.704
A and B at slow (ns)                         0.336, 0.252     0.333, 0.254
A and B at fast (ns)                         0.137, 0.160     0.137, 0.160
Input hold margin at fast (ns)               0.125            0.125
Output setup margin at slow (ns)             0.394            0.391
============================================ ================ ================

Every margin stays positive, and the budgets of section 3 hold for release
1.1 as they stand.


5 125 MHz grade
===============

5.1 Design
----------

The 125 MHz grade implements release 1.1's function again at a core period
of 8.00 ns, with the outline, pins, macros and the four lane placements of
releases 1.0 and 1.1. The ring clock (20 ns), the shift clock (40 ns), the
uncertainty (0.26 ns setup, 0.05 ns hold), the 5% derates and the outside
budgets of the RF ports (3.5 ns), the output bus (4.3 ns) and the ring ports
(9.0 ns) do not change. The other top ports get half the core period,
4.00 ns in place of 4.35 ns, and the crossings and the reset ports are
bounded to one core period, 8.00 ns in place of 8.70 ns. The figures of the
grade below come from its first complete build (run 01 of the grade
records), whose layouts the release run rebuilds.

5.2 Lane port budgets
---------------------

Every term of the outside shares in section 2.1 is a delay of the top's
column registers, wires and tree, none of which depends on the period. The
lane therefore keeps the budgets of section 3 in both modes, and the whole
0.70 ns comes off the inside share, which falls from 5.44 ns to
8.00 - 0.26 - 3.00 = 4.74 ns. The hold figures of section 2.2 hold unchanged,
because hold does not depend on the period either. The table below gives
the lane's worst inside paths at the slow corner in release 1.1 (run 03 of
the ECO records), the same paths moved to 8.00 ns, and the grade's own
routed lane.

============================ ========== ========== ========== =================================
Lane path                    1.1        1.1 moved  Grade      Worst path in the grade
============================ ========== ========== ========== =================================
Input                        +1.220     +0.520     +0.697     ``rst_n`` to the input counters
Output                       +2.418     +1.718     +2.026     ``trk_cost_next[3]``
============================ ========== ========== ========== =================================

A shift of the budgets towards the lane was considered and not taken. The
window margins of section 4.2 contain the budgets but not the period, and
the thinnest of them (output setup at slow, 0.391 ns in release 1.1) would
shrink by any time moved to the lane's outputs.

5.3 Published clock
-------------------

The grade's lane and top are synthesized, placed and clocked again, so the
windows and the margins of section 4.2 are taken afresh from the grade's
routed layouts by ``make clock-windows`` in the grade's build, at all four
placements and both corners. The table below gives the windows.

=================================== ======== ================ ================
Place                               Corner   Leading (ns)     Trailing (ns)
=================================== ======== ================ ================
``clk`` pin, all four lanes         slow     1.194 to 1.346   1.191 to 1.338
Inside, registers on input ports    slow     1.372 to 1.618   1.321 to 1.563
Inside, registers on output ports   slow     1.373 to 1.618   1.322 to 1.562
Inside, all flops                   slow     1.357 to 1.657   1.278 to 1.591
Inside, 8 macro clock pins          slow     1.348 to 1.620   1.268 to 1.575
``clk`` pin, all four lanes         fast     0.522 to 0.601   0.528 to 0.607
Inside, registers on input ports    fast     0.572 to 0.697   0.553 to 0.678
Inside, registers on output ports   fast     0.573 to 0.696   0.554 to 0.677
Inside, all flops                   fast     0.565 to 0.706   0.534 to 0.689
Inside, 8 macro clock pins          fast     0.557 to 0.669   0.530 to 0.659
=================================== ======== ================ ================

The margins follow from A, B and the top's shares D of the same flat
sessions, as section 4.2 defines them. Every margin is positive, so the
budgets hold for every arrival inside the windows. Against release 1.1 the
thinnest margins are input hold at fast (0.123 ns against 0.125 ns) and
output setup at slow (0.290 ns against 0.391 ns, since the top's share of
that path grew by 0.12 ns).

====== ====== ======= ======= =========== ========== ============ ===========
Mode   Corner A (ns)  B (ns)  Input setup Input hold Output setup Output hold
====== ====== ======= ======= =========== ========== ============ ===========
func   slow   0.358   0.237   0.355       0.236      0.290        0.358
func   fast   0.149   0.160   1.977       0.123      1.907        0.312
shift  slow   0.358   0.237   14.737      0.236      13.290       0.358
shift  fast   0.149   0.160   15.505      0.123      14.907       0.312
====== ====== ======= ======= =========== ========== ============ ===========

5.4 Resets and crossings
------------------------

Every bound of one core period moves with the period, in both modes: the
top's reset ports, both handshake crossings, and the reset into the lanes
in shift mode, whose bound is one core period less the lane's own tree and
0.35 ns, about 8.00 - 1.50 - 0.35 = 6.15 ns. The reset into the lanes in
functional mode keeps its bound, the lane's outside share less 0.35 ns plus
the reset setup of the lane view. The table below gives the slow corner.

================================ ========== ========== ==========
Path                             1.1        1.1 moved  Grade
================================ ========== ========== ==========
Reset ports, func                +5.347     +4.647     +6.696
Reset ports, shift               +3.548     +2.848     +2.045
Handshake crossings, func        +7.074     +6.374     +5.683
================================ ========== ========== ==========

5.5 Binding classes at 8.00 ns
------------------------------

A path between two registers on the core clock loses the whole 0.70 ns, as
does every bound of one core period (section 5.4). A path from or to a top
port with a half-period budget loses 0.35 ns, since its outside share falls
by the other 0.35 ns. Ports with fixed budgets lose 0.70 ns, the ring ports
nothing, and hold and shift setup against the shift clock nothing. The
table below applies these rules to the classes that bind at 8.70 ns, at the
slow corner, from release 1.0's path classes (run 10 of the top records)
and release 1.1's (run 03 of the ECO records), and gives the grade's own
figures from ``make path-classes`` in its build.

====================================== ======== ======== ======== ======== ====================================
Class                                  1.0      1.1      moved    Grade    Worst path in the grade
====================================== ======== ======== ======== ======== ====================================
Lane, add-compare-select loop          +0.504   +0.495   -0.205   +0.546   ``u_acs.metric`` to ``u_acs.metric``
Lane, memory read                      +0.927   +0.927   +0.227   +0.253   macro 2 to ``u_backtrack.word``
Top, reorder memory read               +0.829   +0.829   +0.129   +0.341   north macro to ``u_reorder.read_data``
Top, scan inputs in func               +0.142   +0.141   -0.209   +1.166   ``scan_in[4]`` to ``u_lane0``
Top, scan outputs in func              +0.538   +0.538   +0.188   +0.430   ``u_lane1/scan_out[3]``
Top, register to register              +2.149   +2.149   +1.449   +1.458   the output stage's read index
Top, RF inputs                         +1.873   +1.874   +1.174   +1.081   ``rf_valid``
Top, ``out_ready``                     +1.774   +1.774   +1.074   +1.249   to the output stage's fill count
Top, output bus                        +2.432   +2.432   +1.732   +1.667   ``out_data[107]``
Top, lane inputs (column side)         +3.071   +3.029   +2.329   +1.251   core reset into ``u_lane3``
Top, lane outputs (column side)        +3.257   +3.247   +2.547   +2.908   ``in_ready`` to the feed head
====================================== ======== ======== ======== ======== ====================================

The memory reads keep positive slack only because they had more than the
0.70 ns to lose. The macro's clock to output of about 7.0 ns at slow (the
lane's placed path with ideal clocks) leaves about 0.4 ns at 8.00 ns for the
wire and the capture flop's setup, so the memory reads bind the grade at
both levels. The tree balances the macro clock pins with the flops, as at
8.70 ns. Two classes fail when
implemented as before, and both are fixed in the layout, not the RTL.

* The add-compare-select loop is a chain of about 30 cells from the metric
  registers through the adder, the comparison and the selection back to the
  metric registers. Synthesis at 8.00 ns maps it for the tighter clock, the
  metric and cost registers of each lag group stay beside the macro that
  stores their lags, and setup repair after the tree sizes it. Placed with
  ideal clocks the loop keeps +0.81 ns, against +1.00 ns for release 1.0 at
  8.70 ns, and routed and extracted it keeps +0.546 ns at slow, so it no
  longer binds the lane.
* ``scan_in[39]`` times against the ring reset synchronizer's scan data pin
  in functional mode, because the scan enable does not remove the pin's
  setup check. The input delay counts from the core clock's mean arrival
  (about 2.9 ns at slow), while the crossing's bound of one core period
  ignores the ring flop's clock latency, so the path has 8.00 - 4.00 -
  2.9 ns less the flop's setup. In release 1.1, 0.81 ns of its 0.92 ns was
  hold delay for shift mode, where the ring flops are clocked through the
  clock mux after the core flops, and the flop already sat at the pin. The
  ring chain therefore starts on the core flop nearest ``scan_in[39]``. Its
  input path is timed on the core clock with latency on both sides, and the
  ring flop behind it is reached from a register, whose crossing bound
  carries no clock reference. The same top laid out with the chain as in
  release 1.1 closed at +0.096 ns on this path, the top's worst, because
  repair traded part of the hold delay for setup. With the chain's new head
  the path is off the list of worst paths, and the scan inputs bind at
  +1.166 ns on a lane's scan input (run 01 of the grade records).

6 Release 4.0
=============

6.1 Budgets
-----------

Release 4.0 keeps the lane port budgets of the grade (section 5.2), one set
for all four placements, and the lane's constraints are release 2.2's
files. Its lane and top are laid out again in a smaller outline, so the
windows and margins are taken afresh from its final layouts (run 03 of the
release 4.0 records, repeated by the release run 04) by
``make clock-windows`` in release 4.0's build.

6.2 Published clock
-------------------

The table below gives the windows with the 5% derates.

=================================== ======== ================ ================
Place                               Corner   Leading (ns)     Trailing (ns)
=================================== ======== ================ ================
``clk`` pin, all four lanes         slow     1.169 to 1.332   1.167 to 1.324
Inside, registers on input ports    slow     1.440 to 1.673   1.369 to 1.620
Inside, registers on output ports   slow     1.446 to 1.663   1.374 to 1.620
Inside, all flops                   slow     1.435 to 1.738   1.368 to 1.626
Inside, 8 macro clock pins          slow     1.420 to 1.638   1.377 to 1.581
``clk`` pin, all four lanes         fast     0.511 to 0.587   0.517 to 0.593
Inside, registers on input ports    fast     0.606 to 0.715   0.583 to 0.700
Inside, registers on output ports   fast     0.608 to 0.714   0.586 to 0.700
Inside, all flops                   fast     0.603 to 0.737   0.583 to 0.701
Inside, 8 macro clock pins          fast     0.596 to 0.692   0.582 to 0.672
=================================== ======== ================ ================

The margins below follow from A, B and the top's shares D of the same flat
sessions, as section 4.2 defines them, and every one is positive.

====== ====== ======= ======= =========== ========== ============ ===========
Mode   Corner A (ns)  B (ns)  Input setup Input hold Output setup Output hold
====== ====== ======= ======= =========== ========== ============ ===========
func   slow   0.446   0.294   0.480       0.182      0.125        0.273
func   fast   0.184   0.148   1.995       0.136      1.755        0.282
shift  slow   0.446   0.294   14.622      0.182      13.125       0.273
shift  fast   0.184   0.148   15.461      0.136      14.755       0.282
====== ====== ======= ======= =========== ========== ============ ===========

Section 4.2 counts the lane's own share from its mean clock arrival M. The
lane's constraints count it from the arrival at the register nearest that
mean, taken with the late derate for the maximum and the early derate for
the minimum delay, and at slow these arrivals lie about 0.09 ns after M in
``u_lane1``. The output margins above are therefore about 0.09 ns too large
at slow and 0.04 to 0.05 ns at fast, and the input margins as much too
small, so the least output setup margin is about 0.03 ns (Kiewa-DPT design
review, row N2). Flat timing (``make check-flat``) times the true arrivals
and holds every budget at both corners.
