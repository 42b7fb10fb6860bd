.. ===========================================================================
.. 08-eco.rst  First ECO stage run on the signed-off lane
.. ===========================================================================

===================================
08 ECO stage on the signed-off lane
===================================

The route stage now writes its results as ``5_2_route.odb``, ``.def``,
``.v`` and ``.spef``, and the ECO stage after it writes the final views that
the GDS merge, the timing views and sign-off read. The stage reads the
routed database and times it in ``func`` and ``shift``, each at slow and
fast, on the route stage's nominal extraction scaled to maximum RC at slow
and to minimum RC at fast (capacitance 1.114 and 0.881, resistance 1.110 and
0.890, the factors of the flat timing check). A setup or hold miss in any
scene, or any slew, capacitance or fanout violation, starts a repair with
incremental placement and routing. With none, the final views are copies of
the routed ones. Either way the stage stops unless the router's DRC, the
antenna check, the open and unrouted net counts and the placement check are
all clean.

The first run, from commit 6d70af6, started from the signed-off routed lane
of run 07. It found nothing to repair and changed nothing. The four final
files are byte for byte those of the signed-off layout.

.. code-block:: text

   eco: nothing to repair, the routed database is left as it is
   outcome: nothing changed, the final views are copies of 5_2_route

The table below gives the stage's own report. Before and after are the
same because nothing was changed. The stage took 2 s on six threads.

====================== ============ ============
Figure                 Before       After
====================== ============ ============
func slow setup WNS    0.228        0.228
func slow setup TNS    0.000        0.000
func slow hold WNS     0.191        0.191
func fast setup WNS    4.004        4.004
func fast hold WNS     0.079        0.079
shift slow setup WNS   20.024       20.024
shift slow hold WNS    0.191        0.191
shift fast setup WNS   22.304       22.304
shift fast hold WNS    0.079        0.079
Hold TNS, every scene  0.000        0.000
Slew violations        0            0
Capacitance violations 0            0
Fanout violations      0            0
Cells                  22,331       22,331
Cell area (um2)        373,946      373,946
Router DRC markers     0            0
Antenna violations     0            0
Open or unrouted nets  0            0
Placement faults       0            0
====================== ============ ============

Slacks are in ns. The stage reads setup 0.28 ns and hold 0.02 ns worse than
sign-off (0.504 and 0.102), because it takes maximum and minimum RC where
sign-off extracts on its own.

Since the final database did not change, neither did the lane's LEF and
Liberty views. Their stamp holds the checksum of ``final.odb``, and
``make views-lane gds-lane`` afterwards rewrote nothing.

The quick sign-off on this build passed in 28 s on six threads, with the
figures of run 07.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 27 s
   PASS  slack        42 of 42 items passed, 27 s
   figures: period_ns=8.7 setup_slack_ns=0.50411 hold_slack_ns=0.10247

Repair trial
------------

The repair path was run on a copy of the routed lane, from the same commit
and in a folder of its own, with the functional clock at 8.50 ns and a hold
uncertainty of 0.15 ns in place of 8.70 and 0.05 ns. One setup endpoint and
241 hold endpoints then failed, and the stage mended them in 7 s.

================== ============ ============
Figure             Before       After
================== ============ ============
func slow setup    0.028        0.048
func fast hold     -0.021       0.050
func fast hold TNS -0.104       0.000
Cells              22,331       23,301
Cell area (um2)    373,946      381,724
Router DRC markers 0            0
Open nets          0            0
================== ============ ============

Repair resized 115 cells and added 970 hold buffers, and 1,949 nets were
taken off and rerouted. The first pass of the router left 508 markers and
the second none. A comparison of the two DEF files shows 1,337 existing
nets with new wiring, so the router also moved about 360 nets that the
stage had not touched. No endpoint was left after hold repair, and the
router did not stop on a pin without access, so the stage has no step for
either case.

.. code-block:: text

   [INFO RSZ-0046] Found 241 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 970 hold buffers.
   eco: 1949 nets rerouted
   [INFO DRT-0199]   Number of violations = 508.
   [INFO DRT-0199]   Number of violations = 0.

Bad input
---------

A copy of the routed lane with one register (``u_acs.metric[181]``) moved
9.6 um off its wires was given to the stage. It stopped with exit code 1
and wrote no final views.

.. code-block:: text

   Error: eco.tcl, 82 eco: the routed database is not clean: drc 48 antennas 1 unrouted 0 opens 7 placement 1

Not checked
-----------

The repaired trial layout was not signed off, since its constraints were
not the project's. No whole sign-off was run on this build, only the quick
one above.
