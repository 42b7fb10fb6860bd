.. ===========================================================================
.. 01-first-pass.rst  First full pass of the 12-lag derivative
.. ===========================================================================

=========================================
01 First full pass of the 12-lag derivative
=========================================

The derivative's tree (``build/r3p0/tree``: release 2.2's tree with the
clear as RTL, ``eco/r3p0-lags.patch`` and the lane settings of ``r3p0/``)
was synthesized, laid out at both levels with ``make r3p0-layouts NPROC=8``
from commit 19711a7, and signed off with ``make signoff-3p0`` (sign-off
command 1.6d). Two runs failed, and each failure was fixed before run 02.

Synthesis and layout
====================

The table gives the router's own reports (ns, slow corner for setup, fast for
hold, derates and uncertainty included).

============== ========== ========== ========== ========== ============ ============
Stage          Lane setup Lane hold  Lane util. Top setup  Top hold     Top util.
============== ========== ========== ========== ========== ============ ============
Synthesis      -0.902     n/a        n/a        +0.277     n/a          n/a
Placement      +0.325     -0.671     53.79%     +0.335     -0.658       39.89%
Clock tree     +0.412     +0.100     55.67%     -0.032     +0.130       41.90%
Global route   +0.403     +0.101     56.00%     -0.084     +0.130       42.24%
Routed         +0.410     +0.084     56.00%     +0.222     +0.045       42.25%
============== ========== ========== ========== ========== ============ ============

The lane synthesized to 17,343 cells and 2,653 registers (729,796 um2 with
the three macros), the top to 17,548 cells and 3,970 registers with the
lanes as black boxes. The lane placed at 53.79% of its core less the
memories (52.67% without the 32 spare clusters) and met 8.00 ns with ideal
clocks, so the synthesis figure of the add-compare-select loop called for no
RTL change. The router's checks of both levels found no violation and no
antenna fault. The lane's whole flow took 25 s and the top's about 3 minutes.

Failures of the first sign-off
==============================

.. code-block:: text

   SIGNOFF FAIL dpt_lane_3p0 (not signed off): 29 passed; failed: record
   SIGNOFF FAIL kiewa_dpt_3p0 (not signed off): 28 passed; failed: placement, levels, record
   fail legal: check_placement: region placement (34): g_lane[0].feed_head[31]$_DFFE_PP_, ...
   targets FAIL lane utilization 108.99% (target 54 +- 6)

The table below gives each failure, its cause and its fix.

======================== ===================================================== ============================================
Failure                  Cause                                                 Fix (commit 3660d5b)
======================== ===================================================== ============================================
``record``, both levels  No row of the new configurations in the record yet    Run 02 with ``--record``
``placement`` at the top The north lanes' banks (y 1084.08 to 1426.68 um)      The banks stop at the strip's lower edge
                         overlapped the ring node's strip under the north      (``r3p0/flow/kiewa_dpt/place.tcl``), so
                         memory (y 1389.88 to 1429.88 um), which the shorter   bank_0 and bank_1 run to 1389.88 um
                         die brought down onto the pin band. 34 bank cells and
                         hold buffers ended outside their region.
``levels`` at the top    The lane's report said FAIL (its ``record``)          Run 02
``check-targets``        The lane's core was taken from its rows, and the      The core comes from the die and the
                         north memories with a 9.55 um gap leave no row at the margins, as the floorplan check takes it
                         top edge, so the core read 1380.96 x 555.66 um
``clock-report``         Would have stopped on 28 macro clock pins, not 36     Expected count from the lag count
                         (found before it ran)                                 (commit 1ab54b6), and the same in the
                                                                               windows and targets checks
======================== ===================================================== ============================================

The top was laid out again from placement. Setup at the router's last
report moved from +0.187 to +0.222 ns and hold from +0.082 to +0.045 ns.
The scan shift, four-state, flat, hand-off and windows checks passed in the
first run too.

Not run in this pass: metal fill and the density rules, the typical corner
in the own reports, the model's property checks at 12 lags in make.
