.. ===========================================================================
.. 01-scan-shift.rst  Scan shift through every chain of both levels
.. ===========================================================================

========================
01 Scan shift, 48 chains
========================

The scan check shifts every chain of the routed lane netlist and of the
routed top netlist with the lane netlist linked in, in a four-state
simulation without timing, at a 40 ns clock. Both scan controls are high,
the resets are pulsed once and then held released through the synchronizer
bypass, and the ring clock is held low, so the ring chain shifts only
because the clock mux hands it the core clock. Each chain is flushed with
1,000 zeros and then gets 0011 and a random tail of 60 bits. The first 1 at
``scan_out`` gives the length, and the whole pattern must follow it exactly.
The same length is traced through the netlist from ``scan_in`` to
``scan_out`` through buffers and hold cells, and the two must agree, so a
race that lost a bit would show as a difference.

All 48 chains passed on the current netlists (lane routed, top routed on
the earlier lane abstract and read from its database).

.. code-block:: text

   scan PASS 48 chains shifted, longest 459 flops (limit 500)
   lane       0      389       389  pass
   top       32      458       458  pass
   top       39      106       106  pass

The table below gives the lengths by group.

=============================== ======== ===============
Chains                          Count    Length (flops)
=============================== ======== ===============
Lane, own ports                 8        389, 390 (x7)
Lanes at the top, ports 0-31    32       389, 390 (x7) each
Top core domain, ports 32-38    7        458 to 459
Top ring domain, port 39        1        106
=============================== ======== ===============

The lane has 3,119 scan flops, which the chains cover exactly. The top
chains on ports 32 to 39 are stitched and hold 3,316 flops.

A lane netlist with the scan input of one flop tied low was seen to fail.
Chain 0 of the lane and chains 0, 8, 16 and 24 of the top showed no marker,
the trace reported them broken, and the simulator exited 1.

.. code-block:: text

   scan FAIL 7 faults, first: lane: simulator exit 1
   lane       0       -1         -  broken or forked in the netlist; shift failed

The check took 2.5 s with the simulator's cache warm and about 5 s cold.
The simulation has no cell delays, so it shows the connection and order of
the chains, not shift timing, which is the flat timing check's.
