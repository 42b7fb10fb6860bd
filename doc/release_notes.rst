.. ===========================================================================
.. release_notes.rst  Releases of Kiewa-DPT, their runs and figures
.. ===========================================================================

=======================
Kiewa-DPT release notes
=======================

1 Releases
==========

Kiewa-DPT is the four-lane displacement tracker of an ultrafast
strain-imaging ultrasound processor, built in IHP SG13G2. Releases 1.0 and
1.1 run the core clock at 115 MHz (8.70 ns), and releases 2.0 to 2.2 are a
125 MHz (8.00 ns) grade of the same block. Release 3.0 is a derivative at the
grade's clock with 12 lags, three memories a lane and its own outline, and
release 4.0 recovers area from release 2.2's block. Every release stays
signed off and buildable from the one tree (section 8).

The table below gives each release with its commit and its release run.

======= ========== ======= ================================= ==============================================
Release Core clock Commit  Release run                       Change
======= ========== ======= ================================= ==============================================
1.0     115 MHz    eeb9044 run 10 of the top records         first release
1.1     115 MHz    b67c0b3 run 03 of the ECO records         subsample fit at the edge lags, as a logic ECO
2.0     125 MHz    31f0846 run 02 of the grade records       release 1.1's function at 8.00 ns
2.1     125 MHz    fa00d15 run 03 of the release 2.1 records backtrack read gating and spare cells
2.2     125 MHz    b476fdc run 03 of the release 2.2 records framing-error clear, as a metal-only ECO on
                                                             release 2.1's spare cells
3.0     125 MHz    b4e9b27 run 06 of the release 3.0 records 12-lag derivative with three memories a lane,
                                                             in its own outline, with the reset crossings
                                                             of section 13
4.0     125 MHz    b4e9b27 run 05 of the release 4.0 records release 2.2's function in less cell area and a
                                                             smaller outline (section 12), with the reset
                                                             crossings of section 13
======= ========== ======= ================================= ==============================================

2 Release 1.0
=============

Release 1.0 is commit eeb9044, and its figures are those of run 10 of the top
records. Its RTL, model, testbench and flow scripts stay in the tree as they
were, and every later release is built from them. The ramp figures of
section 7 (0.501 samples and 368/4096) come from release 1.0's own ``edges``
run, which bounded them at 0.55 and 450.

3 Release 1.1
=============

Release 1.1 is commit b67c0b3, with the figures of run 03 of the ECO records.
It changes the subsample fit at the edge lags (Kiewa-DPT specification,
section 2.5), which brings the ramp error to 0.295 samples and the strain
deviation to 85/4096 against the goals of 0.35 and 150/4096. The change is a
logic ECO on the routed databases of release 1.0, and the RTL, model and
testbench changes are the patches in ``eco/``.

The table below gives the size of the ECO, as sign-off's frozen check reports
it. No other cell was resized or moved.

==================== ======== ========
ECO change           Lane     Top
==================== ======== ========
Cells added          311      605
Cells removed        181      36
Nets rerouted        1,015    1,062
==================== ======== ========

4 Release 2.0, the 125 MHz grade
================================

Release 2.0 is commit 31f0846. Its figures come from runs 01 and 02 of the
grade records, and run 02 is its build from a clean checkout. It implements
release 1.1's function again at both levels for a core clock of 125 MHz
(8.00 ns), with the budgets that follow from it (Kiewa-DPT integration notes,
section 16, and Kiewa-DPT lane port budgets, section 5). The grade's own files
are the constraints at 8.00 ns, the design description and the top's
placement script.

The workload power at the typical corner is 256.2 mW for the block and
51.85 mW a lane. The lane's utilization is 0.2 points above release 1.1's,
because synthesis maps for the tighter clock and repair sizes the memory read
and the add-compare-select loop up (cell area 376,526 against 374,949 um2).

5 Release 2.1, read gating and spare cells
==========================================

Release 2.1 is commit fa00d15. It is a drop-in for release 2.0, with the same
ports, pin sides, outline, 18 memories, four lane placements, clocks, line
rate and latency, and it makes two changes.

- A lane macro is read only in a backtrack step whose fields the loop can use
  (Kiewa-DPT specification, section 3.7).
- Both levels carry spare-cell clusters in their base layers for later
  metal-only fixes (Kiewa-DPT floorplan and clocking, section 8.1). The lane
  holds 30 clusters (1.74% of cell area, farthest cell 179 um) and the top 36
  (1.77%, 255 um). The spare flops are off the scan chains, and the lane's
  utilization is 54.3% with the spare cells and 53.3% without.

The read gating lowers the workload power at the typical corner, as the table
below gives, and both power goals of release 2.1 are met.

============================== ============ ============ ================
Workload power, typical corner Release 2.0  Release 2.1  Release 2.1 goal
============================== ============ ============ ================
Lane                           51.85 mW     44.77 mW     46.0 mW
Block                          256.2 mW     227.8 mW     235.0 mW
============================== ============ ============ ================

Sign-off gave SIGNOFF PASS on ``dpt_lane_2p1`` and ``kiewa_dpt_2p1`` in run 02
of the release 2.1 records, on the layouts of commit 8ff671a, and every own
check, the hand-off check and the reports passed. A ``make signoff`` from a
clean checkout of commit fa00d15 (run 03, 135 minutes) then rebuilt releases
1.0, 1.1 and 2.0 with their final DEFs byte for byte those of their releases,
and release 2.1 with its final DEFs byte for byte those of run 02. It gave
SIGNOFF PASS on all eight configurations, and every own check, hand-off check
and report passed. The release bars (``make release-bars-2p1``) then passed on
both release 2.1 configurations.

6 Release 2.2, framing-error clear
==================================

