.. ===========================================================================
.. paths-03.rst  Worst paths by class in the 125 MHz grade
.. ===========================================================================

============================================
Paths 03 Worst paths by class, 125 MHz grade
============================================

``make path-classes`` ran in the grade's tree on the layouts of run 01 of
the grade records (commit a70d132 for the layouts, 756e212 for the sign-off
runs), after both sign-off runs. Its eight sessions (two levels, two modes,
slow and fast) read the final netlists with the hand-off parasitics, as in
paths 01. Every class's worst slack in functional mode is below, setup at
slow and hold at fast, with the two shift-mode rows that the port budgets
discuss. The lines are an excerpt of the command's table, cut at 175
characters; the typical corner was not run.

.. code-block:: text

   dpt_lane   func   slow    reg_to_reg    setup  +0.546    u_acs.metric[155]$_DFFE_PP_/Q_N                  u_acs.metric[181]$_DFFE_PP_/D                    setup
   dpt_lane   func   slow    memory_read   setup  +0.253    g_memory[2].u_sram.u_macro/B_DOUT[3]             u_backtrack.word[67]$_DFF_P_/D                   setup
   dpt_lane   func   slow    memory_write  setup  +4.306    u_backtrack.read_enable$_DFF_PN0_/Q              g_memory[3].u_sram.u_macro/B_MEN                 setup
   dpt_lane   func   slow    lane_input    setup  +0.697    rst_n                                            u_input.beat_count[2]$_DFF_PN0_/RESET_B          recovery
   dpt_lane   func   slow    lane_output   setup  +2.026    u_backtrack.entry[3]$_DFFE_PP_/Q                 trk_cost_next[3]                                 output setup
   kiewa_dpt  func   slow    reg_to_reg    setup  +1.458    u_output.read_index[1]$_DFFE_PN0P_/Q_N           u_output.out_data[7]$_DFFE_PP_/D                 setup
   kiewa_dpt  func   slow    memory_read   setup  +0.341    u_reorder.u_north.u_macro/B_DOUT[6]              u_reorder.read_data[6]$_DFF_P_/D                 setup
   kiewa_dpt  func   slow    memory_write  setup  +4.972    u_output.fill[1]$_DFFE_PN0P_/Q_N                 u_reorder.u_north.u_macro/B_MEN                  setup
   kiewa_dpt  func   slow    lane_input    setup  +1.251    u_core_reset.second_stage$_DFF_PN0_/Q            u_lane3/rst_n                                    setup
   kiewa_dpt  func   slow    lane_output   setup  +2.908    u_lane2/in_ready                                 g_lane[2].feed_head[42]$_DFFE_PP_/D              setup
   kiewa_dpt  func   slow    top_input     setup  +1.081    rf_valid                                         u_input_split.head_file[2]$_DFFE_PP_/D           setup
   kiewa_dpt  func   slow    top_output    setup  +0.430    u_lane1/scan_out[3]                              scan_out[11]                                     output setup
   kiewa_dpt  func   slow    crossing      setup  +5.683    u_status_crossing.held_data[14]$_DFFE_PP_/Q      u_status_crossing.dst_data[14]$_DFFE_PP_/D       setup
   kiewa_dpt  func   slow    top_input.rf         setup  +1.081    rf_valid                                   u_input_split.head_file[2]$_DFFE_PP_/D            setup
   kiewa_dpt  func   slow    top_input.out_ready  setup  +1.249    out_ready                                  u_output.fill[1]$_DFFE_PN0P_/D                    setup
   kiewa_dpt  func   slow    top_input.ring       setup  +5.336    ring_in_valid                              u_ring_node.penalty[6]$_DFFE_PN0P_/D              setup
   kiewa_dpt  func   slow    top_input.scan       setup  +1.166    scan_in[4]                                 u_lane0/scan_in[4]                                setup
   kiewa_dpt  func   slow    top_input.reset      setup  +6.696    rst_n                                      u_core_reset_ring.second_stage$_DFF_PN0_/RESET_B  recovery
   kiewa_dpt  func   slow    top_output.out       setup  +1.667    u_output.out_data[107]$_DFFE_PP_/Q         out_data[107]                                     output setup
   kiewa_dpt  func   slow    top_output.rf_ready  setup  +2.967    u_input_split.rf_ready$_DFF_PN0_/Q         rf_ready                                          output setup
   kiewa_dpt  func   slow    top_output.ring      setup  +7.988    u_ring_node.ring_out_data[1]$_DFF_PN0_/Q   ring_out_data[1]                                  output setup
   kiewa_dpt  func   slow    top_output.scan      setup  +0.430    u_lane1/scan_out[3]                        scan_out[11]                                      output setup
   dpt_lane   func   fast    reg_to_reg    hold   +0.101    u_input.port_penalty[2]$_DFF_P_/Q                u_track_start.quarter_metric[23]$_DFFE_PP_/SCD   hold
   dpt_lane   func   fast    memory_read   hold   +2.186    g_memory[3].u_sram.u_macro/B_DOUT[26]            u_backtrack.word[122]$_DFF_P_/D                  hold
   dpt_lane   func   fast    memory_write  hold   +0.116    u_acs.g_cell[0].g_pointer_up.moved_up$_DFF_P_/Q  g_memory[0].u_sram.u_macro/A_DIN[7]              hold
   dpt_lane   func   fast    lane_input    hold   +0.136    scan_in[1]                                       u_input.port_pre[15]$_DFF_P_/SCD                 hold
   dpt_lane   func   fast    lane_output   hold   +0.251    u_acs.written_cost[73]$_DFF_P_/Q                 scan_out[7]                                      output hold
   kiewa_dpt  func   fast    reg_to_reg    hold   +0.128    u_config_crossing.held_data[1]$_DFFE_PP_/Q       u_config_crossing.held_data[8]$_DFFE_PP_/SCD     hold
   kiewa_dpt  func   fast    memory_read   hold   +2.249    u_reorder.u_south.u_macro/B_DOUT[0]              u_reorder.read_data[32]$_DFF_P_/D                hold
   kiewa_dpt  func   fast    memory_write  hold   +0.130    g_fit[0].u_fit.displacement[12]$_DFF_P_/Q        u_reorder.u_north.u_macro/A_DIN[12]              hold
   kiewa_dpt  func   fast    lane_input    hold   +0.474    g_lane[0].feed_head[19]$_DFFE_PP_/Q              u_lane0/in_post[7]                               hold
   kiewa_dpt  func   fast    lane_output   hold   +0.709    u_lane2/trk_cost[4]                              g_lane[2].intake_spare[10]$_DFFE_PP_/D           hold
   kiewa_dpt  func   fast    top_input     hold   +0.131    scan_in[35]                                      u_input_split.spare_data[94]$_DFFE_PP_/SCD       hold
   kiewa_dpt  func   fast    top_output    hold   +0.218    u_ring_node.ring_out_data[3]$_DFF_PN0_/Q         ring_out_data[3]                                 output hold
   kiewa_dpt  func   fast    crossing      hold   none      -                                                -                                                hold false path on b
   kiewa_dpt  func   fast    top_input.rf         hold   +0.146    rf_data[116]                               u_input_split.spare_data[116]$_DFFE_PP_/D         hold
   kiewa_dpt  func   fast    top_input.out_ready  hold   +0.309    out_ready                                  u_output.line_done$_DFF_PN0_/D                    hold
   kiewa_dpt  func   fast    top_input.ring       hold   +0.134    ring_in_data[1]                            u_ring_node.in_data[1]$_DFF_PN0_/D                hold
   kiewa_dpt  func   fast    top_input.scan       hold   +0.131    scan_in[35]                                u_input_split.spare_data[94]$_DFFE_PP_/SCD        hold
   kiewa_dpt  func   fast    top_input.reset      hold   none      -                                          -                                                 hold false path fr
   kiewa_dpt  func   fast    top_output.out       hold   +0.257    u_output.out_data[113]$_DFFE_PP_/Q         out_data[113]                                     output hold
   kiewa_dpt  func   fast    top_output.rf_ready  hold   +0.342    u_input_split.rf_ready$_DFF_PN0_/Q         rf_ready                                          output hold
   kiewa_dpt  func   fast    top_output.ring      hold   +0.218    u_ring_node.ring_out_data[3]$_DFF_PN0_/Q   ring_out_data[3]                                  output hold
   kiewa_dpt  func   fast    top_output.scan      hold   +0.366    u_input_split.spare_data[110]$_DFFE_PP_/Q  scan_out[34]                                      output hold
   kiewa_dpt  shift  slow    top_input.reset      setup  +2.045    rst_n                                      u_config_crossing.held_data[9]$_DFFE_PP_/D        setup
   kiewa_dpt  shift  slow    top_input.reset      hold   none      -                                          -                                                 hold false path fr
   kiewa_dpt  shift  fast    top_input.scan       setup  +22.764   scan_in[4]                                 u_lane0/scan_in[4]                                setup
   kiewa_dpt  shift  fast    top_input.scan       hold   +0.131    scan_in[35]                                u_input_split.spare_data[94]$_DFFE_PP_/SCD        hold

Results
-------

At 8.00 ns the memory reads bind both levels: the lane's read of macro 2
into the backtracker (+0.253 ns) and the top's read of the north reorder
macro (+0.341 ns). The lane's add-compare-select loop keeps +0.546 ns. Of the
top's ports, the scan outputs come closest in functional mode (+0.430 ns),
then the RF inputs (+1.081 ns). ``scan_in[39]`` no longer appears: the scan
inputs bind at +1.166 ns on a lane's scan input in func at slow and at
+0.131 ns on ``scan_in[35]`` in hold at fast. The shift-mode reset bound
(+2.045 ns) moved with the period as the lane port budgets (section 5.4)
give. Hold is least on scan data pins at both levels: +0.101 ns in the lane,
+0.128 ns at the top.
