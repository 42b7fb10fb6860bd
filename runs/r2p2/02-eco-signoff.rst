.. ===========================================================================
.. 02-eco-signoff.rst  Release 2.2's spare-cell ECO and its sign-off
.. ===========================================================================

===========================================
02 Spare-cell ECO and sign-off
===========================================

``make r2p2-top`` built release 2.2's top from release 2.1's final top
(``release-2.1-check``: both final DEFs equal to their checksums) with the
stage of commit ad55856, and ``make signoff-top-2p2`` gave SIGNOFF PASS with
``--record`` (31 passed, commit 4aacd7a with the testbench patch). The hand-off,
the own checks and the reports ran in release 2.2's tree after a run of the
layout, timing, logic and deck groups of the same layout.

Mapping
-------

The patch script found two changed registers and four new ones, reused 20
routed nets at the edge of their cones, and mapped the cones onto 14 spare
gates. The stage took the nearest free spares, wired the four flops, and in
one hold round put seven more spare gates wired as buffers in front of the
two new ring flops. The table below is cut from
``reports/5_5_spare_eco_mapping.txt`` (distance to the farthest load, and
the stage's own slack through the spare at slow and fast).

.. code-block:: text

   object                                   function         spare                     load um   setup ns    hold ns
   gate:_07_                                sg13g2_o21ai_1   spare_30_o21ai_1_0          203.8      3.978      0.064
   gate:t1                                  sg13g2_inv_2     spare_29_inv_2_0             88.4      3.978      0.064
   gate:t0                                  sg13g2_nand2_2   spare_21_nand2_2_0          243.8      3.567      0.352
   gate:t3                                  sg13g2_mux2_2    spare_26_mux2_2_0            11.8      6.315      0.270
   gate:t4                                  sg13g2_mux2_2    spare_29_mux2_2_0           185.8     13.067      0.083
   register:config_loaded                   sg13g2_sdfrbp_1  spare_25_sdfrbp_1_0         154.6      6.003      0.182
   register:u_config_crossing.dst_data[12]  sg13g2_sdfrbp_1  spare_26_sdfrbp_1_0          31.2      6.088      0.186
   register:u_config_crossing.held_data[12] sg13g2_sdfrbp_1  spare_30_sdfrbp_1_0         698.7      6.315      0.186
   register:u_ring_node.clear_request       sg13g2_sdfrbp_1  spare_29_sdfrbp_1_0         472.9      6.864      0.083
   delay:spare_30_sdfrbp_1_0/D              sg13g2_buf_4     spare_31_buf_4_0            151.2     13.067      0.083
   scan: spare_25_sdfrbp_1_0 (config_loaded) on chain 32 after g_strain\[0\].u_strain.window\[5\]\[8\]$_DFFE_PP_
   scan: spare_29_sdfrbp_1_0 (u_ring_node.clear_request) on chain 33 after u_reorder.read_data\[14\]$_DFF_P_

``make spare-eco-compare`` found the base layers, pins, rows, die and supply
wiring equal to release 2.1's.

.. code-block:: text

   def_compare PASS 0 base or held-layer differences, 84 nets rewired on 9 layers
     Metal1 to Metal5, Via1 to Via4 (TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged)

Of the 84 nets, 80 are those that the stage rerouted. The other four
(``_15401_``, ``net3020``, ``net4864``, ``net4932``) keep their pins but
not their wires, although the stage held them for the detailed routes, and
why was not examined. The stage held every other signal net. A run before
that rewired the two lane scan outputs that carry Metal1 rings, and the
coupling of one of them added 9 fF to another lane's scan output and cost
the flat check 0.012 ns at slow (``flat FAIL in func_slow``, setup
-0.012 ns on ``scan_out[4]``).

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed   base_layers, pins, pin_order, outline, clock_tree: 0 changes
                                            layer/TopMetal2, layer/TopVia2: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed   all 96.7%, control 85.0%
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed   bench_clear_latency_ns 300 <= 588
   SIGNOFF PASS kiewa_dpt_2p2: 31 passed; not applicable: rebuilt, faults, record

The table below compares the top's figures with release 2.1's run 02.

==================================== ============== ==============
Figure (top)                         Release 2.1    Release 2.2
==================================== ============== ==============
Setup slack, func, slow (ns)         +0.318         +0.319
Hold slack, func, fast (ns)          +0.129         +0.078
Setup slack, shift, slow (ns)        n/a here       +2.450
Hold slack, shift, fast (ns)         n/a here       +0.129
Flat setup slow, hold fast (ns)      +0.021, +0.092 +0.051, +0.062
Power, workload, typical (mW)        227.84         227.86
IR drop (% VDD)                      0.041          0.041
Wire length (um)                     1,805,646      1,813,665
Vias                                 175,132        175,453
Cells moved, resized, removed        0              0, 0, 0
Nets rerouted (frozen check)         0              84
Spare gates and flops used           0 of 360       25 of 360
Longest scan chain                   496            497
==================================== ============== ==============

The top's worst hold path is now the ring domain's write decode into the
file-pending flag (+0.077 ns in the path classes, paths 05). The frozen
check's figures count ``cells_added`` as 2 while ``base_layers`` finds the
same cells in the same places, and the DEF comparison finds every component
equal. The two are most likely the two tie-high cells that first got a net
(the resets of the two new flops without one), and this was not examined
further.

Own checks
----------

.. code-block:: text

   scan PASS 48 chains shifted, longest 497 flops (limit 500)
   xprop PASS rtl and netlist, no unknown control output after reset
   flat PASS setup and hold in func and shift at slow and fast, lane budgets held
   targets PASS insertion 3.04 ns and skew 0.25 ns at slow, ... kiewa_dpt spares used 25 of 360, flops 4 of 36
   model_check PASS 183 port groups in 6 sessions, no model more than 5 ps optimistic against the netlist
   spare-eco-toml PASS the committed file matches the ECO

The own checks were also seen to fail on bad input. ``def_compare.py``
failed on release 2.1's routed DEF against its final DEF (348 differences,
from the ECO stage of release 2.1), on a final DEF with one spare cell moved
by 0.48 um, and on one with a TopMetal2 wire added to a net with
``--held TopMetal2``. ``spare-eco-toml-check`` failed with one used flop
taken off the committed exceptions. The patch script refused a mapping in
which one ``nand2`` had been changed to a ``nor2`` ("the mapped cone of
u_input_split.framing_error differs from the patched synthesis"), and found
no change between release 2.1's synthesis and its routed netlist.