Release 2.2 makes STATUS bit 0, the sticky framing error, write-one-to-clear
(Kiewa-DPT specification, sections 2.9 and 2.11, and interface
specification, sections 3.2 and 4) as a metal-only fix of release 2.1's
routed top. Release 2.1's RTL, scripts and databases stay as they are. The
RTL and testbench changes are the patches ``eco/r2p2-rtl.patch`` and
``eco/r2p2-bench.patch``, which ``make r2p2-source`` applies to a copy of
release 2.1's tree in ``build/r2p2/tree/``. The ECO stage
(``flow/kiewa_dpt/spare_eco.tcl``) starts once ``release-2.1-check`` has
found release 2.1's final DEFs equal to ``runs/r2p1/release-2.1-final.sha256``.
It finds the logic that differs from the patched synthesis by register name
and signatures, maps it onto spare gates, wires 25 of the top's 360 spare
gates and flops in metal on Metal1 to Metal5, and reroutes only the changed
nets (Kiewa-DPT floorplan and clocking, section 8.2). No cell is added,
removed, moved or resized, and the lane is release 2.1's.

The sign-off configuration ``kiewa_dpt_2p2`` includes release 2.1's locked
limits and a frozen table from release 2.1's final top (base layers, pins,
pin order, outline and clock tree, with the four used spare flops excepted,
and TopMetal2 and TopVia2 held), which ``make spare-eco-toml`` writes from
the ECO's mapping. Its own goal is the clear's latency of the testbench
within the specification's bound. The runs are in the release 2.2 records.
Run 02 gave SIGNOFF PASS with every own check, the hand-off check and the
reports passing, and ``make release-bars-2p2`` passed on its build. Run 03,
a ``make signoff`` from a clean checkout of commit b476fdc, rebuilt release
2.1 with its DEF check and release 2.2 with SIGNOFF PASS, the record check
and every own check passing, and its final DEF byte for byte that of run 02
(``runs/r2p2/release-2.2-final.sha256``). The same run rebuilt releases 1.0,
1.1 and 2.0 with their DEF checks, with SIGNOFF PASS on all nine
configurations in 131 minutes, and the release bars passed on
``kiewa_dpt_2p2`` in that clone.

7 Targets and results
=====================

7.1 Targets
-----------

The table below gives each target of the requirements with its limit and the
check that measures it.

============================================= ============================== ==================================
Target                                        Limit                          Measured by
============================================= ============================== ==================================
Clock                                         8.70 ns, 8.00 ns from release  sign-off slack
                                              2.0
Hold, slow and fast                           >= 0                           sign-off slack
Flat setup and hold, both levels              >= 0                           ``check-flat``
One lane budget set at all four placements    held                           ``check-flat``, ``clock-windows``
Insertion delay, clk pin to any flop or macro <= 5.1 ns                      ``check-targets``
Skew, core domain with 36 macro clock pins    <= 0.7 ns                      ``check-targets``
Hold buffers                                  <= 10% of cell area            ``check-targets``
Static IR drop, lane plus top                 <= 3% per rail                 sign-off ir, ``check-targets``
Latency, last input beat to first output      <= 600 cycles                  testbench ``workload``
Sustained rate                                >= 3.7 samples/cycle           testbench ``workload``
Ramp error, every sample (release 1.1 goal)   <= 0.35 samples                testbench ``edges``
Ramp strain deviation (release 1.1 goal)      <= 150/4096                    testbench ``edges``
Scan chains                                   <= 500 flops                   ``check-scan``
No unknown control output after reset         none                           ``check-xprop``
Partition utilization                         54%                            ``check-targets``
Outline, about 2:1, plain channels <= 40 um   die <= 6,910,000 um2, lane <=  sign-off goals, frozen
                                              1,297,000 um2; release 4.0
                                              die <= 6,549,000 um2, lane <=
                                              1,215,000 um2
Standard-cell area (release 4.0 goals)        lane <= 346,000 um2, top <=    sign-off goals
                                              387,000 um2
DRC, LVS, antennas                            clean                          sign-off
Power, workload, typical corner               reported, release 2.1 goals    sign-off power
                                              46.0 mW lane, 235.0 mW block
Spare cells, both levels                      about 1 to 2% of cell area     ``check-targets``
============================================= ============================== ==================================

7.2 Results at 115 MHz
----------------------

The table below gives the results of release 1.0 (run 10 of the top records,
commit eeb9044) and release 1.1 (run 03 of the ECO records, commit b67c0b3).
Slacks are sign-off's, in ns.

============================================= ============================== ==============================
Target                                        Release 1.0                    Release 1.1
============================================= ============================== ==============================
Clock                                         setup +0.504 lane, +0.142 top  +0.495 lane, +0.142 top
Hold, slow and fast                           +0.102 lane, +0.122 top        +0.105 lane, +0.121 top
Flat setup and hold, both levels              pass                           pass
One lane budget set at all four placements    held, least margin 0.125 ns    held, least margin 0.125 ns
Insertion delay, clk pin to any flop or macro 2.89 ns                        2.88 ns
Skew, core domain with 36 macro clock pins    0.19 ns (0.47 derated)         0.19 ns (0.47 derated)
Hold buffers                                  1.62%                          1.72%
Static IR drop, lane plus top                 0.07% VDD, 0.10% VSS           0.07% VDD, 0.10% VSS
Latency, last input beat to first output      551                            551
Sustained rate                                3.765                          3.765
Ramp error, every sample (release 1.1 goal)   0.501                          0.295
Ramp strain deviation (release 1.1 goal)      368                            85
Scan chains                                   48 chains, longest 496         48 chains, longest 496
No unknown control output after reset         none                           none
Partition utilization                         53.1%                          53.1%
Outline, about 2:1, plain channels <= 40 um   3740.64 x 1846.74 um           the same (kept by the ECO)
                                              (6,907,990 um2, 2.03:1), lane
                                              1465.92 x 884.52 um (1,296,635
                                              um2), widest plain channel
                                              39.90 um
DRC, LVS, antennas                            clean at both levels           clean at both levels
Power, workload, typical corner               232.4 mW                       233.0 mW
Spare cells, both levels                      none                           none
============================================= ============================== ==============================

