.. ===========================================================================
.. 01-edge-rule.rst  Choice of the edge rule on the model's ramp
.. ===========================================================================

================================
01 Edge rule chosen on the model
================================

Release 1.0 gives offset 0 at both edge lags, so the displacement ramp of the
``edges`` run steps by about half a sample where the track leaves lag 0. Three
rules for the edge lag were compared on that ramp with the reference model
alone, at commit eeb9044. The model's edge offset was switched by a plusarg in
a copy of the model and testbench, and the copy's ``edges`` run was built
against the release 1.0 RTL. The ramp check reads the model's displacement
only, so the RTL's own outputs did not enter the figures, and the run's output
comparison failed wherever the model's edge offset differed from release
1.0's. The copy's change is runs/eco/01-edge-rule.patch (for ``patch -p1``
on model/ and tb/).

.. code-block:: text

   edges +fit_rule=0: ramp displacement error 0.501 samples (0.274 off lag 0), strain deviation 368 (82 off lag 0) in 1/4096
   edges +fit_rule=1: ramp displacement error 0.435 samples (0.274 off lag 0), strain deviation 166 (82 off lag 0) in 1/4096
   edges +fit_rule=2: ramp displacement error 0.295 samples (0.274 off lag 0), strain deviation 85 (82 off lag 0) in 1/4096
   edges +fit_rule=3: ramp displacement error 0.274 samples (0.274 off lag 0), strain deviation 82 (82 off lag 0) in 1/4096

The table gives the worst sample over the whole ramp, edge lags included, for
the one stimulus of the run (seed 1).

=== ================================================= ============ ==========
No  Edge rule                                         Error        Strain
=== ================================================= ============ ==========
0   Offset 0 (release 1.0)                            0.501        368/4096
1   One-sided parabola through the edge and two inner 0.435        166/4096
2   Equal-slope lines through the edge and two inner  0.295        85/4096
3   V through the edge and one inner lag, floor 0     0.274        82/4096
=== ================================================= ============ ==========

Rule 2 was chosen. Rule 1 misses the ramp bounds of 0.35 samples and
150/4096. Rule 3 gave the smallest figures on this ramp, but it uses two costs
and assumes that the cost reaches 0 at the true delay, which noise and the
truncation of ``cost_shift`` break, and the change asks for a curve through
the three lags at the edge. The review of the change then added the full half
sample where the cost falls inward with no inner rise (finding E1 of the
design review), and rule 2 with that branch gave the same figures (0.295 and
85). The figures are those of one stimulus and are not bounds. The review
found the ranking of the three-lag rules unchanged over eight seeds of its own
stimulus, and a worst error of 0.276 to 0.386 samples for rule 2 there, so the
bench's 0.35 bound rests on the bench's own stimulus.
