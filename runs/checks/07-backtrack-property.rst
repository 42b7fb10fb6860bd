.. ===========================================================================
.. 07-backtrack-property.rst  Backtrack fill and track start property checks
.. ===========================================================================

==============================
07 Backtrack property checks
==============================

The lane's mutants check keeps one survivor in the backtracker's output
buffer, in release 1.0's run and in release 1.1's ECO run alike.

.. code-block:: text

   110,control,survived,,"rtl/dpt_backtrack.sv:194: '!kept_valid[index]' stuck at 1, in the logic of u_backtrack.fill"

In the mutated netlist the forced term is the one of entry 4, the last of
the five, so the mutant's fill of entry 4 is ``word_valid && kept_valid[3]``.
That differs from the RTL's fill only when a word arrives while entries 3
and 4 are both kept, which, since the entries are held from entry 0 up, is
the state in which all five are held. Until now the reason that this state
is unreachable rested on a property check in a scratch harness outside the
repository.

The check is now ``make prove-backtrack`` (commit 21789cf). The harness
instantiates ``dpt_backtrack`` with every input free, ``clk`` and
``gated_clk`` as two independent clocks and ``read_data`` included, so it
covers any behaviour of the clock gate and of the memory. The registers
start anywhere, and the property is checked from the first assertion of
``rst_n`` on:

.. code-block:: text

   never (word_valid && kept_valid[3] && kept_valid[4])

SymbiYosys 0.68 reads the RTL through Yosys 0.69 with its SystemVerilog
front end and proves the property with ABC's PDR engine, which gives an
unbounded result. The RTL's own simulation assertions stay out, because
the job defines ``SYNTHESIS``. The job ran on release 1.0's RTL, which is
unchanged since commit eeb9044, and on release 1.1's patched copy written by
``make eco-source`` from the RTL patch of commit b67c0b3. The patch changes
only the neighbour costs of an entry, not the buffer control.

.. code-block:: text

   release 1.0  Proved output 0 in frame 2 (converged).
                Property proved.  Time =     0.12 sec
                engine_0 (abc pdr) returned PASS
   release 1.1  Property proved.  Time =     0.13 sec
                engine_0 (abc pdr) returned PASS

Because the mutated fill equals the RTL's fill in every state that the RTL
reaches, the mutant follows the RTL's own state sequence from reset, and no
port of ``dpt_backtrack``, so none of the lane or the top, can show it.

1 Runs
======

The table gives each run of the job. Times are wall clock on one thread,
the prover's own time first and the whole job second.

================================== ============== ========= ====== ===============
Run                                RTL            Result    Exit   Time
================================== ============== ========= ====== ===============
Property                           release 1.0    proved    0      0.12 s, 0.7 s
Property                           release 1.1    proved    0      0.13 s, 0.7 s
Weakened, entry 4 never filled     release 1.0    refuted   2      under 1 s
Property, read credit of six       scratch copy   refuted   2      under 1 s
Weakened, no prover on the path    release 1.0    not run   127    none
Property, 0.2 s time limit         both           not run   124    none
================================== ============== ========= ====== ===============

``make prove-backtrack-negative`` runs the weakened job, which claims that
entry 4 is never filled. It passes only when the prover ends in FAIL with a
counterexample trace, and the prover found the legal fill of entry 4 at
step 14. That fill leaves all five entries held at the next edge, so the
property does not hold merely because the buffer never fills.

.. code-block:: text

   engine_0 (abc pdr) returned FAIL
   failed assertion backtrack_fill._witness_.check_167 at backtrack_fill.sv:78.7-78.37 step 14
   DONE (FAIL, rc=2)
   prove-backtrack-negative PASS weakened property refuted with a counterexample

The last three rows are the bad inputs on which the targets were seen to
fail. A scratch copy of the backtracker whose credit lets a sixth read
issue (``in_flight < 6``) failed ``make prove-backtrack`` at step 16 of a
counterexample. With the prover's name changed to one that is not installed
``make prove-backtrack-negative`` failed, and with the outer time limit set
to 0.2 s ``make prove-backtrack`` failed on both releases.

2 Track start in the lane
=========================

The lane's other survivor, ``'!armed' stuck at 1`` in ``start_take``, can
only show in a state with a track start pending, the backtrack armed and no
read in flight. That state cannot be ruled out in ``dpt_backtrack`` alone,
because its start input is free, so ``make prove-lane-start`` (commit
2f117fa) states it on the whole lane. All lane inputs are free, scan is held
off, the clock gates are latch models and the memory read data is free in
every step. The prover did not decide it.

.. code-block:: text

   engine_0: 214 : ... 39 70 36 86 48 88 46 70 45 104 62 100 73 84 70 1544 ~1485  0  112  1092.59 sec
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:25:01 (1501)
   summary: engine_0 (abc pdr) did not return a status
   DONE (TIMEOUT, rc=8)

PDR reached frame 214 in 1,501 s on release 1.0's RTL, with no
counterexample up to that depth. The clock is a free input, so every clock
cycle takes at least two prover steps, and that bound covers at most 107
cycles, far short of a line of 544. It says nothing about the mutant. The
run was made from a scratch copy of the job with the same harness,
stand-ins and script. The committed target was run only with the outer
limit set to 60 s, and it failed on that time-out (exit 124). The attempt
stopped there, and the reason for this survivor remains the argument and
the probed runs of the verification summary.

3 Not proved
============

The fill property is proved on ``dpt_backtrack`` alone, not on the lane or
on any netlist. It states the unreachable state, not that the mutant and
the RTL are equal at the ports, which follows from it as above. The track
start property is not proved. None of the three targets is part of CI.
