.. ===========================================================================
.. paths-02.rst  Worst paths by class in the pre-release run
.. ===========================================================================

==========================================
Paths 02 Worst paths by class, pre-release
==========================================

``make path-classes`` ran inside run 09 of the top records, the full
``make signoff`` in a fresh clone of commit 1aeeda2, after both sign-off
runs of that build. Its eight sessions timed the layouts that the same run
signed off, with the ECO stage of the top in the chain (run 08 of the top
records). The method is that of paths 01.

.. code-block:: text

   path classes done, 8 sessions

   kiewa_dpt  func   fast    reg_to_reg    hold   +0.124    u_ring_node.in_data[0]$_DFF_PN0_/Q_N               u_ring_node.addressed$_DFFE_PN0P_/D                  hold
   kiewa_dpt  func   fast    memory_write  hold   +0.123    g_fit[1].u_fit.displacement[10]$_DFF_P_/Q          u_reorder.u_north.u_macro/A_DIN[26]                  hold
   kiewa_dpt  shift  fast    top_input     hold   +0.122    scan_in[39]                                        u_ring_reset.first_stage$_DFF_PN0_/SCD               hold

Results
-------

The table below gives the classes whose worst slack moved against paths 01,
which timed the release layouts before the ECO stage, in ns. Setup is at
slow and hold at fast. Every other class of both levels, and every lane
figure, is as in paths 01.

========= ============= ===== ====== ======== ========
Level     Class         Mode  Check  Paths 01 Paths 02
========= ============= ===== ====== ======== ========
kiewa_dpt reg_to_reg    func  hold   +0.016   +0.124
kiewa_dpt memory_write  func  setup  +4.652   +4.639
kiewa_dpt memory_write  func  hold   +0.056   +0.123
kiewa_dpt memory_write  shift setup  +35.952  +35.939
kiewa_dpt memory_write  shift hold   +0.056   +0.123
kiewa_dpt top_input     shift hold   +0.121   +0.122
========= ============= ===== ====== ======== ========

The top's port groups moved by 0.001 ns at most (RF input setup +1.873 ns,
ring input setup +4.942 ns). The figures repeat those of the hand run on the
ECO layouts that paths 01 records, so the ECO stage rebuilt from a clean
checkout gives the same result.

At fast the top's least hold margin is now +0.123 ns in func, on the write
data of the north reorder memory, followed by the ring node (+0.124 ns) and
the ring input port (+0.142 ns). In shift it is +0.122 ns, from
``scan_in[39]`` to the first stage of the ring reset synchronizer, ahead of
the reorder memory write data (+0.123 ns). The lane's least hold margins are
unchanged, on its memory write data (+0.102 ns) and its register paths
(+0.106 ns). Setup is led, as before, by the top's scan ports (+0.142 ns
and +0.538 ns), the reorder memory read (+0.829 ns) and the lane's ACS loop
(+0.504 ns).

Match with sign-off
-------------------

All sixteen figures matched the sign-off reports of run 09 to within
0.0001 ns. The table below gives the top's figures that bind, against
paths 01. The lane's did not move.

========= ====== ========== ========== ========== ==========
Level     Mode   Setup slow Paths 01   Hold fast  Paths 01
========= ====== ========== ========== ========== ==========
kiewa_dpt func   +0.1418    +0.1418    +0.1232    +0.0159
kiewa_dpt shift  +3.5457    +3.5455    +0.1216    +0.0556
========= ====== ========== ========== ========== ==========

Not checked
-----------

The typical corner was not run, and no bad input was run again (paths 01
shows three). As in paths 01, no check shows that every endpoint falls in a
class, and the lane's internal paths appear only in its own rows.
