.. ===========================================================================
.. 04-clock-report.rst  Clock and hold report of the pre-release run
.. ===========================================================================

==========================================
04 Clock and hold report, pre-release run
==========================================

``make clock-report`` ran inside run 09 of the top records, the full
``make signoff`` in a fresh clone of commit 1aeeda2, on the layouts that
the same run signed off. The routed top DEF has the checksum that the top's
sign-off report lists for it (8c2408e2b7db9e28). Four sessions, functional
and shift mode at slow and fast, read the final netlists of both levels and
the hand-off SPEFs (capacitance x1.12 at slow and x0.88 at fast, resistance
at nominal). All four exited with status 0. The generated text is kept in
the clock report document.

.. code-block:: text

   func_slow insertion 2.887 skew 0.195 hold 0.190 hold_share 1.62
   func_fast insertion 1.241 skew 0.105 hold 0.082
   shift_slow insertion 2.887 skew 0.195 hold 0.190
   shift_fast insertion 1.241 skew 0.105 hold 0.082

The figures match the targets check of the same run (insertion 2.89 ns and
skew 0.19 ns at slow, 1.24 ns and 0.10 ns at fast, hold buffers 1.6%) and
its flat check (hold 0.082 ns at fast in both modes). The walk of the clock
network again found all 15,088 core-domain sinks and all 36 macro clock
pins, through the same 3,071 tree cells as in run 02.

The table below sets run 02 against this run.

================================================ ============== ==============
Figure                                           Run 02         Run 09
================================================ ============== ==============
Insertion, slow, no derates (ns)                 2.862          2.887
Skew over the core domain, slow (ns)             0.224          0.195
Skew with 5% derates, slow (ns)                  0.499          0.474
Insertion and skew, fast (ns)                    1.182, 0.113   1.241, 0.105
Ring domain in shift mode, slow (ns)             3.108 to 3.172 3.096 to 3.174
Hold buffers at the top                          738            767
Hold buffers, both levels                        1.61%          1.62%
Hold slack, func, fast, flat (ns)                0.008          0.082
Hold slack, shift, fast, flat (ns)               0.023          0.082
================================================ ============== ==============

The 29 buffers of the ECO stage appear in the repair table as 27 more on
the reorder memory inputs (147 to 174), one more on the ``g_lane`` registers
and one more on the ``g_fit`` registers. They repaired both thin paths of
run 02. The ring reset synchronizer (+0.008 ns) no longer shows among the
eight worst ``ring_core`` endpoints at fast, which now run from +0.107 ns
(``u_ring_node.addressed``) to +0.137 ns. The reorder read address
(+0.023 ns in shift) no longer shows among the eight worst ``clk``
endpoints.

The least flat hold margin is now +0.082 ns at fast in both modes, on the
lane's write data from ``u_acs.written_cost[43]`` to ``A_DIN[25]`` of
``g_memory[1]``, alike in all four lanes. The launch flop sits on the
forward clock gate's branch and the macro on the ungated branch. Under the
top's clock the macro's clock arrives 0.014 ns after the launch flop's, net
of 0.092 ns of common-path credit, where the lane's own sign-off has it
0.0025 ns before. That puts the flat figure 0.020 ns under the lane's own
sign-off hold of +0.1025 ns on the same path. The path carries a
``sg13g2_dlygate4sd3_1`` (0.252 ns) against the macro's hold time of
0.360 ns.

Insertion moved up by 0.025 ns at slow and 0.059 ns at fast, and skew down
by 0.029 ns and 0.008 ns. The tree is unchanged, so these moves come from
the hand-off parasitics. Run 09 of the top records reports the same cause
for its targets figures.

Not checked
-----------

The typical corner was not run. The report's header still gives the
checksums of the flow's ``final.spef`` files of both levels, which the
sessions no longer read. The hand-off SPEFs that they read had the
checksums below.

.. code-block:: text

   4362a6db662d5ac4  handoff/dpt_lane/dpt_lane_max.spef
   26a45f806d762e64  handoff/dpt_lane/dpt_lane_min.spef
   114da4a2186cda61  handoff/kiewa_dpt/kiewa_dpt_max.spef
   ca914bced58324a0  handoff/kiewa_dpt/kiewa_dpt_min.spef

No bad input was run again. Run 02 shows the target failing on a cut SPEF.
