.. ===========================================================================
.. verification.rst  Testbench runs, coverage, mutants and own checks
.. ===========================================================================

===========================
Kiewa-DPT verification
===========================

1 Testbench
===========

1.1 Runs
--------

The self-checking testbench drives the top level ``kiewa_dpt`` through its
ports and compares every output beat with the bit-exact reference model,
which was written from the specification. The lanes are tested in place.
The runs below are selected by plusargs and run in Verilator and in the
four-state simulator. Each run has a watchdog, so a line that fails to come
out fails the run.

=================================== ==============================================================================
Run                                 Content
=================================== ==============================================================================
``workload``                        back-to-back lines, no stall, rate and latency figures
``stalls`` (2)                      random ``rf_valid`` gaps and ``out_ready`` stalls, configuration near boundaries
``reset_core``                      core reset alone in mid-traffic at its minimum length, access right after it,
                                    and in releases 3.0 and 4.0 a reset that cuts a configuration transfer
                                    (section 11.1)
``reset_ring``                      ring reset alone in mid-traffic, released in each nibble of a passing frame,
                                    and in releases 3.0 and 4.0 a reset that cuts a status transfer
``reset_sweep +transfer=config``    each reset alone and both together in every core and ring cycle of a
                                    configuration transfer (section 1.3)
``reset_sweep +transfer=status``    the same over a status transfer
``config``                          penalty and cost shift changed over the ring in mid-line and at every boundary
``edges``                           cost saturation, tracks at both edge lags, strain at both line ends, a 0 to 2
                                    sample displacement ramp
``framing``                         ``rf_first`` at beats 300, 541, 542 and 543, a missing flag, a replacement line
                                    while the previous backtrack runs, beats dropped after reset
``tail``                            one line followed by 5,000 idle cycles, and ``out_ready`` low over the last beats
``ring``                            reads and writes of every register, frames for other nodes, short and long frames
=================================== ==============================================================================

The bench also asserts that no port accepts a transfer while its logic is in
reset, that ``out_data`` and ``out_first`` hold while ``out_valid`` is high and
``out_ready`` low, that ``rf_ready`` does not follow ``rf_valid`` within a cycle,
that ``rf_ready`` stays low for at least one ring period and two core periods
after a core reset ends, and, in the four-state simulator, that no control
output is unknown after reset. The RTL asserts on every memory that no write
reaches an address before its read and that no port A write meets a port B
read of the same address, once the module that drives the memory has seen its
reset.

The workload run gives 3.765 samples a cycle and a latency of 551 cycles
(lane sign-off run 07 of the layout records, commit ff9e24d).

1.2 Lane clock gates
--------------------

The gate check holds both clock gates of all four lanes to the gate rule of
the specification (section 3.1). A probe is bound to every instance of the
kit's clock gate cell and counts the rising edges of its gated clock. The
lane and the gate are taken from the instance path, which keeps
``u_laneN`` and ``u_forward_gate`` or ``u_backtrack_gate`` in RTL, in the
flattened design of the mutant runs and in the lane's routed netlist. The
bench then judges the edges against bounds that it derives from its ports.

================== ==================================================================================
Gate               Bound checked
================== ==================================================================================
forward            No edge in an input gap after the later of two bounds: 14 cycles after the last
                   beat taken at ``rf_*`` (or after beat 0 of the line before left, if that is
                   later), and 509 cycles before beat 0 of the gap's own line leaves.
backtrack          No edge after beat 0 of a line leaves, until a later line's beat 541 is taken.
================== ==================================================================================

The 14 cycles are the 8 of the rule plus 6 for a beat to pass the input split
and the feed bank, which hold at most four beats. The interlock can hold the
last beats back until the backtrack of the line before has read its samples,
which happens before beat 0 of that line leaves. The backtrack reads 512
samples after it takes a track start and before beat 0 of the line can
leave, so the start lies at least 512 cycles before beat 0. A gate that
opens late loses a beat or a track sample, which the output comparison
catches. A gap that ends before its bound is counted as not judged.

The check runs in every run of ``make bench`` and of the simulator's own
bench target (tools/README.rst), which bind the probes, and in the extra bench of the top's sign-off
configuration (``tail`` and both ``stalls`` runs), which counts for coverage
and mutants. ``make bench-netlist`` runs ``tail`` and both ``stalls`` runs on
the synthesized netlists of both levels together and on the routed netlists
of both levels together, with the kit's cell models. The sign-off bench
itself must not reach inside the design, so it carries no probe, and every
run of it prints ``gate check not run``. The bench build of ``make bench``
fails a run that prints this line. ``tail`` and ``stalls`` also fail when no
idle gap was judged.

The table gives the figures of ``make bench`` at commit 5b154c8. The
netlist runs of ``make bench-netlist`` at commit 22c5e57 gave the same
figures on both netlists.

=============== ============= =========== ================================ ==============================
Run             Gaps judged   Not judged  Last forward edge after beat     Backtrack closed before beat 0
=============== ============= =========== ================================ ==============================
``tail``        2             0           9 cycles                         27 cycles
``stalls`` 1    1             40          9 cycles                         27 cycles
``stalls`` 2    1             36          7 cycles                         27 cycles
=============== ============= =========== ================================ ==============================

The gaps not judged in ``stalls`` are input stops of the interlock and of
output stalls, which end before the bound is known. Both failing inputs of
the check are in the run record of the gate check and the reset sweeps.

1.3 Reset sweeps
----------------

Each reset is pulsed for its minimum of 40 ns, alone and both together, once
in every core cycle and once in every ring cycle of a window that holds a
whole four-phase transfer. The pulse is asserted a third of a period after an
edge of the grid's clock. The windows start from a port event, as below.

=============== =============================================== ============ ============ ==========
Transfer        Window                                          Core steps   Ring steps   Pulses
=============== =============================================== ============ ============ ==========
configuration   40 to 205 ns after the ring edge that takes     19           8            81
                the last nibble of a write
status          0 to 180 ns after output beat 511 is taken      21           9            90
=============== =============================================== ============ ============ ==========

A configuration request rises 3 ring cycles after the last nibble, the
acknowledge returns 3 ring cycles later, and the handshake is idle on both
sides 6 ring cycles after the request. A status request rises 2 core cycles
after beat 511 and the handshake is idle within 170 ns. Each write changes one
register, penalty 0x0f and 0xf0 or cost shift 5 and 10 in turn, so every bit
of the file flips in some transfer.

Ring pulses meet lines in flight. In the configuration sweep each write is
timed so that the pulse ends a few cycles before the next line starts, while
the core may hold the cut transfer and before the file sent after the reset
arrives. Core and joint pulses are each followed by one line. After every
pulse the sweep checks what the specification says of the reset:

- every line against the model, with the files that the configuration window
  allows, so a half-loaded file fails the line
- no line lost to a ring reset, and beats taken at ``rf_*`` throughout it
- ring frames forwarded and a register read answered during a core reset
- ``rf_ready`` low while ``rst_n`` is low and for the time the file needs to
  come back
- LINE_COUNT and STATUS read over the ring after each status pulse, against
  the values that the core held in the allowed window
- every register read back at the end of the run

The table gives the runs of ``make bench`` at commit cd94a88.

=================================== ======== ========= ============ =======
Run                                 Pulses   Lines     Cycles       Time
=================================== ======== ========= ============ =======
``reset_sweep +transfer=config``    81       82        105,697      0.80 s
``reset_sweep +transfer=status``    90       93        131,768      0.91 s
=================================== ======== ========= ============ =======