Release 2.2 keeps release 2.1's lane and changes the top in metal alone, so
its figures are release 2.1's except those below (run 02 of the release 2.2
records): top setup +0.319 ns and hold +0.078 ns, flat setup +0.051 ns and
hold +0.062 ns, power 227.86 mW, the longest scan chain 497 flops with the
four used spare flops on chains, and 25 of the top's 360 spare gates and
flops used. The clear's latency in the ``framing`` run is 300 ns against
its goal of 588 ns.

7.3 Results at 125 MHz
----------------------

The table below gives the results of release 2.0 (runs 01 and 02 of the grade
records, commit 31f0846), release 2.1 (runs 02 and 03 of the release 2.1
records, commit fa00d15), release 3.0, the 12-lag derivative (its lane's
sign-off figures from run 04 of the release 3.0 records, its new top's and
every own check from run 06), and release 4.0 (its lane's sign-off figures
from run 03 of the release 4.0 records, its new top's and every own check
from run 05). Slacks are sign-off's, in ns.

============================================= ========================== ========================== ============================== ==============================
Target                                        Release 2.0                Release 2.1                Release 3.0                    Release 4.0
============================================= ========================== ========================== ============================== ==============================
Clock                                         +0.253 lane, +0.341 top    +0.203 lane, +0.318 top    +0.417 lane, +0.326 top        +0.078 lane, +0.336 top
Hold, slow and fast                           +0.101 lane, +0.128 top    +0.107 lane, +0.129 top    +0.102 lane, +0.116 top        +0.098 lane, +0.116 top
Flat setup and hold, both levels              pass                       pass                       pass, +0.308 setup, +0.084     pass, +0.078 setup, +0.098
                                                                                                    hold                           hold
One lane budget set at all four placements    held, least margin         held, least margin         held, least margin 0.142 ns    held, least margin 0.156 ns
                                              0.123 ns                   0.099 ns
Insertion delay, clk pin to any flop or macro 2.90 ns                    3.04 ns                    2.95 ns                        3.02 ns
Skew, core domain with every macro clock pin  0.24 ns (0.52 derated),    0.25 ns (0.54 derated),    0.27 ns (0.55 derated), 28     0.31 ns (0.60 derated), 36
                                              36 macro pins              36 macro pins              macro pins                     macro pins
Hold buffers                                  1.66%                      1.83%                      1.74%                          2.05%
Static IR drop, lane plus top                 0.09% VDD, 0.07% VSS       0.08% VDD, 0.07% VSS       0.06% VDD, 0.08% VSS           0.07% VDD, 0.08% VSS
Latency, last input beat to first output      551                        551                        551                            551
Sustained rate                                3.765                      3.765                      3.765                          3.765
Ramp error, every sample (release 1.1 goal)   0.295                      0.295                      0.295                          0.295
Ramp strain deviation (release 1.1 goal)      85                         85                         85                             85
Clear latency (goals 588 ns, 644 ns)          no clear                   no clear                   420 ns                         320 ns
Scan chains                                   48 chains, longest 496     48 chains, longest 496,    48 chains, longest 498,        48 chains, longest 407, spare
                                                                         spare flops off the        spare flops off the chains     flops off the chains
                                                                         chains
No unknown control output after reset         none                       none                       none                           none
Partition utilization                         53.3%                      54.3% with spare cells,    53.8% with spare cells,        54.1% with spare cells, 53.1%
                                                                         53.3% without              52.7% without                  without
Outline, about 2:1, plain channels <= 40 um   the same as release 1.0    the same as release 1.0    3589.92 x 1672.86 um           3589.92 x 1824.06 um
                                                                                                    (6,005,434 um2, 2.15:1),       (6,548,229 um2, 1.97:1), lane
                                                                                                    lane 1390.56 x 797.58 um       1390.56 x 873.18 um (1,214,209
                                                                                                    (1,109,083 um2), widest        um2), widest plain channel
                                                                                                    plain channel 39.90 um         39.90 um
DRC, LVS, antennas                            clean at both levels       clean at both levels       clean at both levels           clean at both levels
Power, workload, typical corner               256.2 mW at 125 MHz        227.8 mW (lane 44.77)      208.6 mW (lane 39.95)          213.8 mW (lane 42.69)
                                              (lane 51.85)
Spare cells, both levels                      none                       lane 30 clusters (1.74%,   lane 32 clusters (2.00%,       lane 27 clusters (1.79%,
                                                                         farthest cell 179 um),     farthest cell 155 um), top     farthest cell 159 um), top 32
                                                                         top 36 (1.77%, 255 um)     42 (2.07%, 256 um)             (1.88%, 255 um)
============================================= ========================== ========================== ============================== ==============================

The clear's goal is the bound of the specification's section 2.11, 588 ns at
8.00 ns for release 2.2's crossings and 644 ns for those of releases 3.0 and
4.0.

8 Building the releases
=======================

8.1 Source trees
----------------

The RTL, model, testbench and flow scripts of release 1.0 stay in the tree
as they were. Release 1.1's RTL, model and testbench changes are the patches
in ``eco/``, which ``make eco-source`` applies to a copy in
``build/eco/src/``.

