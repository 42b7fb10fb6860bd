.. ===========================================================================
.. 02-release-2.0.rst  Release 2.0 from a clean checkout
.. ===========================================================================

===================================
02 Release 2.0, clean checkout
===================================

``make signoff NPROC=8`` ran from a clean clone of commit 31f0846, with an
empty build folder and an empty home, in 156 minutes on 8 threads (17:41
to 20:17 UTC), beside other runs on the same machine. It rebuilt release
1.0 from its sources and signed it off, with its hand-off, own checks and
reports, applied release 1.1's ECO and did the same in ``build/eco/``,
compared both releases' final DEFs with their committed checksums, and
built the grade in ``build/g125/tree`` with its sign-off, hand-off, own
checks and reports. Every step passed, and make ended with status 0.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt: 31 passed; not applicable: frozen, rebuilt, faults
   release 1.0 final DEFs PASS, equal to run 10
   SIGNOFF PASS dpt_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_eco: 32 passed; not applicable: rebuilt, faults
   release 1.1 final DEFs PASS, equal to ECO run 03
   SIGNOFF PASS dpt_lane_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_125: 31 passed; not applicable: frozen, rebuilt, faults
   model_check PASS 183 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.90 ns and skew 0.24 ns at slow, insertion 1.25 ns and skew 0.12 ns at fast, hold buffers 1.7%, lane utilization 53.3%, IR drop 0.09% on VDD, IR drop 0.07% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows

The lines after the release 1.1 check are the grade's. Releases 1.0 and 1.1
gave their own checks, hand-offs and reports with the figures of their
release runs. The grade's ``record`` checks passed against the figures of
run 01. Its final DEFs are byte for byte those of run 01, whose checksums
``release-2.0-final.sha256`` in this folder holds (written by
``sha256sum`` from this build), and its clock windows and path classes
equal run 01's, so the figures, tables and paths of run 01 hold for this
run.

``make release-bars-125`` then ran the release bars on both grade
configurations in the same clone, in 28 minutes (20:19 to 20:47 UTC):

.. code-block:: text

   SIGNOFF PASS dpt_lane_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt_125: 31 passed; not applicable: frozen, rebuilt, faults

The table sets the grade beside release 1.1 as ECO run 03 gave it. The lane
runs of releases 1.0 and 1.1 in this build caught 18 of 20 control mutants
(see below).

=================================== ============ ============ ============ ============
Figure                              Lane 1.1     Lane 2.0     Top 1.1      Top 2.0
=================================== ============ ============ ============ ============
Core period (ns)                    8.70         8.00         8.70         8.00
Setup slack, slow (ns)              +0.495       +0.253       +0.142       +0.341
Hold slack, fast (ns)               +0.105       +0.101       +0.121       +0.128
Synthesized cells                   18,650       18,388       17,433       17,402
Cell area (um2)                     374,949      376,526      444,675      444,475
Power, workload, typical (mW)       47.07        51.85        232.99       256.23
Mutants caught, all and control     29/30, 19/20 29/30, 18/20 30/30, 17/20 30/30, 17/20
=================================== ============ ============ ============ ============

Sign-off report excerpts
========================

Items of the grade's two ``report.json`` files from this run, cut at the
end of the line.

.. code-block:: text

   dpt_lane  slack setup/func/slow_1p08V_125C  0.25302 ns (at least 0), g_memory[2].u_sram.u_macro/B_DOUT[3] to u_backtrack.word[67]$_DFF_P_/D
   dpt_lane  slack hold/func/fast_1p32V_m40C   0.10068 ns (at least 0), u_input.port_penalty[2]$_DFF_P_/Q to u_track_start.quarter_metric[23]$_DFFE_PP_/SCD
   dpt_lane  slack setup/shift/slow_1p08V_125C 20.586 ns (at least 0), trk_ready to u_backtrack.entry[28]$_DFFE_PP_/D
   dpt_lane  drc   deck                        ran 862 KLayout rules
   dpt_lane  lvs   top/dpt_lane                compared 45920 instances, 25724 nets and 93 ports
   dpt_lane  ir    drop/VDD                    0.054 % (at most 1.5), 0.648 mV
   dpt_lane  ir    drop/VSS                    0.037917 % (at most 1.5), 0.455 mV
   dpt_lane  power total                       51.85 mW on the run test=workload, mode func, corner typ_1p20V_25C
   kiewa_dpt slack setup/func/slow_1p08V_125C  0.34084 ns (at least 0), u_reorder.u_north.u_macro/B_DOUT[6] to u_reorder.read_data[6]$_DFF_P_/D
   kiewa_dpt slack hold/func/fast_1p32V_m40C   0.12759 ns (at least 0), u_config_crossing.held_data[1]$_DFFE_PP_/Q to u_config_crossing.held_data[8]$_DFFE_PP_/SCD
   kiewa_dpt slack setup/shift/slow_1p08V_125C 2.0454 ns (at least 0), rst_n to u_config_crossing.held_data[9]$_DFFE_PP_/D
   kiewa_dpt slack hold/shift/fast_1p32V_m40C  0.12952 ns (at least 0), g_fit[0].u_fit.displacement[12]$_DFF_P_/Q to u_reorder.u_north.u_macro/A_DIN[12]
   kiewa_dpt drc   deck                        ran 862 KLayout rules
   kiewa_dpt lvs   top/kiewa_dpt               compared 80248 instances, 26545 nets and 360 ports
   kiewa_dpt ir    drop/VDD                    0.03375 % (at most 1.5), 0.405 mV
   kiewa_dpt ir    drop/VSS                    0.033583 % (at most 1.5), 0.403 mV
   kiewa_dpt power total                       256.2 mW on the run test=workload, mode func, corner typ_1p20V_25C

Mutants
=======

In this run the lane's control draw kept mutant 107 (the add-compare-select
array's prep registers loaded on every edge), in all three lane runs, where
run 01, release 1.1's run 03 and the release bars run of this build set it
aside by the command's rule as a change of a memory's idle pins and drew
another. The RTL and the mutant are the same in each, so the command's
draw is not repeatable here; its cause was not found. The mutant is proved
unseen at the array's outputs by ``make prove-acs-mutant`` (record 08 of the
checks).

Not run here
============

Metal fill and the density rules, ``make bench-random`` and
``make bench-netlist`` (release 1.0's testbench), the property checks
(``make prove-backtrack``, ``make prove-acs-mutant``, ``make
prove-lane-start``), which run outside the release build, and the typical
corner in the clock windows and path classes.
