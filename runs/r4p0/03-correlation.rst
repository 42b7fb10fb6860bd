.. ===========================================================================
.. 03-correlation.rst  Lane timing, flow against sign-off
.. ===========================================================================

=======================================
03 Lane timing, flow against sign-off
=======================================

On the routed lane of record 02 (layouts of commit b3026cb) the flow's last
report read +0.066 ns of setup at the slow corner (+0.055 ns at the routed
stage, before the ECO) and sign-off read +0.336 ns. At the top the two read
+0.260 and +0.333 ns. Repair works from the flow's figure, so the question
was whether the flow spent area on paths that did not need it. This record
gives the paths, the cause, the fix, and the figures before and after.

Paths
=====

Both tools found the same worst endpoint, ``u_acs.metric[27]``, the
add-compare-select update, from a metric register of the same loop. The
lines below are the first stages of that path from ``u_acs.metric[45]`` on
the same layout, the flow's reading (its Liberty and extraction) on the
left and sign-off's on the right (cap in pF, slew, delay and time in ns).

.. code-block:: text

   flow                                                sign-off
   1.741  clock network delay                          1.743
   0.123 0.640 0.805 2.546 v metric[45]/Q_N            0.117 0.616 0.747 2.490
   0.087 0.386 0.566 3.112 ^ _18338_/Y inv_2           0.084 0.380 0.606 3.096
   0.069 0.252 0.365 3.477 v _18339_/Y inv_2           0.066 0.248 0.355 3.451
   0.137 1.778 1.491 4.968 ^ _18340_/Y a22oi_1         0.134 1.728 1.444 4.894
   0.012 0.402 0.563 5.531 ^ _18368_/Y xnor2_1         0.011 0.372 0.558 5.452
   ...
   8.609  data arrival time                            8.416
   0.331  slack (from metric[45])                      0.540

Every stage loads its driver 2 to 5% more in the flow's reading, and the
path arrives 0.19 ns later. The capture clock with its reconvergence
pessimism agrees within 8 ps, as do the setup check, the 5% derates and the
uncertainty.

Cause
=====

The routed lane of record 02 was timed four ways in plain OpenROAD
sessions, each with one cell Liberty and one extraction, at the slow corner
in the functional mode (ns):