The grade and release 2.1 are built in trees of their own.
``make grade-source`` copies the committed sources into
``build/g125/tree/``, applies the patches of ``eco/`` and lays the grade's
own files from ``grade/`` over them (the constraints at 8.00 ns, the design description and
the top's placement script). ``make r2p1-source`` does the same into
``build/r2p1/tree/`` and then lays release 2.1's files from ``r2p1/`` over
them (the backtracker and lane RTL, and the placement scripts that add the
spare cells). ``make r3p0-source`` builds release 3.0's tree in
``build/r3p0/tree/`` from release 2.2's sources, the clear's RTL patch,
``eco/r3p0-lags.patch`` (12 lags), ``eco/r3p0-bench.patch`` and the
derivative's floorplan settings in ``r3p0/``. Each tree's stages are the
release targets run in it.

8.2 Make targets
----------------

The table below gives the make targets by group.

============ ======================================== ======================================================
Group        Make target                              What it does
============ ======================================== ======================================================
Testbench    ``bench``                                all testbench runs in Verilator, with the lane
                                                      clock-gate check
Testbench    ``bench-random``, ``bench-netlist``      reset runs from random start states, gate check on
                                                      both netlists
Stages       ``synth-lane``, ``synth-top``            synthesis of each level
Stages       ``place-lane``, ``route-lane``,          lane layout stages and timing views
             ``gds-lane``, ``views-lane``
Stages       ``floorplan-top`` ... ``route-top``,     top layout stages
             ``gds-top``
Stages       ``route-lane``, ``route-top``            also run each level's repair stage on its routed
                                                      database, writing release 1.0's final views
Sign-off     ``signoff-lane``, ``signoff-top``        the sign-off command on each level
Hand-off     ``handoff``                              hand-off views of both levels and their check in fresh
                                                      timing sessions
Checks       ``checks``                               own checks: scan shift, four-state reset, flat timing,
                                                      targets
Reports      ``clock-windows``, ``clock-report``,     published lane clock, clock and hold report, worst
             ``path-classes``                         path of each class
Release 1.0  ``signoff-release``                      release 1.0: every level from a clean checkout to GDS,
                                                      sign-off, hand-off, own checks and reports
Release 1.1  ``eco-lane``, ``eco-top``                release 1.0's final views of each level, then release
                                                      1.1's patched synthesis and logic ECO on them, with
                                                      views, GDS and picture
Release 1.1  ``signoff-eco``                          release 1.1: the ECO layouts, sign-off of both ECO
                                                      configurations, hand-off, own checks and reports in
                                                      ``build/eco/``
Release 2.0  ``grade-source``                         the grade's tree in ``build/g125/tree/``: committed
                                                      sources, release 1.1's patches, the grade's files
Release 2.0  ``grade-place-lane``, ``grade-lane``,    the grade's stages, as the release targets run in its
             ``grade-top``, ``grade-layouts``         tree
Release 2.0  ``signoff-lane-125``,                    the sign-off command on each level of the grade
             ``signoff-top-125``
Release 2.0  ``signoff-125``                          release 2.0: the grade's layouts, sign-off of both
                                                      grade configurations, hand-off, own checks and reports
                                                      in the tree
Release 2.0  ``release-bars-125``                     ``signoff run --release`` on both grade
                                                      configurations, each in its own folder
Release 2.0  ``grade-rtl-equivalence``                the grade's RTL against release 1.1's patched copy,
                                                      and both grade synthesized netlists proved equal to it
Proofs       ``prove-backtrack``,                     property checks of the backtracker and the lane start
             ``prove-lane-start``                     (``tests/formal``)
Release 2.1  ``prove-read-gating``,                   release 2.1's read gating property, and its narrowed
             ``prove-read-gating-negative``           copy that must be refuted
Release 2.1  ``r2p1-source``                          release 2.1's tree in ``build/r2p1/tree/``: committed
                                                      sources, release 1.1's patches, the grade's files,
                                                      ``r2p1/``
Release 2.1  ``r2p1-place-lane``, ``r2p1-lane``,      release 2.1's stages in its tree
             ``r2p1-top``, ``r2p1-layouts``
Release 2.1  ``signoff-lane-2p1``,                    the sign-off command on each level of release 2.1
             ``signoff-top-2p1``
Release 2.1  ``signoff-2p1``                          release 2.1: layouts, sign-off of both configurations,
                                                      hand-off with the spare lists, own checks and reports
                                                      in its tree
Release 2.1  ``release-bars-2p1``                     ``signoff run --release`` on both release 2.1
                                                      configurations
Release 2.1  ``read-profile-2p1``                     the workload's backtrack reads by macro and lag on
                                                      releases 2.0 and 2.1
Release 2.2  ``r2p2-source``                          release 2.2's tree in ``build/r2p2/tree/``: release
                                                      2.1's tree with release 2.2's patches
Release 2.2  ``release-2.1-check``                    release 2.1's final DEFs against their checksums
Release 2.2  ``r2p2-synth``, ``r2p2-top``             the patched synthesis, and the spare-cell ECO on
                                                      release 2.1's final top, with its GDS
Release 2.2  ``spare-eco-compare``,                   the DEF comparison with release 2.1's top, and the
             ``spare-eco-toml``,                      frozen table from the ECO's mapping, written or
             ``spare-eco-toml-check``                 checked against the committed file
Release 2.2  ``signoff-2p2``                          release 2.2: the ECO, its checks, sign-off, hand-off,
                                                      own checks and reports in its tree
Release 2.2  ``bench-netlist-2p2``,                   gate-level runs on the ECO's netlist, and the reset
             ``bench-random-2p2``                     runs from random start states
Release 2.2  ``r2p2-pictures``, ``release-bars-2p2``  pictures of the ECO, and ``signoff run --release``
Release 2.2  ``release-2.2-check``                    release 2.2's final DEF against its checksum
Release 3.0  ``r3p0-source``                          release 3.0's tree in ``build/r3p0/tree/``
Release 3.0  ``r3p0-synth``, ``r3p0-place-lane``,     release 3.0's stages in its tree
             ``r3p0-lane``, ``r3p0-top``,
             ``r3p0-layouts``
Release 3.0  ``signoff-lane-3p0``,                    the sign-off command on each level of release 3.0
             ``signoff-top-3p0``
Release 3.0  ``signoff-3p0``                          release 3.0: layouts, sign-off of both configurations,
                                                      hand-off with the published files, own checks,
                                                      reports and the lane's floorplan check in its tree
Release 3.0  ``release-bars-3p0``,                    ``signoff run --release`` on both configurations, and
             ``release-3.0-check``                    the final DEFs against their checksums
Release 3.0  ``bench-3p0``, ``bench-netlist-3p0``,    the testbench, gate-level and random-start runs at
             ``bench-random-3p0``,                    8.00 ns, and the read profile
             ``read-profile-3p0``
Release 3.0  ``prove-sad-mutant-3p0``,                property checks of lane mutants 92 and 110 and of
             ``prove-acs-mutant-3p0``,                the read gating at 12 lags, each with its
             ``prove-read-gating-3p0``                ``-negative-3p0`` job
Release 3.0  ``r3p0-pictures``                        pictures of both levels
Hand-off     ``handoff-publish``                      final DEFs, the lane's published clock windows and the
                                                      scan chain lists into a hand-off
All releases ``signoff``                              every release: ``signoff-release``, ``signoff-eco``,
                                                      ``release-1.1-check``, ``signoff-125``,
                                                      ``release-2.0-check``, with ``signoff-2p1``,
                                                      ``signoff-2p2`` and ``release-2.2-check`` beside
                                                      them, and ``signoff-3p0`` with ``--release`` and
                                                      ``release-3.0-check``, then ``signoff-4p0`` with
                                                      ``--release`` and ``release-4.0-check``, in a third
                                                      chain
============ ======================================== ======================================================

8.3 Sign-off of every release
-----------------------------

``make signoff`` builds all seven releases from a clean checkout. Release 1.0
is built by ``make signoff-release`` and checked against run 10's final DEFs
by ``release-1.0-check``. Release 1.1 is built on release 1.0's routed
databases by ``make signoff-eco`` and checked against ECO run 03's final DEFs
by ``release-1.1-check``. Release 2.0 is built by ``make signoff-125`` and
checked against grade run 02's final DEFs by ``release-2.0-check``. Release
2.1 is built side by side with them by ``make signoff-2p1``, and release 2.2
follows it there with ``make signoff-2p2`` once ``release-2.1-check`` has
found release 2.1's final DEFs equal to their checksums, and
``release-2.2-check`` then holds release 2.2's final DEF to its checksum.
Release 3.0 is built in a third chain from the start by ``make signoff-3p0``
with ``--release``, so its sign-off runs are its release bars, and
``release-3.0-check`` holds its final DEFs to the checksums of runs 02 to 04.
Release 4.0 follows in the same chain with ``make signoff-4p0`` with
``--release``, and ``release-4.0-check`` holds its final DEFs to the
checksums of run 03.
The release bars of the earlier releases run with
``make release-bars-125``, ``make release-bars-2p1`` and
``make release-bars-2p2``.

A checkout of eeb9044 builds release 1.0 as it was released, and one of
b67c0b3 builds releases 1.0 and 1.1, each with ``make signoff``. Runs repeat
exactly at a fixed thread count, and the records use ``NPROC=8``.

8.4 Folders
-----------

The table below gives the folders of the repository.

=============================== =========================================================================
Folder                          Content
=============================== =========================================================================
``doc/``                        specification, interface, floorplan and clocking, port budgets, design
                                review, verification, integration notes, clock and hold report, release
                                notes
``rtl/``                        SystemVerilog RTL of release 1.0, one module a file
``eco/``, ``grade/``, ``r2p1/`` own files of releases 1.1, 2.0, 2.1 and 2.2 (release 2.2's patches are in
                                ``eco/``), laid over release 1.0's (section 8.1)
``r3p0/``                       own floorplan settings of release 3.0, whose patches are in ``eco/``
``model/``, ``tb/``             bit-exact reference model and self-checking testbench
``constraints/``                SDC by level and mode
``flow/``                       layout and ECO scripts by level, hand-off and reports, shared library
``tools/``                      tool command lines, synthesis script, versions
``scripts/``, ``tests/``        own checks, reports and their testbenches
``signoff/``                    sign-off configurations, locked limits and open items
``runs/``                       table of runs (``runs.csv``), run records and layout pictures
=============================== =========================================================================

9 Hand-off
==========

``make signoff`` writes the chip team's hand-off of each release into the
folder that the table below gives.

=========== ===================================
Release     Hand-off folder
=========== ===================================
1.0         ``build/handoff/``
1.1         ``build/eco/handoff/``
2.0         ``build/g125/tree/build/handoff/``
2.1         ``build/r2p1/tree/build/handoff/``
2.2         ``build/r2p2/tree/build/handoff/``
3.0         ``build/r3p0/tree/build/handoff/``
4.0         ``build/r4p0/tree/build/handoff/``
=========== ===================================

Each hand-off holds GDS, abstracts, Liberty at three corners and two modes,
netlists, SPEF by RC corner and standalone constraints by mode and corner,
for both levels, checked in fresh timing sessions. Release 2.1's and 2.2's
hand-offs also hold a list of the spare cells of each level, and release
2.2's marks each spare free, used or tie. Release 2.2's lane files are
release 2.1's. Release 3.0's hand-off also holds both final DEFs, the lane's
published clock windows and a scan chain list of each level in shift order
(``make handoff-publish``), and its top abstract leaves TopMetal2 open for
the chip's straps (design review, row L1), as every release's does when it
is rebuilt. Release 4.0's hand-off holds the same set, and ``handoff-publish``
stops where a published file is not the one that the model check or
``check-views`` judged.

The Kiewa-DPT integration notes describe the block for the chip, with
sections 15 to 20 for releases 1.1, 2.0, 2.1, 2.2, 3.0 and 4.0. The Kiewa-DPT lane port
budgets publish the lane's clock as earliest and latest arrival at its pins,
and the Kiewa-DPT clock and hold report holds the clock tree and hold figures.

10 Open items
=============

The items below are open. None of them fails a check of the sign-off command.

- Releases 1.0 to 2.2 keep the earlier clock-domain crossings and their
  three faults (Kiewa-DPT design review, findings X1 to X3). A core reset
  that cuts a configuration transfer lets the core load the file taken
  before the reset and raise ``rf_ready`` on it. A ring reset that cuts a
  status transfer refills the ring node with the word from before the reset.
  A reset that meets the edge that starts a transfer can tear the held word
  and leave a runt request. Releases 3.0 and 4.0 carry the fix (section 13),
  and the older releases are not rebuilt with it.

- The ramp goals of release 1.1 hold for the ``edges`` run's one stimulus.
  Over seeds 1 to 8 of that run the worst error was 0.295 to 0.398 samples
  and the strain deviation 85 to 172/4096, from the inner lags as well as the
  edges (Kiewa-DPT verification, section 5.3).
- At a true delay of 0 a cost floor reads as an offset of up to about 0.2
  samples at lag 0, where release 1.0 gave 0 (Kiewa-DPT design review,
  finding E2).
- The main bench reaches no signal inside the design, so the lane clock-gate
  check runs only in the extra bench, ``make bench`` and
  ``make bench-netlist``. At the release bar the mutant that holds the
  forward gate open counts as a survivor, with two status resend mutants and
  one reset mutant at the top and two lane mutants that no port can show.
  The Kiewa-DPT verification gives their reasons.
- The sign-off command's mutant draw is not repeatable here. Lane mutant 107
  was set aside by its rule in most runs and kept as a survivor in the lane
  runs of release 2.0's clean-checkout run (18 of 20 control mutants, above
  the bar of 70%). ``make prove-acs-mutant`` proves that mutant unseen at the
  add-compare-select array's outputs (record 08 of the checks).
