.. ===========================================================================
.. 03-bench-patch.rst  Testbench at 12 lags and the clear's worst case
.. ===========================================================================

================================================
03 Testbench at 12 lags and the clear's worst case
================================================

Run 02 signed off the derivative with release 2.2's testbench, whose
``edges`` run held two tracks outside the 0 to 11 lag range and whose worst
clear latency was 300 ns against a bound of 588 ns. ``eco/r3p0-bench.patch``
(commit 91d9d3c) keeps those tracks inside the range, widens the model's
edge self-test to 12 lags, and adds a directed clear-latency case
(Kiewa-DPT verification, section 9.1). The sign-off command then ran again
on the unchanged layouts of run 02, each level with ``--record``, the top
once its lane had finished. A first top run started beside the lane run
found no lane report, because a run empties its folder, and stopped with
errors in ``power``, ``ir``, ``drc``, ``lvs``, ``levels`` and ``goals``.

.. code-block:: text

   SIGNOFF PASS dpt_lane_3p0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt_3p0: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The table below gives the figures that changed.

=================================== ============ ============
Figure                              Run 02       Run 03
=================================== ============ ============
``bench_clear_latency_ns``          300          420
``bench_ramp_error_samples``        0.295        0.295
``bench_ramp_strain_deviation``     85           85
Timing, power, area                 as run 02    as run 02
=================================== ============ ============

The clear's 420 ns is 21 ring periods, the case of the bound's steps with
every synchronizer resolving at its first edge. Why 588 ns cannot be
reached, and the 540 ns that late resolution would give, are in Kiewa-DPT
specification, section 6.9. Release 2.2's bound holds.

The top's mutant run kept the two status resend survivors of section 2 of
Kiewa-DPT verification. The lane's run kept ``'!armed' stuck at 1`` (section
5.3 of that document) and two control mutants that earlier draws had not
drawn: ``u_sad.sum_sample_first`` stuck at 1 (mutant 92) and
``u_acs.prep_first`` stuck at 0 in ``take_stay`` of lag 1 (mutant 110). The
second changes only the pointer stored for sample 0, which the backtrack
never follows, by reasoning that no run has checked. The first was not
explained. Neither has a better test yet, and both stay open.

CI from a fresh clone of commit 91d9d3c with an empty home, while the top's
run above shared the machine, gave ``ci: 6 passed, 0 failed`` in 788 s.
