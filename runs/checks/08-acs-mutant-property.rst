.. ===========================================================================
.. 08-acs-mutant-property.rst  Lane mutant 107 against the array's outputs
.. ===========================================================================

==================================
08 Lane mutant 107 property check
==================================

In the clean-checkout run of release 2.0 (run 02 of the grade records,
commit 31f0846) the lane's mutants check kept a survivor that earlier runs
had set aside, in all three lane runs of that build (release 1.0, 1.1 and
the grade):

.. code-block:: text

   107,control,survived,,"build/g125/tree/rtl/dpt_acs.sv:86: u_sad.cost_valid stuck at 1 as the condition of 'if (cost_valid) begin', in the logic of u_acs.prep_first"

In run 01 of the grade records and in release 1.1's run 03 of the ECO
records the same mutant, on the same RTL, was "set aside by rule, without
proof, and redrawn" by the sign-off command, as one that changes only a
memory's idle pins, and mutant 92 was drawn in its place. The draw in run
02 set aside only mutant 92. The release bars run on the same build, in the
same folder, set it aside again. The command's reason for the difference
was not found; run 02 ran beside a CI run and other sign-off runs. The control figure of the lane is therefore 19 of 20 in run 01 and
18 of 20 in run 02, above the bar of 70% in both.

The mutant loads ``prep_first``, ``prep_last`` and ``prep_address`` on every
edge, where the RTL loads them only with ``cost_valid``. They are read only
while ``prep_valid`` is high, one edge after ``cost_valid``, when both load
the same value, except through the pointer registers, which load on every
edge from ``prep_first`` and reach the memory write data. That data counts
only while ``write_enable`` is high, since the memory wrapper drives the
write port's ``A_MEN`` and ``A_WEN`` from it and never reads that port. No
test at the lane's or the top's ports can show the mutant, so the test for
it is a property check.

``make prove-acs-mutant`` writes the mutated copy of ``dpt_acs``
(``tests/formal/mutate_acs.py``, which stops unless it finds the one enable
that the mutant forces) and proves with the property checker that the
array and its copy, fed the same inputs with ``rst_n`` free and started
with every register at 0 in both, give the same ``write_enable``,
``write_address``, ``write_parity``, ``line_done``, ``metric`` and ``busy``
on every edge, and the same ``write_data`` whenever ``write_enable`` is
high. ``make prove-acs-mutant-negative`` compares ``write_data`` on every
edge as well, and must be refuted, which shows that the mutant does change
the array. Both ran in the working tree on the files of commit cd11615.

.. code-block:: text

   prove-acs-mutant PASS mutant 107 gives the array's outputs, proved unbounded on release 1.0 and 1.1
   release 1.0: engine_0: Property proved.  Time =   124.29 sec
   release 1.1: engine_0: Property proved.  Time =   124.70 sec

   prove-acs-mutant-negative PASS weakened comparison refuted with a counterexample
   summary:   failed assertion acs_prep._witness_.check_1268 at acs_prep.sv:72.5-72.45 step 3

The grade's ``dpt_acs.sv`` is byte for byte release 1.1's patched copy
(``make grade-rtl-equivalence``), so the release 1.1 proof holds for it.
The script stops with an error on a file without the enable (tried on
``dpt_backtrack.sv``: ``mutate_acs: 0 loads of prep_first``).

Not covered: the start state is the one with every register at 0, not any
state common to both copies, and the memory wrapper's use of the write
port is read from the RTL, not proved.
