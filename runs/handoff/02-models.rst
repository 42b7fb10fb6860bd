.. ===========================================================================
.. 02-models.rst  Top timing models against the top netlist
.. ===========================================================================

=============================================
02 Top timing models against the top netlist
=============================================

``make handoff-models`` (commit 49d694b) timed every port of ``kiewa_dpt``
on release 1.0's hand-off, copied from build/handoff to a scratch folder.
Each mode and corner was timed once on the top netlist with the lane models,
the top SPEF of that corner and the stand-alone constraints, and once on the
top model in a wrapper under the same constraints, in plain OpenSTA. The
twelve sessions took 24 s with four side by side. Each port check is
compared as model slack less netlist slack, so a positive difference is a
check that the model makes easier. Release 1.0 failed.

.. code-block:: text

   model_check FAIL 2048 findings, first: func.slow out_data[0] min clk model optimistic by +28.3 ps

Release 1.0 wrote its top models from the ``func`` constraints only, and the
hand-off gave the same models for ``shift``. The table below gives the
release models at slow, by port group, in ps.

============================ ============================ ========= =========
Ports                        Figure                       func      shift
============================ ============================ ========= =========
``rf_data``                  earliest change (hold)       -13 to    -13 to
                                                          +131      +131
``rf_data``                  latest arrival (setup)       -169 to   -169 to
                                                          +1        +1
``rf_valid``, ``rf_first``   earliest change (hold)       +61, +74  +61, +74
outputs (``out_*``,          earliest arrival             +26 to    +26 to
``rf_ready``, ``scan_out``)                               +32       +32
``scan_in``                  latest arrival (setup)       +25 to    +25 to
                                                          +29       +29
``rst_n`` to ``clk``         bound of 8.70 ns             +2492     +5215
``ring_rst_n``, ``rst_n``    bound of 8.70 ns             +1197,    missing
to the ring domain                                        +1183
``scan_in[39]``              crossing bound               +1199     missing
``ring_in_*``, ``ring_out_*`` every check                 -28 to    missing
                                                          -18
============================ ============================ ========= =========

The typical and fast corners show the same pattern, smaller. The worst
optimism of each is on ``rst_n`` (+1575 and +1057 ps in ``func``), and the
worst at a register check is on ``rf_data`` hold (+77 and +43 ps).

Causes
------

The bounds. The resets and the crossing from ``scan_in[39]`` to the first
ring flop are bounded by ``set_max_delay 8.70 -ignore_clock_latency``. The
model writer warns that it leaves out exceptions with ``-to``, and it writes
each of these paths as a setup arc with the capture clock's insertion taken
off. Under the same bound the wrapper then ignores a latency that the arc no
longer holds, so the model gains that insertion (2.49 ns on the core reset
synchronizer at slow, 1.18 ns in the ring domain). In ``shift`` the reset
synchronizers are bypassed, so ``rst_n`` reaches every flop and the bound
ends behind the whole reset tree, which the ``func`` model never saw.

The ring ports in shift. The clock mux clocks the ring domain from ``clk``
in ``shift``, but the ``func`` model relates the ring ports to ``ring_clk``
alone. A chip that times shift with it leaves the 23 ring port checks and
``scan_in[39]`` untimed.

The register checks. The model gives each port a lumped pin load and arcs
indexed by transition, where the netlist times the port net and the clock
tree with their parasitics. On ``rf_data[72]`` hold at slow the netlist's
port driver takes 0.471 ns into the 0.453 pF net and the model's 0.417 ns
into the same lumped load, and the model's hold arc of 1.761 ns after the
0.184 ns driver of its clock pin stands for a clock arrival of 2.933 ns
less 0.589 ns of data path in the netlist. The net effect is 131 ps of hold
that the netlist does not have. The outputs arrive about 30 ps later in the
model at both ends of their window, which is pessimistic for setup and
optimistic for hold.

Fix
---

The model writer now runs once per mode and corner (commit 6d5bfae). The
``shift`` models are written from the shift constraints, so their ring ports
are related to ``clk``. The written models are timed against the netlist as
above, and each port check on which a model is optimistic gets that
difference, rounded up to the next picosecond, as a margin in its arc.
Input checks grow, the early group of an output arc (the one with an
``sdf_cond``) shrinks and the late group grows. The ``func`` models written
again were byte for byte those of release 1.0. Margins went to between 337
and 351 port checks a model. The hand-off models then passed.

.. code-block:: text

   model_check PASS 186 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist

The table below gives the worst difference of each mode and corner, in ps,
before and after. Before is release 1.0's model in both modes.

======= ======= ============================== ============= ==============
Mode    Corner  Worst before                   After, worst  After, most
                                               optimism      pessimism
======= ======= ============================== ============= ==============
func    slow    +2492 ``rst_n`` bound          +1.6          -168.8
func    typ     +1575 ``rst_n`` bound          +1.2          -112.6
func    fast    +1057 ``rst_n`` bound          +1.1          -66.3
shift   slow    +5215 ``rst_n`` bound, 23      +1.6          -168.8
                checks missing
shift   typ     +3279 ``rst_n`` bound, 23      +1.2          -112.5
                checks missing
shift   fast    +2163 ``rst_n`` bound, 23      +1.1          -66.3
                checks missing
======= ======= ============================== ============= ==============

The remaining optimism is on the earliest output arrivals. The wrapper
derates the model's early arcs by 0.95, so a margin of d ps moves them by
0.95 d. The most pessimistic figure is the latest ``rf_data`` arrival at
slow, where no margin is taken off.

Bad input and what was not checked
----------------------------------

A copy of the hand-off in which the setup arc of ``rf_data[5]`` in the slow
``func`` model was made 0.2 ns smaller failed.

.. code-block:: text

   model_check FAIL 1 findings, first: func.slow rf_data[5] max clk model optimistic by +199.1 ps

The margins are measured and checked at the drivers and loads of the
hand-off constraints (``sg13g2_buf_4`` and 10 fF), so a chip with other
drivers or loads is not covered. No port has a combinational path to an
output, in the netlist or in the models. The bounds from ``rst_n`` and
``ring_rst_n`` that end on the reset bypass muxes (and in ``shift`` on the
antenna diode of lane 1's ``rst_n``), where case analysis stops the path,
are not register checks and are listed by the check without a comparison.
The ECO's layouts did not exist yet, so the hand-off on build/eco was only
traced with ``make -n``, which named no file of release 1.0's layouts. The
abstract was not checked beyond its outline and pins.
