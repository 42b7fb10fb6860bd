.. ===========================================================================
.. 07-freeze-outline-pass.rst  Lane signed off on the frozen outline
.. ===========================================================================

=====================================
07 Lane on the frozen outline
=====================================

The lane core was resized for 13 lags to 1456.32 x 876.96 um, which placed
358,200 um2 of cells at 53.1% utilization. The narrower gaps between the
macros of a row (85 um) carry no rows, and the lag groups follow the
renamed registers. The first whole sign-off of this layout failed on one
input.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: in_first
   FAIL  slack        40 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.020291 ns (at least 0), in_first to u_input.port_first$_DFF_P_/D

The router's antenna diode on ``in_first`` counted as logic at the pin, and
the same short input path missed hold at the fast corner. The clock tree
stage now puts a kept buffer beside every data input pin, not only those
that meet logic. The second run passed every check that applies.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The table below gives the figures of the two runs. Both were built by make
from commit ff9e24d and its parent.

================================ ============ ============
Figure                           First run    Second run
================================ ============ ============
Setup slack, slow (ns)           not taken    0.504
Hold slack, fast (ns)            -0.020       0.102
Hold slack, slow (ns)            not taken    0.223
Mean clock arrival, slow (ns)    not taken    1.557
Clock skew (ns)                  not taken    0.086
Port skew (ns)                   not taken    0.036
Router and DRC markers           0            0
Static drop (%)                  not taken    0.051
Cell area (um2)                  not taken    373,946
Power (mW)                       not taken    47.0
================================ ============ ============

The figures were written to the sign-off record by the second run. The
static drop is over the lane's own TopMetal1 pins, so the top's share is
added by the own target check.

A third whole run followed commit 887df8a, which holds the lane's clocked
assertions until reset has acted (the top's gate-level simulation from a
random start had stopped on one at the first clock edge). The netlist and
layout did not change, and the run passed with the same figures.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