1.4 Random start states
-----------------------

``make bench-random`` runs ``reset_core``, ``reset_ring`` and both sweeps in
the simulator with every variable of the design drawn at random, two-state,
for seeds 11 to 15. Each run starts once with both resets asserted
before the first clock edge (``+clocked_start=0``) and once after 16 core
cycles on the drawn state (``+clocked_start=16``). The draw depends on the
build of the bench as well as on the seed, so results belong to a commit.
The results of commit 599d609 are given below.

============ ===================== ====================================================================
Seed         Start                 Result
============ ===================== ====================================================================
11, 12, 13,  before the first edge pass, all four runs
15
14           before the first edge ``reset_core`` passes. ``reset_ring`` and both sweeps fail in lane 3
                                   from line 0 on.
11 to 15     after 16 cycles       pass, all four runs
============ ===================== ====================================================================

Seed 14 fails in how the RTL is simulated from a drawn state, not in the
function. It draws the core reset synchronizer's output low, so asserting
``rst_n`` gives no falling edge inside the core. The lane's backtrack gate is
closed, so the output buffer's valid flags, which are reset asynchronously on
the gated clock, keep their drawn values through the reset, and lane 3 later
sends four track samples that no line wrote. A flop whose clear acts on its
level has no such hole. The failing runs stay in ``make bench-random``.

Every assertion of the RTL waits until its module has seen its reset low
(commit 599d609). Before that, the clocked starts of seed 11 stopped before
the first reset, three on the track start assertion and the status sweep on
the SRAM wrapper's same-address assertion at 30.45 ns (commit cef5caa). The
wrapper has no reset, so the same-address check now stands in the lane and
in the reorder buffer on the wrapper's pins. With it, the status sweep of
seed 11 from a clocked start passes through reset and on to the end. A copy
of the reorder buffer that reads the address it writes stops on that check
in the workload run.

1.5 Clock period of the runs
----------------------------

The testbench runs the core clock at the period that ``+period_ns`` gives, or
at 8.70 ns without one, and the ring clock at 20.0 ns. Sign-off adds the
period of the first clock in the design description to every run of its bench,
gate-level, coverage and mutant checks. That is 8.70 ns for releases 1.0 and
1.1 and the grade's 8.00 ns from release 2.0 on. ``make bench`` and the
random-start and gate-level targets add 8.70 ns after the plusargs of each
run, in the trees of releases 2.0 to 2.2 as well. The derivative's own targets
take the period of its design description, 8.00 ns, and the read profile runs
the workload at 8.00 ns.

Figures counted in core cycles do not depend on the period. The workload gives
551 cycles of latency and 3.765 samples a cycle at 8.70 ns (section 1.1) and
at 8.00 ns (section 9.1). The ``edges`` run gives a ramp error of 0.295
samples and a strain deviation of 85/4096 at both (sections 5.1 and 9.1). The
clear latency is measured in ns, and its bound of 21 ring plus 21 core periods
is 588 ns at 8.00 ns and 602.7 ns at 8.70 ns, and of 23 plus 23 periods with
the crossings of releases 3.0 and 4.0, 644 ns and 660.1 ns. The ring-to-core clock ratio is
2.5 at 8.00 ns and 2.30 at 8.70 ns. The two clocks return to the same phase
every 2 ring periods (5 core periods) at 8.00 ns and every 87 ring periods
(200 core periods) at 8.70 ns. The clear's race, its timed reads and the
clear-latency train therefore meet other phases at each period, and the reset
sweeps take more core steps over the same windows at 8.00 ns. Workload power
depends on the period as well, because sign-off takes the activity from the
workload run at its own period.

The table below gives the period of each release's runs.

======= ======================================= =============== ==========================================
Release Run                                     Period          Figures that depend on the period
======= ======================================= =============== ==========================================
1.0     sign-off bench, gate-level, coverage    8.70 ns         workload power
        and mutants
1.0     ``make bench``, ``make bench-random``,  8.70 ns         reset sweep steps (section 1.3)
        ``make bench-netlist``
1.1     sign-off bench, gate-level, coverage    8.70 ns         workload power
        and mutants
1.1     bench script of the ECO copy            8.70 ns         none
1.1     ``make bench-random``,                  not recorded
        ``make bench-netlist``
2.0     sign-off bench, gate-level, coverage    8.00 ns         workload power
        and mutants
2.0     ``make bench`` in the grade's tree      8.70 ns         none
2.0     ``make read-profile-2p1``, ungated      8.00 ns         read power, 12.76 mW a lane
2.0     ``make bench-random``,                  not run
        ``make bench-netlist``
2.1     sign-off bench, gate-level, coverage    8.00 ns         workload power
        and mutants
2.1     ``make bench`` in its tree              8.70 ns         none
2.1     ``make bench-random``,                  8.70 ns         none
        ``make bench-netlist`` in its tree
2.1     ``make read-profile-2p1``               8.00 ns         read power, 6.25 mW a lane
2.2     sign-off bench, gate-level, coverage    8.00 ns         clear latency 300 ns against 588 ns,
        and mutants                                             workload power
2.2     ``make bench`` in its tree              8.70 ns         clear latency 280 ns against 602.7 ns
2.2     ``make bench-netlist-2p2``,             8.70 ns         phases of the clear's runs
        ``make bench-random-2p2``
2.2     read profile                            not run
3.0     sign-off bench, gate-level, coverage    8.00 ns         clear latency 420 ns against 644 ns,
        and mutants                                             workload power
3.0     ``make bench-3p0``,                     8.00 ns         clear latency 420 ns, phases of the
        ``make bench-netlist-3p0``,                             clear's runs
        ``make bench-random-3p0``
3.0     ``make read-profile-3p0``               8.00 ns         read power, no run recorded
4.0     sign-off bench, gate-level, coverage    8.00 ns         clear latency 320 ns against 644 ns,
        and mutants                                             workload power
4.0     ``make bench-4p0``, ``make              8.00 ns         clear latency 320 ns, phases of the
        bench-random-4p0``                                      clear's runs
======= ======================================= =============== ==========================================

The make files give 8.70 ns for the random-start and gate-level targets of
release 2.1, while the runs that sections 7.1 and 7.3 record were made at
8.00 ns. A rerun from the make files therefore does not repeat them exactly.

2 Coverage and mutants
======================

Coverage over all runs, the extra bench included, is 100% of RTL lines (766
of 766) and 100% of branches (360 of 360), the same by the main bench alone
(sign-off coverage check of commit cef5caa). Mutant testing caught 30 of 30
mutants over all modules and 17 of 20 in control logic (sign-off mutants
check of commit cef5caa). The mutant that ties
``u_track_start.busy`` high in the forward clock enable is caught by the gate
check in ``tail`` of the extra bench. By the main bench alone, which is what
counts at a release, the figures stay at 29 of 30 and 17 of 20. The three
survivors are listed below with the reason that no port shows them.

=========================================== ============================================================
Survivor                                    Reason
=========================================== ============================================================
Status resend flag inverted                 The status crossing then sends continuously. Each transfer
                                            carries the current word, so readback is unchanged and
                                            stays within the trailing time that the interface allows.
``status_word != status_sent`` stuck at 1   The same continuous sending.
``u_sad.sum_valid`` left out of reset       The flag is reloaded from the reset ``term_valid`` at every
                                            edge, and a stale flag keeps the forward gate open, so the
                                            first edge inside a 40 ns reset clears it.
