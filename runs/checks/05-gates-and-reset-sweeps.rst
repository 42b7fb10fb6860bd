.. ===========================================================================
.. 05-gates-and-reset-sweeps.rst  Lane clock gate check and reset sweeps
.. ===========================================================================

=========================================
05 Lane clock gate check and reset sweeps
=========================================

Two holes in the testbench were closed. No run looked at the lane clock
gates, so a forward enable held high by the track start survived the
mutants check as a power fault only. The resets were tried at twelve
offsets after a configuration write, from a zero start, so a cut transfer
was met in a few of its cycles only.

Gate check
==========

A probe on the gated clock of each lane clock gate needs a bind into the
design, and the sign-off design check refuses that in the main bench.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design:
           tb/kiewa_dpt_tb.sv:56 bind sg13g2_slgcp_1

The bind therefore stands in a file of its own. ``make bench`` builds the
bench with it, and the top's sign-off configuration runs ``tail`` and both
``stalls`` runs with it as an extra bench, which counts for coverage and
mutants. The main bench prints ``gate check not run`` in every run, and
``make bench`` fails a run that prints it. The bounds are given in the
verification document, section 1.2.

The check was seen to fail on two local copies of the lane RTL, which were
run by hand and not committed, and on the sign-off bench build, which has no
probe.

.. code-block:: text

   forward enable with track_busy replaced by 1, run tail
   BENCH FAIL lane 0: forward clock gate passed an edge 5001 cycles after the last beat, 4959 cycles past its bound
   backtrack enable tied to 1, run tail
   BENCH FAIL lane 0: backtrack clock gate passed an edge 1 cycles after beat 0 of line 0 left, with no later line complete
   sign-off bench build, run tail through the make bench verdict
   test=tail                FAIL    0.04 s

On netlists the check runs by ``make bench-netlist`` (commit 22c5e57), which
simulates the synthesized netlists of both levels together and the routed
netlists together with the kit's cell models. The six runs passed with the
figures of the RTL. A copy of the routed lane netlist with the forward gate's
enable pin tied high failed ``tail``.

.. code-block:: text

   test=tail                pass    1.75 s
   test=stalls,seed=1       pass    1.32 s
   test=stalls,seed=2       pass    1.36 s
   gate check: 2 input gaps judged, 0 not, forward gates last ticked 9 cycles after the last beat; ...
   routed lane netlist with u_forward_gate.u_cell GATE tied to 1, run tail
   BENCH FAIL lane 0: forward clock gate passed an edge 5001 cycles after the last beat, 4959 cycles past its bound

The sign-off mutants check (``--only mutants -j 4``) of commit 6fca45e then
caught the mutant, and the check of commit cef5caa, with the sweeps and the
status window below, gave the same result.

.. code-block:: text

   17,all,caught,kiewa_dpt_tb.test=tail,"rtl/dpt_lane.sv:93: u_lane1.u_track_start.busy stuck at 1 in
     'beat_valid | window_valid | sad_busy | acs_busy | track_busy', in the logic of u_lane1.forward_enable"
   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   note: all: 96.7% by the design's own bench alone, which is what binds at a release

Reset sweeps
============

Two runs, ``reset_sweep +transfer=config`` and ``+transfer=status``, replace
``reset_both`` and keep the bench at twelve runs. The windows were set from
the handshake as a probe saw it in one RTL run (scratch build, not
committed). A configuration request rose 60 ns after the last nibble of a
write, the acknowledge was back 60 ns later, and the handshake was idle 120
ns after the request. A status request rose 17.4 ns after output beat 511 and
was idle 148 to 166 ns after it.

The same probe recorded the phase of each crossing at every reset
assertion. The table gives the count for the crossing that each run sweeps,
including the start-up reset, against ``reset_both`` at commit 6fca45e.

========================================= ====== ========= ============= ========= ==========
Run                                       Idle   Request   Acknowledge   Returned  Releasing
========================================= ====== ========= ============= ========= ==========
``reset_both``, configuration crossing    7      7         3             2         7
``reset_both``, status crossing           6      9         2             0         9
sweep of configuration transfers          21     9         19            6         27
sweep of status transfers                 27     23        6             4         31
========================================= ====== ========= ============= ========= ==========

The sweep was seen to fail on a local copy of the handshake whose held data
clears on a source reset, which ``reset_both``, ``reset_core`` and
``reset_ring`` all passed.

.. code-block:: text

   BENCH FAIL line 1 sample 0 lane 0: expected displacement 1664 strain -18, got 0 0 (penalty 240, cost_shift 10, 3 files)

A copy whose acknowledge synchronizer leaves reset at 0 passed both sweeps,
``reset_core`` and ``reset_ring``, so the wait of a source that leaves
reset is not shown by any run.

Status reads
============

The mutants check of commit 505fb75, the first with the sweeps, caught the
two survivors that make the status crossing send continuously.

