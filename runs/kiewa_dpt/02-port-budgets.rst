.. ===========================================================================
.. 02-port-budgets.rst  Lane budgets in repair and column balance
.. ===========================================================================

=============================================
02 Lane budgets in repair, column balance
=============================================

Run 01 met timing against the lane's view but left the top's side of the
lane paths as long as the slack allowed. Repair now also sees bounds that
hold the top to its share of the published budgets, with clock latency
ignored, because the port registers are balanced with the lane's mean
arrival:

* from each lane output to a top register, 3.00 ns less a margin of
  0.35 ns, set only around setup repair, since a bound that starts inside
  the design cuts the hold side of those paths too
* into each lane's ``rst_n``, 3.00 ns less the margin plus the 2.02 ns of
  setup that the view gives the pin
* from the ``rst_n`` port into each lane's ``rst_n`` in shift mode, the
  port's 8.70 ns less the lane's own tree (1.56 ns) and the margin

Setup repair then rebuilt the ``in_ready`` fanout and the reset tree, but
the first routed result showed that it had also reshaped the clock tree.
The tree builder's skew bound lets repair move clock cells, and it had
delayed the lane clock pins by about 0.3 ns and, once the output bounds
were on, taken the lane feeds' trees out altogether, leaving 188 port
registers at 1.04 ns.

.. code-block:: text

   slow    none      16372     1.037    3.348  2.310  u_lane2/u_backtrack.read_address[4]$_DFFE_PP_/CLK
   [INFO RSZ-0059] Removed 758 buffers.

Every cell that drives a clock net is now kept as built. The column tap's
delay cells are chosen on global-route parasitics, because the placement
estimate priced the unbuffered trunk at 0.73 ns where the route gives
0.30 ns, and against the lane's latest arrival at the slew of its clock
pin (1.59 ns at 0.057 ns). They are taken largest first from
``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_2``,
each kept only if it does not overshoot by more than 0.06 ns. A trial with
0.25 ns added to the lane's tree clocked the column 0.25 ns after the
lanes, and the rf inputs then missed hold by 0.09 ns in flat timing,
because flat timing takes its port reference from the mean over all
registers, the lanes' included.

The table below gives the flat figures, both levels linked with their
parasitics at maximum RC for slow and minimum RC for fast.

=============================== ============ ============ ============
Figure                          Run 01       Skew trial   Run 02
=============================== ============ ============ ============
Func setup, slow (ns)           +0.663       -            +0.663
Func hold, slow (ns)            +0.171       -0.092       +0.171
Func hold, fast (ns)            +0.022       -0.041       +0.035
Shift setup, slow (ns)          -0.186       -            +1.410
Least top share, lane output    -0.974       -            held
Least top share, lane input     -0.323       -            held
Insertion, slow (ns)            not measured 3.25         3.02
Skew, slow, no derates (ns)     not measured 0.496        0.279
Hold buffers, total             not measured 1.9%         1.9%
=============================== ============ ============ ============

Flat timing passed in all four sessions with every lane budget held. The
lane's own registers arrive at 2.74 to 2.90 ns at slow and the column's at
2.82 to 3.02 ns, the latest being port registers on the lane feeds. The
flow's hold margin rose from 0.10 to 0.13 ns, because ``out_data[117]``
met hold by 0.06 ns in the flow and missed by 0.002 ns flat at minimum RC.
