.. ===========================================================================
.. 08-eco-hold-margin.rst  ECO stage repairing hold under its margin
.. ===========================================================================

=======================================
08 ECO stage with the hold margin acted
=======================================

Run 07 left the top's fast-corner hold at 0.008 ns in the stage's own timing
(0.016 ns at sign-off), on the path between the two stages of the ring reset
synchronizer. The first stage starts the ring scan chain and is placed beside
``scan_in[39]`` on the south edge, 1.49 mm from its second stage at the ring
node, so the two flops hang from far leaves of the ring tree. The ring
clock's 0.60 ns uncertainty applies to hold inside its own domain as well, and
the route stage's repair had left one delay cell on the path.

The stage repaired only negative slack. From commit d190cc2 it also repairs a
hold slack under its margin of 0.05 ns, because the figures of its extraction
and of sign-off's differ by a few picoseconds at the fast corner. The run
started from the same routed top as run 07 and took 9 s on six threads.

.. code-block:: text

   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0132] Resized 10 instances.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   outcome: repaired, 67 nets rerouted

The table gives the stage's report, with slacks in ns.

====================== ============ ============
Figure                 Before       After
====================== ============ ============
func slow setup WNS    0.116        0.116
func slow hold WNS     0.267        0.267
func fast setup WNS    2.580        2.580
func fast hold WNS     0.008        0.112
shift slow setup WNS   1.762        1.762
shift slow hold WNS    0.267        0.267
shift fast setup WNS   4.852        4.852
shift fast hold WNS    0.023        0.104
TNS, every scene       0.000        0.000
Slew, capacitance and  0            0
fanout violations
Cells                  22,039       22,068
Cell area (um2)        439,101      439,330
Router DRC markers     0            0
Antenna violations     0            0
Open or unrouted nets  0            0
Placement faults       0            0
====================== ============ ============

A quick sign-off run on the result (slack, electrical, sdc, constrained and
clocks) passed, with setup +0.142 ns and hold +0.122 ns against +0.016 ns
before. DRC, LVS, antennas and the rest of sign-off were not run on this
build. They run in the release run, which rebuilds the stage from a clean
checkout. The lane's fast-corner hold of 0.079 ns lies above the margin, so
the lane's stage still changes nothing.
