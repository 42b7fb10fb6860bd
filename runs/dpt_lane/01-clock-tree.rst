.. ===========================================================================
.. 01-clock-tree.rst  Lane clock tree depth and buffer spacing
.. ===========================================================================

=============================
01 Lane clock tree depth
=============================

The first tree was built from the placed lane with clusters of at most 8
sinks, a cluster span of 60 um and a buffer every 160 um, the shortest
spacing that the tree builder takes. It met timing after repair, but the
tree had 20 levels and 895 buffers for 3,127 sinks, and its insertion at the
slow corner was 2.6 to 2.7 ns, well over the 1.8 ns that the floorplan
section gives the lane.

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 20.
   [INFO CTS-0901]  Latency 2642.2 - 2712.4 ps, skew 70.2 ps, largest slew at a register 89.1 ps, wire 72996 um

The lane is 1530 um wide and its clock pin is on the west edge, so most of
the depth was repeaters on the way across. A 300 um wire of Metal3 to
Metal5 adds far less delay than a buffer, so the spacing was raised to
300 um and the cluster span to 100 um, which also cuts the leaf buffers
from 597 to 450. The slew at the registers stays near 100 ps at the slow
corner. Skew at the macros' read clocks against their capture registers
stayed within 0.03 ns either way, against 0.2 ns allowed.

The table below compares the two trees after repair at both corners, on
estimated wires.

=========================== ============== ==============
Figure                      160 um, 60 um  300 um, 100 um
=========================== ============== ==============
Tree levels                 20             11
Clock buffers               895            567
Insertion, slow (ns)        2.48 to 2.85   1.50 to 1.75
Insertion, fast (ns)        1.05 to 1.23   0.65 to 0.79
Register skew, slow (ns)    0.074          0.067
Setup slack, slow (ns)      0.741          0.947
Hold slack (ns)             0.100          0.101
Hold cells                  613            459
Hold cell area              not taken      1.61 %
=========================== ============== ==============

Both runs are on the netlist before the change that dropped constant
registers. Spacings of 500 um gave 1.35 to 1.45 ns with 105 ps of skew in
the tree builder's own estimate, and were not taken further.
