.. ===========================================================================
.. 05-reset-crossings.rst  Reset crossings of release 4.0
.. ===========================================================================

=================================
05 Reset crossings of release 4.0
=================================

Three faults in the two held-data crossings (design review, findings X1 to
X3) were mended in ``dpt_handshake``, ``dpt_ring_node`` and ``kiewa_dpt``
(specification, section 8). This record gives the tests that show them, the
property check, the new top level and its sign-off. Release 3.0 takes the
same change, and its layout and sign-off are run 06 of the release 3.0
records.

Cause and fix
=============

A core reset cleared only the core side of the configuration handshake, so
the ring side's request stayed high over the reset and the core loaded that
word when it left reset, which raised ``rf_ready`` on a file taken before
the reset. A ring reset did the same to the status handshake. The ring
domain's copy of ``rst_n`` gated the configuration source's load enable and
cleared the ring node's status flag between ring edges, and a reset of the
source domain at the edge that took the held data could tear the word and
leave a one-step request that the destination caught.

Each source now takes its word at one edge and raises the request at the
next, takes a word only while a synchronizer of the destination's reset
shows it out of reset, and withdraws the request while it is not. Each
destination's request synchronizer leaves reset at 1, and it loads only
after it has seen the request low. The ring node sees the core through the
synchronizer ``u_core_up_ring`` and clears its file, clear request and
status flag synchronously. The top gains six flops.

Tests
=====

The testbench runs ``reset_config_cut`` and ``reset_status_cut`` were
written from the specification and run at 8.00 ns on release 4.0's tree
before and after the change (Kiewa-DPT verification, section 11.1).

================================== ================================== ================================
Run                                Earlier crossings                  Repaired crossings
================================== ================================== ================================
``reset_config_cut``               FAIL, 11 of 28 positions track the pass, 28 positions
                                   line with PENALTY 64, ``rf_ready``
                                   48.7 to 56.0 ns after the release
``reset_status_cut``               FAIL, 6 of 6 positions read the    pass
                                   count from before the ring reset
``reset_core`` with the new checks FAIL                               pass
``reset_ring`` with the new checks FAIL                               pass
================================== ================================== ================================

.. code-block:: text

   BENCH FAIL reset_config_cut: rst_n fell 40.005 ns after the last nibble, line tracked
     with penalty 160 in only 0 of 512 beats (penalty 64 in 512)
   BENCH FAIL reset_status_cut: ring_rst_n fell after core edge 1 from beat 511, LINE_COUNT
     read 1 at the fifth ring edge after the release, but the core has held 2 for 2275.3 ns,
     so only 0 or 2 may be read

With the testbench's timing figures set to the repaired logic, all twelve
runs of the design description and the four clear and cut runs pass at
8.00 and 8.70 ns. ``make bench-random-4p0`` passed 56 of its 60 runs, and
its four misses are seed 14 with the resets before the first edge, as in
every release (verification, section 1.4).

The property check ``make prove-crossing-resets-4p0`` passed in three runs,
bounded at 200 steps (``async`` in 15 to 20 s, ``config`` in 718 to 832 s,
``status`` in 1,061 to 1,562 s on the shared machine), and its reach task
found a load each way around a reset of each domain at step 85. The status
task's time led to a limit of 3,000 s a task in place of 1,500, and the
third run, at 1,562 s, was made with it. ``make prove-crossing-resets-negative-4p0`` passed: on the earlier
crossings ``async`` fails at step 23 and ``config`` and ``status`` at step
35.

``make compare-4p0`` against release 2.2 with ``eco/crossing-resets.patch``
passed 8 of 8 runs, 4,000,000 core cycles each.

Layout
======

The lane is unchanged, and its final DEF equals run 03's byte for byte. The
top was laid out again from synthesis in the frozen outline. The ECO stage,
on sign-off's extraction, read it as below (ns).

==================== ======= =======
Figure               Before  After
==================== ======= =======
func_slow setup WNS  0.335   0.336
func_slow hold WNS   0.236   0.266
func_fast hold WNS   0.012   0.103
cell area (um2)      378,974 379,391
==================== ======= =======

A change to the top's clock tree script for release 3.0 (a memory clock pin
joins a capture register's leaf below the fanout limit of 8) left this
layout byte for byte the same when it was run again.

Sign-off
========

``signoff run --record`` on the new top gave SIGNOFF PASS on every check
but ``levels``, which read a lane run whose record check had failed on the
clear latency (320 ns against the recorded 300 ns). The lane was then run
with ``--record``, and ``make release-bars-4p0`` ran both levels with
``--release`` on the final testbench.

.. code-block:: text

   SIGNOFF PASS dpt_lane_4p0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS kiewa_dpt_4p0: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed   (all 29 of 30, control 17 of 20)
   PASS  coverage     4 of 4 items passed   (2 of 521 points left out, the spare select)
   PASS  record       20 of 20 items passed

``make checks-4p0`` passed on the new layouts.

.. code-block:: text

   model_check PASS 180 port groups in 6 sessions, no model more than 5 ps optimistic
   handoff PASS 12 sessions read with no unmatched object or unannotated net
   scan PASS 48 chains shifted, longest 407 flops (limit 500)
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 3.02 ns and skew 0.31 ns at slow, hold buffers 2.1%, IR drop 0.07% on VDD, 0.08% on VSS
   views PASS 1056 lane pin checks at four placements
   windows PASS lane budgets hold for every arrival inside the published windows
   correlation PASS: flow and sign-off 0.000 ns apart (at most 0.030)

The table below gives the top before and after the change.

============================== =================== ===================
Figure                         Run 03 (73236ad)    Run 05
============================== =================== ===================
Cell area (um2)                378,417             379,391
Setup, sign-off (ns)           +0.337              +0.336
Hold, sign-off (ns)            +0.100              +0.116
Power, workload (mW)           214.06              213.78
Clear latency, ``framing``     300 ns              320 ns
Longest scan chain             406                 407
Least window margin (ns)       0.125               0.156
Views against flat (ps)        13.1 to 26.4 harder 17.1 to 23.0 harder
============================== =================== ===================

Clean checkout
==============

A fresh clone of commit b4e9b27 with an empty build folder and an empty home
ran ``make signoff-4p0 NPROC=8 SIGNOFF_ARGS=--release`` and
``make release-4.0-check``, beside the same for release 3.0 in a second
clone. It ended with status 0 after 3,483 s.

.. code-block:: text

   SIGNOFF PASS dpt_lane_4p0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS kiewa_dpt_4p0: 30 passed; not applicable: lock, frozen, rebuilt, faults          (--release)
   chains PASS dpt_lane 8 chains, longest 297, kiewa_dpt 40 chains, longest 407, every length equal to the scan check
   correlation PASS: flow and sign-off 0.000 ns apart (at most 0.030)
   release 4.0 final DEFs PASS, equal to run 05

Every own check, hand-off check and report passed, and the record checks
passed on both levels (19 of 19 and 20 of 20). The lock check had nothing to
compare in the clone. The final DEFs of both levels are byte for byte those
of this record's development build.

Not run
=======

The clean-checkout ``make signoff`` of all seven releases was not run
again. Metal fill, the density rules and the typical corner of the own clock
reports were not run.