=========================================== ============================================================

3 Own checks
============

Short scripts cover what the sign-off command does not measure. Their
results stand in the run records of the checks.

========================= ===================================================================================
Check                     Content
========================= ===================================================================================
``check-scan``            shifts a pattern through every chain of both final netlists in shift mode
``check-xprop``           four-state simulation, no control output unknown after reset, RTL and netlist
``check-flat``            flat setup and hold across both levels, both modes, slow and fast, lane budgets
                          at all four placements
``check-targets``         insertion delay, skew with all macro clock pins (36, or 28 at 12 lags), hold-buffer share,
                          utilization, lane plus top IR drop
``ci-lane``               placed lane against the floorplan and scan targets
``prove-backtrack``       property check: the backtracker never fills a sixth entry (lane mutant 110),
                          release 1.0 and 1.1 RTL, outside CI; its weakened job must be refuted
``prove-acs-mutant``      property check: lane mutant 107 gives the add-compare-select array's outputs,
                          release 1.0 and 1.1 RTL, outside CI; its weakened job must be refuted
``prove-lane-start``      property check of the track start (lane mutant 1), undecided, fails on its time-out
``grade-rtl-equivalence`` the grade's RTL against release 1.1's patched copy, both grade synthesized
                          netlists proved equal to it
``prove-sad-mutant-3p0``  property check: lane mutant 92 of the derivative gives the SAD unit's and the
                          array's outputs, outside CI; its weakened job must be refuted (section 9.2)
``prove-acs-mutant-3p0``  property check: lane mutant 110 of the derivative changes only sample 0's lag 1
                          pointer, which the backtracker never uses, outside CI; its weakened jobs must be
                          refuted (section 9.2)
``handoff-publish``       each level's scan chain list traced from the hand-off netlist, every chain
                          whole and of the scan check's length
========================= ===================================================================================

4 Known weaknesses
==================

The weaknesses below are known and not covered.

- Scan mode is never exercised by the testbench. The scan shift check covers
  chain connection and order without cell delays.
- The gate check does not run in sign-off's gate-level runs, which use the
  main bench, and at a release the mutant that it catches counts as a
  survivor again. In the lane's own gate-level runs the clock gate cells are
  written out as latches with no instance name, so no probe can find them.
  ``make bench-netlist`` runs the check on the same netlists outside sign-off.
- Sign-off's Verilator runs of the RTL start from zero. Random start states
  are run by ``make bench-random`` and by sign-off's gate-level simulation,
  and seed 14 fails as section 1.4 says.
- A torn configuration shows in a line only where the penalty or the cost
  shift moves a track or an offset. The files of the sweep differ in every
  bit, which makes that likely but not certain.
- The LINE_COUNT wrap at 2^16 is not reached, and status reads are checked
  exactly only in quiet periods.
- The fit's clamp at plus or minus one half is reached only in the model's
  self-test, not through the RF input.
- In release 1.0 the edge rule of review finding R1 leaves a step in the
  ramp run. While the true delay is below half a sample the track stays at
  lag 0 with offset 0, and displacement then steps by about half a sample
  when the track leaves lag 0, which gives a strain deviation of 368/4096.
  The release 1.0 run bounds the error at 0.55 samples and 450/4096 over the
  whole line. Release 1.1 removes the step (section 5).

5 Release 1.1
=============

Release 1.1 changes the edge lags of the fit (specification, sections 2.4
and 2.5). Its RTL, model and testbench changes are patches that ``make
eco-source`` applies to a copy of the release 1.0 sources, and its sign-off
configurations run that copy. The release 1.0 files above stay as they are.

5.1 Testbench changes
---------------------

The model reports the cost two lags inward at an edge lag and applies the
edge rule. Its self-test works every branch of the rule at both edges for 16
and for 13 lags (edge lag 12, two lags inward 10): a denominator that is zero
or negative with the cost falling, rising and level, a numerator that is zero
or negative, the clamp at and above ``num = den``, truncation, ties, costs at
63, and a held track through the backtrack that gives ``256*12 - 128``. The
``edges`` run holds every sample of the ramp, edge lags included, to 0.35
samples and 150/4096, taken from the design's own output words, and prints
both as ``FIGURE`` lines, on which the release 1.1 sign-off configurations set
their goals. It counts each outcome of the edge rule at both edge lags (the
full half sample for a cost falling inward, zero for each of the two zero
conditions, the clamp and a quotient) and the track stepping to two lags
inward and back at both edges, and fails if any is never reached. Each line
of the run now starts on its own configuration; in release 1.0 some lines of
the run queued behind later configuration writes and ran on another one.

