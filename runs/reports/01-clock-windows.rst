.. ===========================================================================
.. 01-clock-windows.rst  Lane clock windows and their budget arithmetic
.. ===========================================================================

=================================
01 Lane clock windows, first run
=================================

``make clock-windows`` was run at commit f922025 on the signed-off layouts
of both levels, which are those of the release run (run 06 of the top
records, commit e6d11a3). The routed top DEF has the checksum that the top's
sign-off report lists for it (49b4595433f66b0b). The target read the final
netlists and SPEF of both levels, scaled the SPEF to maximum RC for slow
and minimum RC for fast as the flat timing check does, and ran six timing
sessions on one thread each, two at a time, in 13 s. Every driver with a
load was annotated in every session.

.. code-block:: text

   windows PASS lane budgets hold for every arrival inside the published windows

   mode   corner      A      B  in_max  in_min out_max out_min  m_in_s  m_in_h m_out_s m_out_h
   func   slow    0.367  0.203   1.648   0.333   2.323   0.390   0.985   0.280   0.474   0.323
   func   fast    0.156  0.113   0.674   0.136   0.896   0.156   2.170   0.173   1.991   0.300

The lane pins of the four placements lie within 0.005 ns of one another,
from 1.169 to 1.317 ns at slow and 0.476 to 0.543 ns at fast, and the
lane's flops lie 1.341 to 1.608 ns and 0.550 to 0.662 ns behind the pin.
The budget document derives the arithmetic and lists the windows.

The table below sets the planned figures against those of this run.

======================================================= =========== ===========
Figure                                                  Planned     This run
======================================================= =========== ===========
Clock cost of a lane input path, setup (A at slow)      0.56 ns     0.367 ns
Clock cost of a lane output path, hold (A at fast)      0.26 ns     0.156 ns
Clock cost of a lane input path, hold (B at fast)       0.26 ns     0.113 ns
Top share of a lane input, setup, slow                  1.05 ns     1.648 ns
Top share of a lane output, setup, slow                 0.93 ns     2.323 ns
Top share of a lane output, hold, fast                  -0.04 ns    0.156 ns
======================================================= =========== ===========

The top's shares of the setup paths are larger than the estimates of the
budget document, because ``trk_ready`` and the intake registers have logic
between the column register and the lane pin. They stay inside the time
that the document leaves to the top.

Bad inputs
----------

Three bad inputs were seen to fail. A build folder without the final
netlists stopped before any session (``reports: missing
build/reports/scratch/empty/dpt_lane/final.v``). A lane SPEF cut after half
of its nets failed the first session on its parasitics (``windows FAIL
top_func_slow exit 1 ... 47716 drivers without parasitics``). A column
window moved 0.36 ns later at fast failed the arithmetic (``windows FAIL
output hold -0.059 ns in func at fast``), and a session file with a window
row taken out failed as unparsed (``windows FAIL no leading window at
inside/output_registers at slow``).

Not checked
-----------

The typical corner was not run. The lane's inside windows were taken in
functional mode alone, since shift mode opens the two clock gates but uses
the same tree. The top's share D is the worst over the worst path to each
endpoint, not over every path.
