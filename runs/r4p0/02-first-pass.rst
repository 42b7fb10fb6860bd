.. ===========================================================================
.. 02-first-pass.rst  First full pass of release 4.0 and its RTL freeze
.. ===========================================================================

====================================================
02 First full pass of release 4.0 and its RTL freeze
====================================================

Release 4.0's tree (``build/r4p0/tree``: release 2.2's tree with the RTL and
floorplan settings of ``r4p0/`` laid over it) was synthesized, laid out at
both levels with ``make r4p0-layouts NPROC=8`` and signed off with
``signoff run --record`` on ``dpt_lane_4p0`` and ``kiewa_dpt_4p0`` (sign-off
command 1.6d). Each idea was judged at placement or at the routed stage
report before a sign-off run, and four runs failed on the way. The final
layouts are those of commit b3026cb.

Synthesis and layout
====================

The table gives the router's own reports of the final layouts (ns, slow
corner for setup, fast for hold, derates and uncertainty included).

============== ========== ========== ========== ========== ============ ============
Stage          Lane setup Lane hold  Lane util. Top setup  Top hold     Top util.
============== ========== ========== ========== ========== ============ ============
Synthesis      -0.597     n/a        n/a        +0.100     n/a          n/a
Placement      -1.204     -0.668     54.11%     +0.355     -0.657       29.70%
Clock tree     +0.381     +0.100     56.33%     +0.268     +0.130       31.46%
Global route   +0.443     +0.100     56.58%     +0.295     +0.130       31.75%
Routed         +0.055     +0.086     56.58%     +0.319     +0.056       31.76%
============== ========== ========== ========== ========== ============ ============

The lane synthesized to 17,315 cells and 2,373 registers, the top to
15,005 cells and 3,242 registers with the lanes as black boxes. The lane's
placement reads setup with ideal clocks and before timing repair, and its
worst path there runs from the window's penalty copy through the cost and
penalty add into the ACS metrics (change L8), whose wires cross the band
before repair. The tree stage's repair closes it, and the routed lane's
worst path at sign-off is the SAD change of L1.

Ideas judged on the way
=======================

The table below gives each idea, where it was judged and what it gave. The
first four were run on release 2.2's RTL in release 4.0's tree.

================================================= ==================== ===========================================================
Idea                                              Judged at            Result
================================================= ==================== ===========================================================
One tie cell for eight macro pins, before the     placement            failed: repair gave every pin its own cell again (RSZ-9912,
first placement                                                        915 added), with the nets held or not
The same after repair, nets and cells held        placement, routed    1,231 lane tie cells became 316; routed lane 383,949 to
                                                                       376,310 um2, top 454,952 to 447,896 um2; the first try
                                                                       left the new cells off the supplies, which the lane's
                                                                       supply check found
Lane two memories wide (2877 sites), 232 rows     placement            59.1% on release 2.2's RTL, 52.7% on release 4.0's; 229
                                                                       rows give 54.11%
Release 4.0's top RTL with release 2.2's lane     routed               -0.390 ns at ``scan_out[2]`` in ``func``: the lane's new
                                                                       views carry the true clock-to-output, and repair shrank the
                                                                       column buffer to buf_1 without counting the path
A buf_8 at each lane scan pin, not held           routed               -0.323 ns, repair shrank the buffers again
The same, held and put back at the lane pins      routed               +0.331 ns
Release 4.0's lane RTL at 229 rows                routed               +0.023 ns at the lane, 335,721 um2
================================================= ==================== ===========================================================

Failed sign-off runs
====================

.. code-block:: text

   ERROR STA-1670 .../parasitics/slow_1p08V_125C.spef line 19296, syntax error
   ERROR: Failed to detect width for identifier \tie_macro_15!
   fail slew/func/slow_1p08V_125C: 16 pins over; worst u_reorder.u_north.u_macro/A_BIST_ADDR[2] 0.6143 ns (at most 0.5952)
   fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output"

The table below gives each failure, its cause and its fix.

========================== ===================================================== ============================================
Failure                    Cause                                                 Fix
========================== ===================================================== ============================================
Lane timing, SPEF syntax   Tie names made from the escaped macro names kept      plain names ``tie_macro_N``
                           their backslashes
Lane gate-level netlist    A tie cell and its net had one name, which a Verilog  nets named ``tie_macro_net_N``
                           netlist cannot hold
Top slew at the north      The new tie cells were left unplaced and legalized    each tie cell placed at the middle of its
reorder memory             far from the memory, 16 to 23 BIST address pins       pins before legalization; electrical 19 of 19
                           over their limit
Top structure              Displacement bits 15:12 of each lane come from a      listed under ``[[allow]]`` with the reason
                           constant (specification, section 7.4)                 (``signoff/kiewa_dpt_4p0.toml``)
