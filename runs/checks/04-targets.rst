.. ===========================================================================
.. 04-targets.rst  Insertion, skew, hold buffers, utilization, IR drop
.. ===========================================================================

==================================================
04 Targets outside the sign-off command, first run
==================================================

The targets check reads the clock arrival at every core-domain sink from
the flat sessions in func, the routed layouts of both levels, the placed
lane and the sign-off reports. Insertion and skew cover 15,686 flops and
all 36 macro clock pins, the four lanes included. Their limits apply to the
figures without derates, from the earliest early arrival to the latest late
one, and the derated figures are given beside them.

.. code-block:: text

   targets FAIL IR drop of dpt_lane not measured (... report.json is older than build/dpt_lane/final.def);
     IR drop of kiewa_dpt not measured (no sign-off report of kiewa_dpt with the ir check under build/signoff)

The table below gives the figures on the current layouts.

=============================== ============== ============== ==========
Figure                          Slow, max RC   Fast, min RC   Limit
=============================== ============== ============== ==========
Insertion, no derates (ns)      3.040          1.257          5.1
Skew, no derates (ns)           0.568          0.255          0.7
Insertion, 5% derates (ns)      3.192          1.320
Skew, 5% derates (ns)           0.843          0.368
Lane sinks (ns)                 2.806 to 2.968 1.134 to 1.224
Column flops (ns)               2.472 to 3.040 1.002 to 1.257
Column macros (ns)              2.566 to 2.624 1.029 to 1.067
=============================== ============== ============== ==========

The skew comes from the column. Its flops spread over 0.57 ns at slow and
hold both the earliest and the latest sink, while each lane spreads over
about 0.15 ns and the four lanes lie within 0.01 ns of one another. Arrivals
include the 0.15 ns that the constraints' driving cell adds at the clk pin.

The area figures below are from the routed DEF of each level, with fill
left out, and the lane's utilization from its placed DEF.

=============================== ============ ==========
Figure                          Value        Limit
=============================== ============ ==========
Hold buffers, lane              1.74%        10%
Hold buffers, top's own cells   2.19%        10%
Hold buffers, total             1.82%        10%
Lane utilization                50.23%       54 +- 6
=============================== ============ ==========

Static IR drop was not measured. The only lane report with the ir check is
of the layout before the last routing, and the top has none. The check
fails rather than reuse the old figure (0.04% on VSS).

Bad inputs
----------

An arrival table with one sink at 5.5 ns and two sign-off reports whose
drops sum to 3.1% on VDD failed on insertion, skew and IR drop, and the
same reports summed to 1.7% on VSS without a miss. The check takes 13 s,
most of it in the two flat sessions.