The table gives the run's figures in sign-off's bench (ECO run 02, commit
9d0014c, and release 1.0's run 10).

================================== ============ ============
Figure                             Release 1.0  Release 1.1
================================== ============ ============
Ramp error, every sample           0.501        0.295
Ramp error, off lag 0              0.274        0.274
Ramp strain deviation              368/4096     85/4096
Strain deviation, off lag 0        82/4096      82/4096
================================== ============ ============

With the release 1.0 RTL the patched testbench fails ``edges`` at 0.501 and
368 and ten of its other eleven runs, because their speckle lines reach the
edge lags, where the two releases differ. With the model's edge offset set
back to 0 in a scratch copy, those ten runs pass on the release 1.0 RTL, so
the edge rule is the only difference.

5.2 Coverage, mutants and equivalence
-------------------------------------

Sign-off's checks of ECO run 02 give 100% of lines (793 of 793) and branches
(380 of 380) at the top, 30 of 30 mutants over all modules and 17 of 20 in
control logic, with the three survivors of section 2. The lane's own run
caught 29 of 30 and 19 of 20, with the two survivors of release 1.0's lane
run in the backtracker's start and fill logic, which no port can show
(section 5.3). Each final
netlist was proved equal to the patched synthesis and matched to the patched
RTL by sign-off's ``equiv`` and ``rtl`` checks.

5.3 Weaknesses
--------------

- The ramp bounds hold for the run's one stimulus (seed 1), which sign-off
  runs. Over seeds 1 to 8 of ``edges`` on the patched RTL the design matched
  the model every time, but the worst ramp error was 0.295 to 0.398 samples
  and the strain deviation 85 to 172/4096, so seeds 2 to 6 exceed 0.35 or
  150. The worst samples come from the inner lags' parabola as well as from
  the edges (release 1.0's own bound off lag 0 was also exceeded by one seed
  of an independent port of the model).
- At a true delay of 0 a cost floor reads as an offset (review finding E2).
  A lane of ``edges`` held at delay 0 under noise reports a worst error of
  0.191 samples, which is reported and not bounded.
- Two lane mutants survive in release 1.0's and release 1.1's lane runs,
  and no sequence at the top's ports can show either, so no test was added.
  ``'!kept_valid[index]' stuck at 1`` reaches only the fill of the last of
  the five output entries. It would show only if a word arrived while all
  five entries were held, but the backtracker issues a read only while fewer
  than five reads are in flight or held, and that count falls only by a pop.
  ``make prove-backtrack`` proves without a bound, on ``dpt_backtrack``
  with every input and both clocks free, that a word never arrives while
  entries 3 and 4 are both kept, on the release 1.0 RTL and on release 1.1's
  patched copy. Its weakened job, ``make prove-backtrack-negative``, is
  refuted on the legal fill of entry 4 (record 07 of the checks).
  ``'!armed' stuck at 1`` in ``start_take`` would show only with a track
  start pending while the backtrack is armed. The lane's input takes beat 541,
  which completes sample 511 and the next line's track start, only once the
  read count has reached 512, and the read that brings it there disarms the
  backtrack. ``make prove-lane-start`` states the case as a property of
  the whole lane, but its prover did not decide it within 25 minutes
  (record 07 of the checks), so this one rests on that argument and on 22
  probed runs (the twelve runs and ``stalls`` seeds 3 to 12) in which the
  case never occurred, while the armed state with no credit and no read in
  flight was reached 8,064 to 8,892 times in each ``stalls`` run.

6 Release 2.0, the 125 MHz grade
================================

The grade keeps release 1.1's RTL, model and testbench: its tree holds the
committed sources with release 1.1's patches, and only constraints, flow
settings and configurations come from the grade's own files. The figures
below are those of run 01 of the grade records.

6.1 Testbench, coverage and mutants
-----------------------------------

Release 1.1's testbench, unchanged, runs on the grade's RTL at 8.00 ns
(sign-off's ``bench`` check applied 8.0 ns and 20.0 ns): all twelve runs
pass at both levels, and sign-off's ``gatesim`` passes all twelve on the
synthesized and the final netlists of both levels from four start states
each. The top's run gives 100% of lines (793 of 793) and branches (380 of
380), 30 of 30 mutants over all modules and 17 of 20 in control logic, with
the survivors of section 2. The lane's run gives 100% of lines (290) and
branches (141), 29 of 30 and 19 of 20 mutants, with the two lane survivors
of section 5.3. In the clean-checkout run of release 2.0 (run 02 of the
grade records) the lane's draw also kept mutant 107 in all three lane runs,
18 of 20, where the other runs set it aside by the command's rule; it loads
the array's prep registers on every edge, and ``make prove-acs-mutant``
proves it unseen at the array's outputs (record 08 of the checks).

6.2 Equivalence
---------------

- ``make grade-rtl-equivalence`` compares the grade tree's RTL byte for
  byte with release 1.1's patched copy (no difference), and the
  equivalence checker proves both synthesized netlists of the grade equal
  to that patched RTL, with ``scan_en`` held at 0 and, at the top, the lane
  as a black box compared at its pins: EQUIVALENT at both levels. The
  same job reports NOT-EQUIVALENT, exit 1, on a copy of the grade's lane
  netlist in which one ``sg13g2_and2_1`` (``_17412_``) is made an
  ``sg13g2_or2_1``.
- Sign-off's ``equiv`` check proves each final netlist equal to its
  synthesized netlist: every output, register, clock, reset and memory
  input at both levels (2,798 registers in the lane, 3,966 at the top).
- Sign-off's ``rtl`` check against the RTL proves the lane in full. At the
  top it proves 3,954 of 3,966 registers' next states, and 12 compare
  points in the strain accumulators (``g_strain[0].u_strain.sum``) rest on
  64 random runs of 20,000 cycles with no difference. For those 12 the
  full proof is the chain of the two items above: final netlist equal to
  the synthesized one, and that equal to the RTL.

6.3 Own checks on the grade
---------------------------

``check-scan`` (48 chains, longest 496 flops), ``check-xprop``,
``check-flat`` (func and shift at slow and fast, lane budgets at all four
placements), ``check-targets`` and ``clock-windows`` pass on the grade's
layouts, and ``make handoff`` passes on its hand-off. ``make ci`` runs the
grade's lane through placement with the floorplan and scan checks, proves
that placed netlist equal to the grade's lane RTL, and runs sign-off's
early checks on both grade configurations.

Not run on the grade: ``make bench-random`` and ``make bench-netlist``
(release 1.0's testbench), and the property checks of ``tests/formal``,
which run on release 1.0's and release 1.1's RTL, to which the grade's RTL
is byte for byte equal.

7 Release 2.1, read gating and spare cells
==========================================

Release 2.1 changes the backtracker and the lane's memory wiring (read
enables a macro, Kiewa-DPT specification, section 3.7) and adds spare cells
to both layouts. The testbench is release 1.1's, unchanged. The figures
below are those of run 02 of the release 2.1 records.

7.1 Testbench, coverage and mutants
-----------------------------------

The locked testbench passes on release 2.1's RTL in sign-off's ``bench``
check at both levels, and sign-off's ``gatesim`` passes it on the
synthesized and the final netlists of both levels from four start states
each. ``make bench-netlist`` (the runs that judge the lane clock gates, with
the gate probes bound) passes all six runs on release 2.1's synthesized and
final netlists, at 8.00 ns. The lane's mutant run caught 29 of 30 and 19 of
20. One drawn mutant lay in the new logic, ``read_enable`` inverted in the
read enable of a macro, and the bench caught it. The survivors are release
2.0's logic with the reasons of section 5.3 (``'!armed' stuck at 1`` in
``start_take`` and ``'!kept_valid[index]' stuck at 1``). The top's run
caught 30 of 30 and 17 of 20, with the two status resend survivors and the
``sum_valid`` reset survivor of section 2. A mutant of the new logic that only reads more
macros changes power alone, and no port can show it. One that reads fewer
is refuted by the read gating property below.

7.2 Property and equivalence
----------------------------

- ``make prove-read-gating`` proves unbounded that every field that a step
  uses comes from a macro read for that step, on release 2.1's
  backtracker, and ``make prove-read-gating-negative`` refutes a copy with
  the window one lag narrower on each side (record 09 of the checks).
- Sign-off's ``equiv`` proves each final netlist equal to its synthesized
  netlist at both levels, and its ``rtl`` check proves the lane against the
  RTL, spare cells included, which have no path to an output or register.
  At the top the 12 strain-accumulator points rest on the random runs, as
  in every release.
- CI proves the placed lane netlist of release 2.1 equal to its RTL.

7.3 Own checks
--------------

``check-scan`` (48 chains, longest 496, the spare flops on no chain with
their clock tied low), ``check-xprop``, ``check-flat``, ``check-targets``
(with the spare-cell section) and ``clock-windows`` pass on release 2.1's
layouts, and ``make handoff`` passes on its hand-off (12 fresh sessions,
model check on 183 port groups, spare lists of both levels).
``make bench-random`` ran on release 2.1's RTL with release 1.1's testbench
at 8.00 ns: 37 of 40 runs pass, and seed 14 fails from a start before the
first edge in ``reset_ring`` and both sweeps, in lane 3 from line 0, as
section 1.4 describes for release 1.0.

7.4 What ran on each release
----------------------------

The table below gives the runs beside sign-off that each release had, as
the sections above record them.

=================================== ============ ============ ============ ============ ============
Run                                 Release 1.0  Release 1.1  Release 2.0  Release 2.1  Release 2.2
=================================== ============ ============ ============ ============ ============
``make bench-random``               yes          not recorded no           yes          yes
``make bench-netlist``              yes          not recorded no           yes          yes
Property checks of ``tests/formal`` yes          yes          RTL of 1.1   read gating  no
``make read-profile-2p1``           no           no           yes          yes          no
=================================== ============ ============ ============ ============ ============

8 Release 2.2, framing-error clear
==================================

Release 2.2 changes the ring node, the configuration crossing and the input
split (STATUS bit 0 write-one-to-clear, Kiewa-DPT specification, section
2.11) and wires the change into release 2.1's top on spare cells. The
testbench is release 1.1's with release 2.2's patch, and the lane and its
sign-off are release 2.1's. The figures below are those of run 02 of the
release 2.2 records.