========================== ===================================================== ============================================

Sign-off
========

Both levels gave SIGNOFF PASS with ``--record``, which wrote their figures
to ``runs/signoff.csv``. The last lines of each run are below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 875 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dpt_lane_4p0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  structure    7 of 7 items passed, 12 s
   PASS  electrical   19 of 19 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 1383 s
   SIGNOFF PASS kiewa_dpt_4p0: 30 passed; not applicable: frozen, rebuilt, faults, record

The table below gives the figures against release 2.2's (run 02 of the
release 2.2 records, with release 2.1's lane).

=============================== ==================== ====================
Figure                          Release 2.2          Release 4.0
=============================== ==================== ====================
Lane cell area                  384,070 um2          335,755 um2 (-12.6%)
Top cell area                   455,081 um2          378,143 um2 (-16.9%)
Lane synthesis cells            18,448               17,315
Top synthesis cells             17,519               15,000
Lane setup, hold                +0.203, +0.107 ns    +0.336, +0.116 ns
Top setup, hold                 +0.319, +0.078 ns    +0.333, +0.126 ns
Power, lane and block           44.77, 227.84 mW     42.26, 211.55 mW
Lane die area                   1,296,636 um2        1,214,209 um2
Die area                        6,907,990 um2        6,548,229 um2
=============================== ==================== ====================

Both area goals are met, the lane's by 10,245 um2 (3.0%) and the top's by
8,857 um2 (2.3%). The lane's mutant run caught 27 of 30 and 19 of 20 in
control logic. Its survivors are ``'!armed'`` stuck at 1 and
``'!kept_valid[index]'`` stuck at 1, both known from release 1.0, the
forward gate's test enable stuck at 1, which changes no output, and a metric
bit of lag 9 lost at the track start's first pair in quarter 2. The last is
found by the comparison with release 2.2 in 8 of 8 runs
(``make compare-4p0-survivor``). The forward gate mutant was built by hand
in a copy of the tree (``.test_enable (1'b1)`` on ``u_forward_gate``), and
the ``tail`` run of ``make bench`` failed on it in every lane (``forward
clock gate passed an edge 5001 cycles after the last beat``). The lane's
sign-off has no gate probes, so no target of its own repeats that run.
``make prove-backtrack-4p0`` proves the fill property behind the second
survivor on release 4.0's backtracker. The top's run caught 30 of 30 and 17
of 20, with release 2.2's three survivors (Kiewa-DPT verification,
section 2). Coverage was 100% of lines at both levels and of branches in the
lane. The top's branches were 371 of 372: the configuration that a feed's
spare entry takes from the input split's head once its lane has taken the
head (``kiewa_dpt.sv``, line 278) is never selected, since the testbench
keeps the lanes in step.

Own checks
==========

Every own check passed on the final layouts (``make signoff-4p0``'s steps
after sign-off, run one by one).

.. code-block:: text

   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 406 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 3.05 ns and skew 0.35 ns at slow, insertion 1.31 ns and skew 0.15 ns at fast, hold buffers 2.0%, lane utilization 54.1%, IR drop 0.06% on VDD, IR drop 0.08% on VSS, ...
   views PASS 1056 lane pin checks at four placements, setup at slow and hold at slow and fast, no view more than 0.5 ps optimistic against flat
   windows PASS lane budgets hold for every arrival inside the published windows

Flat timing gave +0.171 ns of setup and +0.085 ns of hold, and the least
margin of the lane budgets in their published windows was 0.157 ns (hold at
the lane inputs, fast). The lane views were 6.8 to 16.1 ps harder than flat
timing at every lane pin and check. ``make bench-4p0`` passed 12 of 12,
``make bench-netlist-4p0`` 12 of 12 and ``make bench-random-4p0`` 56 of 60,
with seed 14's four known misses. ``make compare-4p0`` and
``make compare-4p0-long`` passed 8 of 8 and 32 of 32 on the final RTL,
``make compare-fit-4p0`` compared 3,407,872 fits, and
``make prove-write-order-4p0`` proved in 10 s.

RTL freeze
==========

The RTL of release 4.0 is frozen as ``r4p0/rtl`` of commit d2ab194, with the
outline below (Kiewa-DPT floorplan and clocking, section 11.5).

====================================== ==================================
Figure                                 Release 4.0
====================================== ==================================
Die                                    3589.92 x 1824.06 um, 6,548,229 um2
Lane                                   1390.56 x 873.18 um, 1,214,209 um2
Aspect                                 1.97:1
Lane utilization, with spare cells     54.11%
Lane utilization, without spare cells  53.09%
Widest plain channel                   39.90 um
====================================== ==================================

Not run
=======

Metal fill and the density rules were not run. The release bars
(``--release``) were not run. The typical corner is not in the own clock
reports and path classes.
