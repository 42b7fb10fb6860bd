.. ===========================================================================
.. 01-views.rst  Hand-off views of both levels and their check
.. ===========================================================================

=====================================
01 Hand-off views of both levels
=====================================

``make handoff`` at commit 7e1772e wrote the hand-off set of both levels
into build/handoff in 77 s, with at most three single-thread sessions side
by side. It read the final files of the lane (run 07 of the lane records)
and of the top (run 05 of the top records) and the lane views. Their
checksums equal the inputs recorded by the two sign-off runs, which the
check compares since commit ff4c5e4, so the set describes the signed-off
layouts. The table below lists the files.

=============================== ========== =========== ==================================
File                            dpt_lane   kiewa_dpt   Source
=============================== ========== =========== ==================================
``LEVEL.gds``                   30.0 MB    62.0 MB     copy of final.gds
``LEVEL.lef``                   45 kB      197 kB      lane view, top written from the
                                                       routed database
``LEVEL_{slow,typ,fast}.lib``   0.31 MB    1.08 to     lane views, top written one
                                each       1.12 MB     corner a session
``LEVEL.v``                     3.5 MB     5.2 MB      copy of final.v
``LEVEL_{max,nom,min}.spef``    25.3 MB    23.5 MB     extracted from final.def
                                each       each
``LEVEL.MODE.CORNER.sdc``       2.7 to     4.2 to      generated from constraints/ and
                                2.8 kB     6.7 kB      the routed DEF
=============================== ========== =========== ==================================

The top abstract holds 358 signal pins, the supply pins VDD and VSS, and
obstructions on Metal1 to TopMetal2. It reads back in OpenROAD with its
outline of 3740.64 x 1846.74 um.

Parasitics
----------

Sign-off extracts once with the kit's reference rules, which are nominal
only, and scales the capacitance unit by 1.12 for maximum RC and 0.88 for
minimum RC, leaving resistance. The hand-off repeats that from the final
DEF, with the cut resistances of the technology LEF. All six files equal
sign-off's parasitics files of the same corners byte for byte below their
date line. The kit's other rule sets give the spread below on the routed
lane, over every net with the same cut resistances.

=========== ==================== ==================== ====================
Rule set    Total capacitance    Total resistance     Factor used
=========== ==================== ==================== ====================
nominal     606.7 pF             4.290 Mohm
maximum     +11.4%               +2.5%                C x1.12, R x1.00
minimum     -11.3%               -2.5%                C x0.88, R x1.00
=========== ==================== ==================== ====================

The nominal set of that family gives 2.7 times the capacitance of the
reference rules, so only its spread is taken. The router's own extractor
was tried first on the lane with the reference rules and sign-off's cut
resistances. Scaled to maximum RC it gave 0.405 ns of setup slack at slow
against sign-off's 0.504 ns, so the extraction runs in OpenROAD.

Constraints
-----------

Each mode and corner has a file of its own, loadable by ``read_sdc`` in
plain OpenSTA. It keeps the committed constraints with their comments and
exceptions, drops the installed helper, sets every clock propagated, and
gives each clock arrival as numbers. Those are read back from the routed
design with the committed constraints loaded, at the register that the
helper picks, which is the one that sign-off's run picked. An excerpt of
the top in func at fast follows.

.. code-block:: text

   set ring_input_max      0.5702
   set ring_input_min      0.5150
   set ring_output_max     0.5608
   set ring_output_min     0.5244
   set_output_delay -clock ring_core -source_latency_included -min [expr {0.00 - $ring_output_min}] ...

