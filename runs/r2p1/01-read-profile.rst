.. ===========================================================================
.. 01-read-profile.rst  Workload read profile and the read window
.. ===========================================================================

=========================================
01 Workload read profile and read window
=========================================

Release 2.0's sign-off power by instance (the lane run of the grade, rerun
with ``--only power`` on the rebuilt layouts of release 2.0) puts 19.73 of the
lane's 51.85 mW in the four lane macros and 22.00 mW in the registers. Every
backtrack step reads all four macros, although a step uses the fields of at
most two. ``make read-profile-2p1`` ran the workload with a probe in each
backtracker (``tests/power/read_profile.sv``) on release 2.0's RTL and on
release 2.1's, at commit 72118b2 with release 2.1's RTL of commit 5ff774b.

.. code-block:: text

   release 2.0: read profile PASS: 4.000 macros read a step over 12288 steps of 4 lanes
   release 2.1: read profile PASS: 1.958 macros read a step over 12288 steps of 4 lanes
   mean macros, window of 2 either side of the step's lag: 1.958
   mean macros, window of 3 either side of the step's lag: 2.424
   run length 4336 core cycles; read energy 36.0099 pJ a macro read (typical Liberty)

The workload's steps gather at lags 6 to 10 (67% of them), where a window
of three lags either side touches three macros at lags 5, 6, 9 and 10. The
read enable is therefore decoded from the lag that the loop will hold after
the enable cycle (``next_lag`` when a word is in the loop), which narrows the
window to two lags either side (specification, section 3.7).

The table below gives the estimate from the profile, with the macro's
typical read energy and the run's 0.709 steps a lane a cycle at 8.00 ns,
against release 2.0's sign-off figure.

============================================= ============ ============
Read energy a lane, workload, typical          Macros/step  mW
============================================= ============ ============
Release 2.0, every macro                       4.000        12.76
Window of 3 either side (estimate)             2.424         7.73
Release 2.1, window of 2 either side           1.958         6.25
============================================= ============ ============

From 51.85 mW, the estimate for release 2.1 is 45.3 mW a lane against the
goal of 46.0 mW, and 46.8 mW with the wider window. The profile counts reads
on the RTL. Sign-off's own power figure of the routed lane is in run 02.
The lane counts differ between lanes (1.943 to 2.000 macros a step) because
each lane tracks its own displacement.
