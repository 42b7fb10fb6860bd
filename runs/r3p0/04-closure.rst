.. ===========================================================================
.. 04-closure.rst  Release 3.0 closure, release bars and hand-off
.. ===========================================================================

=====================================================
04 Closure, release bars and hand-off of release 3.0
=====================================================

The locked limits of both derivative configurations gained the frozen
outline as ``die_area_um2`` goals (lane at most 1,110,000 um2, die at most
6,006,000 um2), copied unchanged, and ``signoff lock`` passed. The layouts
are those of run 02 (commit 3660d5b), whose final DEFs are kept in
``runs/r3p0/release-3.0-final.sha256`` and checked by
``make release-3.0-check``, which fails when one checksum is changed.

Sign-off and the release bars
-----------------------------

Both levels were signed off again with ``--record`` with the limits of
commit 8197131 (later commits of the run changed no file that sign-off
reads), the lane in 17 minutes and then the top in 24, and then run with
``--release`` in folders of their own, in 16 and 17 minutes, the lane's
beside the top's recorded run. The recorded figures equal
those of run 03, so ``runs/signoff.csv`` did not change.

.. code-block:: text

   SIGNOFF PASS dpt_lane_3p0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt_3p0: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        4 of 4 items passed      die_area_um2 1.1091e+06 (at most 1.11e+06)
   PASS  goals        7 of 7 items passed      die_area_um2 6.0054e+06 (at most 6.006e+06)
   PASS  mutants      lane 29 of 30 caught, control 18 of 20; top 30 of 30, control 18 of 20
   PASS  record       lane 19 of 19, top 20 of 20 items passed
   SIGNOFF PASS dpt_lane_3p0: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS kiewa_dpt_3p0: 31 passed; not applicable: frozen, rebuilt, faults          (--release)

The table below gives the main figures of the runs.

=================================== ============ ============
Figure                              Lane         Top
=================================== ============ ============
Setup slack, slow (ns)              +0.417       +0.320
Hold slack, fast (ns)               +0.102       +0.118
Workload power, typical (mW)        39.97        208.91
Die area (um2)                      1,109,083    6,005,434
Coverage, lines and branches        100%, 100%   100%, 100%
Clear latency (ns)                  420          420
=================================== ============ ============

The release draw's survivors are the lane's ``'!armed' stuck at 1`` and
mutants 92 and 110, and the top's two status resend mutants, as in run 03.

Own targets
-----------

The derivative's testbench, gate-level, random-start and read-profile runs
became make targets that run at its 8.00 ns, and mutants 92 and 110 got
property checks. All ran with the files of commits 4301ee8 and 3429084 on the layouts above.

================================== ============================================ =========
Target                             Result                                       Time
================================== ============================================ =========
``bench-3p0``                      12 of 12 runs pass, clear latency 420 ns     247 s
``bench-netlist-3p0``              14 of 14 pass on both netlists               48 s
``bench-random-3p0``               56 of 60 pass, seed 14's four known misses   435 s
``read-profile-3p0``               1.726 of 3 macros a step, 5.50 mW a lane     2 s
``prove-sad-mutant-3p0``           mutant 92 proved, weakened job refuted        217 s
``prove-acs-mutant-3p0``           mutant 110 proved in two halves, weakened     95 + 19 s
                                   jobs refuted
``prove-read-gating-3p0``          proved, narrowed window refuted at step 8    1 s
``handoff-publish``                DEFs, lane windows, 8 and 40 chain lists     under 1 min
================================== ============================================ =========

The chain lists' check failed as it must on a lane netlist with one scan
connection cut (``dpt_lane chain 2: broken after 99 flops``) and on a scan
report with one length changed. The read profile's check failed on a
truncated log, a status of 1, a missing status file and counts that disagree.

Hand-off review and fixes
-------------------------

The hand-off was read as an integrator would read it, and the faults shown
are rows L1 to L6 of the design review. The serious one, L1, was in the top
abstract, whose single whole-die TopMetal2 obstruction covered the supply
straps and the 19.68 um margins outside their ends. The abstract stage now
takes it out and stops unless it finds exactly one (commit 92f85e1), and the
derivative's abstract was made again with it. The rest were document
faults. The top's spare bound was corrected with its derivation (262 um in
the strips beside the reorder memories, Kiewa-DPT floorplan, section 10.8),
and paths record 06 splits the flat margin of +0.049 ns.

Not run
-------

Metal fill and the density rules, and the typical corner in the own clock
reports, were not run. The release run from a clean checkout is run 05.
