.. ===========================================================================
.. 02-edge-fit-eco.rst  First edge-fit ECO on both levels
.. ===========================================================================

===============================
02 Edge-fit ECO on both levels
===============================

The ECO of release 1.1 was applied to release 1.0's routed databases (run 10
of the top records) in the working tree, from commit 696cd8f with the stage
scripts of c390fdf, and both ECO configurations were signed off with
``--record`` (``make signoff-eco SIGNOFF_ARGS=--record``). The release 1.0
databases were the copies of run 10's build, checked by their DEF
checksums. This record keeps the failures met on the way, since each changed
the stage.

1 Finding the patch
===================

The first finder compared the two netlists' cones by structure. Synthesis of
the patched lane restructured far more than the change: 2,464 of 9,680
endpoints differed, among them 56 ACS metric registers that the change does
not reach. Compared by function on shared random leaf values (4,096 per
leaf), 68 endpoints differed, and after the layout's scan outputs were left
out, 60: exactly the ``cost_prev`` and ``cost_next`` bits of the five
backtrack entries. A flop's ``Q_N`` had first drawn values of its own, which
made every register read through ``Q_N`` differ, and now takes the
complement of ``Q``. The frozen side is the routed netlist, because gates
that the synthesized netlist names were removed by repair (``patch: no
instance _17571_ in the database``).

.. code-block:: text

   lane:  endpoints 9672  changed 60  gates added 203  gates reused 132
   top:   endpoints 12894 changed 64  gates added 595  gates reused 100

The top's 64 endpoints are the zero, clamp, sign, remainder and divisor
registers of the first stage of the four fits (``setup_divisor[0]`` keeps
its function).

2 Stage
=======

The first stage run stopped in the sweep on a net that it had already
removed, and now keeps net names in its work list. The next run completed,
but sign-off's frozen check failed on placement with 205 changes: 181
removed cells, which are listed exceptions, and 24 moved cells. Repair had
resized 39 frozen cells, and legalization moved the wider ones. From then on
every frozen cell is ``dont_touch`` during repair, so repair sizes and
buffers only new cells. The table gives the stage reports of the final run,
with slacks in ns from the stage's own extraction.

==================== ============ ============ ============ ============
Figure               Lane before  Lane after   Top before   Top after
==================== ============ ============ ============ ============
func slow setup      0.228        0.218        0.116        0.116
func fast hold       0.079        0.098        0.112        0.113
shift fast hold      0.079        0.098        0.104        0.104
Cells                22,331       22,461       22,068       22,637
Cell area (um2)      373,946      374,949      439,330      444,675
Router markers       0            0            0            0
==================== ============ ============ ============ ============

Repair added 35 buffers on 20 lane nets whose fanout the new gates raised
above 8, and 73 hold buffers, and at the top 5 buffers and 5 hold buffers.
The routed timing needed no second round. Each stage took under 10 s.

3 Sign-off
==========

Both ECO configurations passed: ``SIGNOFF PASS dpt_lane_eco: 30 passed``
and ``SIGNOFF PASS kiewa_dpt_eco: 31 passed``. Before the testbench patch
existed, the power and IR checks had failed on both levels with the release
1.0 testbench (``BENCH FAIL line 0 sample 0 lane 2: expected displacement 0
strain 0, got 85 -39``), which showed the netlists carrying the new rule.
The frozen check gave the figures below.

=============== ============ ============
Figure          Lane         Top
=============== ============ ============
cells_added     311          605
cells_removed   181          36
cells_resized   0            0
cells_moved     0            0
nets_rerouted   1,015        1,062
=============== ============ ============

The table gives sign-off's figures of release 1.0 (run 10) and of the ECO.

================================= ============ ============ ============ ============
Figure                            Lane 1.0     Lane 1.1     Top 1.0      Top 1.1
================================= ============ ============ ============ ============
Setup slack, slow (ns)            +0.504       +0.495       +0.142       +0.142
Hold slack, fast (ns)             +0.102       +0.105       +0.122       +0.121
Ramp error, every sample          0.501        0.295        0.501        0.295
Ramp strain deviation (1/4096)    368          85           368          85
Synthesized cells                 18,420       18,650       16,864       17,433
Cell area (um2)                   373,946      374,949      439,330      444,675
Power, workload (mW)              47.03        47.07        232.36       232.99
Samples per cycle, latency        3.765, 551   3.765, 551   3.765, 551   3.765, 551
================================= ============ ============ ============ ============

Release 1.0's ramp figures are the ``edges`` run's line of run 10's
sign-off bench (``edges: ramp displacement error 0.501 samples (0.274 off
lag 0), strain deviation 368 (82 off lag 0)``), which its bench held to
0.55 and 450 over every sample. Equivalence of each final netlist with the
patched synthesis (``equiv``) and with the patched RTL (``rtl``) passed.
Mutants: the lane caught 29 of 30 and 19 of 20 in control logic, the top 30
of 30 and 17 of 20, with the survivors of release 1.0.

4 Own checks and hand-off
=========================

The own checks and reports ran on the ECO layouts (``BUILD=build/eco``).

.. code-block:: text

   release 1.0 final DEFs PASS, equal to run 10
   model_check PASS 186 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.88 ns and skew 0.19 ns at slow, insertion 1.24 ns and skew 0.10 ns at fast, hold buffers 1.7%, lane utilization 53.1%, IR drop 0.07% on VDD, IR drop 0.10% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows

The four-state reset check first read the release 1.0 RTL from the tree's
design description. It now takes the ECO copy's (commit b851784) and passed
on it: ``xprop PASS rtl and netlist, no unknown control output after
reset``. The worst path of each class at the top is unchanged from run 10
within 0.1 ns. The tightest functional path behind the scan ports is still
the north reorder memory read (+0.829 ns at slow), and the fits' own paths
have at least +2.149 ns (``setup_divisor[0]`` to ``divide_remainder[0]``).
The clock and hold report gives insertion 2.884 ns, skew 0.194 ns and a
hold-buffer share of 1.72% (1.62% in release 1.0).
