.. ===========================================================================
.. 06-release-run.rst  Clean-checkout rebuild and sign-off of both levels
.. ===========================================================================

====================================
06 Release run from a clean checkout
====================================

``make signoff`` was run in a fresh clone of commit e6d11a3 with an empty
build folder. It rebuilt the lane from its RTL to GDS and its views, then the
top, ran the sign-off command on both levels and ran the own checks. Both
levels passed whole, the lock and record checks included, and every own check
passed. The run took 31 minutes on eight threads.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS kiewa_dpt: 31 passed; not applicable: frozen, rebuilt, faults
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.86 ns and skew 0.22 ns at slow, insertion 1.18 ns and skew 0.11 ns at fast,
                hold buffers 1.6%, lane utilization 53.1%, IR drop 0.07% on VDD, IR drop 0.10% on VSS

The record checks compared the rebuilt figures with the recorded ones and
found them within 2%, so the rebuild repeats the layouts of runs 05 and 07.
Density rules were not run, and the thin fast-corner hold margin of the top
(+0.016 ns) stands as in run 05.
