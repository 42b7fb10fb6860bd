.. ===========================================================================
.. 03-first-signoff.rst  First sign-off of the routed lane's layout
.. ===========================================================================

==============================
03 First routed lane sign-off
==============================

The lane of run 02 was merged into a GDS and run through the layout, deck
and timing checks of the sign-off command. Every one of the 17 checks that
ran passed, DRC and LVS included.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 59 s
   PASS  lvs          10 of 10 items passed, 251 s
   SIGNOFF PARTIAL dpt_lane (not signed off): 17 passed; not run: lock, design, bench, ...

The table below gives the sign-off figures.

============================== ===========
Figure                         Value
============================== ===========
Setup slack, func, slow (ns)   0.800
Hold slack, func, fast (ns)    0.089
Hold slack, func, slow (ns)    0.198
Mean clock arrival, slow (ns)  1.651
Mean clock arrival, fast (ns)  0.707
Clock skew (ns)                0.090
Port skew (ns)                 0.044
Clock slew, typical (ps)       62
DRC markers                    0
Static drop (%)                0.04
Cell area (um2)                430,156
============================== ===========

The function and logic checks were left out, because the RTL had changed
since this layout was placed (constant registers dropped) and the
placement stage could not yet follow it. The density rules were not
checked. The static drop is over ideal supplies at the lane's own
TopMetal1 pins, so it leaves out the top's share.