Three faults were found on the way, each by the check below. The first
version gave one early and one late arrival per clock and used the early
one for output setup. The timer takes a reference register's late arrival
on every setup path, so ``scan_out[2]`` read 117 ps below sign-off at fast.
The second fault was at the ring ports. A plain ``-clock ring_core`` delay
has the generated clock's source latency (port and clock mux, 0.099 ns at
fast) added again. That cost the ring outputs 90 ps of hold, and gave the
ring inputs 90 ps of hold margin that is not there (0.238 ns against
sign-off's 0.148 ns on ``ring_in_data[0]``). The delays now carry
``-source_latency_included``, and each of the four figures is read from a
port path, since at a generated clock's output the timer splits the source
and tree latency between early and late. The third was in the check
itself. The router's own timer read the top's hold 27 ps below sign-off at
typical and 20 ps at fast in shift, on the reorder memory addresses behind
an ``sg13g2_a22oi_1``, so the fresh sessions run in OpenSTA. The table
below gives the differences from sign-off before and after.

============================================ ============ ============
Difference from sign-off (ps)                First        Final
============================================ ============ ============
Top, func, fast, worst output setup          -117.2       -0.01
Top, func, fast, worst output hold           -89.9        +0.02
Top, func, typical, worst hold               -27.4        +0.00
Top, shift, fast, worst hold                 -20.0        +0.00
============================================ ============ ============

Fresh sessions
--------------

Each session reads the kit's cell and memory Liberty of its corner, the
lane Liberty at the top, the level's netlist, constraints and SPEF, and
nothing else. A session fails on any warning while the constraints are
read, on any driver without parasitics whose net reaches another pin, and
on a worst setup or hold that differs from sign-off's report by more than
5 ps. Output ports may read below sign-off but not more than 5 ps above
it. Sign-off's figures are taken from report.json and must agree with the
least slack in its setup and hold reports to 0.1 ps. The table below gives
the result in ns, and the differences in ps.

========= ===== ======= ======= ======== ====== ======== ====== ============ ===========
Level     Mode  Corner  Setup   Sign-off Diff   Hold     Diff   Output setup Output hold
========= ===== ======= ======= ======== ====== ======== ====== ============ ===========
dpt_lane  func  slow    0.5041  0.5041   +0.00  0.2233   +0.00  -0.01        +0.02
dpt_lane  func  typ     3.2220  3.2220   +0.02  0.1588   +0.00  +0.00        +0.03
dpt_lane  func  fast    4.0235  4.0236   -0.02  0.1025   +0.00  -0.00        -0.03
dpt_lane  shift slow    20.0799 20.0799  +0.00  0.2233   +0.00  -0.21        +0.02
dpt_lane  shift typ     21.5220 21.5220  +0.02  0.1588   +0.00  +0.20        +0.03
dpt_lane  shift fast    22.3236 22.3236  -0.02  0.1025   +0.00  +0.10        -0.03
kiewa_dpt func  slow    0.1418  0.1418   +0.01  0.2956   +0.00  -0.01        -0.04
kiewa_dpt func  typ     1.7084  1.7084   +0.01  0.1682   +0.00  +0.01        +0.02
kiewa_dpt func  fast    2.5970  2.5970   -0.02  0.0159   +0.00  -0.01        +0.02
kiewa_dpt shift slow    3.5455  3.5455   +0.00  0.2956   +0.00  -0.47        -0.04
kiewa_dpt shift typ     5.5079  5.5079   +0.00  0.1682   +0.00  -0.29        +0.02
kiewa_dpt shift fast    6.6173  6.6173   +0.00  0.0556   +0.00  -0.49        -0.04
========= ===== ======= ======= ======== ====== ======== ====== ============ ===========

No session reported a warning on the constraints or an unannotated net.

Bad inputs
----------

A top constraint file for func at slow with ``rf_valid`` spelt
``rf_vaild`` failed the check, and so did a top SPEF at maximum RC with
the net of ``rf_data[104]`` removed, and a lane Liberty file at fast with
one comment line added. Each was an edit by hand in build/handoff and was
undone by copying the file back.

.. code-block:: text

   handoff FAIL 2 findings, first: kiewa_dpt.func.slow constraints Warning 366: kiewa_dpt.func.slow.sdc line 83, port 'rf_vaild' not found.
   handoff FAIL 6 findings, first: kiewa_dpt.func.slow unannotated rf_data[104]
   handoff FAIL 1 findings, first: dpt_lane/dpt_lane_fast.lib is not the build/dpt_lane/dpt_lane_fast.lib that sign-off of kiewa_dpt read

Flat timing on the hand-off parasitics
--------------------------------------

``check-flat`` and ``check-targets`` now read these SPEFs (commits
d33382e and 1f62d5e) in place of the flow's nominal SPEF scaled by +11.4%
and +11.0% (slow) or -11.9% and -11.0% (fast). Both pass. The flat check
failed with ``flat FAIL parasitics missing or older than the final DEF``
once with no hand-off folder and once with a top DEF newer than the
hand-off SPEF. The table below compares the flat figures on the same
layouts.

=================================== =================== ===================
Figure                              Scaled flow SPEF    Hand-off SPEF
=================================== =================== ===================
func slow setup and hold (ns)       0.105, 0.191        0.128, 0.190
func fast setup and hold (ns)       2.616, 0.008        2.549, 0.008
shift slow setup and hold (ns)      2.102, 0.191        2.079, 0.190
shift fast setup and hold (ns)      6.133, 0.023        6.073, 0.017
Insertion and skew at slow (ns)     2.86, 0.22          2.89, 0.19
Insertion and skew at fast (ns)     1.18, 0.11          1.24, 0.10
=================================== =================== ===================

Fill
----

The top GDS holds the top's filler cells (36,985 ``sg13g2_fill_8``,
6,488 ``sg13g2_fill_4``, 6,854 ``sg13g2_fill_2`` and 7,384
``sg13g2_fill_1``), 11 ``sg13g2_decap_4`` and 2 ``sg13g2_decap_8``, and
478 antenna diodes. Each of the four lanes brings its own 23,550 filler
cells and 59 diodes, and no decap. No shape lies on a filler data type
(22) of any layer, so the set holds no metal, active or poly fill, and
density has not been checked.

Unchecked
---------

The top's Liberty models and abstract are not timed against the flat
netlist. The model writer leaves out exceptions that end on a clock or a
pin, so the models may be tighter than the netlist on the two clock
crossings. The lane views are those that the top was signed off with,
written from the flow's own extraction. The resistance spread of the kit's
rule sets is not applied, as at sign-off. The clock reports still scale the
flow's nominal SPEF by the measured factors.
