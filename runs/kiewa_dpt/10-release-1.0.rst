.. ===========================================================================
.. 10-release-1.0.rst  Release 1.0 from a clean checkout
.. ===========================================================================

==============================
10 Release 1.0 clean checkout
==============================

``make signoff`` was run in a fresh clone of commit eeb9044, release 1.0,
with an empty build folder. It synthesized and laid out both levels with
their ECO stages, ran the sign-off command on both, wrote the hand-off views
and checked them in fresh timing sessions, ran the own checks, and wrote the
clock windows, the clock and hold report and the path classes. Every step
passed, and the run took 40 minutes on eight threads.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kiewa_dpt: 31 passed; not applicable: frozen, rebuilt, faults
   handoff PASS 12 sessions read with no unmatched object or unannotated net, worst slack within 5 ps of sign-off on the same layouts
   scan PASS 48 chains shifted, longest 496 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 2.89 ns and skew 0.19 ns at slow, insertion 1.24 ns and skew 0.10 ns at fast,
                hold buffers 1.6%, lane utilization 53.1%, IR drop 0.07% on VDD, IR drop 0.10% on VSS
   windows PASS lane budgets hold for every arrival inside the published windows
   path classes done, 8 sessions

The record check compared both levels with runs/signoff.csv and passed, and
the goals check held the die area of each level to the outline goal. The
final DEF of both levels and the top's synthesized netlist are byte for byte
those of run 09, and the clock windows, the clock report and the path
classes read the same, so the figures that the documents cite from run 09
are those of the release.

Before and after
================

The table compares the release with run 06, the clean-checkout run of
commit e6d11a3 before the ECO stage and the hand-off. Slacks are sign-off's,
in ns.

================================== ================== ==================
Figure                             Run 06             Run 10
================================== ================== ==================
Lane setup, slow, func             +0.504             +0.504
Lane hold, fast                    +0.102             +0.102
Top setup, slow, func              +0.142             +0.142
Top hold, fast                     +0.016             +0.122
Top cell area (um2)                439,101            439,330
Sign-off checks passed, lane, top  29, 31             30, 31
Insertion and skew, slow           2.86, 0.22         2.89, 0.19
Hold buffers, both levels          1.61%              1.62%
IR drop lane plus top, VDD, VSS    0.07%, 0.10%       0.07%, 0.10%
Hand-off views and their check     none               both levels, pass
Clock windows, worst margin        none               +0.125 (input hold, fast)
Run time                           31 min             40 min
================================== ================== ==================

The top's hold rose with the ECO stage's margin (run 08). Insertion and
skew moved because the flat check now reads the hand-off parasitics, which
scale capacitance alone as sign-off does. The lane's goals check now holds
its die area to the outline goal, which makes its 30th check.

Worst path of each class
========================

The table gives the worst path of each class at both levels, in each mode
and corner, from ``make path-classes`` in this run. The lane is timed alone
and the top as sign-off sees it, with the lanes as macros. Lane inputs and
outputs at the top are the column's side of the lane boundary, and the
classes below the crossings split the top's ports by group, so the margins
of the data ports stand apart from the test ports. A class marked none has
no timed path (the hold of the crossings is a false path on both handshakes,
shift mode has one clock domain, and the resets take no hold check).

========== =================== ======== ======== ======== ======== ======== ======== ======== ========
Level      Class               func     func     func     func     shift    shift    shift    shift
                               slow     slow     fast     fast     slow     slow     fast     fast
                               setup    hold     setup    hold     setup    hold     setup    hold
========== =================== ======== ======== ======== ======== ======== ======== ======== ========
dpt_lane   reg to reg          +0.504   +0.343   +5.511   +0.106   +31.804  +0.343   +36.812  +0.106
dpt_lane   memory read         +0.927   +6.171   +5.680   +2.226   +32.227  +6.171   +36.980  +2.226
dpt_lane   memory write        +4.748   +0.223   +7.058   +0.102   +36.048  +0.223   +38.358  +0.102
dpt_lane   lane input          +1.780   +0.554   +4.024   +0.131   +20.080  +0.554   +22.324  +0.131
dpt_lane   lane output         +2.457   +1.226   +4.362   +0.277   +20.757  +1.226   +22.662  +0.277
kiewa_dpt  reg to reg          +2.149   +0.377   +5.911   +0.124   +33.165  +0.377   +37.099  +0.128
kiewa_dpt  memory read         +0.829   +6.250   +5.661   +2.261   +32.129  +6.250   +36.961  +2.261
kiewa_dpt  memory write        +4.639   +0.296   +7.007   +0.123   +35.939  +0.296   +38.307  +0.123
kiewa_dpt  lane input          +3.071   +1.180   +6.298   +0.444   +35.266  +1.180   +37.936  +0.444
kiewa_dpt  lane output         +3.257   +1.815   +6.374   +0.715   +34.557  +1.815   +37.674  +0.715
kiewa_dpt  top input           +0.142   +0.541   +2.597   +0.142   +3.546   +0.365   +6.617   +0.122
kiewa_dpt  top output          +0.538   +0.794   +2.697   +0.169   +20.189  +0.794   +22.348  +0.274
kiewa_dpt  crossing            +7.074   none     +8.038   none     none     none     none     none
kiewa_dpt  top input.rf        +1.873   +0.541   +3.692   +0.183   +20.673  +0.541   +22.492  +0.183
kiewa_dpt  top input.out ready +1.774   +0.671   +3.185   +0.230   +21.374  +0.671   +22.785  +0.230
kiewa_dpt  top input.ring      +4.942   +1.175   +8.230   +0.142   +18.439  +1.187   +21.651  +0.451
kiewa_dpt  top input.scan      +0.142   +0.597   +2.597   +0.180   +21.149  +0.365   +22.760  +0.122
kiewa_dpt  top input.reset     +5.351   none     +7.390   none     +3.546   none     +6.617   none
kiewa_dpt  top output.out      +2.432   +0.794   +3.505   +0.274   +22.032  +0.794   +23.105  +0.274
kiewa_dpt  top output.rf ready +3.873   +0.816   +4.529   +0.286   +22.673  +0.816   +23.329  +0.286
kiewa_dpt  top output.ring     +7.902   +1.311   +9.428   +0.169   +20.877  +2.191   +22.598  +0.872
kiewa_dpt  top output.scan     +0.538   +0.921   +2.697   +0.313   +20.189  +0.921   +22.348  +0.313
========== =================== ======== ======== ======== ======== ======== ======== ======== ========

Behind the scan ports, the top's tightest functional data path at slow is the
north reorder memory read (+0.829 ns), then the output bus (+2.432 ns) and
the RF inputs (+1.873 ns). In the lane the add-compare-select loop (+0.504
ns) and the memory read (+0.927 ns) bind. At fast the least hold is on memory
write data, +0.102 ns in the lane and +0.123 ns at the top.

Not run
=======

Metal fill and the density rules were not run. The typical corner is timed
by sign-off and by the hand-off check, not by the clock windows or the path
classes. The release bars of the sign-off command were run afterwards on the same
build, each level in a run of its own, and passed.

.. code-block:: text

   SIGNOFF PASS dpt_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults    (676 s)
   SIGNOFF PASS kiewa_dpt: 31 passed; not applicable: frozen, rebuilt, faults           (849 s)

At the release bar the mutants check counts the main bench alone, which
gives 29 of 30 mutants and 17 of 20 in control logic. The lane clock-gate
mutant that the extra bench catches is the one more survivor there.
