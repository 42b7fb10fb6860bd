.. ===========================================================================
.. 01-lane-banks.rst  First routed top with per-lane port banks
.. ===========================================================================

===============================================
01 Port banks beside the lanes, first route
===============================================

The top was synthesized again from the RTL with 13 lags, in which every
lane has its own bank of feed and intake registers at its ports, and laid
out on the lane's earlier views (abstract of 1539.84 x 937.44 um, views of
the layout before the 13-lag change). Synthesis gave 16,864 cells and 3,966
registers at -0.064 ns on ideal clocks, the worst path running from
``rf_valid`` into the input split.

Each bank (``g_lane[k].*``, 140 cells) is held in a placement region in
the column rows beside its lane's pins. The region spans the pins' 300 um
band with 20 um more at each end and is as deep as the bank's area at 45%
fill, 62.6 um. The core domain now has 3,860 flops, more than its seven
chains can take at 500, so the 388 northernmost core flops head the ring
chain on port 39 and cross into the ring domain once.

.. code-block:: text

   region: bank_0 holds 140 cells in 1563.52 1293.66 1626.13 1636.26
   scan: 7 chains of 496 496 496 496 496 496 496 flops
   scan: 388 core flops ahead of 106 ring flops on scan_in[39]

Hold is repaired in four scenes, functional and shift mode at the slow and
fast corners. The clock mux's core input, which only shift mode selects,
was moved from a leaf of the column tree (3.47 ns at slow in a trial on
the tree of this run) to the column tap itself (2.35 ns), because the ring
registers behind it were clocked 1.3 ns after the core registers and
``ring_in_valid`` missed hold into the ring node by 0.50 ns in shift mode.
A diode sits beside each of the 450 lane inputs and top gates on lane
outputs.

==================== ========= ========= ========= =========
Stage and scene      Setup     Hold      Setup     Hold
                     slow      slow      fast      fast
==================== ========= ========= ========= =========
Tree, func (ns)      +0.837    -0.830    +2.599    -0.494
Tree, shift (ns)     +0.562    -0.830    +5.092    -0.345
Repaired, func       +0.834    +0.241    +2.599    +0.100
Repaired, shift      +0.562    +0.241    +5.092    +0.100
Routed, func         +0.874    +0.186    +2.896    +0.041
Routed, shift        +1.552    +0.186    +5.792    +0.059
==================== ========= ========= ========= =========

The router ended with no violations and the antenna check with none.

Flat timing then failed on the lane budgets, though not on slack. The top
took 3.47 ns from ``in_ready`` at a lane pin to the feed registers, through
six levels of ``sg13g2_buf_1`` fanout that repair never touched because the
path had 1.7 ns of slack against the lane's view. The reset from
``u_core_reset`` reached the lanes 3.3 ns after their mean clock arrival.
In shift mode the reset port reached a lane register 0.19 ns late.

.. code-block:: text

   func_slow FAIL u_lane0 output setup slack 1.698 (top -0.974, lane 2.333),
             u_lane2 input setup slack 1.281 (top -0.323, lane 1.605), ...
   shift_slow FAIL setup -0.186 ns
   u_lane2/u_acs.sample_count[2]$_DFFE_PN0P_/RESET_B    8.37    8.55   -0.19 (VIOLATED)

The lane's view sets the reset's setup against its own clock pin, so the
view subtracts the lane's clock tree, while the port's bound ignores clock
latency. Against the view the top saw 1.55 ns of slack on the same path.
Run 02 gives repair the budgets as bounds.
