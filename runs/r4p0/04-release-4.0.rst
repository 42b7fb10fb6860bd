.. ===========================================================================
.. 04-release-4.0.rst  Release 4.0 from a clean checkout
.. ===========================================================================

===========================================
04 Release 4.0 from a clean checkout
===========================================

``make signoff NPROC=8`` ran in a fresh clone of commit 73236ad with an
empty build folder and an empty home, started at 02:48. Three chains ran
side by side: releases 1.0, 1.1 and 2.0 in turn, release 2.1 followed by
release 2.2's ECO, and release 3.0 followed by release 4.0, each from its
own tree. The sign-off runs of releases 3.0 and 4.0 were their release bars
(``--release``). Each chain ended with its releases' DEF checks.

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
   release 3.0 final DEFs PASS, equal to runs 02 to 04
   SIGNOFF PASS dpt_lane_4p0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS kiewa_dpt_4p0: 30 passed; not applicable: lock, frozen, rebuilt, faults          (--release)
   chains PASS dpt_lane 8 chains, longest 297, kiewa_dpt 40 chains, longest 406, every length equal to the scan check
   correlation PASS: flow and sign-off 0.000 ns apart (at most 0.030)
   release 4.0 final DEFs PASS, equal to run 03

Every own check, hand-off check and report of every release passed, among
them release 4.0's ``handoff`` (12 fresh sessions within 5 ps of sign-off),
``model_check`` (183 port groups), ``views`` (1,056 lane pin checks),
``windows``, ``scan``, ``xprop``, ``flat``, ``targets``, ``chains`` and
``correlation`` (flow and sign-off 0.000 ns apart on the lane). The record
checks passed on every configuration that has one, so each release's
sign-off figures equal those recorded, release 4.0's being run 03's (19 of
19 figures on the lane, 20 of 20 on the top). The lock check had nothing to
compare in the clone, which holds no copy of the locked limits beside it.
Release 4.0's hand-off, own check reports and clock windows are byte for
byte those of run 03, and its published lane views name commit 73236ad.

The release 3.0 chain reached release 4.0 at 03:32 and ended at 04:16,
release 2.1 ended at 03:42 and release 2.2 at 04:15, and the chain of
releases 1.0, 1.1 and 2.0 at 05:18. The whole run ended with status 0 after
8,993 s (150 minutes), with SIGNOFF PASS on all thirteen configurations of
the seven releases, against 155 minutes for the six releases of release
3.0's run. CI in a fresh clone of commit a2c6651 with an empty home passed
its 7 steps in 928 s while this run shared the machine. Later commits change
documents, records, the flat report's length and the commit stamp of
reports; none changes a layout, a constraint or a sign-off configuration.

The table below gives release 4.0's sign-off figures of this run, each equal
to run 03's.

============================ ==================== ====================
Figure                       ``dpt_lane_4p0``     ``kiewa_dpt_4p0``
============================ ==================== ====================
Cell area                    335,811 um2          378,417 um2
Die area                     1,214,209 um2        6,548,229 um2
Setup, hold (ns)             +0.078, +0.098       +0.337, +0.100
Power, workload, typical     42.72 mW             214.06 mW
Branch coverage              100%                 370 of 370, one line
                                                  excluded with its proof
============================ ==================== ====================

Release 4.0's final DEFs are byte for byte those that run 03 signed off,
kept in ``runs/r4p0/release-4.0-final.sha256``. ``make release-bars-4p0``
repeated the release bars of both levels on run 03's layouts in the
development build: SIGNOFF PASS on ``dpt_lane_4p0`` (30 passed, the lock included) and on
``kiewa_dpt_4p0`` (31 passed) in 27 minutes. Metal fill and the density rules were not run.
