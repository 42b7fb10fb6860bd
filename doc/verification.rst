.. ===========================================================================
.. verification.rst  Testbench runs, coverage, mutants and own checks
.. ===========================================================================

===========================
Kiewa-DPT verification
===========================

1 Testbench
===========

The self-checking testbench drives the top level ``kiewa_dpt`` through its
ports and compares every output beat with the bit-exact reference model,
which was written from the specification. The lanes are tested in place.
The runs below are selected by plusargs and run in Verilator and in the
four-state simulator. Each run has a watchdog, so a line that fails to come
out fails the run.

=================== ==============================================================================
Run                 Content
=================== ==============================================================================
``workload``        back-to-back lines, no stall, rate and latency figures
``stalls`` (2)      random ``rf_valid`` gaps and ``out_ready`` stalls, configuration near boundaries
``reset_core``      core reset alone in mid-traffic at its minimum length, access right after it
``reset_ring``      ring reset alone in mid-traffic, released in each nibble of a passing frame
``reset_both``      both resets together, and each reset at twelve offsets after a configuration write
``config``          penalty and cost shift changed over the ring in mid-line and at every boundary
``edges``           cost saturation, tracks at both edge lags, strain at both line ends, a 0 to 2
                    sample displacement ramp
``framing``         ``rf_first`` at beats 300, 541, 542 and 543, a missing flag, a replacement line
                    while the previous backtrack runs, beats dropped after reset
``tail``            one line followed by 5,000 idle cycles, and ``out_ready`` low over the last beats
``ring``            reads and writes of every register, frames for other nodes, short and long frames
=================== ==============================================================================

The bench also asserts that no port accepts a transfer while its logic is in
reset, that ``out_data`` and ``out_first`` hold while ``out_valid`` is high and
``out_ready`` low, that ``rf_ready`` does not follow ``rf_valid`` within a cycle,
and, in the four-state simulator, that no control output is unknown after
reset. The RTL asserts on every memory that no write reaches an address before
its read and that no port A write meets a port B read of the same address.

The workload run gives 3.765 samples a cycle and a latency of 551 cycles
(lane sign-off run 07 of the layout records, commit ff9e24d).

2 Coverage and mutants
======================

Coverage over all runs is 100% of RTL lines (762 of 762) and 100% of branches
(358 of 358), by the sign-off coverage check of the top at commit 6a8b117. Mutant testing caught 29 of 30 mutants over all
modules and 17 of 20 in control logic (CI run of commit a722e9d). The four
survivors are listed below with the reason that no test catches them.

=========================================== ============================================================
Survivor                                    Reason
=========================================== ============================================================
``u_track_start.busy`` stuck at 1 in the    Only keeps the forward clock gate open longer. No output
forward clock enable                        changes, only power.
Status resend flag inverted                 The status crossing then sends continuously. Readback is
                                            unchanged, which the specification allows.
``status_word != status_sent`` stuck at 1   The same continuous sending.
``u_sad.sum_valid`` left out of reset       After a reset the lane waits for ``in_first``, which restarts
                                            the sums, so a stale flag changes no output.
=========================================== ============================================================

3 Own checks
============

Short scripts cover what the sign-off command does not measure. Their
results stand in the run records of the checks.

=================== ==================================================================================
Check               Content
=================== ==================================================================================
``check-scan``      shifts a pattern through every chain of both final netlists in shift mode
``check-xprop``     four-state simulation, no control output unknown after reset, RTL and netlist
``check-flat``      flat setup and hold across both levels, both modes, slow and fast, lane budgets
                    at all four placements
``check-targets``   insertion delay, skew with all 36 macro clock pins, hold-buffer share,
                    utilization, lane plus top IR drop
``ci-lane``         placed lane against the floorplan and scan targets
=================== ==================================================================================

4 Known weaknesses
==================

The weaknesses below are known and not covered.

- Scan mode is never exercised by the testbench. The scan shift check covers
  chain connection and order without cell delays.
- Verilator runs are two-state and start from zero. Random start states are
  run only by the sign-off gate-level simulation.
- A reset in each cycle of a configuration transfer is approximated by twelve
  offsets of each reset. A mixed file would show only if a line started while
  the core held it.
- The LINE_COUNT wrap at 2^16 is not reached, and status reads are checked
  exactly only in quiet periods.
- The fit's clamp at plus or minus one half is reached only in the model's
  self-test, not through the RF input.
- The edge rule of review finding R1 still leaves a step in the ramp run. While
  the true delay is below half a sample the track stays at lag 0 with offset
  0, and displacement then steps by about half a sample when the track leaves
  lag 0, which gives a strain deviation of about 368/4096. The run bounds the
  error at 0.55 samples and 450/4096 over the whole line.
