.. ===========================================================================
.. 02-signoff.rst  Sign-off of the derivative at both levels
.. ===========================================================================

=====================================
02 Sign-off of the derivative
=====================================

After the fixes of run 01, ``make signoff-3p0 NPROC=8 SIGNOFF_ARGS=--record``
ran on the layouts of commit 3660d5b (lane unchanged since run 01, top laid
out again from placement), with the testbench of release 2.2 at 12 lags.
Both levels passed, and the figures were written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dpt_lane_3p0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt_3p0: 30 passed; not applicable: frozen, rebuilt, faults, record
   model_check PASS 183 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 497 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.89 ns and skew 0.23 ns at slow, insertion 1.24 ns and skew 0.11 ns at fast, hold buffers 1.7%, lane utilization 53.8%, IR drop 0.07% on VDD, IR drop 0.07% on VSS, ...
   windows PASS lane budgets hold for every arrival inside the published windows
   check_floorplan: pass

The table below gives the main figures beside release 2.1's, whose lane and
top release 2.2 keeps in all but the ECO.

=================================== ============ ============ ============ ============
Figure                              Lane 2.1     Lane 3.0     Top 2.2      Top 3.0
=================================== ============ ============ ============ ============
Setup slack, slow (ns)              +0.203       +0.417       +0.319       +0.320
Hold slack, slow and fast (ns)      +0.107       +0.102       +0.078       +0.118
Workload power, typical (mW)        44.77        39.97        227.86       208.92
Die area (um2)                      1,296,635    1,109,083    6,907,990    6,005,434
Synthesized cells, sign-off's count 18,448       17,340       17,402       17,715
=================================== ============ ============ ============ ============

The lane's worst setup path is the memory read of ``g_memory[1]`` into
``u_backtrack.word[35]``. Flat timing across both levels gave +0.049 ns of
setup at slow and +0.084 ns of hold at fast. The clock reached the lane pins
at 1.156 to 1.312 ns at slow and 0.501 to 0.582 ns at fast, with 28 memory
clock pins, insertion 2.89 ns and skew 0.23 ns at slow. The static drop of
both levels summed to 0.07% on each rail. The block's power of 208.9 mW and
the lane's 40.0 mW lie under the ceilings of 235.0 and 46.0 mW. The spare
clusters lie within 155 um of every lane cell and 256 um of every top cell,
the plan's bounds being 215 and 232 um. The top's farthest cell is lane 3's
antenna diode at ``scan_out[7]`` (``u_lane3_diode_scan_out_7__0``), at the
foot of the strip beside the south reorder memory, as the targets report
names it. This record first called it an output port buffer beside the east
edge, and the bound there is 262 um (Kiewa-DPT floorplan, section 10.8).

The mutant runs kept the three survivors of release 2.0's logic (status
resend flag inverted, ``status_word != status_sent`` stuck at 1, and the
``sum_valid`` reset), which verification section 2 explains.

Not run: metal fill and density, the release bars (``--release``), and the
testbench of run 03 on these layouts, which run 03 covers.