8.1 Testbench changes
---------------------

Sign-off allows 12 runs in the design description, and release 1.1's bench
has 12. The clear's cases therefore continue at the end of the four runs
that share their subject, with their plusargs unchanged. The table below
gives them. Each case also runs alone under a name of its own, which the
gate-level runs use.

================================== ================================================ ==============================
Run                                Clear cases added                                Alone
================================== ================================================ ==============================
``framing``                        each of the four framing errors cleared while    ``status_clear``,
                                   lines flow, the missing-flag error while beats   ``clear_race``
                                   are still dropped; a write with bit 0 at 0 and
                                   the other data bits ignored; two clears back to
                                   back and with an error between them; a clear
                                   next to a configuration write in four orders;
                                   102 timed STATUS reads as a clear lands; the
                                   same-cycle race
``reset_core``                     a clear during ``rst_n`` low and one on its      ``clear_reset``
                                   way when it falls; a clear landing at edges 1
                                   to 6 after ``rst_n`` rises, with early errors;
                                   a clear followed by 40 ns core and joint resets
``reset_ring``                     a clear during a ring reset and one cut before   ``clear_reset``
                                   the write acts; a clear frame at edges 1 to 7
                                   after ``ring_rst_n`` rises; a clear followed by
                                   a 40 ns ring reset
``reset_sweep +transfer=config``   ring, core and joint 40 ns resets swept over     ``reset_sweep +transfer=clear``
                                   the clear's transfer to the read bound (70 core
                                   and 31 ring steps each), each followed by an
                                   error that must stay set
================================== ================================================ ==============================

After each case the bench reads STATUS and LINE_COUNT through the ring and
checks them against the specification, and the model checks every output
line, so a clear that changed the configuration or a line count would
fail. The same-cycle race puts each group of clears a whole number of core
cycles apart and sweeps an ``rf_first`` beat from 3 cycles before to 36
after the clear's last nibble, one core cycle a step, so that one offset
lands in the clear's own cycle. A configuration write at the same phase is
the anchor: the first error kept must come exactly one core cycle before the
first line that takes the new file. All six groups show that relation at
8.70 ns and at 8.00 ns, so the error found in the clear's cycle is kept. The
``framing`` run prints the clear's latency, the last read of bit 0 as 1
after a clear plus one ring period, as ``FIGURE clear_latency_ns``. It is
300 ns at sign-off's 8.00 ns against the bound of 588 ns, and 280 ns at
8.70 ns against 602.7 ns.

Three expectations of release 1.1's bench change with the register map. The
``ring`` run's write of 0xffff to address 3 is now a clear, and STATUS must
read 2 after it (interface specification, section 3.2). The ring monitor
now requires a frame whose nibble 0 arrives at one of the first three edges
after a ring reset to be dropped (section 3.3), where either outcome passed
before, and a write frame right after a ring reset counts as acted on
exactly when the node forwards it.

On release 2.1's RTL, with the same patch applied to a copy of its tree, the
four extended runs fail and the other eight pass:

.. code-block:: text

   framing:      BENCH FAIL register 3 read 00000003, which the core never held in the allowed window (line count 6, status 2)
   reset_core:   BENCH FAIL clear at edge 3 after rst_n: STATUS 00000003, a handled clear must remove the errors
   reset_ring:   BENCH FAIL register 3 read 00000003, which the core never held in the allowed window (line count 8, status 2)
   reset_sweep:  BENCH FAIL register 3 read 00000003, which the core never held in the allowed window (line count 9, status 2)

8.2 Sign-off, coverage and mutants
----------------------------------

Sign-off's ``bench`` passes 16 of 16 on release 2.2's RTL, and its
``gatesim`` passes 24 of 24 on the patched synthesis and on the ECO's final
netlist from four start states each. Line and branch coverage are 100%. The
mutant run caught 29 of 30 (one proved equivalent) and 17 of 20 of the
control draw. One drawn mutant touched the clear, ``write_word[0]`` stuck at
0, which the ``ring`` run caught. The survivors are release 2.0's logic with
the reasons of section 2 (the two status resend survivors and the
``sum_valid`` reset survivor).

``equiv`` proves the ECO's final netlist equal to the patched synthesis with
``scan_en`` and ``scan_mode`` at 0, spare cells and the spare gates wired as
buffers included, and ``rtl`` proves it against the patched RTL, with the 12
strain-accumulator points on the random runs as in every release. The
crossing check finds the new held-data bit on its spare flop under the
configuration crossing's scheme. The frozen check finds no change of the
base layers, pins, pin order, outline, clock tree (the four used spare flops
excepted), TopMetal2 or TopVia2.

8.3 Own checks
--------------

``check-scan`` (48 chains, longest 497, the four used spare flops on
chains), ``check-xprop``, ``check-flat`` (setup +0.051 ns at slow, hold
+0.062 ns at fast), ``check-targets`` (25 of 360 spare gates and flops used
at the top, 4 of 36 flops) and ``clock-windows`` pass on the ECO'd top with
release 2.1's lane, and ``make handoff`` passes on its hand-off (12 fresh
sessions, model check on 183 port groups, spare lists with each spare's
state). ``make spare-eco-compare`` finds every component, pin, row, the die
and the supply wiring equal to release 2.1's and the layers that changed,
Metal1 to Metal5 and Via1 to Via4. ``make spare-eco-toml-check`` finds the
committed frozen table equal to the one that the ECO's mapping gives. These
ran after sign-off's run of the layout, timing, logic and deck groups of the
same layout, which the full run then repeated.

``make bench-netlist-2p2`` passes all 12 runs: the three runs that judge the
lane clock gates and the clear's three runs of their own
(``status_clear``, ``clear_race``, ``clear_reset``), on the patched
synthesis and on the ECO's netlist with release 2.1's lane netlists, at
8.70 ns. ``make bench-random-2p2`` (seeds 11 to 15, release 1.1's four
reset runs with the clear's cases, the clear's sweep and ``clear_reset``,
each from both start points) passes 56 of 60. Seed 14 with the resets
before the first clock edge fails ``reset_ring``, both of release 1.1's
sweeps and the clear's sweep, in lane 3 at line 0 before any clear, as
section 1.4 describes for release 1.0.

8.4 Weaknesses
--------------

- The same-cycle race rests on the configuration write as an anchor and on
  the input split taking a new file for the line whose beat 0 it accepts
  after the load. It runs with idle input, so without a stall.
- Errors between the clearing frame and 9 ring plus 12 core periods after
  it may be kept or removed, and the bench resolves them by reading. The
  rule that errors up to 2 ring plus 2 core periods after the frame are
  removed is held in the race alone. A period with ``rf_ready`` low since
  the last error is taken as a possible held beat.
- A ring reset during the clear's transfer allows either result, since the
  bench can't see whether the handshake had taken the clear.
- One file that carries two writes is never told apart from two files. With
  six-nibble frames back to back the second write always landed after the
  first file was taken.
- The specification's worst latency, with a configuration transfer taken at
  the edge that writes STATUS, was not produced. The nearest cases (one or
  two writes just before the clear) were, and the figure is sampled on a
  20 ns read grid.
- The clear at edge 2 after ``rst_n`` rises and a frame at edge 4 after
  ``ring_rst_n`` rises accept either result, and every phase seen gave the
  handled one.
