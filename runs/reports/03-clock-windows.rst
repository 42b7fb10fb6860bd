.. ===========================================================================
.. 03-clock-windows.rst  Lane clock windows of the pre-release run
.. ===========================================================================

=======================================
03 Lane clock windows, pre-release run
=======================================

``make clock-windows`` ran inside run 09 of the top records, the full
``make signoff`` in a fresh clone of commit 1aeeda2 with an empty build
folder. Two things differ from run 01. The target now reads the hand-off
SPEFs of both levels, which repeat sign-off's extraction with capacitance
scaled by 1.12 at slow and 0.88 at fast and resistance at nominal, in place
of the flow's SPEF scaled to maximum and minimum RC. The top also carries
the 29 hold buffers of its ECO stage (run 08 of the top records). All six
sessions exited with status 0, so every driver with a load was annotated.

.. code-block:: text

   windows PASS lane budgets hold for every arrival inside the published windows

   mode   corner      A      B  in_max  in_min out_max out_min  m_in_s  m_in_h m_out_s m_out_h
   func   slow    0.336  0.252   1.658   0.330   2.354   0.387   1.006   0.228   0.394   0.351
   func   fast    0.137  0.160   0.686   0.135   0.917   0.156   2.177   0.125   1.923   0.319
   shift  slow    0.336  0.252   1.034   0.330   2.354   0.387  14.630   0.228  13.394   0.351
   shift  fast    0.137  0.160   0.386   0.135   0.917   0.156  15.477   0.125  14.923   0.319

The lane pins of the four placements lie from 1.198 to 1.354 ns at slow and
0.521 to 0.598 ns at fast, within 0.007 ns of one another. The lane's flops
lie 1.364 to 1.634 ns and 0.573 to 0.704 ns behind the pin, with their mean
at 1.497 ns and 0.645 ns. The budget document lists every window of this
run and derives the arithmetic.

The table below sets run 01 against this run, in ns.

=============================================== ========= =========
Figure                                          Run 01    Run 09
=============================================== ========= =========
Earliest lane pin arrival, slow                 1.169     1.198
Latest lane pin arrival, slow                   1.317     1.354
Earliest lane pin arrival, fast                 0.476     0.521
Latest lane pin arrival, fast                   0.543     0.598
Mean arrival of the lane's flops, slow          1.469     1.497
Mean arrival of the lane's flops, fast          0.609     0.645
A at slow                                       0.367     0.336
B at slow                                       0.203     0.252
A at fast                                       0.156     0.137
B at fast                                       0.113     0.160
Input hold margin, fast                         0.173     0.125
Output setup margin, slow                       0.474     0.394
Top share of a lane output, setup, slow         2.323     2.354
=============================================== ========= =========

The lane side of the clock moved later than the column side. At fast the
lane's latest reference (pin plus M) moved 0.091 ns later and the column's
earliest register 0.044 ns, which raised B by 0.047 ns. At slow the same
terms moved 0.065 ns and 0.016 ns. The clock tree holds the same 3,071
cells as in run 01, so the shift follows from the change of parasitics.
The top's shares D moved by 0.031 ns at most, so the margins fell with B.
Input hold at fast stays the thinnest margin at 0.125 ns, and output setup
at slow follows at 0.394 ns.

Not checked
-----------

The typical corner was not run, and the lane's inside windows were taken in
functional mode alone. No bad input was run again, and run 01 shows the
target failing on four. Commit 1aeeda2 predates the step that writes the
windows into the lane's timing views, so the hand-off views of run 09 carry
no window comment.
