.. ===========================================================================
.. 09-read-gating-property.rst  Release 2.1 backtrack read gating property
.. ===========================================================================

===================================
09 Backtrack read gating property
===================================

From release 2.1 a backtrack step reads only the lane macros whose lags
meet ``window_lag - 2`` to ``window_lag + 2`` (specification, section 3.7).
A macro that is not read keeps the data of an earlier read on its output,
and the capture register takes it again, so a step that used a field of
such a macro would carry the cost or pointer of another sample. The
testbench reaches only the lag paths of its workloads, so
``make prove-read-gating`` proves the rule unbounded on release 2.1's
backtracker.

The harness instantiates ``dpt_backtrack`` of release 2.1 with the
committed package (``LAGS`` = 13). In every cycle in which ``word_valid``
is high it takes the step's lag ``u`` from the lag register and the three
field indices of section 2.4, and checks each of them against the
``read_select`` bits that the harness recorded in the ``read_enable`` cycle
of the same word, two ``clk`` edges earlier:

.. code-block:: text

   word_valid  ->  read_enable two clk edges earlier
                   u < LAGS
                   pointer, cost, cost_prev and cost_next equal the fields
                     u, u, (u = 0 ? 2 : u-1), (u = LAGS-1 ? LAGS-3 : u+1)
                     of read_data as captured one clk edge earlier
                   read_select[index / 4] was high for each of those indices
   data_valid  ->  read_enable one clk edge earlier

The field comparisons tie the property to the fields that the RTL really
uses, so a wrong index in the neighbour costs would fail the proof as well
as a macro left unread. Indices at ``LAGS`` and above would be exempt,
since those fields are written as zero, but the assertion ``u < LAGS``
shows that no step uses one.

1 Prover and result
===================

SymbiYosys 0.68 reads the RTL through Yosys 0.69 with its SystemVerilog
front end, with ``SYNTHESIS`` defined so that the RTL's own simulation
assertions stay out, and proves the job with ABC's PDR engine in
multiclock mode, which gives an unbounded result. Both targets ran with
one thread, the job limit of 1,200 s and the outer limit of 1,600 s, on
release 2.1's backtracker of commit 5ff774b (blob 2bd21ef), with the
package and the gate stand-in of commit 2f117fa.

.. code-block:: text

   prove-read-gating PASS every field of a step is in a macro read for it, proved unbounded on release 2.1
   engine_0: Proved output 9 in frame 9.
   engine_0: Property proved.  Time =     0.97 sec
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The table below gives each run. Times are wall clock, the prover's own
time first and the whole make target second. The first four rows are the
targets themselves, the next three show that the targets fail on bad
inputs, and the last five were made from scratch copies of the job in the
build folder, which were then deleted. The cover runs used the smtbmc
engine with yices.

==================================== ============== ========= ====== ================
Run                                  RTL            Result    Exit   Time
==================================== ============== ========= ====== ================
``make prove-read-gating``           release 2.1    proved    0      0.99 s, 2.45 s
``make prove-read-gating``, again    release 2.1    proved    0      0.97 s, 2.44 s
``make prove-read-gating-negative``  narrowed copy  refuted   2      2.78 s
``make prove-read-gating-negative``  narrowed copy  refuted   2      2.61 s
Proof, outer limit of 0.2 s          release 2.1    not run   124    none
Negative, no prover on the path      narrowed copy  not run   127    none
Proof with the narrowed copy as RTL  narrowed copy  refuted   2      about 2 s
Proof, one assumption removed        release 2.1    refuted   2      1 to 2 s each
Proof, ``gated_clk`` free            release 2.1    refuted   2      1 to 2 s
Proof, ``LAGS`` = 12, 14, 15, 16     release 2.1    proved    0      0.55 to 1.05 s
Cover, seven statements, depth 40    release 2.1    5 of 7    2      52 s
Cover, two stall statements          release 2.1    2 of 2    0      not kept
==================================== ============== ========= ====== ================

