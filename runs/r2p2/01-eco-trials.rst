.. ===========================================================================
.. 01-eco-trials.rst  First spare-cell ECO runs and what they changed
.. ===========================================================================

===========================================
01 First spare-cell ECO runs
===========================================

The spare-cell ECO stage (``make r2p2-top``) was brought up on release 2.1's
routed top, whose final DEFs matched ``runs/r2p1/release-2.1-final.sha256``
(``release-2.1-check``), with the patched synthesis of release 2.2's RTL.
Each stage run takes about two minutes. The runs below decided the stage's
form. None of their layouts was kept.

Logic difference
----------------

The patch script found the two changed registers
(``u_input_split.framing_error``, ``u_ring_node.file_pending``) and the four
new ones (``u_ring_node.clear_request``, ``u_config_crossing.held_data[12]``,
``u_config_crossing.dst_data[12]``, ``config_loaded``), with 20 routed nets
reused at the edge of their cones. The first mapping used an open mapper
with the spare gates' functions and gave 28 gates, because it saw each
complementary pair of routed nets as two inputs. Writing a net whose
complement is also an input as the inverse of the other, and taking a new
flop's inverted output from its ``Q_N`` pin, gave 16 gates. The stage then
moved to synthesis on a run-time copy of the kit's Liberty that holds only
the spare gates, which gives 14. Each mapping is checked against the patched
synthesis by the same 4,096-bit signatures before the stage uses it.

Stage faults
------------

============================================ ================================================
Failure                                      Fix
============================================ ================================================
ODB-0370 on the first spare input moved      the chosen spares and their tie nets lose
(spare gates carry ``dont_touch``)           ``dont_touch`` for the move only
ODB-0369 on a cluster's tie-high cell        the same for the tie-high cell that gives a
                                             resetless flop its constant 1
Chains traced to zero length                 tracing passes the buffers and delay cells that
                                             hold repair put on the scan paths
No chain flop on the ring clock              see hold below
============================================ ================================================

Hold on the new paths
---------------------

The first routed run met setup everywhere but missed hold in functional mode.

.. code-block:: text

   func_fast hold WNS   0.116 -> -0.392 ns   (start -> ECO)
   func_slow hold WNS   0.280 -> -0.093 ns
   u_ring_node.run_length[2] -> spare_29_sdfrbp_1_0/SCD   -0.393 (ring_core, func_fast)
   u_ring_node.penalty[0]    -> spare_30_sdfrbp_1_0/SCD   -0.392
   spare_29_sdfrbp_1_0       -> spare_30_sdfrbp_1_0/D     -0.259
   spare_29_sdfrbp_1_0       -> spare_29_sdfrbp_1_0/D     -0.119

The ring domain carries 0.60 ns of hold uncertainty, and the scan data pins
are timed in functional mode too. The start's ring chain links each have a
delay cell for it, and a spare flop put into such a link leaves one of its
two links without one. The ring domain's new functional paths have no delay
cell either. Two fixes followed. A spare flop of the ring domain now joins a
chain between two core flops, so that both of its scan links are crossings
in functional mode, which keep no hold check, and in shift mode every flop
is on the core clock. A D pin that the ECO drives and that misses hold gets
free spare gates wired as buffers in front of it (``xor2`` with one input
low, ``mux2`` with its select low, ``buf_4``), about one stage for each
60 ps missed, and the stage reroutes and times again. One round closed
every new path (least +0.083 ns at fast).

A buffer that joins two functions
---------------------------------

The next full sign-off run of the ECO (``--out build/r2p2/trial/top``)
failed crossings, and was stopped there, with 18 unlisted crossings from the spare flop of
``held_data[12]`` to ``g_strain[1].u_strain`` registers. The chain cut had
moved the input of a buffer that drove both the next scan data pin and
functional logic, so those loads took the spare flop's output. A chain is
now cut only where the wire carries scan data alone, which a check of the
buffer's loads decides. In the same run the crossing check asked for the
spare flop that holds the new held-data bit to be listed. Its entry, with
the frozen table's clock-tree exceptions, is generated from the ECO's
mapping into ``signoff/kiewa_dpt_2p2.eco.toml`` (``make spare-eco-toml``),
and ``make spare-eco-toml-check`` fails when the committed file differs.

With both fixed, the trial run of the 16-gate mapping gave 31 passed checks.
Only ``record`` failed, since no figure had been recorded. The table below
compares it with release 2.1's run 02.

==================================== ============== ==============
Figure (top, sign-off)               Release 2.1    Trial ECO
==================================== ============== ==============
Setup slack, slow                    +0.318         +0.310
Hold slack, fast                     +0.129         +0.110
Power, workload, typical             227.84 mW      227.86 mW
Cells moved, resized, removed        0              0, 0, 0
Nets rerouted                        0              84
DRC, LVS, antennas                   clean          clean
==================================== ============== ==============

The trial run counted ``cells_added`` as 2 while ``base_layers`` passed and
the DEF comparison found every component equal. This was not examined
further. Run 02 gives the final stage's figures.
