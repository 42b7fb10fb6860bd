.. ===========================================================================
.. 06-reset-crossings.rst  Reset crossings of release 3.0
.. ===========================================================================

=================================
06 Reset crossings of release 3.0
=================================

Release 3.0 takes the repaired clock-domain crossings of release 4.0 as
``eco/crossing-resets.patch`` on release 2.2's sources, and the testbench's
new runs and timing figures as ``eco/r3p0-reset-bench.patch``. Run 05 of the
release 4.0 records gives the faults, the fix and the tests. This record
gives the derivative's layout and sign-off.

Tests
=====

All twelve runs of the design description and ``reset_sweep
+transfer=clear``, ``clear_reset``, ``reset_config_cut`` and
``reset_status_cut`` pass at 8.00 ns at 12 lags, and the clear latency of
the ``framing`` run is 420 ns, as before. ``make prove-crossing-resets-3p0``
passed, bounded at 200 steps (``async`` in 16 s, ``config`` in 753 s,
``status`` in 1,038 s), with the reach task's sequence at step 85.

Layout
======

The lane is unchanged, and its final DEF equals runs 02 to 05 byte for byte.
The top was laid out again from synthesis. Its first layout failed
sign-off's electrical check at every corner in both modes:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_162_clock_column_tap_net/X 9 (at most 8)

The clock tree script hangs both clock pins of each memory on the leaf of a
register that captures its read data, after the tree is built, and that leaf
already drove 7. The script now takes the first capture register's leaf that
is below the limit of 8. The layout that followed passes the electrical
check (19 of 19), and release 4.0's top came out byte for byte the same
with the new script. The ECO stage read the new top as below (ns).

==================== ======= =======
Figure               Before  After
==================== ======= =======
func_slow setup WNS  0.310   0.309
func_slow hold WNS   0.219   0.304
func_fast hold WNS   0.017   0.111
cell area (um2)      453,161 453,455
==================== ======= =======

Sign-off
========

Both levels were signed off with ``--record``, and ``make
release-bars-3p0`` ran both with ``--release``.

.. code-block:: text

   SIGNOFF PASS dpt_lane_3p0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt_3p0: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dpt_lane_3p0: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kiewa_dpt_3p0: 31 passed; not applicable: frozen, rebuilt, faults          (--release)
   PASS  mutants      2 of 2 items passed   (all 30 of 30, control 18 of 20)
   PASS  record       20 of 20 items passed

The own checks, the hand-off and the reports of ``make signoff-3p0`` passed
on the new layouts.

.. code-block:: text

   scan PASS 48 chains shifted, longest 498 flops (limit 500)
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.95 ns and skew 0.27 ns at slow, hold buffers 1.7%, IR drop 0.06% on VDD, 0.08% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows
   chains PASS dpt_lane 8 chains, longest 332, kiewa_dpt 40 chains, longest 498

The table below gives the top before and after the change.

============================== =================== ===================
Figure                         Run 04 (1e26c75)    Run 06
============================== =================== ===================
Cell area (um2)                454,273             453,455
Setup, sign-off (ns)           +0.320              +0.326
Hold, sign-off (ns)            +0.118              +0.116
Power, workload (mW)           208.92              208.64
Longest scan chain             497                 498
Insertion delay (ns)           2.89                2.95
Skew (ns)                      0.23 (0.51 derated) 0.27 (0.55 derated)
============================== =================== ===================

Clean checkout
==============

A fresh clone of commit b4e9b27 with an empty build folder and an empty home
ran ``make signoff-3p0 NPROC=8 SIGNOFF_ARGS=--release`` and
``make release-3.0-check``, beside the same for release 4.0. It ended with
status 0 after 3,422 s, with SIGNOFF PASS on both levels (29 and 30 passed,
the record checks 19 of 19 and 20 of 20), every own check, hand-off check
and report passing, and both final DEFs equal to this record's.

Not run
=======

The clean-checkout ``make signoff`` of all seven releases was not run
again. Release 3.0 is still
signed off on the flow platform's copy of the cell Liberty (revision 0.1.3).
Metal fill and the density rules were not run.
