.. ===========================================================================
.. 06-assertion-guards.rst  RTL assertions held until reset is seen
.. ===========================================================================

====================================
06 Assertions held until reset seen
====================================

The random starts of record 05 stopped before the first reset whenever the
drawn state was clocked first. At commit cef5caa the clocked starts of seed
11 stopped on the track start assertion in three runs and on the SRAM
wrapper's same-address assertion in the status sweep. The lane's assertions
waited only for ``rst_n`` high, which a drawn state already gives, and the
wrapper's wait for an edge with both ports idle (commit dc29932) was also met
before any reset.

.. code-block:: text

   ERROR: rtl/dpt_sram_512x32.sv:33: [ProcAssertFail] immediate assertion failed
          Time: 30450  Scope: kiewa_dpt_tb.dut.u_lane1.g_memory[0].u_sram

From commit 599d609 every RTL assertion waits until its module has seen its
reset low, by a flag outside synthesis that an initial block sets when
``rst_n`` is first low. The wrapper has no reset, so its same-address check
moved to the lane and the reorder buffer, on the wrapper's pins. The
reorder buffer's two other assertions got the same wait. Synthesis reads none
of it, and sign-off's design and RTL checks passed on both levels.

The table gives ``make bench-random`` before and after, seeds 11 to 15, four
reset runs each, with the resets before the first edge and after 16 clocked
cycles.

=================================== ============== ==============
Runs                                cef5caa        599d609
=================================== ============== ==============
Resets before the first edge        17 of 20       17 of 20
Resets after 16 clocked cycles      16 of 20       20 of 20
All                                 33 of 40       37 of 40
=================================== ============== ==============

The three runs that still fail are seed 14 from resets before the first
edge, which record 05 traces to the simulation of an edge-triggered clear.
They stay in the target. ``make bench`` passed 12 of 12 runs at 599d609. A
copy of the reorder buffer that reads the address that it writes stopped on
the new same-address check in the workload run, so the moved check is seen
to fire.
