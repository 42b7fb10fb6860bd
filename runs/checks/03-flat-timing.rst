.. ===========================================================================
.. 03-flat-timing.rst  Flat timing of the top with four routed lanes
.. ===========================================================================

============================================
03 Flat timing across both levels, first run
============================================

The flat timing check links the routed top netlist with the routed lane
netlist, reads the top's parasitics and the lane's at each of the four
instances, and applies the committed constraints of one mode, with clocks
propagated and the 5% derates of the constraints. Each mode and corner is a
session of its own. The flow extracts at nominal only, so the slow corner
takes both levels' parasitics scaled to maximum RC and the fast corner to
minimum RC. The factors are the spread of the kit's own maximum and minimum
extraction decks about their nominal deck on the routed lane (capacitance
+11.4% and -11.9%, resistance +11.0% and -11.0%). The kit's decks are not
used directly, because their nominal deck gives 2.7 times the capacitance
of the flow's rules on the same lane. Every driver with a load was
annotated.

The top was routed on the earlier lane abstract and the lane since then,
so these are figures of the current pair, not of a signed-off pair. The
table below gives the whole design.

=========== ========= ========= ============================================
Session     Setup     Hold      Worst hold path
=========== ========= ========= ============================================
func slow   -0.514    -0.031    ``out_data[20]`` port
func fast   +2.795    -0.347    ring node, scan data within the ring domain
shift slow  +0.383    -1.006    ``u_ring_reset.first_stage`` scan data
shift fast  +5.525    -0.398    the same
=========== ========= ========= ============================================

Every hold miss lies in the top's own logic, in the ring domain, its reset
and the output port. None crosses a lane pin. The one setup miss does.

.. code-block:: text

   max_delay/setup group clk: u_lane2/u_backtrack.entry[57]$_DFFE_PP_/D   10.88   11.39   -0.51 (VIOLATED)
   Startpoint: u_lane0/u_backtrack.entry_valid[0]$_DFF_PN0_

That path leaves ``u_lane0`` on the track stream through two hold cells of
about 1.9 ns, crosses the top's track handshake and enters ``u_lane2`` on
``trk_ready``, which drives the output skid buffer's enables directly. The
lane's own sign-off cannot see it, since it times ``trk_valid`` and
``trk_ready`` against separate budgets, and the top's sees the lane only
through its timing view.

Lane budgets
------------

For each lane instance the check splits the slack of every path across its
pins into the top's share and the lane's share of the published budgets,
measured from the lane's mean clock arrival. Paths from another lane
through the top are counted at the receiving lane (kind ``through``), and
the top's share then holds the sending lane's part too. The table below
gives the least margins over the four instances at slow in func (ns).

========= ======= =========== ============ ============ ========
Kind      Check   Flat slack  Top share    Lane share   Promise
========= ======= =========== ============ ============ ========
input     setup   +1.920      -1.875       +1.624       3.00
through   setup   -0.514      -2.291       +1.774       3.00
output    setup   +0.092      -2.844       +2.507       5.44
input     hold    +1.078      +0.338       +0.394       -0.15
output    hold    +1.902      +0.958       +0.937       0.35
========= ======= =========== ============ ============ ========

The lane keeps its side of every budget at all four placements, in both
modes and at both corners. The top does not keep its side for setup in func
on three groups of paths: the configuration bits from the input split
(``cfg_cost_shift`` reaches ``u_lane3`` 1.9 ns late), ``in_ready`` into the
input split's head registers (2.8 ns over), and the track handshake.
Flat slack is still positive on the first two because the lane side is
short. At fast in func the least hold margins are +0.055 ns on the lane
side of inputs and +0.188 ns on outputs, which closes the hold case of
design review finding R7 on these layouts.

Bad inputs
----------

A lane SPEF with 50 nets removed failed every session with 200 drivers
without parasitics, a SPEF cut after its header failed with the reader's
syntax error, and a missing SPEF failed before any session started. The
four sessions take 12 s in all, on one thread each.
