.. ===========================================================================
.. 01-first-build.rst  First complete build of the 125 MHz grade
.. ===========================================================================

====================================
01 First complete build of the grade
====================================

``make grade-layouts NPROC=8`` built both levels of the 125 MHz grade from
commit a70d132 in an empty build folder, in the grade's tree
(``build/g125/tree``: the committed sources, release 1.1's patches and the
files of ``grade/``). The sign-off command then ran on both grade
configurations with ``--record`` at commit 756e212, which changed documents
only, and the hand-off, the own checks and the reports ran in the tree as
``make signoff-125`` runs them. A first try of the same build, from the same
inputs, gave the same sign-off figures; its build folder was not kept.

Stages
======

Figures of the router's own reports (ns, slow corner for setup, fast for
hold, both with the 5% derates and the uncertainty).

============== ========== ========== ========== ========== ============ ============
Stage          Lane setup Lane hold  Lane util. Top setup  Top hold     Top util.
============== ========== ========== ========== ========== ============ ============
Synthesis      -0.875     n/a        n/a        -1.062     n/a          n/a
Placement      +0.133     -0.670     53.31%     +0.342     -0.656       34.28%
Clock tree     +0.129     +0.102     55.52%     -0.072     +0.130       36.17%
Global route   n/a        n/a        n/a        -0.069     +0.011       n/a
Routed         +0.235     +0.094     55.82%     +0.295     +0.029       36.60%
============== ========== ========== ========== ========== ============ ============

Synthesis times with ideal clocks and no macro clock latency, so its
figures are not those of the layout. The lane's repair stage on its routed
database found nothing to change. The top's repaired 64 nets for hold.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS dpt_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt_125: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run, which writes the figures
to ``runs/signoff.csv`` (commit 8b2744d). The first try had run without
``--record``, and its ``record`` checks failed for want of a row, as did the
top's ``levels`` check, which reads the lane's verdict.

=================================== ============ ============
Figure                              Lane         Top
=================================== ============ ============
Setup slack, slow (ns)              +0.253       +0.341
Hold slack, fast (ns)               +0.101       +0.128
Synthesized cells                   18,388       17,402
Cell area (um2)                     376,526      444,475
Wire length (um)                    1,461,200    1,706,700
Power, workload, typical (mW)       51.85        256.23
Timed endpoints                     11,742       17,317
=================================== ============ ============

The lane's worst setup path is the memory read from macro 2 into
``u_backtrack.word``. The top's is the read of the north reorder macro into
``u_reorder.read_data``. The least hold slacks are on scan data pins: the
lane's into ``u_track_start.quarter_metric[23]`` and the top's into a
configuration crossing register.

Own checks and reports
======================

.. code-block:: text

   model_check PASS 183 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.90 ns and skew 0.24 ns at slow, insertion 1.25 ns and skew 0.12 ns at fast, hold buffers 1.7%, lane utilization 53.3%, IR drop 0.09% on VDD, IR drop 0.07% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows

The clock report and the path classes ran without error. Their figures are
in the clock and hold report (section 6) and the lane port budgets
(section 5).

Hand-off check
==============

The hand-off check failed twice before it passed, each time on its first
test, which compares the hand-off copies with the files whose checksums
sign-off recorded; the twelve timing sessions matched sign-off within
0.04 ps.

======== ========================================================= ==================================================
Try      Finding                                                   Cause and fix
======== ========================================================= ==================================================
first    6 findings: ``dpt_lane/dpt_lane.gds is not the            sign-off ran from the project root, the check in
         build/dpt_lane/final.gds that sign-off of dpt_lane read`` the tree, so the names differed. Commit 451ae9a
                                                                   gave both the tree's folders as absolute paths.
second   the same 6 findings, with the absolute names              Sign-off records an input under the project root
                                                                   by its path from the root. Commit 31f0846 gives
                                                                   the check that root and matches by the path from
                                                                   it.
third    3 findings on the lane's Liberty copies                   ``make clock-windows`` had written the published
                                                                   clock into the copies after sign-off. Commit
                                                                   31f0846 leaves that comment out of the checksum.
fourth   PASS                                                      
======== ========================================================= ==================================================

With the fix, a copy of the lane's fast view with one character changed
outside the comment fails the check (``handoff FAIL 1 findings, first:
dpt_lane/dpt_lane_fast.lib is not the ... that sign-off of kiewa_dpt
read``), and the check passes again on the restored file.

Chain 39 head
=============

The grade's top starts the ring chain on the core flop nearest
``scan_in[39]`` (Kiewa-DPT lane port budgets, section 5.5). A scratch top,
laid out from the same tree with release 1.1's chain order, was signed off
to judge the change; its files were not kept.

=========================================== ===================== ==================
Figure                                      Release 1.1 chain     Grade (this run)
=========================================== ===================== ==================
``scan_in[39]`` path, func, slow            +0.096, top's worst   not among the
                                                                  worst paths
Top setup slack, slow                       +0.096                +0.341
Repair stage's own view of that path        -0.086, still failing n/a
=========================================== ===================== ==================

Not run here
============

The release bars, metal fill and the density rules, ``make bench-random``,
and the typical corner in the clock windows and the path classes.
