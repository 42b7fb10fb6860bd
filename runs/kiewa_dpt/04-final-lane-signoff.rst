.. ===========================================================================
.. 04-final-lane-signoff.rst  Top on the final 13-lag lane, sign-off
.. ===========================================================================

==========================================
04 Top on the final lane views, sign-off
==========================================

The lane was laid out again at 13 lags on the frozen outline, and its
views, abstract and GDS were replaced (abstract 1465.92 x 884.52 um, lane
sign-off passed in its run 07). The top was synthesized again on the new
slow view and laid out unchanged in its flow, with the ring chain ending on
the spilled core flops (run 03). The die shrank to 3740.64 x 1846.74 um.

A first whole run on an intermediate lane build, written before the lane's
port buffers, was stopped once the lane's views changed under it. Its
simulations of the synthesized netlist all passed, and LVS could not judge
the lane because that GDS had no passing lane run yet.

The table below gives the run by stage and scene. Flow figures include
the lane budget bounds of run 02. The tree stage left -0.06 ns of hold in
shift at fast and -0.03 ns of setup against the bounds, which the repair
at global route cleared.

==================== ========= ========= ========= =========
Stage and scene      Setup     Hold      Setup     Hold
                     slow      slow      fast      fast
==================== ========= ========= ========= =========
Placed, ideal (ns)   +0.570    -0.668
Tree, func           +0.004    -0.800    +2.432    -0.432
Tree, shift          +0.208    -0.800    +3.921    -0.380
Repaired, func       -0.033    +0.285    +2.302    +0.130
Repaired, shift      +0.713    +0.192    +4.088    -0.064
Global route, func   -0.167    +0.299    +2.274    +0.130
Routed, func         +0.211    +0.210    +2.536    +0.047
Routed, shift        +1.866    +0.210    +4.805    +0.047
Flat, func           +0.105    +0.191    +2.616    +0.008
Flat, shift          +2.102    +0.191    +6.133    +0.023
Sign-off, func       +0.142    +0.296    +2.597    +0.016
Sign-off, shift      +3.546    +0.296    +6.617    +0.056
==================== ========= ========= ========= =========

Global routing left 6 tracks of overflow on 5 edges against the adjusted
capacity, all with free tracks, and the router finished with no
violations. The own checks all passed.

.. code-block:: text

   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.86 ns and skew 0.22 ns at slow, insertion 1.18 ns and skew 0.11 ns at fast,
     hold buffers 1.6%, lane utilization 53.1%, IR drop 0.07% on VDD, IR drop 0.10% on VSS

The whole sign-off took 16.5 minutes on eight threads and passed 29
checks, DRC, LVS, crossings, antennas, IR drop and levels among them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 985 s
   PASS  lvs          11 of 11 items passed, 524 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  gatesim      11 of 22 items passed, 448 s
           fail synth/test=workload: fails from seed3: %Error: dpt_track_start.sv:125: Assertion failed in kiewa_dpt_tb.dut.u_u_lane3.u_track_start
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kiewa_dpt: run once with --record, and commit it
   SIGNOFF FAIL kiewa_dpt (not signed off): 29 passed; failed: gatesim, record

The sign-off's own figures are below.

=============================== ============
Figure                          Value
=============================== ============
Setup slack (ns)                0.142
Hold slack (ns)                 0.016
Cell area (um2)                 439,100
Power with the lanes (mW)       232.4
IR drop, worst rail             0.044%
Clock skew, top registers (ns)  0.108
Wire length (um)                1,707,797
=============================== ============

Every simulation of the routed netlist passed with every seed. The
synthesized netlist now fails with seed 3 only, where run 03 failed with
seeds 1 and 3 and the intermediate run with none, always on the same lane
assertion and at the same time. The failure follows the random start
state, not the layout. Once the lane's clocked assertions were held until
reset had acted, the simulation check alone passed on this layout.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 119 s

The record check needs
a row of the top in the recorded sign-off figures, which a run with
``--record`` writes, and was not mended. The levels check will want a
lane run on the RTL with the held assertions. The worst setup path
at sign-off runs from ``scan_in[39]`` into the first ring flop, now that
the ring chain starts in the ring domain, and the least hold is within the
ring reset synchronizer at the fast corner.