=========================================== ================= =================
Cell Liberty                                Flow's extraction Sign-off's
=========================================== ================= =================
Kit, revision 0.1.4 (the flow's)            +0.066            +0.171
Flow platform's copy, revision 0.1.3        +0.271            +0.336
=========================================== ================= =================

The flow's reading is the top left cell and sign-off's the bottom right,
each equal to its own tool's figure to the picosecond. Two causes add up.

1. **Cell Liberty, 0.165 to 0.205 ns.** The flow, the lane's views and the
   own checks read the kit's cell Liberty (revision 0.1.4), while sign-off,
   with no corner named in its configuration, read the flow platform's copy
   of revision 0.1.3. Their delay and check tables agree within 0.5%.
   Revision 0.1.4 gives input pins rise and fall capacitance ranges (193 of
   its 206 ranges at slow have two different ends, on average 28% apart),
   where every range of revision 0.1.3 has two equal ends, and the timer
   takes the upper end of a range on late paths. On this run's layout with sign-off's extraction,
   the kit's file read +0.078 ns, a copy of it with the ranges taken out
   +0.232 ns, and revision 0.1.3 +0.232 ns, so the ranges are the whole
   difference.
2. **Extraction, 0.065 to 0.105 ns.** The platform's RC settings, which
   every stage of the flow reads, set the database's cut resistances to
   2 ohm for Via1 to Via4, a tenth of the technology LEF's 20 ohm that
   sign-off takes. With those mended, the router's own extractor, on the
   same rules file, still kept 726,346 coupling capacitors where
   OpenROAD's kept 377,168, and read the lane at +0.046 ns. Release 2.2's
   ECO stage also scaled the router's nominal file by 1.114 in capacitance
   and 1.110 in resistance for the slow corner, where sign-off scales the
   capacitance alone by 1.12.

The flow was therefore pessimistic only in its extraction, by about
0.1 ns, and sign-off was optimistic against the kit's own Liberty by about
0.17 ns.

Fix
===

Release 4.0 takes both apart at the source.

* Its two sign-off configurations name the kit's cell Liberty for each
  corner (``[[corner]]`` with ``lib``), so sign-off, the flow, the views and
  the own checks read one revision. The hand-off's own sessions and the
  path classes of release 4.0 read it too (``r4p0/flow/handoff/corners.tcl``,
  ``r4p0/scripts/path_classes.tcl``). Sign-off becomes stricter, never
  looser.
* The ECO stage of both levels times the routed and the repaired layouts on
  OpenROAD's extraction of their DEFs, with the kit's rules, the LEF's cut
  resistances and the capacitance scaled by 1.12 and 0.88, as sign-off
  extracts (``r4p0/flow/lib/eco.tcl``). Its final SPEF is that nominal
  extraction. The router's extraction was seen to differ from sign-off's
  even with the same rules and cut resistances, so OpenROAD stands in for
  that step.

``make correlation-4p0`` repeats the four readings on the present layout,
holds the ECO report's figure against sign-off's report of the same layout,
and fails where they lie more than 30 ps apart. Run against record 02's
sign-off report it failed (``the flow reads +0.078 ns and sign-off +0.336
ns, 0.258 ns apart``).

Lane views
==========

With the lane rebuilt, ``check-views`` failed once on views with the guard
of 10 ps:

.. code-block:: text

   views FAIL 1 findings, first: slow u_lane3/trk_cost[5] hold view 2.6 ps optimistic
   slow   hold  output   trk_cost[*]           24     -9.9     +2.6    4.3392    4.3418     -8.7  u_lane3/trk_cost[5]

The view gave that output's earliest arrival at the top's first load
12.6 ps later than flat timing before the guard, where every other pin lay
within 4.2 ps. The guard of ``r4p0/flow/dpt_lane/views.tcl`` is therefore
20 ps on every check and clock-to-output arc. The top was synthesized and
laid out again on the new views, and ``check-views`` then passed its 1,056
pin checks with every view 13.1 to 26.4 ps harder than flat.

Before and after
================

The table below gives the flow's last figure and sign-off's on each level
(ns, slow corner, functional mode), with the cell area at sign-off. The
figures of this run come from ``signoff run --record`` on both levels; the
top's are those of its layout on the views with the 20 ps guard.

======================= ============== ==============
Figure                  Record 02      This run
======================= ============== ==============
Lane, flow (ECO report) +0.066         +0.078
Lane, sign-off          +0.336         +0.078
Lane, difference        0.270          0.000
Lane hold, sign-off     +0.116         +0.098
Lane cell area          335,755 um2    335,811 um2
Top, flow (ECO report)  +0.260         +0.336
Top, sign-off           +0.333         +0.337
Top, difference         0.073          0.001
Top hold, sign-off      +0.126         +0.100
Top cell area           378,143 um2    378,417 um2
Block power             211.6 mW       214.1 mW
======================= ============== ==============

The area did not fall. Most of the 0.27 ns was sign-off reading the older
Liberty, not repair working from a pessimistic figure: on the kit's
Liberty the lane has +0.078 ns, and its ECO still has a -0.369 ns routed
layout to repair (-0.392 ns on the router's extraction). The top grew by
274 um2 with the harder lane views, and both levels stay inside their goals
(346,000 and 387,000 um2). The stages before the ECO still repair on the
router's estimates: the lane reads +0.443 ns after repair on global routes,
+0.055 ns on the router's extraction of the detailed routes, and -0.369 ns
on sign-off's, which the ECO then repairs.

Both levels gave SIGNOFF PASS with ``--record``, and every own check of
``make checks-4p0`` passed on the final layouts, among them flat timing
(+0.078 ns setup, +0.098 ns hold), the clock windows (least margin
0.125 ns), the hand-off (12 sessions within 5 ps of sign-off), the model
check (183 port groups) and ``correlation-4p0``:

.. code-block:: text

   Setup slack at slow in func (ns), worst path of the lane
   Liberty     router extraction  sign-off extraction
   kit                    +0.038               +0.078
   platform               +0.192               +0.232
   flow (ECO report) +0.078, sign-off +0.078, kit and sign-off extraction +0.078
   correlation PASS: flow and sign-off 0.000 ns apart (at most 0.030)

Releases 1.0 to 3.0 were signed off on revision 0.1.3 and stay as
released; their own flat checks, which read the kit's Liberty, passed in
their release runs. Metal fill and the density rules were not run.
