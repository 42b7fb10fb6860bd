.. ===========================================================================
.. 05-thirteen-lag-trial.rst  Whole sign-off of the 13-lag lane trial
.. ===========================================================================

=================================
05 Trial of the 13-lag lane
=================================

The lag count was then set to 13, which keeps four macros and takes the
lane to 18,420 cells after synthesis. The placement stage still stops on
the renamed pointer registers, so the lane was built again outside the
repository with the two floorplan settings of run 04, and signed off whole
with the stages as committed.

The first whole run failed on the electrical check. The input
``trk_ready`` reached two logic gates straight from its pin, and nothing
had put a buffer there.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 122 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trk_ready

The clock tree stage now puts a buffer beside the pin of each input that
meets logic, and keeps it from repair. The scan enable also gets one, since
it reaches the clock gates. The scan enable's functional setup is also
left out of repair, because only shift mode times it at sign-off, which
took the buffer chains off it. The second whole run failed on the unread
``scan_mode`` input alone, as in run 04.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dpt_lane (not signed off): 27 passed; failed: structure

The table below gives the figures of the two whole runs.

================================ ============ ============
Figure                           First run    Second run
================================ ============ ============
Setup slack, func, slow (ns)     0.901        0.894
Hold slack, func, fast (ns)      0.082        0.053
Hold slack, func, slow (ns)      not taken    0.225
Mean clock arrival, slow (ns)    not taken    1.691
Mean clock arrival, fast (ns)    not taken    0.707
Clock skew (ns)                  not taken    0.088
Port skew (ns)                   not taken    0.036
Global route overflow            0            0
Router and DRC markers           0            0
Hold cells (share of cell area)  not taken    377 (1.49%)
Cell area (um2)                  374,600      374,853
Power (mW)                       47.0         47.0
================================ ============ ============

The lane's own report gives insertion at the registers and macro clock
pins of 1.49 to 1.77 ns at the slow corner and 0.63 to 0.76 ns at the fast
one, and the capture registers of each macro within 0.07 ns of its read
clock. Its timing views, written without the port driver, give 1.39 to
1.65 ns (slow), 0.88 to 1.06 ns (typical) and 0.59 to 0.72 ns (fast). The
whole run took 11 minutes on eight threads, and the stages from
synthesis to the views took under a minute.

Utilization is 45.7% of the core less the macros, below the 48% that the
floorplan check allows, because the core was sized for 16 lags. The
layout in the build folder is still that of run 03.
