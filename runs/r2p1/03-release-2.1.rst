.. ===========================================================================
.. 03-release-2.1.rst  Clean-checkout build of every release and 2.1's bars
.. ===========================================================================

==============================================
03 Release 2.1: clean-checkout build and bars
==============================================

A fresh clone of commit fa00d15, with an empty build folder (a link to a
new folder under ``/var/cache``) and an empty home, ran ``make signoff
NPROC=8``. It rebuilt releases 1.0, 1.1 and 2.0 in turn and, side by side
with them, release 2.1. It ended with exit 0 after 135 min 19 s. As soon as
release 2.1's part had ended (53 min in), ``make release-bars-2p1`` ran in
the same clone beside the older releases and passed in 26 min 8 s.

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
   release bars:
   SIGNOFF PASS dpt_lane_2p1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_2p1: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's own folder,
which has no locked copy beside it, as in CI. The own checks, hand-off
checks and reports of every release passed: eight ``scan``, ``xprop`` and
``flat`` lines, four ``targets`` and ``windows`` lines, three ``handoff``
and three ``model_check`` lines, and no FAIL line in the log.

Release 2.1's final DEFs are byte for byte those of run 02
(``runs/r2p1/release-2.1-final.sha256``), so its figures are run 02's:

================================= ============ ============
Figure                            Lane         Top
================================= ============ ============
Setup slack, slow (ns)            +0.203       +0.318
Hold slack, fast (ns)             +0.107       +0.129
Power, workload, typical (mW)     44.77        227.84
Goal (mW)                         46.0         235.0
Cell area (um2)                   384,070      455,080
================================= ============ ============

The mutant draws of release 2.1 repeated in both runs: the lane caught 29
of 30 and 19 of 20 (survivors 1 and 110, release 2.0's logic), the top 30
of 30 and 17 of 20 (survivors 99, 102 and 109, of section 2 of the
verification summary).

Not run in this build: ``make bench-random``, ``make bench-netlist``, the
property checks and the read profile, which run outside ``make signoff``
(verification summary, section 7), metal fill and the density rules.