- Sign-off's random runs and ``make bench-random`` cannot draw the
  synchronizer resolving late, so the either-way edges rest on the
  specification's count.

9 Release 3.0, the 12-lag derivative
====================================

9.1 Testbench at 12 lags
------------------------

The derivative's testbench is release 2.2's with ``eco/r3p0-bench.patch``,
applied in the derivative's tree. Every run already passed at 12 lags before
the patch, but two tracks of the ``edges`` run left the lag range, so they
checked less. The patch changes the following.

- The held track of the penalty-255 line ramps from ``LAGS-1`` to 0 and the
  free-track sine runs from lag 1 to ``LAGS-2``, in place of 15 to 0 and 1
  to 14. At 16 lags both are as before.
- The model's edge self-test covers every lag count from 12 to 16, with
  three cases at 12 lags, in place of 13 and 16 alone.
- A directed clear-latency case runs in ``status_clear`` (so in ``framing``)
  and alone as ``+test=clear_latency``. A train of zero to nine configuration
  writes precedes the clear, so that a transfer is under way at the edge
  that writes STATUS, swept over the ring-to-core phases, and each trial
  reads STATUS one ring edge past the latest read of 1 so far.

The table below gives the runs on the RTL at 12 lags in Verilator, at
8.00 ns, the period that sign-off gives.

================================ ======= ==================================================
Run                              Verdict Figures
================================ ======= ==================================================
``workload``                     pass    3.765 samples a cycle, latency 551 cycles
``edges``                        pass    ramp error 0.295 samples, strain deviation 85/4096
``framing``, ``status_clear``    pass    clear latency 420 ns (300 ns before the patch)
``clear_latency``                pass    420 ns
``clear_race``, ``clear_reset``  pass
``reset_core``, ``reset_ring``   pass
``reset_sweep``, three transfers pass
``stalls``, ``config``, ``tail`` pass
``ring``                         pass
================================ ======= ==================================================

The same runs pass in the four-state simulator. The derivative's own make
targets run the bench at 8.00 ns, which they take from its design
description (section 1.5), and their results are below (run 04 of the
release 3.0 records). ``make bench-3p0`` repeats the table above, 12 of 12
runs in 247 s. ``make bench-netlist-3p0`` runs release 2.2's gate-level list
with ``clear_latency`` on the synthesized and the routed netlists of both
levels and passes 14 of 14, with 420 ns in each clear-latency figure.
``make bench-random-3p0`` passes 56 of 60 runs from random start states. Its
four misses are seed 14 with the resets before the first edge, in
``reset_ring`` and the three sweeps, failing in lane 3 at line 0 with the
first line that release 2.2's kept logs show (section 8.3), and they stay in
the target as listed misses. The worst latency and why 588 ns cannot be
reached are in Kiewa-DPT specification, section 6.9.

``make read-profile-3p0`` runs the workload with the read profile bound into
every backtracker, which takes the lag and macro counts from the package.
A step reads 1.726 of the three memories on average (lanes 1.859, 1.618,
1.690 and 1.735), 2.060 with a window of 3 lags either side, and the read
energy comes to 44.0 pJ a lane a cycle, 5.50 mW at 8.00 ns (release 2.1:
1.958 of four, 6.25 mW). Lag 11 takes 10.0% of the steps, and lags 10 and
11 read one memory. The profile's check fails on a short log, a simulator
status of 1, a missing status file and counts that disagree with
``ceil(LAGS/4)`` memories.

9.2 Sign-off, coverage and mutants
----------------------------------

Sign-off's bench, gate-level, coverage and mutant checks passed on both
levels with the patched testbench (runs 03 and 04 of the release 3.0
records), as they did with release 2.2's (run 02). The top's mutant run kept
the two status resend survivors of section 2. The lane's run kept
``'!armed' stuck at 1`` of section 5.3 and two control mutants that no
earlier draw had drawn, 92 and 110 below. Neither can change a lane output
that matters, so no test can catch it. Each is shown so by a property check
of the derivative's RTL, as mutant 107 was (section 3), and each check has a
weakened job that the prover must refute, which shows that the mutated copy
does differ. Every job starts from all registers at 0 with reset free, and
runs PDR with a limit of 1,200 s, a time-out failing it.

- Mutant 92 holds ``u_sad.sum_sample_first`` at 1 in the cycles in which
  ``term_valid`` is low (its hold value). ``make prove-sad-mutant-3p0``
  compares the SAD unit and the array with a copy whose SAD unit carries the
  mutant. The array's outputs match at every edge, the SAD unit's cost
  outputs while ``cost_valid`` is high, and the memory write data while
  ``write_enable`` is high (217 s). The weakened job compares the write data
  in every cycle and is refuted at step 8, so the mutant reaches the write
  data pins, but only while no write happens.
- Mutant 110 holds ``u_acs.prep_first`` at 0 in lag 1's stay choice.
  ``make prove-acs-mutant-3p0`` proves two halves. The array's outputs
  match, except bits 15 and 14 (lag 1's pointer) of the word written for
  sample 0 (95 s). Two backtrackers whose read data may differ in every
  pointer field, except the fields of the selected memories in every read
  but the line's last, give the same outputs at every edge (19 s, with
  lemmas on the internal registers). The word of sample 0 lies at the
  address that only the line's last read and the next line's first read
  use, and the first of the next line sees it only if a write passes a read.
  The weakened jobs drop the exception in the array (refuted at step 4) and
  let every read differ (refuted at step 5).

The composition for mutant 110 rests on the rule that a write never passes
a read, which the lane's two assertions check in every run of the testbench
but which was not proved. The backtracker half assumes the read-gating job's
input ranges (a track start below ``LAGS`` and the edge lags' pointer
encodings). ``make prove-read-gating-3p0`` proves the read gating of
section 3.7 on the derivative's backtracker in 0.7 s, and
``make prove-read-gating-negative-3p0`` refutes the window narrowed by one
lag on each side at step 8 (run 04 of the release 3.0 records).

9.3 Weaknesses
--------------

- The clamp at lag 11 in ``edges`` now occurs in 3 samples in place of 31.
- The random workload lines still draw delays up to 15 samples, so part of
  every speckle line sits at lag 11. The model still checks it bit for bit.
- The reads of the three memories are checked only through the output
  lines.
- ``make bench`` run directly in the derivative's tree takes the bench
  include's 8.70 ns. The derivative's own targets (``bench-3p0`` and the
  others of section 9.1) run at its 8.00 ns, as sign-off does.
- The late resolution of a synchronizer is never simulated, so the
  derived worst clear latency of 540 ns was not produced.
- The proof for mutant 110 leans on the write-never-passes-read rule, which
  is checked by assertions in simulation and not proved. Its copies start
  from equal zero states, so an unequal power-up state is not covered.
- Seed 14 from a start before the first edge fails four random-start runs,
  as in every release since 1.0 (section 1.4).
- The testbench build prints a warning that ``train_reads`` is used ahead
  of its declaration, from the derivative's testbench patch. It is harmless
  and was left as it is.

10 Release 4.0
==============

Release 4.0's RTL must give release 2.2's outputs in every cycle. Its own
tree runs the locked testbench with release 2.2's bench patch, and four
checks of its own compare it with release 2.2 or prove what the changes
rest on. The figures below come from run 02 of the release 4.0 records.

10.1 Comparison with release 2.2
--------------------------------

