.. ===========================================================================
.. 02-four-state-reset.rst  Control outputs after reset, RTL and netlist
.. ===========================================================================

====================================
02 Control outputs known after reset
====================================

The four-state check runs the top from unknown registers, with both resets
low for their minimum of 40 ns and released together, the ring clock at a
random phase, and the data inputs left unknown while their valid is low.
It then idles for 400 cycles, writes and reads a register on the ring and
sends one whole line of 544 beats. ``rf_ready``, ``out_valid``,
``out_first`` and ``ring_out_valid`` are sampled half a period after every
rising edge of their clock and must never be unknown.

The RTL passed. The routed top netlist, run with the routed lane netlist,
failed because ``out_first`` stayed unknown from the first cycle until the
first output beat.

.. code-block:: text

   rtl      core cycles 1685 unknown 0, ring cycles 733 unknown 0
   netlist  core cycle 4: rf_ready 0 out_valid 0 out_first x
   netlist  core cycles 1685 unknown 1530, ring cycles 733 unknown 0

The routed top was built from a netlist synthesized before the output stage
gated ``out_first`` with a beat. Its register loads the buffer head, which
has no reset, whenever the output register is free. The current RTL
synthesizes to a netlist that passes the same run, so the miss goes once
the top is laid out again from the current synthesis.

================================ ======== ========================
Design                           Result   Unknown core cycles
================================ ======== ========================
RTL                              pass     0
Routed top and lane netlists     fail     1,530 (``out_first``)
Current synthesis of the top     pass     0
RTL with the old output stage    fail     from cycle 4 on
================================ ======== ========================

The last row is the bad input on which the check was seen to fail, a copy
of the output stage with ``out_first`` loaded from the buffer head alone.
The run takes about 1 s for the RTL and 3 s for the netlists. A reset of one
domain alone and resets from a random start state are the testbench's, not
this check's.