Each of the three assumptions was removed in turn, and each run was
refuted on the assertion ``u < LAGS`` (steps 6 to 8), so none of them is
idle. With ``gated_clk`` as a second free clock, as in the fill property
of run record 07, the proof fails at step 4 on ``data_valid`` without a
read one edge earlier, which is why this job derives the gated clock from
``clk``. The cover runs reached the edge lags moving inward, a lag change
while two further reads were in flight, a read of macro 0 alone, a step
at lag 6 whose read selected macros 1 and 2 only, a word arriving while
``trk_ready`` was low and four entries were held, and a read of macros 2
and 3 selected while three entries waited on ``trk_ready``, all within 14
steps. Two covers were unreachable, as expected. Macro 3 is never read
alone, because ``window_lag`` never exceeds 12, and the output buffer never
holds five entries while a word arrives, because the credit allows five
samples in all.

2 Weakened job
==============

``make prove-read-gating-negative`` writes a copy of the backtracker whose
window is one lag narrower on each side, ``window_lag - 1`` to
``window_lag + 1`` (``tests/formal/mutate_read_gating.py``, which stops
unless it finds each of the four lines of the window once), and runs the
same harness on it. It passes only when the prover ends in FAIL with a
counterexample trace.

.. code-block:: text

   prove-read-gating-negative PASS narrowed window refuted with a counterexample
   mutate_read_gating: build/formal/read_gating_mutant/dpt_backtrack_narrowed.sv, window narrowed at lines 184, 185, 189, 190
   summary:   failed assertion read_gating._witness_.check_374 at read_gating.sv:173.7-173.54 step 8
   DONE (FAIL, rc=2)

In the trace the track start is lag 9, and the copy reads macro 2 alone
for samples 511 and 510. The word of sample 511 points down, so the step
of sample 510 runs at lag 8 and takes ``trk_cost_prev`` from lag 7 in
macro 1, which the copy did not read. The window of the RTL reads lags 7
to 11 at lag 9, so it reads macros 1 and 2. The script stops with an error
on release 2.0's backtracker, which has no window
(``mutate_read_gating: 0 lines with 'FIRST >= 2'``).

3 Assumptions and abstractions
==============================

The job makes the three assumptions below, and each holds in the lane
for the reason given.

========================================== ==================================================
Assumption                                 Reason
========================================== ==================================================
``start_lag`` below ``LAGS`` while         The track start is a lag of the line (section
``start_valid`` is high                    2.4). The track start unit marks the leaves at
                                           ``LAGS`` and above absent, and loads its lag with
                                           the flag that raises ``start_valid``.
Lag 0 pointer of ``read_data`` never 1     The array never steps down at lag 0 (section 2.3)
(down)                                     and packs that lag's pointer as ``{moved_up, 0}``.
Lag ``LAGS``-1 pointer of ``read_data``    The array never steps up at the top lag and packs
never 2 (up)                               its pointer as ``{0, moved_down}``.
========================================== ==================================================

The pointer assumptions are placed on every field of ``read_data`` in
every cycle, a macro that was not read included. That matters only for a
field that the step uses, and up to the first failure every such field
lies in a macro that was read for the step, whose word a complete line
wrote (section 3.2). Pointer code 3 is not excluded, and acts as stay.

The abstractions are these:

- ``clk`` is a free input, so any sequence of edges is covered, and each
  clock cycle takes at least two prover steps.
- ``gated_clk`` is ``clk`` through the latch model of the kit's gate cell
  in the lane job's stand-ins, enabled from ``busy`` as the lane wires it,
  and from a free ``test_enable``. The gate can therefore open in any
  cycle, as in scan mode or with a wider enable than the lane's. It
  closes only after a cycle in which ``busy`` and ``test_enable`` are both
  low, and then no read is in flight, as the rule of section 3.1 requires.
- ``read_data`` is free in every step apart from the two pointer
  assumptions. The macros are not modelled, so any memory content and any
  output of a macro that is not read are covered, including changes that
  a real macro would not make.
- ``rst_n``, ``start_valid``, ``line_done``, ``write_parity`` and
  ``trk_ready`` are free, and ``rst_n`` acts asynchronously. The
  registers start anywhere, and the property is checked from the first
  assertion of ``rst_n`` on.

4 Not checked
=============

The property is proved on ``dpt_backtrack`` alone, not on the lane or on
a netlist. The wiring of ``read_select`` to each wrapper's ``rd_en``, and
from there to ``B_MEN`` and ``B_REN``, is read from the RTL, as is the
macro's behaviour of keeping its output when it is not read. The read
address of each step is release 2.0's and is not checked here. The runs at
12, 14, 15 and 16 lags were made on scratch copies of the package, not by
the committed target, and the timing of the new enable paths is not part
of this check. Neither target is part of CI.
