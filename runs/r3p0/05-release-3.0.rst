.. ===========================================================================
.. 05-release-3.0.rst  Release 3.0 from a clean checkout
.. ===========================================================================

===========================================
05 Release 3.0 from a clean checkout
===========================================

``make signoff NPROC=8`` ran in a fresh clone of commit 1e26c75 with an
empty build folder and an empty home, started at 16:25. Three chains ran
side by side: releases 1.0, 1.1 and 2.0 in turn, release 2.1 followed by
release 2.2's ECO, and release 3.0 from its own tree, whose sign-off runs
were the release bars (``--release``). Each chain ended with its releases'
DEF checks.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt: 30 passed; not applicable: lock, frozen, rebuilt, faults
   release 1.0 final DEFs PASS, equal to run 10
   SIGNOFF PASS dpt_lane_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_eco: 31 passed; not applicable: lock, rebuilt, faults
   release 1.1 final DEFs PASS, equal to ECO run 03
   SIGNOFF PASS dpt_lane_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_125: 30 passed; not applicable: lock, frozen, rebuilt, faults
   release 2.0 final DEFs PASS, equal to grade run 02
   SIGNOFF PASS dpt_lane_2p1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_2p1: 30 passed; not applicable: lock, frozen, rebuilt, faults
   def_compare PASS 0 base or held-layer differences, 84 nets rewired on 9 layers
   SIGNOFF PASS kiewa_dpt_2p2: 31 passed; not applicable: lock, rebuilt, faults
   release 2.2 final DEF PASS, equal to run 02
   SIGNOFF PASS dpt_lane_3p0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS kiewa_dpt_3p0: 30 passed; not applicable: lock, frozen, rebuilt, faults          (--release)
   chains PASS dpt_lane 8 chains, longest 332, kiewa_dpt 40 chains, longest 497, every length equal to the scan check
   release 3.0 final DEFs PASS, equal to runs 02 to 04

Every own check, hand-off check and report of every release passed, among
them release 3.0's ``handoff`` (12 fresh sessions within 5 ps of sign-off),
``model_check`` (183 port groups), ``scan``, ``xprop``, ``flat``,
``targets`` and ``windows``. The record checks passed on every
configuration that has one, so each release's sign-off figures equal those
recorded, release 3.0's being run 04's. The lock check had nothing to
compare in the clone, which holds no copy of the locked limits beside it.
Release 3.0's rebuilt top abstract carries no TopMetal2 obstruction (design
review, row L1).

The release 3.0 chain ended at 17:11, release 2.1 at 17:22 and release 2.2
at 17:56. The whole run ended with status 0
after 9,316 s (155 minutes), with SIGNOFF PASS on all eleven configurations
of the six releases, against 131 minutes for the five releases of release
2.2's run. CI in a fresh clone of commit 6be76da with an empty home passed
its 6 steps in 945 s while this run shared the machine. Later commits change
documents and records only.

Release 3.0's final DEFs are byte for byte those that runs 02 to 04 signed
off, kept in ``runs/r3p0/release-3.0-final.sha256`` for the next release.
Metal fill and the density rules were not run.
