.. ===========================================================================
.. 06-thirteen-lag-pass.rst  Passing sign-off of the 13-lag lane trial
.. ===========================================================================

=================================
06 Passing 13-lag lane trial
=================================

Once the lane configuration listed the unread ``scan_mode`` input with its
reason, the layout of run 05 was signed off whole again, unchanged. Every
check that applies passed.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

The figures are those of the second run of run 05. The least hold slack,
0.053 ns at the fast corner, is on the configuration inputs against their
-0.15 ns budget (``cfg_penalty[5]`` into its port register). The macro
inputs have more.

The lock check did not apply, because the trial ran outside the repository
and found no locked limits to compare. The trial's floorplan settings are
still not in the repository, and the layout in the build folder is still
that of run 03, so the lane itself is not signed off.
