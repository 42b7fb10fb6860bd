.. ===========================================================================
.. 02-first-build.rst  First complete build of release 2.1
.. ===========================================================================

=======================================
02 First complete build of release 2.1
=======================================

Release 2.1's tree (``build/r2p1/tree``: the committed sources, release
1.1's patches, the grade's files and ``r2p1/``) was built at both levels
with ``make r2p1-layouts NPROC=4``, the lane from commit 2a4d61a and the top
again from commit 8ff671a, whose margin clusters left the lane's placement
byte for byte the same. The sign-off command then ran on both release 2.1
configurations with ``--record`` (commit 8ff671a for the layouts), and the
hand-off, the own checks and the reports ran in the tree as
``make signoff-2p1`` runs them. A first lane run without ``--record`` passed
every check but ``record``, for want of a row.

Stages
======

Figures of the router's own reports (ns, slow corner for setup, fast for
hold, with the derates and the uncertainty).

============== ========== ========== ========== ========== ============ ============
Stage          Lane setup Lane hold  Lane util. Top setup  Top hold     Top util.
============== ========== ========== ========== ========== ============ ============
Synthesis      -0.645     n/a        n/a        -0.384     n/a          n/a
Placement      -0.703     -0.686     54.31%     +0.340     -0.661       34.96%
Clock tree     +0.101     +0.100     56.64%     -0.232     +0.130       36.97%
Global route   +0.198     +0.101     56.94%     -0.341     +0.130       37.47%
Routed         +0.223     +0.102     56.94%     +0.079     +0.072       37.48%
Repair, RC     +0.023     +0.093     n/a        +0.065     +0.116       n/a
============== ========== ========== ========== ========== ============ ============

The lane's placement missed by 0.70 ns on the add-compare-select loop
(``u_acs.metric[181]``) with ideal clocks. A scratch placement of the same
netlist without spare cells missed by 1.39 ns on the same loop, so the
spares were not the cause, and repair after the tree closed it, as in
release 2.0. The last row is the repair stage on the routed database with
the flow's extraction. The top's repair stage mended 0.088 ns of setup and
0.072 ns of hold there.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS dpt_lane_2p1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt_2p1: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run, which writes the figures
to ``runs/signoff.csv``. The sign-off command needed no setting for the
spare cells: ``equiv``, ``rtl``, ``structure``, ``constrained``, ``clocks``
and ``crossings`` passed with them in place.

=================================== ============ ============ ============ ============
Figure                              Lane 2.0     Lane 2.1     Top 2.0      Top 2.1
=================================== ============ ============ ============ ============
Setup slack, slow (ns)              +0.253       +0.203       +0.341       +0.318
Hold slack, fast (ns)               +0.101       +0.107       +0.128       +0.129
Synthesized cells                   18,388       18,444       17,402       17,402
Cell area (um2)                     376,526      384,070      444,475      455,080
Wire length (um)                    1,461,200    1,349,000    1,706,700    1,805,600
Power, workload, typical (mW)       51.85        44.77        256.23       227.84
Timed endpoints                     11,742       11,742       17,317       17,318
=================================== ============ ============ ============ ============

Both power goals hold: 44.77 mW against 46.0 for the lane and 227.84 mW
against 235.0 for the block. Release 2.0's power by group comes from
``--only power`` runs on release 2.0's rebuilt layouts, whose final DEFs
equal ``runs/grade/release-2.0-final.sha256``, and was summed with
``scripts/power_groups.py``.

=============================== ============ ============ ==========
Lane group, workload (mW)       Release 2.0  Release 2.1  Change
=============================== ============ ============ ==========
Lane macros, reads and writes   19.727       13.534       -6.193
Clock                           5.056        5.227        +0.171
Registers                       21.998       21.158       -0.840
Other logic                     5.068        4.851        -0.217
Spare cells                     0            0.000
Total                           51.849       44.770       -7.080
=============================== ============ ============ ==========

=============================== ============ ============ ==========
Top's own group (mW)            Release 2.0  Release 2.1  Change
=============================== ============ ============ ==========
Reorder macros                  9.877        9.878        +0.000
Clock                           9.099        8.830        -0.269
Registers                       26.046       26.039       -0.008
Other logic                     3.812        4.016        +0.203
Spare cells                     0            0.000
Total                           48.835       48.762       -0.073
=============================== ============ ============ ==========

Sign-off's power of a macro does not split its reads from its writes. The
writes of release 2.1 are release 2.0's, so the fall is in the reads.

Own checks and hand-off
=======================

.. code-block:: text

   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 3.04 ns and skew 0.25 ns at slow, insertion 1.31 ns and skew 0.15 ns at fast,
     hold buffers 1.8%, lane utilization 54.3%, IR drop 0.08% on VDD, IR drop 0.07% on VSS,
     dpt_lane spares 30 clusters 1.74% within 179 um, kiewa_dpt spares 36 clusters 1.77% within 255 um
   windows PASS lane budgets hold for every arrival inside the published windows
   model_check PASS 183 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   spares: 480 cells in 30 clusters, 576 cells in 36 clusters

``make bench-netlist`` passed its six runs on release 2.1's netlists, and
``make bench-random`` 37 of 40, with seed 14 failing as in release 1.0
(verification summary, section 7.3).

Failures on the way
===================

- The placed-level checks stopped the lane at ``check_setup``: ``There are
  30 unclocked register/latch pins``, every one a spare flop's clock. The
  check now accepts unclocked clock pins on spare flops alone, and a copy of
  the placed lane with one real flop's clock cut still fails with ``There
  are 31 unclocked register/latch pins`` naming that flop.
- The floorplan check failed with ``30 scan flops are on no chain``. It now
  accepts off-chain flops only as spare flops with the clock on a tie-low
  net. A copy with one spare flop's clock unconnected fails with ``1 scan
  flops are on no chain``. The scan check behaves the same, and a netlist
  copy with one spare flop's clock on ``clk`` fails with ``lane: 1 scan
  flops on no chain, first spare_0_sdfrbp_1_0``. The scan check's tracer
  also stopped on a flop with no ``Q`` connection, and now reads one.
- The first CTS stage stopped in its clock report (``clock: no arrival at
  spare_0_sdfrbp_1_0/CLK in slow``). The report leaves out spare flops that
  carry no clock.
- The first top placed its 32 clusters on the column's grid alone, and a
  port buffer (``output320``) lay 375 um from the nearest cluster. Clusters
  now also go where free row sites lie beyond 1.2 pitches of every cluster,
  which added four in the top's margins and brought the farthest cell to
  255 um.
- The grade's source step, called with an overlay folder that holds no
  tracked file, now stops: ``grade_source: overlay tools/grade holds no
  tracked file`` (exit 1). Before, it laid nothing and went on.

Not run here: the typical corner in the windows and the path classes,
metal fill and the density rules.
