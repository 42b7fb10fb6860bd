.. ===========================================================================
.. 04-gap-rows-trial.rst  Whole sign-off of a trial with empty macro gaps
.. ===========================================================================

==================================
04 Trial with empty macro gaps
==================================

The change that dropped constant registers renamed the add-compare-select
pointer registers (now ``u_acs.g_cell[L].g_pointer.choice`` and the two
edge-lag bits), and the placement stage stops on them.

.. code-block:: text

   Error: place.tcl, 49 place: no registers of u_acs.pointer

To see the clock tree and routing stages on the new netlist, and the cure
for the overflow of run 02, the lane was built outside the repository
with two changed floorplan settings: the pointer field left out of the lag
groups, and the limit for an empty macro gap raised from 80 to 170 um, so
that the 159 um gaps get no rows. Clock tree, routing, GDS and a whole
sign-off run then went through unchanged scripts.

Global routing ended with no overflow on any layer, and the tightest area
was at 96% of what detailed routing can fill. Detailed routing ended with
no violations. The whole sign-off run failed on two items only.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 12 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpt_lane: run once with --record, and commit it
   SIGNOFF FAIL dpt_lane (not signed off): 26 passed; failed: structure, record

The lane's ``scan_mode`` port is read by nothing, because its clock gates
take their test enable from ``scan_en``. The record item needs a run with
``--record``. Every other check passed, DRC, LVS, equivalence, the RTL
proof, gate-level simulation and mutants included.

The table below compares this trial with the repository's layout of run 03,
which has cells in the gaps and the earlier netlist.

============================== =============== ===============
Figure                         Run 03          Trial
============================== =============== ===============
Global route overflow          174             0
Setup slack, slow (ns)         0.800           1.117
Hold slack, fast (ns)          0.089           0.103
Hold slack, slow (ns)          0.198           0.339
Mean clock arrival, slow (ns)  1.651           1.700
Clock skew (ns)                0.090           0.110
Cell area (um2)                430,156         428,688
Power (mW)                     50.4            50.5
DRC markers                    0               0
============================== =============== ===============

The trial's settings are not in the repository, because the floorplan and
placement settings are not part of these stages. Its layout is not the
one in the build folder.
