.. ===========================================================================
.. paths-05.rst  Worst paths by class in release 2.2
.. ===========================================================================

======================================
Paths 05 Worst paths by class, 2.2
======================================

``make path-classes`` ran in release 2.2's tree on the ECO'd top of run 02
of the release 2.2 records with release 2.1's lane, after the top's sign-off
run, with the hand-off parasitics, as in paths 04. The lane's classes are
those of paths 04. The top's worst path of each class in functional mode is
below, setup at slow and hold at fast, cut at 150 characters. The typical
corner was not run.

.. code-block:: text

   kiewa_dpt  func   slow    reg_to_reg    setup  +1.361    u_output.fill[0]$_DFFE_PN0P_/Q                            g_strain[2].u_strain.difference_3[6
   kiewa_dpt  func   slow    memory_read   setup  +0.324    u_reorder.u_north.u_macro/B_DOUT[13]                      u_reorder.read_data[13]$_DFF_P_/D
   kiewa_dpt  func   slow    top_output    setup  +0.319    u_lane1/scan_out[6]                                       scan_out[14]
   kiewa_dpt  func   slow    crossing      setup  +5.633    u_config_crossing.request$_DFFE_PN0P_/Q                   u_config_crossing.u_request_sync.fi
   kiewa_dpt  func   fast    reg_to_reg    hold   +0.077    u_ring_node.register_address[2]$_DFFE_PN0P_/Q_N           u_ring_node.file_pending$_DFFE_PN1P
   kiewa_dpt  func   fast    memory_write  hold   +0.130    u_reorder.step[9]$_DFF_PN1_/Q                             u_reorder.u_north.u_macro/B_REN
   kiewa_dpt  func   fast    top_input     hold   +0.138    ring_in_data[0]                                           u_ring_node.in_data[0]$_DFF_PN0_/D
   kiewa_dpt  shift  fast    reg_to_reg    hold   +0.130    g_strain[1].u_strain.scaled_displacement[10]$_DFFE_PP_/Q  u_reorder.scaled_flags[3]$_DFFE_PP_

The clear's paths fall into three classes. The ring node's write decode,
the clear request and the file-pending flag are register paths of the ring
domain, and the top's worst hold path is now among them, from the register
address through the new decode to the file-pending flag (+0.077 ns at
fast, the sign-off figure). The held-data bit and the core's copy of it are
a crossing, held to the bound of one core period like the other held data,
and the framing error bit and the load flag are core register paths. The
ECO stage's own timing of each used spare at slow (setup) and fast (hold),
from its mapping report, is below.

============================================= ================= ============ ============
Path through                                  Class             Setup ns     Hold ns
============================================= ================= ============ ============
Write decode, file pending, clear request     ring reg_to_reg   +3.978       +0.064
Clear request and held-data bit, with delays  ring reg_to_reg   +4.948       +0.083
Held-data bit to the core's copy              crossing          +6.088       +0.186
Load flag and framing error                   core reg_to_reg   +3.567       +0.182
============================================= ================= ============ ============

Setup is far from binding on every new path. The top's worst setup path
stays lane 1's scan output to ``scan_out[14]`` (+0.319 ns, +0.318 ns in
release 2.1).