``make compare-4p0`` builds release 2.2's RTL with every module renamed and
release 4.0's RTL into one simulation at each level, drives both with the
same random legal stimulus and stops at the first cycle in which an output
differs. At the top it compares ``rf_ready``, ``out_valid``, ``out_first``
and ``ring_out_valid`` in every cycle, ``out_data`` while ``out_valid`` is
high and ``ring_out_data`` while ``ring_out_valid`` is high. At the lane it
compares ``in_ready`` and ``trk_valid`` in every cycle and the track fields
while ``trk_valid`` is high. The stimulus holds lines with gaps and
misplaced or missing ``rf_first``, stalls of every length, samples over the
whole 16-bit range and delayed copies whose tracks cross every lag,
configuration writes and reads over the ring at random times, the STATUS
clear, and resets of each domain alone and together. A top run of 4,000,000
core cycles compares about 1,600 output lines, with about 300 resets of each
domain and 27,000 ring frames.

The table below gives the runs.

=================================== ================================ =========
Target                              Runs                             Result
=================================== ================================ =========
``make compare-4p0``                both levels, seeds 1 to 4,       8 of 8
                                    4,000,000 cycles each
``make compare-4p0-long``           both levels, seeds 101 to 116,   32 of 32
                                    10,000,000 top and 40,000,000
                                    lane cycles
``make compare-4p0-negative``       release 2.2 with one cost-shift  4 of 4
                                    bit dropped                      found
``make compare-fit-4p0``            every lag with all 262,144 cost  3,407,872
                                    triples through both fits        equal
``make compare-fit-4p0-negative``   one divisor dropped from the     736,690
                                    divider's trial after a one      differ
=================================== ================================ =========

The comparison does not reach the following. Ring edges stay 0.4 ns from
core edges and reset edges 0.3 ns from every clock edge, and metastability
is not modelled, so where the specification lets a crossing resolve either
way, release 4.0 must resolve it as release 2.2 does. Both resets fall
before the first clock edge. Resets meet each cycle of a transfer between
the clocks only by chance. Scan is never run. ``LINE_COUNT`` does not wrap.
The comparison finds no fault that both releases share, which the
testbench and its model must find.

10.2 Testbench and gate-level runs
----------------------------------

``make bench-4p0`` runs every run of the testbench at 8.00 ns and passes 12
of 12, with 3.765 samples a cycle, 551 cycles of latency, a ramp error of
0.295 samples, a strain deviation of 85/4096 and a clear latency of 300 ns,
each equal to release 2.2's. ``make bench-random-4p0`` passes 56 of 60 runs
from random start states. Its four misses are seed 14 with the resets before
the first edge, in ``reset_ring`` and the three sweeps, as in release 3.0
(section 9.1), and they stay in the target as listed misses.

10.3 Property checks
--------------------

``make prove-write-order-4p0`` proves at the pins of the four memories that
a write never passes a read. A word address is chosen freely and a shadow
bit is set by the write that completes a line (512 writes in one direction
with no other write among them) and cleared by a read of that address in
any memory or by the lane's reset. Port A never writes the address while
the bit is set, ports A and B never meet on one address in one cycle, a read
happens only while the bit is set, and the four memories write together.
Reads count per word address, because the read gating of specification
section 3.7 skips memories, and a word counts as stored only once its line
completes, because an abandoned line's words are rewritten in the same
direction without a read and are never read. Every lane input is free in
every step, resets and ``scan_en`` included, the path metrics are cut, and
the read data is free except for the two pointer encodings that the array
always writes. The job proves the 17 assertions by k-induction at depth 12
with 39 lemmas on the lane's internal registers in 10 s.
``make prove-write-order-negative-4p0`` runs a copy whose interlock allows
one more sample and is refuted at step 1195, where port A writes the address
that port B reads while the backtrack is stalled. The rule is the one that
the proof of release 3.0's mutant 110 rests on (section 9.2).

10.4 Lane views against flat timing
-----------------------------------

``make check-views`` times the hand-off top flat, with the routed lanes,
and with the lane's timing views in their place, at slow and fast, under
the same constraints and parasitics. For every lane pin at the four
placements it fails where a view makes setup at slow or hold at slow or
fast easier than flat timing by more than 0.5 ps.
On release 4.0's final layouts every lane pin is 6.8 to 16.1 ps harder in
the views than flat, and the check passes 1,056 pin checks (run 02 of the
release 4.0 records). On release 3.0's views it fails with 478 findings.

10.5 Sign-off, coverage and mutants
-----------------------------------

Sign-off's bench, gate-level, coverage and mutant checks passed on both
levels with release 2.2's patched testbench. Lines are covered in full at
both levels and branches in full in the lane. Before the exclusion below,
the top covered 371 of 372 branches. Its miss was the configuration that a
feed's spare entry takes from the input split's head once its lane has
taken the head and another lane has not. The four lanes take every head
together, because every register behind their ready and valid signals sees
the same control inputs and no data. ``make prove-spare-file-4p0`` proves
by induction, from any state after the first core reset, that no lane takes
a head alone, so the branch can never be selected. Its weakened job, with
lane 3's input ready left free, is refuted with a trace at step 12
(``make prove-spare-file-negative-4p0``). The top's configuration excludes
the line with that reason, so its branches read 370 of 370. Sign-off
matches an exclusion by the line's text, which removes the line and both
of its branches from the count.

The top's mutant run caught 30 of 30 and 17 of 20 in control logic, with
release 2.2's three survivors of section 2. The lane's caught 27 of 30 and
19 of 20. Its survivors are listed below.

=================================================== ============================================================
Survivor                                            Reason, and the check that finds it
=================================================== ============================================================
``'!armed'`` stuck at 1 in ``start_take``           unreachable, for the reason of section 4
``'!kept_valid[index]'`` stuck at 1 in the fill     unreachable, ``make prove-backtrack-4p0`` proves the fill
                                                    property on release 4.0's backtracker
The forward gate's test enable stuck at 1           no output changes; ``make mutant-8-4p0`` builds the mutant
                                                    from release 4.0's tree, and the clock-gate check of the
                                                    ``tail`` run fails on it in all four lanes;
                                                    ``mutant-8-4p0-negative`` shows the target failing on the
                                                    unedited tree
A metric bit of lag 9 lost at quarter 2's first     ``make compare-4p0-survivor`` finds it in 8 of 8 runs
pair of the track start
=================================================== ============================================================

11 Reset crossings, releases 3.0 and 4.0
========================================

11.1 Testbench
--------------

The crossings of specification section 8 come with two runs and with the
testbench's timing figures set to the repaired logic. Both are patches on
release 2.2's testbench, ``eco/r4p0-reset-bench.patch`` for release 4.0 and
``eco/r3p0-reset-bench.patch`` for release 3.0. The sign-off bench holds
twelve runs, so ``reset_core`` and ``reset_ring`` run the new checks after
their own, and both also run alone.

=================================== ==============================================================================
Run                                 Content
=================================== ==============================================================================
``reset_config_cut``                PENALTY 1 and COST_SHIFT 10 settled, a write of PENALTY 64, ``rst_n`` falling
                                    5 ps after each core and ring edge from its last nibble to 80 ns later (28
                                    positions over both clock phases, 14 inside ``reset_core``), a write of
                                    PENALTY 160 while ``rst_n`` is low, and a line offered from the release. All
                                    512 beats must match the model at PENALTY 160, and the stimulus must separate
                                    the model's lines at 160 and 64 in at least 128 beats
