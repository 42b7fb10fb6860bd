.. ===========================================================================
.. 03-first-signoff.rst  First whole sign-off of the top
.. ===========================================================================

==============================
03 First sign-off of the top
==============================

The quick sign-off of the layout of run 02 passed slack, clocks, the
constraints and the exceptions, and failed the electrical check on ports
without a buffer.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 34 s
           fail port_buffers: 157 ports meet logic with no buffer or pad between: out_ready, rf_data[0], ...

Placement now puts a ``sg13g2_buf_4`` on every port (178 inputs, 176
outputs) ahead of the timing-driven placement, and the quick run passed.
Three faults then stopped the whole run before its checks could judge the
layout, each mended in the flow:

* The GDS merge was given the lane abstract by a relative path, which the
  DEF reader looks up from the DEF's folder. It made an empty stand-in
  cell, and the three mirrored lanes landed a lane width or height away
  from their places. LVS reported ``u_lane0 (dpt_lane) is not at (789.60,
  1464.96) in the GDS``. The path is now absolute.
* The hand-built clock nets bore the names of their buffers, and the
  netlist reader of the rtl, structure, crossings and equivalence checks
  refused them (``Cannot add cell `\clock_column_delay_0' because a signal
  with the same name was already created``). The nets are now named apart.
* The crossing check listed 41 unlisted crossings, among them the ring
  chain's last flop (``u_config_crossing.held_data``, ring domain) driving
  ``scan_out[39]``, which functional mode times on the core clock. The ring
  chain now takes its 106 ring flops first and ends on the 388 spilled core
  flops.

The whole run on the layout with the first two fixes took 18 minutes on
eight threads and passed 27 checks, DRC, LVS, antennas, the grid, IR drop
and slack among them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1086 s
   PASS  lvs          11 of 11 items passed, 539 s
   PASS  ir           2 of 2 items passed, 559 s
   FAIL  gatesim      11 of 22 items passed, 542 s
           fail synth/test=workload: fails from seed1, seed3: %Error: dpt_track_start.sv:125: Assertion failed in kiewa_dpt_tb.dut.u_u_lane3.u_track_start
   FAIL  levels       0 of 1 items passed, 0 s
           fail dpt_lane: build/signoff/dpt_lane-prelim/report.json says PARTIAL, but changed since: rtl/dpt_pkg.sv, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kiewa_dpt (not signed off): 27 passed; failed: gatesim, crossings, levels, record

The table below gives the sign-off's own figures.

=============================== ============
Figure                          Value
=============================== ============
Setup slack (ns)                0.765
Hold slack (ns)                 0.078
Cell area (um2)                 439,380
Power (mW)                      246.1
Samples per cycle               3.765
Latency (cycles)                551
=============================== ============

Every simulation of the routed netlist passed, and every simulation of the
synthesized netlist stopped on the same lane assertion at 4,000 ns, with
seeds 1 and 3 of the random start state. That netlist was synthesized on
the lane's earlier view, and its cause was not found in this run. The
levels check wants a passing lane run on the current RTL, which the lane
did not yet have. The record check wants a row of the top in the recorded
sign-off figures, which this run did not write. The crossings still need
their entries in the sign-off configuration: with the three entries below
in a private copy of it, the crossing check passed on the layout with the
new chain order.

.. code-block:: toml

   [[crossing]]
   scheme = "synchroniser"
   from   = ["u_config_crossing.request", "u_config_crossing.acknowledge",
             "u_status_crossing.request", "u_status_crossing.acknowledge"]
   reason = "handshake request and acknowledge, each through a two-flop synchronizer in the receiving domain"

   [[crossing]]
   scheme = "qualified"
   from   = ["u_config_crossing.held_data", "u_status_crossing.held_data"]
   reason = "held handshake data, loaded by the destination once the synchronized request arrives"

   [[crossing]]
   scheme = "reset"
   from   = ["rst_n", "ring_rst_n"]
   reason = "resets asserted asynchronously and released through a reset synchronizer in each domain"

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 12 s