.. code-block:: text

   98,control,caught,"test=reset_sweep,transfer=status","rtl/kiewa_dpt.sv:156: the value after
     'end else if (status_valid && status_ready) begin' inverted, in the logic of status_resend"
   BENCH FAIL register 2 read 00000001, which the core never held in the allowed window (line count 2, status 2)

The bench accepted a status read only if the core held the value in the 4
ring and 4 core periods before it, while the interface lets a read trail the
core by 12 ring and 12 core periods. After a ring reset that cuts a status
transfer, a crossing that sends continuously delivers the newer count one
transfer later, within the interface's trail. The window was widened to the
interface's figure (commit cef5caa). A local copy of the top with the resend
flag inverted then passed both sweeps, ``reset_core``, ``reset_ring``,
``ring`` and ``framing``, so both mutants stay survivors with their reason.

Random start states
===================

``make bench-random`` ran the four reset runs from seeds 11 to 15, each with
the resets before the first clock edge and after 16 clocked cycles. At
commit df3a0c8 25 of 40 runs passed, and at commit cef5caa 33 of 40. The draw
of a seed changes with the bench build, so seeds 13 and 15, which failed
with clocked starts at df3a0c8, pass at cef5caa. Seed 14, reset before the
first edge, failed ``reset_ring`` and both sweeps at both commits.

.. code-block:: text

   start state: rf_ready 0 out_valid 1 ring_out_valid 0 out_data 380b0ce5a4e0ad5dcb7f74143bc11754
   BENCH FAIL line 0 sample 228 lane 3: expected displacement 1280 strain 0, got 1280 273 (penalty 51, cost_shift 3, 1 files)
   BENCH FAIL line 1: 512 samples mismatched in all

Drawing only ``u_lane3.u_backtrack`` at random gave the same failure, and
the input stage, windows, SAD, ACS and track start of lane 3 did not. The
seed draws the core reset synchronizer's output low, so ``rst_n`` falling
gives no edge inside the core. The backtrack gate stayed closed through the
reset (no gated edge in the first 150 ns), and the output buffer's valid
flags kept their drawn value. Lane 3 then sent four extra track samples at
the start of line 0. The same seed passes with a clocked start, which raises
the synchronizer output before the reset falls. The fault lies in the
simulation of an edge-triggered clear, which a real flop applies by level.

Clocked starts failed before the first reset on the lane's assertions,
which wait only for ``rst_n`` high, and at cef5caa once on the SRAM
wrapper's same-address assertion, whose wait for an idle edge (commit
dc29932) a clocked start also meets before reset.

.. code-block:: text

   ERROR: rtl/dpt_track_start.sv:127: [ProcAssertFail] immediate assertion failed
          Time: 13050  Scope: kiewa_dpt_tb.dut.u_lane3.u_track_start
   seed 11, reset_sweep +transfer=status, clocked start, commit cef5caa
   ERROR: rtl/dpt_sram_512x32.sv:33: [ProcAssertFail] immediate assertion failed
          Time: 30450  Scope: kiewa_dpt_tb.dut.u_lane1.g_memory[0].u_sram

With resets before the first edge, every random-start run passes through
reset before any clock edge. A copy of the SRAM wrapper without the wait of
commit dc29932 gave the same result as the committed wrapper in each of those
runs, and in ``reset_core`` with clocked starts, at commit df3a0c8. No
passing run depended on the wait, and the clocked start of seed 11 shows
where it does not hold.

Results
=======

The sign-off coverage check (``--only bench,coverage -j 4``) of commit
cef5caa passed the bench and reached every line and branch, as it had at
commit df3a0c8.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 520 s
   PASS  coverage     3 of 3 items passed, 521 s
   lines pass 100 % (at least 90), 766 of 766 covered
   branches pass 100 % (at least 90), 360 of 360 covered

The table compares the bench before and after, on RTL in Verilator.

============================================ ========================== ==============================
Item                                         Before (commit f9c3109)    After (commit cef5caa)
============================================ ========================== ==============================
Runs                                         11                         12
Clock gates checked                          none                       both gates of every lane
Reset pulses over transfers                  25, 12 offsets a reset     171, every core and ring cycle
Reset kinds swept                            ring alone, core alone     ring, core, both together
Random start states                          sign-off netlists only     seeds 11 to 15, RTL
Survivor ``track_start.busy`` in the enable  survived                   caught by the extra bench
============================================ ========================== ==============================

Open
====

- The gate check does not run in sign-off's gate-level runs, whose main
  bench may not reach inside, nor in the lane's own gate-level runs, which
  write the gate cells out as latches without instance names. It runs on the
  same netlists by ``make bench-netlist`` only.
- At a release the extra bench does not count, and the mutant check then
  stands at 29 of 30 with the gate mutant a survivor again.
- No run shows the wait of a handshake source that leaves reset, since a
  copy without it passes.
- Seed 14 from reset before the first edge, and seed 11 from a clocked
  start, fail ``make bench-random`` at commit cef5caa. Both causes are in the
  RTL and its assertions, which are frozen, so they stay with the RTL's
  owner.
