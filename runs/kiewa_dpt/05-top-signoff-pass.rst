.. ===========================================================================
.. 05-top-signoff-pass.rst  Top signed off with the frozen lane
.. ===========================================================================

=================================
05 Top sign-off pass
=================================

The layout of run 04 was signed off whole again after the lane passed its
own run on the RTL of commit 887df8a, which holds the lane's clocked
assertions until reset has acted. Run 04 had failed gate-level simulation on
such an assertion, from random start seed 3, at the first clock edge before
the reset was applied. The top netlist and layout did not change. Every
check that applies passed.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS kiewa_dpt: 30 passed; not applicable: frozen, rebuilt, faults, record

The table below gives the sign-off figures and those of the own checks on the
same layouts, all from commit 17c9686.

==================================== ============
Figure                               Value
==================================== ============
Setup slack, func, slow (ns)         0.142
Setup slack, shift, slow (ns)        3.546
Hold slack, func, fast (ns)          0.016
Hold slack, shift, fast (ns)         0.056
Static drop, top alone (%)           0.044
Router and DRC markers               0
Cell area, top (um2)                 439,101
Power (mW)                           232.4
Cells over both levels               85,386
Flat setup and hold                  pass, all modes and corners
Insertion, slow, flat (ns)           2.86
Skew over all 15,088 sinks, slow     0.224 (0.499 with derates)
Hold buffers, both levels            1.61% of cell area
IR drop, lane plus top, VDD / VSS    0.07% / 0.10%
==================================== ============

The hold slack of 0.016 ns at the fast corner is thin. It lies inside the
ring reset synchronizer. The whole run took 18 minutes on eight threads.