``reset_status_cut``                ``ring_rst_n`` falling 1 to 6 core edges after beat 511 of a line is taken,
                                    held 6.5 us over the next line's beat 511, and a LINE_COUNT read whose nibble
                                    0 is taken at the fifth ring edge after the release. The read must return 0
                                    or a count within the trail of interface section 3.2, and a read 12 ring plus
                                    6 core periods after the release must return the count
=================================== ==============================================================================

The figures below changed with the repaired logic, each from the sentence
of the specification or the interface that gives it.

=========================================== ================ ================ ======================================
Figure                                      Release 2.2      Releases 3.0,    Source
                                                             4.0
=========================================== ================ ================ ======================================
Clear acts at the latest                    9R + 12C         11R + 12C        specification 2.11, window table
Clear read bound                            21R + 21C        23R + 23C        specification 2.11
Clear certain to remove an error            2R + 2C          3R + 2C          specification 2.11, window table
Configuration transfer in the model         5R + 8C          9R + 8C, at most specification 2.10 and 2.11
                                                             12R + 12C
``rf_ready`` after a core reset             after R + 2C     after 3R + 3C,   interface 2.2, specification 2.11
                                                             within 8R + 8C
First status after a ring reset             no bound         12R + 6C         interface 3.2
Status reads after ``rst_n`` falls          not checked      from the fifth   interface 3.2
                                                             ring edge
Clear at edge N after ``rst_n`` rises       dropped at 1,    dropped at 1,    interface section 4
                                            handled from 3   handled from 5
Errors removed by a clear after a reset     4R + 4C          5R + 4C          specification 2.11
=========================================== ================ ================ ======================================

Here R is a ring-clock period and C a core-clock period. The earliest rise
of ``rf_ready`` (3R + 3C) is derived from the synchronizer depths of
specification section 2.11 and is not stated by the interface.

All twelve runs of the design description and ``reset_sweep
+transfer=clear``, ``clear_reset``, ``reset_config_cut`` and
``reset_status_cut`` pass on both trees at 8.00 ns, and on release 4.0's
also at 8.70 ns. ``rf_ready`` rose 98 to 142 ns after the later release at
8.00 ns against the bound of 224 ns, and the first status after a ring
reset landed within 9 ring periods against 12R + 6C. The clear latency of
the ``framing`` run is 320 ns on release 4.0 and 420 ns on release 3.0 at
8.00 ns, and 340 ns on release 4.0 at 8.70 ns.

With the earlier crossing files in release 4.0's tree, ``reset_core`` fails:
7 of its 14 cut positions track the line with PENALTY 64, after ``rf_ready``
rose 40.7 to 48 ns after the release. ``reset_status_cut`` read the
withdrawn count at 6 of 6 positions, and ``reset_ring`` fails with it. The
new earliest-``rf_ready`` check also fails the earlier logic's normal path
of 72 to 88 ns, which the repaired logic's longer start makes too early.

11.2 Property check
-------------------

``make prove-crossing-resets-4p0`` and ``make prove-crossing-resets-3p0``
run the top with both clocks and both resets free and the lanes cut away,
as the spare select's job does. Each clock stays high and low for at least
two prover steps, with no bound on their ratio, and each reset stays low
over at least two rising edges of each clock. The prover samples a register
one step before its clock edge, so a source reset that falls within one
step of an edge that takes the held data counts as tearing that word. The
job checks three rules in three tasks.

These assumptions let a clock pause while one reset alone is low, which
specification section 4.2 rules out. The ``config`` and ``status`` rules
count a word as taken before the destination's reset only when it was
taken at or before the step in which that reset fell, so they do not flag
a word taken while the destination is in reset and loaded after the reset
ends, which such a pause allows. The rule of interface section 4 that the
core never loads a cut transfer's file after a core reset is therefore not
part of the proof. It is checked in simulation only, by ``reset_core`` and
``reset_config_cut`` (section 11.1), whose clocks always run.

============= ==================================================================================
Task          Rule
============= ==================================================================================
``async``     No held-data load enable, held-data input or the ring node's read value input
              changes between edges of its own clock while its domain is out of reset
``config``    The core never loads a file taken within its source's reset window or while the
              held data moves, and never one taken before its own reset fell
``status``    The same for the ring node and the status word
============= ==================================================================================

The check is bounded at 200 steps, since k-induction fails on unreachable
states. It passes only when a fourth task (``reach``) finds, within the
same depth, a load each way, a reset of each domain and another load each
way. On release 4.0's RTL the three tasks passed in three runs, in 15 to 20
s, 718 to 832 s and 1,061 to 1,562 s, and the reach task finds its sequence
at step 85.
``prove-crossing-resets-negative-4p0`` takes ``eco/crossing-resets.patch``
back out of release 4.0's RTL and passes when every rule task ends in a
counterexample. On that earlier logic ``async`` fails at step 23, where
``rst_n`` falls between ring edges and the ring-domain copy of the core
reset drops the configuration source's load enable, and ``config`` and
``status`` fail at step 35, where a reset one step after the taking edge
leaves a one-step request that the destination catches and loads. Each of
the 13 assertions was also seen to fail alone on a copy of the repaired
logic with one fault put back. On release 3.0's RTL the three tasks pass in
16, 753 and 1,038 s, and the reach task finds its sequence at step 85.
The tasks ran with the machine shared, and the status task, the longest,
has a limit of 3,000 s.

11.3 Comparison with release 2.2
--------------------------------

``compare-4p0`` compares release 4.0 with release 2.2's RTL patched by
``eco/crossing-resets.patch``, since the crossings change the cycle of
every transfer between the clocks. Against that reference all 8 runs pass
(``make compare-4p0``, 4,000,000 core cycles a run at each level). The comparison keeps clock and reset edges apart, so it
does not reach the cases of section 11.1.

11.4 Sign-off, coverage and mutants
-----------------------------------

Sign-off's bench, gate-level, coverage and mutant checks passed on all four
configurations of releases 3.0 and 4.0 with the new testbenches, in the
release bars (runs 05 and 06 of the release 4.0 and 3.0 records). Lines and
branches stay covered in full, release 4.0's top with the spare select left
out as in section 10.5 (2 of 521 points). Release 4.0's top caught 29 of 30
mutants and 17 of 20 in control logic by the main bench alone, and its lane
27 of 30 and 19 of 20, with the survivors of sections 2 and 10.5. Release
3.0's top caught 30 of 30 and 18 of 20, and its lane 29 of 30 and 18 of 20,
with the survivors of sections 2 and 9.2. Every
mutant that the draws placed in the crossing logic was caught, and the draws
did not include a mutant that undoes the fix itself, which the earlier
logic's failures of section 11.1 stand for.

11.5 Weaknesses
---------------

- Simulation resolves every synchronizer at its first edge, so the late
  ends of the windows (the fifth ring edge for a clear after ``rst_n``
  rises, 11R + 13C for the clear's cycle, 600 ns for the clear's derived
  worst case) are derived and were not produced.
- ``reset_config_cut`` and ``reset_status_cut`` place the reset 5 ps after a
  clock edge, which a simulator resolves as a clean order of events. The
  torn words of design review finding X3 are covered by the property check
  alone.
- Specification 2.9's statement that ``rf_ready`` is low exactly while both
  skid buffer entries hold a beat is not checked at the ports, because they
  do not show when a beat leaves the buffer.
- The random-start runs of the four-state simulator were not run on the
  repaired logic.
