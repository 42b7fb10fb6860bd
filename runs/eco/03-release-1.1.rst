.. ===========================================================================
.. 03-release-1.1.rst  Release 1.1 from a clean checkout
.. ===========================================================================

=============================
03 Release 1.1, clean checkout
=============================

``make signoff NPROC=8`` ran from a clean clone of commit b67c0b3, with an
empty build folder, in 76 minutes on 8 threads. It rebuilt release 1.0 from
its sources, signed it off with its own configurations and ran its own
checks, hand-off and reports, then applied the edge-fit ECO at both levels
and did the same for release 1.1 in ``build/eco/``. Every step passed, and
make ended with status 0.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt: 31 passed; not applicable: frozen, rebuilt, faults
   release 1.0 final DEFs PASS, equal to run 10
   SIGNOFF PASS dpt_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_eco: 32 passed; not applicable: rebuilt, faults
   model_check PASS 186 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.88 ns and skew 0.19 ns at slow, insertion 1.24 ns and skew 0.10 ns at fast, hold buffers 1.7%, lane utilization 53.1%, IR drop 0.07% on VDD, IR drop 0.10% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows

The lines above after the release 1.0 check are release 1.1's. Release
1.0's own checks, hand-off and reports passed with the figures of run 10.
The ECO configurations now passed their record check as well, against the
figures that run 02 wrote. The final DEFs of both ECO layouts are byte for
byte those of run 02, so the figures, tables and worst paths of run 02 hold
for this run. The table repeats the main ones.

==================================== ============ ============ ============ ============
Figure                               Lane 1.0     Lane 1.1     Top 1.0      Top 1.1
==================================== ============ ============ ============ ============
Setup slack, slow (ns)               +0.504       +0.495       +0.142       +0.142
Hold slack, fast (ns)                +0.102       +0.105       +0.122       +0.121
Ramp error, every sample (samples)   0.501        0.295        0.501        0.295
Ramp strain deviation (1/4096)       368          85           368          85
Cells added, removed                 n/a          311, 181     n/a          605, 36
Cells resized, moved                 n/a          0, 0         n/a          0, 0
Nets rerouted                        n/a          1,015        n/a          1,062
Mutants caught, all and control      29/30, 19/20 29/30, 19/20 30/30, 17/20 30/30, 17/20
Power, workload (mW)                 47.03        47.07        232.36       232.99
==================================== ============ ============ ============ ============

Release 1.0's ramp figures are those of its ``edges`` run, which printed no
``FIGURE`` line. The top's mutant figures count the extra bench, and by the
main bench alone they are 29 of 30 and 17 of 20 in both releases. The
release bars (``signoff run --release``, each in its own folder) then passed
on this build at both levels: ``SIGNOFF PASS dpt_lane_eco: 31 passed`` and
``SIGNOFF PASS kiewa_dpt_eco: 32 passed``.

Not run here: metal fill and the density rules, ``make bench-random`` and
``make bench-netlist`` (release 1.0's testbench), and the typical corner in
the clock windows and path classes.
