.. ===========================================================================
.. 02-clock-report.rst  Clock and hold report of the signed-off top
.. ===========================================================================

===============================
02 Clock and hold report, first
===============================

``make clock-report`` was run at commit 11a6fb2 on the same layouts as run
01, those of the release run (run 06 of the top records, commit e6d11a3).
Four timing sessions, functional and shift mode at slow and fast, read the
routed top and lane netlists with their SPEF scaled to maximum and minimum
RC. They took 19 s, two at a time on one thread each. The generated text is
kept in the clock report document.

.. code-block:: text

   func_slow insertion 2.862 skew 0.224 hold 0.191 hold_share 1.61
   func_fast insertion 1.182 skew 0.113 hold 0.008
   shift_slow insertion 2.862 skew 0.224 hold 0.191
   shift_fast insertion 1.182 skew 0.113 hold 0.023

The insertion, skew and hold-buffer figures repeat those of the targets
check on the same layouts (run 06 of the top records), as the table below
shows. The walk of the clock network found all 15,088 core-domain sinks
and all 36 macro clock pins, so the tree and the timing agree.

================================================ ============== ============
Figure                                           Targets check  This run
================================================ ============== ============
Insertion, slow, no derates (ns)                 2.86           2.862
Skew over the core domain, slow, no derates (ns) 0.22           0.224
Skew with 5% derates, slow (ns)                  0.50           0.499
Insertion and skew, fast (ns)                    1.18 and 0.11  1.182, 0.113
Hold buffers, both levels                        1.61%          1.61%
Hold slack, func, fast, flat (ns)                0.008          0.008
================================================ ============== ============

The thinnest hold path is the one of the top's sign-off, from the first to
the second stage of the ring reset synchronizer. The first stage heads the
ring scan chain from ``scan_in[39]`` and is placed at (2232.0, 22.7) um,
beside that pin on the south edge, while its second stage sits at
(1694.9, 1508.2) um beside the ring node. The data crosses about 2 mm
through one hold cell and one repair buffer, and the two flops hang from
leaves of the ring tree at either end of the column. The ring clock's
0.60 ns uncertainty applies to this hold check too, which sets the
required time at 1.000 ns against an arrival of 1.008 ns at fast.

Bad inputs
----------

A lane SPEF cut after half of its nets failed the first session
(``clock report FAIL func_slow exit 1 ... 47716 drivers without
parasitics``), and a SPEF cut inside a net failed on the parser's error.
A missing final file stops the target before any session, as in run 01.

Not checked
-----------

The typical corner was not run. The report's hold slack comes from the
flow's extraction scaled to each corner, which gives 0.008 ns where the
sign-off's own extraction gives 0.016 ns. The tree walk follows only the
arcs that each mode leaves enabled, so the clock mux's core input appears
in functional mode as a load that goes no further.
