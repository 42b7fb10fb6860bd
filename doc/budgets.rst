.. ===========================================================================
.. budgets.rst  Port budgets of the hardened lane
.. ===========================================================================

===========================
Kiewa-DPT lane port budgets
===========================

1 Design
========

The lane ``dpt_lane`` is hardened once and placed four times, so one set of
port budgets must hold at all four placements. Every lane input except
``trk_ready`` goes straight to a register, and every output comes from
one. On the top side each lane port is served by a column register that
branches from the lane's clock feed close to the lane pins. A path across
the lane boundary therefore joins two registers that share only the clock
trunk.

Budgets count from the mean clock arrival at the lane's registers, as the
constraints write them with ``at_mean_arrival``. The 5% derate slows one
branch of the tree and speeds the other, and about 2.6 ns of unshared tree
on each side costs 0.26 ns in each direction, for setup and for hold. Every
budget carries that 0.26 ns.

2 Derivation
============

2.1 Setup
---------

The outside share of a lane input is the column register's clock-to-output
delay, its wire to the lane pin, the unshared tree and the spread of the
column's port registers about their mean arrival. The outside share of a
lane output is the wire from the lane pin, the column register's setup
time, the unshared tree and the same spread. The table below gives the
slow-corner figures with the late derate.

==================================================== ========== ==========
Part                                                 Input (ns) Output (ns)
==================================================== ========== ==========
Column register clock to output                      0.45
Wire and repeaters, up to 500 um                     0.60       0.60
Column register setup                                           0.33
Unshared clock tree at 5% derate                     0.26       0.26
Port register spread about the mean arrival          0.30       0.30
Sum                                                  1.61       1.49
Budget                                               3.00       3.00
Left to the top for detours and repair               1.39       1.51
==================================================== ========== ==========

Inside the lane, an input has 8.70 - 0.26 - 3.00 = 5.44 ns from its pin to
the setup point of its register, and an output has the same from the
register's clock pin to the lane pin. After placement, with ideal clocks,
the lane's input paths had at least 2.27 ns of slack against this budget
and its output paths 4.56 ns.

``trk_ready`` is the one input that does not end on a single register. It
drives the enables of the backtracker's output skid buffer directly, so its
inside path fans out to every entry register and is the longest input path
of the lane. It keeps the common budget of 3.00 ns, because that path fits in
the 5.44 ns inside share with margin. In the lane's sign-off (run 07 of the
lane records, rerun at commit 887df8a) its worst setup slack is 2.18 ns at the slow corner, against
at least 3.81 ns for the inputs that go straight to a register. A budget of
its own would only give the top time that its register beside the lane pin
does not need.

2.2 Hold
--------

At the fast corner with the early derate, the earliest input from a column
register arrives 0.12 ns (clock to output) plus 0.02 ns (wire) after its
edge. With the column clocked 0.26 ns early against the lane, the input's
minimum delay is 0.14 - 0.26 = -0.12 ns, rounded to -0.15 ns. An output
must reach the column register no earlier than its hold time (0.06 ns)
plus 0.26 ns less the 0.02 ns of wire, which gives an output minimum delay
of -0.30 ns. The lane repairs hold against these figures, so the top adds no
hold buffers on lane ports.

3 Budgets
=========

The budgets below are written into the lane's constraints for both modes.
Shift mode gives 16 ns of its 40 ns period to the outside, as the top's
own shift budget does, and keeps the hold figures because the clock tree is
the same.

========= ============== ============ ============ ============= =============
Mode      Clock period   Input max    Input min    Output max    Output min
========= ============== ============ ============ ============= =============
func      8.70 ns        3.00 ns      -0.15 ns     3.00 ns       -0.30 ns
shift     40.0 ns        16.00 ns     -0.15 ns     16.00 ns      -0.30 ns
========= ============== ============ ============ ============= =============

Every port but ``clk`` has a ``sg13g2_buf_4`` driver, and every output a
10 fF load. Clock to output, setup and hold figures above are estimates
from the slow-corner synthesis reports and the cells' fast-corner tables,
and flat timing of both levels with extracted parasitics at all four
placements is the check that replaces them.