- In the runs from random start states, seed 14 of ``make bench-random``
  fails from resets before the first clock edge, in the simulation of an edge-triggered clear
  (Kiewa-DPT verification, section 1.4). The other 37 runs pass, on release
  1.0 with its testbench and on release 2.1 with release 1.1's testbench
  (Kiewa-DPT verification, section 7.3).
- Port 39 holds the 106 ring-domain flops and 388 core flops in one chain.
  The plan gave the ring flops a chain of their own, which needs a ninth top
  chain. In release 2.0 the chain starts on the core flop nearest
  ``scan_in[39]``, then runs through the ring flops (Kiewa-DPT lane port
  budgets, section 5.5, and Kiewa-DPT design review, finding G2).
- The cell counts are above the plan's 16,000 a lane and 12,000 at the top,
  within the locked limits. Release 1.1 holds 18,650 a lane and 17,433 at
  the top, release 2.0 18,388 and 17,402, and release 2.1 18,444 and 17,402.
- Sign-off's ``rtl`` check proves the top against its RTL with 12 compare
  points in the strain accumulators left to 64 random runs, in every
  release. The full proof for them is the chain of sign-off's ``equiv``
  (final netlist against synthesis) and, for release 2.0,
  ``make grade-rtl-equivalence`` (synthesis against release 1.1's RTL)
  (Kiewa-DPT verification, section 6.2).
- ``make bench-random``, ``make bench-netlist`` and the property checks were
  not run on release 2.0. They run on release 1.0's and 1.1's RTL, to which
  the grade's RTL is byte for byte equal. They ran on release 2.1, whose read
  gating has a property check of its own (``make prove-read-gating``, record
  09 of the checks). The lane-start property (``make prove-lane-start``)
  stays undecided.
- Release 2.1's power figures rest on the workload run's activity at the
  typical corner, with the macros' typical Liberty. Sign-off's power of a
  macro does not split reads from writes, so the read share is estimated
  from the read profile (record 01 of the release 2.1 records).
- The spare flops are not clocked and not on a chain. A fix that uses one
  connects its clock, reset, scan enable, scan data and data in metal
  (Kiewa-DPT floorplan and clocking, section 8.1). No trial fix on the spare
  cells has been made.
- The top's worst setup path in release 2.1 is the scan output of lane 1 to
  ``scan_out[14]`` (+0.318 ns), and the lane's input hold margin at the
  published windows is 0.099 ns, the thinnest of the releases.
- Metal fill and the density rules have not been run. The top's abstract is
  checked only by its outline and pins, the top's timing models carry
  measured margins that hold at the hand-off's drivers and loads, and the
  typical corner is left out of the clock windows and the path classes.

11 Release 3.0, the 12-lag derivative
=====================================

Release 3.0 is a lower-cost derivative with 12 lags, three memories a lane
and 14 in the block, with release 2.2's function, clock grade and interface
and the clear built from RTL (Kiewa-DPT specification, section 6). Its lane
is laid out afresh in an outline fixed at the RTL freeze, 1390.56 x
797.58 um, and the die is 3589.92 x 1672.86 um (2.15:1, Kiewa-DPT floorplan
and clocking, section 10). The locked limits hold that outline as die-area
goals of 1,110,000 um2 for the lane and 6,006,000 um2 for the die.

11.1 Changes
------------

The table below gives what release 3.0 changes against release 2.2.

================================= ===============================================================
Item                              Release 3.0
================================= ===============================================================
Lags and memories                 12 lags, three memories a lane and 14 in the block, 28 memory
                                  clock pins in the core domain
Outline                           lane 1390.56 x 797.58 um, die 3589.92 x 1672.86 um
Displacement range                0 to 2,816 (lag 11 is the last)
Clear                             the framing-error clear as RTL, not as a spare-cell ECO
Read gating                       one or two of three memories read a step, proved at 12 lags
Spare cells                       32 clusters in the lane and 42 at the top, none in use
Hand-off                          final DEFs, the lane's published clock windows and scan chain
                                  lists added, and the top abstract open on TopMetal2
Ports, registers, clocks, modes   unchanged
================================= ===============================================================

11.2 Runs
---------

The release 3.0 records give the runs. Run 01 was the first pass, run 02
signed off both levels on the layouts of commit 3660d5b and froze the RTL,
and run 03 repeated it with the derivative's testbench patch. Run 04 signed
off both levels again with the die-area goals (``--record``) and passed the
release bars on both, ran the derivative's own targets and property checks,
and took in the hand-off review (design review, rows L1 to L6). Run 05 is
the release run, a ``make signoff`` of all six releases from a clean
checkout of commit 1e26c75 with an empty home. It ran in 155 minutes and
gave SIGNOFF PASS on all eleven configurations, with every DEF check, own
check, hand-off check and report passing. Release 3.0's sign-off runs in it
were its release bars, and its final DEFs are byte for byte those of runs 02
to 04. Run 06 lays out and signs off the top level again with the reset
crossings of section 13. The targets table of section 7.3 gives release
3.0's results.

11.3 Build targets
------------------

``make signoff-3p0`` builds the derivative's layouts in its tree and runs
sign-off, the hand-off with its published files, the own checks, the clock
windows and reports, and the lane's floorplan check. ``make signoff`` runs it
with ``--release`` in a chain of its own, followed by
``release-3.0-check``. The derivative's own runs are ``bench-3p0``,
``bench-netlist-3p0``, ``bench-random-3p0``, ``read-profile-3p0``, the
property checks of section 8.2 and ``prove-crossing-resets-3p0``. CI runs the derivative's function checks with
mutants and coverage, its lane flow with the floorplan and scan checks, its
equivalence and both early checks.

11.4 Open items
---------------

The items below are open for release 3.0. None fails a check of the sign-off
command.

- The aspect is 2.15:1 against about 2:1, the price of the one band of the
  chosen lane (floorplan, section 10.2).
- Lane mutants 92 and 110 survive the draw, because neither changes a lane
  output that matters. Property checks show it (Kiewa-DPT verification,
  section 9.2), and the composition for mutant 110 rests on the rule that a
  write never passes a read, which the testbench asserts and no proof covers.
- At the top's ``scan_out`` ports in ``func`` the lane's slow model is about
  0.09 ns short of flat timing, which the flat check covers (paths record 06).
- Seed 14 from a start before the first edge fails four of the 60
  random-start runs, as in every release.
- The derived worst clear latency of 600 ns (late synchronizer resolution) is
  not simulated. The testbench gives 420 ns against the goal of 644 ns.
- Metal fill and the density rules, and the typical corner in the own clock
  reports and path classes, were not run.

12 Release 4.0, area recovery
=============================

Release 4.0 is release 2.2's block with the same function, cycle for cycle
once the reset crossings of section 13 are laid over release 2.2, with 13
lags and 18 macros, in less standard-cell area and a smaller outline
(Kiewa-DPT specification, section 7). Its RTL is held as whole files in
``r4p0/rtl`` and is frozen (specification, section 7.8). Its outline is
1390.56 x 873.18 um for the lane and 3589.92 x 1824.06 um for the die
(1.97:1, Kiewa-DPT floorplan and clocking, section 11), and both outline
areas are goals of its limits. It is released at commit b4e9b27 with the
reset crossings of section 13 (run 05 of the release 4.0 records), in place
of commit 73236ad (run 04).

12.1 Changes
------------

The table below gives what release 4.0 changes against release 2.2.

================================= ===============================================================
Item                              Release 4.0
================================= ===============================================================
Lane RTL                          one SAD change a lag, one configuration copy after the line
                                  copy, 13-bit path metrics, a 104-bit read word, registers
                                  without load enables where their valid bit guards them, cost
                                  plus penalty formed in the ACS cycle
Top RTL                           12-bit displacement and 15-bit strain, the strain sum from the
                                  window, the fit without input registers, the lane feeds' spare
                                  entries without a configuration copy
Flow                              macro tie cells shared by eight pins, held buf_8 repeaters at
                                  the lanes' scan outputs, lane views on sign-off's extraction
                                  with a 20 ps guard, ECO stages on sign-off's extraction
Sign-off                          the kit's cell Liberty (revision 0.1.4) at every corner, in
                                  place of the flow platform's copy of revision 0.1.3
Outline                           lane two memories wide, 229 rows; die 5.2% smaller
Ports, registers, clocks, modes   unchanged; ``out_data`` bits 15:12 of each lane come from a
                                  constant
================================= ===============================================================

12.2 Runs
---------

The release 4.0 records give the runs. Run 01 measured where release 2.2's
area lies. Run 02 is the first full pass: both levels laid out and signed
off with ``--record``, the own checks and the RTL freeze. Run 03 found why
the flow and sign-off read the lane 0.27 ns apart (sign-off read an older
cell Liberty, and the flow's extraction differed), put both on one Liberty
and one extraction, and signed both levels off again with ``--record`` on
the final layouts. Run 04 is the release run: ``make signoff`` from a clean
checkout of 73236ad rebuilt all seven releases in 150 minutes, with SIGNOFF
PASS on all thirteen configurations, the release bars on both release 4.0
levels and every DEF check passing, and release 4.0's final DEFs equal to
run 03's. ``make release-bars-4p0`` passed on both levels as well. Run 05
lays out and signs off the top level again with the reset crossings of
section 13. The specification (section 7)
holds the plan and the design review (sections 9 and 10) its reviews.

12.3 Build targets
------------------

``make signoff-4p0`` builds release 4.0's layouts in its tree and runs
sign-off, then ``checks-4p0``: the hand-off with its published files, the
own checks with ``check-views``, the clock windows and reports, the lane's
floorplan check and ``correlation-4p0``, which holds the flow's last lane
figure to sign-off's within 30 ps. ``make signoff`` runs it with
``--release`` after release 3.0 in the third chain, followed by
``release-4.0-check``. ``make release-bars-4p0`` runs the release bars of
both levels on their own. Its
own runs are ``bench-4p0``, ``bench-netlist-4p0``, ``bench-random-4p0``,
``compare-4p0``, ``compare-4p0-long``, ``compare-fit-4p0``,
``compare-4p0-survivor`` (each comparison with a negative job where it has
one), ``prove-write-order-4p0`` with its negative job,
``prove-backtrack-4p0``, ``prove-spare-file-4p0`` with its negative job,
``prove-crossing-resets-4p0`` with its negative job, and ``mutant-8-4p0``
with ``mutant-8-4p0-negative``. ``make area-analysis`` makes the tables of run 01.
CI runs release 4.0's function checks with mutants and coverage, the
comparisons with release 2.2, its lane flow with the floorplan and scan
checks, its equivalence and both early checks.

12.4 Open items
---------------

The items below are open for release 4.0.

- Lane mutants 1 and 104 survive the draw as in earlier releases, for the
  reasons of Kiewa-DPT verification, section 4, and 104's fill property
  holds on release 4.0's backtracker (``prove-backtrack-4p0``). Mutant 8,
  the forward gate's test enable stuck at 1, changes no output and is found
  only by the lane clock-gate check of the ``tail`` run, which
  ``make mutant-8-4p0`` runs on it and the lane's sign-off does not. Mutant
  30 is found by ``compare-4p0-survivor`` and not by the testbench.
- The top's configuration select of a feed's spare entry from the split head
  can never be taken (``prove-spare-file-4p0``), so its logic serves no
  function, and its line is excluded from the branch count with that proof
  as the reason. The RTL is frozen, and the select stays.
- The comparison with release 2.2 does not model metastability and keeps
  clock and reset edges apart (verification, section 10.1).
- Seed 14 from a start before the first edge fails four of the 60
  random-start runs, as in every release.
- The stages before the ECO repair on the router's estimates, which read the
  lane +0.443 ns after repair on global routes where sign-off's extraction
  reads -0.369 ns, so the ECO repairs what they leave (run 03).
- Releases 1.0 to 3.0 are signed off on the flow platform's copy of the cell
  Liberty (revision 0.1.3), release 3.0's new top level included. Their own
  flat checks read the kit's revision 0.1.4.
- The lane's views cover the functional mode only, so the top's shift-mode
  timing of the lane's ports takes the functional arcs, and the 16 constant
  ``out_data`` pins carry no arc and no constant function in the top's
  models. The clock and hold report is written beside the hand-off, not into
  it.
- Metal fill and the density rules, and the typical corner in the own clock
  reports and path classes, were not run.

13 Reset crossings of releases 3.0 and 4.0
==========================================

Releases 3.0 and 4.0 carry the repaired clock-domain crossings of Kiewa-DPT
specification, section 8, which the design review's findings X1 to X3
(section 11) called for. A reset of either domain can no longer make a side
complete a transfer with a word taken before the reset, and no reset of one
domain reaches a register of the other except through a synchronizer.

13.1 Changes
------------

The table below gives what the change touches in each release.

================================= ===============================================================
Item                              Releases 3.0 and 4.0
================================= ===============================================================
RTL                               ``dpt_handshake``, ``dpt_ring_node`` and ``kiewa_dpt``, in
                                  ``r4p0/rtl`` for release 4.0 and as
                                  ``eco/crossing-resets.patch`` for release 3.0; six more flops
Testbench                         ``reset_config_cut`` and ``reset_status_cut``, inside
                                  ``reset_core`` and ``reset_ring``, and the timing figures of the
                                  repaired logic (``eco/r4p0-reset-bench.patch``,
                                  ``eco/r3p0-reset-bench.patch``)
Property check                    ``prove-crossing-resets-4p0``, ``-3p0`` and
                                  ``prove-crossing-resets-negative-4p0``
Top level                         laid out again from synthesis in the frozen outline; the lanes
                                  are unchanged
Clock tree                        a memory clock pin joins a capture register's leaf below the
                                  fanout limit of 8 (release 3.0's new top had one leaf of 9;
                                  release 4.0's layout is unchanged by it)
Clear                             bound 23 ring plus 23 core periods (644 ns at 8.00 ns) in place
                                  of 21 plus 21, and the sign-off goal with it
Comparison with release 2.2       against release 2.2 with ``eco/crossing-resets.patch``
Clocks during a reset             a limit for a reset of one domain alone, given in Kiewa-DPT
                                  specification, section 4.2
Ports, registers, clocks, modes   unchanged
================================= ===============================================================

Both top levels were laid out by the releases' normal flows, so no ECO script
or patch of the earlier top levels is left unused.

13.2 Runs
---------

Run 05 of the release 4.0 records and run 06 of the release 3.0 records
give the runs. The tests written from the specification failed on the
earlier logic and pass on the repaired logic, the property check passes on
both releases and its negative job fails the earlier logic, and the
comparison with release 2.2 carrying the same crossings passes 8 of 8 runs.
Both top levels were laid out again and signed off with ``--record``, and
the release bars passed on all four configurations of the two releases, as
did the own checks, hand-off checks and reports and both releases' DEF
checks. A fresh clone of commit b4e9b27 with an empty home then ran
``make signoff-3p0`` and ``make signoff-4p0`` with ``--release`` and both DEF
checks, side by side in 3,422 and 3,483 s, and every configuration, check
and DEF check passed. CI passed from a fresh clone. The clean-checkout
``make signoff`` of all seven releases was not run again, so run 04 of the
release 4.0 records stays the last one.

13.3 Open items
---------------

- Releases 1.0 to 2.2 keep the earlier crossings with faults X1 to X3 and
  are not rebuilt. Their hand-offs stay as released.
- The property check is bounded at 200 prover steps, since k-induction does
  not close, and it models tearing as any take within one step of the
  source's reset. Its clocks may pause within a reset, and its ``config``
  and ``status`` rules do not flag a word taken while the destination is in
  reset and loaded after the reset ends. The rule of interface section 4
  that the core never loads a cut transfer's file after a core reset is
  checked only in simulation, with the clocks running (Kiewa-DPT
  verification, section 11.2).
- The derived late ends of the windows, among them the clear's worst case of
  600 ns, are not simulated.

