.. ===========================================================================
.. 09-pre-release.rst  Full sign-off with the ECO stage and hand-off views
.. ===========================================================================

=============================================
09 Full sign-off with ECO stage and hand-off
=============================================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit
1aeeda2 with an empty build folder. It was the first run with the ECO stage
in the chain, the hold margin of run 08 acting at the top, the hand-off
views, the clock windows, the clock and hold report and the path classes.
Both levels passed whole, every own check passed, and the run took 29
minutes on eight threads. The layouts of both levels took under two minutes
of that, sign-off the rest.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiewa_dpt: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.89 ns and skew 0.19 ns at slow, insertion 1.24 ns and skew 0.10 ns at fast,
                hold buffers 1.6%, lane utilization 53.1%, IR drop 0.07% on VDD, IR drop 0.10% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows

The ``record`` check wrote the figures of both levels to runs/signoff.csv,
with the die area of each level against its goal (1,296,635 um2 against
1,297,000 for the lane, 6,907,990 um2 against 6,910,000 for the top). The
goals check passed on both. The table gives the top's figures that moved
against run 05. The lane's did not move.

====================== ============ ============
Figure                 Run 05       Run 09
====================== ============ ============
Setup slack, slow      +0.1418 ns   +0.1418 ns
Hold slack, fast       +0.0159 ns   +0.1216 ns
Cell area (um2)        439,101      439,330
Wire length (um)       1,707,800    1,708,020
Power (mW)             232.36       232.36
====================== ============ ============

The hand-off check loaded every mode and corner of both levels in fresh
sessions and matched sign-off's slack within 0.03 ps. Insertion and skew
now read 2.89 and 0.19 ns at slow against 2.86 and 0.22 ns in run 06,
because the flat check reads the hand-off parasitics, which scale
capacitance alone as sign-off does, in place of the flow's SPEF scaled in
capacitance and resistance. The testbench in this run is that of commit
1aeeda2, before the reset sweeps and the clock-gate checks joined it.
