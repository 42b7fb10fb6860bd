.. ===========================================================================
.. paths-04.rst  Worst paths by class in release 2.1
.. ===========================================================================

======================================
Paths 04 Worst paths by class, 2.1
======================================

``make path-classes`` ran in release 2.1's tree on the layouts of run 02 of
the release 2.1 records, after both sign-off runs, with the hand-off
parasitics, as in paths 03. Every class's worst slack in functional mode is
below, setup at slow and hold at fast, cut at 150 characters. The typical
corner was not run.

.. code-block:: text

   dpt_lane   func   slow    reg_to_reg    setup  +0.203    u_sad.sum_sample_first$_DFFE_PP_/Q_N                      u_sad.cost[66]$_DFF_P_/D
   dpt_lane   func   slow    memory_read   setup  +0.231    g_memory[2].u_sram.u_macro/B_DOUT[1]                      u_backtrack.word[65]$_DFF_P_/D
   dpt_lane   func   slow    memory_write  setup  +1.829    u_backtrack.lag_q[3]$_DFFE_PP_/Q_N                        g_memory[0].u_sram.u_macro/B_MEN
   dpt_lane   func   slow    lane_input    setup  +1.000    rst_n                                                     u_backtrack.read_count[9]$_DFFE_PN1P_/RESET_B
   dpt_lane   func   slow    lane_output   setup  +1.900    u_input.ready_q$_DFF_PN0_/Q                               in_ready
   dpt_lane   func   fast    reg_to_reg    hold   +0.107    u_backtrack.word[103]$_DFF_P_/Q                           u_backtrack.word[98]$_DFF_P_/SCD
   dpt_lane   func   fast    memory_write  hold   +0.109    u_backtrack.read_address[1]$_DFFE_PP_/Q                   g_memory[2].u_sram.u_macro/B_ADDR[1]
   dpt_lane   func   fast    lane_input    hold   +0.123    scan_in[0]                                                u_acs.written_cost[1]$_DFF_P_/SCD
   kiewa_dpt  func   slow    memory_read   setup  +0.324    u_reorder.u_north.u_macro/B_DOUT[13]                      u_reorder.read_data[13]$_DFF_P_/D
   kiewa_dpt  func   slow    top_output    setup  +0.318    u_lane1/scan_out[6]                                       scan_out[14]
   kiewa_dpt  func   slow    top_input     setup  +0.933    out_ready                                                 u_output.fill[1]$_DFFE_PN0P_/D
   kiewa_dpt  func   fast    reg_to_reg    hold   +0.130    g_strain[1].u_strain.scaled_displacement[10]$_DFFE_PP_/Q  u_reorder.scaled_flags[3]$_DFFE_PP_/SCD
   kiewa_dpt  func   fast    memory_write  hold   +0.129    u_reorder.step[9]$_DFF_PN1_/Q                             u_reorder.u_north.u_macro/B_REN

The read enables add the lane's memory-write class its new worst path, from
the lag register through the pointer selector, the adder and the window
decode to ``B_MEN`` of macro 0. It closes at +1.829 ns at slow, against
+4.306 ns for release 2.0's single registered enable, and it is not the
lane's worst path. The lane's worst setup path is now in the SAD (+0.203 ns)
and its memory read is at +0.231 ns (+0.253 ns in release 2.0). At the
top the scan output of lane 1 through the column to ``scan_out[14]``
(+0.318 ns) is the worst setup path, beside the north reorder read
(+0.324 ns).
