.. ===========================================================================
.. paths-06.rst  Worst paths by class and flat margin in release 3.0
.. ===========================================================================

==============================================
Paths 06 Worst paths by class, 3.0, and flat
==============================================

``make path-classes`` ran in the derivative's tree on the layouts of run 02
of the release 3.0 records (commit 3660d5b), after both sign-off runs, with
the hand-off parasitics, as in paths 04. The top's worst path of each class
in functional mode at slow is below, cut at 150 characters. The typical
corner was not run.

.. code-block:: text

   kiewa_dpt  func   slow    reg_to_reg    setup  +1.638    u_reorder.read_data[17]$_DFF_P_/Q        g_strain[1].u_strain.difference_4[15]$_
   kiewa_dpt  func   slow    memory_read   setup  +0.320    u_reorder.u_north.u_macro/B_DOUT[1]      u_reorder.read_data[1]$_DFF_P_/D
   kiewa_dpt  func   slow    lane_input    setup  +1.980    u_core_reset.second_stage$_DFF_PN0_/Q    u_lane1/rst_n
   kiewa_dpt  func   slow    lane_output   setup  +3.143    u_lane3/in_ready                         g_lane[3].feed_head[32]$_DFFE_PP_/D
   kiewa_dpt  func   slow    top_output    setup  +0.402    u_lane0/scan_out[1]                      scan_out[1]
   dpt_lane   func   slow    memory_read   setup  +0.417    g_memory[1].u_sram.u_macro/B_DOUT[4]     u_backtrack.word[36]$_DFF_P_/D
   dpt_lane   func   slow    reg_to_reg    setup  +0.772    u_acs.metric[15]$_DFFE_PP_/Q             u_track_start.quarter_lag[1]$_DFFE_PP_/D

The memory reads set the setup margin at both levels, as in every release
at 8.00 ns.

Flat setup
----------

The flat check (``check-flat``, run 02) gives +0.049 ns of setup at slow in
functional mode, the least of any session. Its three worst paths were read
in a session of the same script (``scripts/flat_timing.tcl``, both netlists,
both SPEFs at maximum RC), rerun by hand with the 5% derates set again and
``report_checks -group_path_count 3 -format full_clock_expanded``, because
the script's own report keeps one path. All three run from a register of
lane 0 (northwest) through its scan output to a top-level scan port on the
south edge below the column, in functional mode, where the top constrains
``scan_out`` with 4.0 ns of output delay from the register at the mean clock
arrival. The table below splits each path, in ns at slow with derates.

============================ =========== =========== =========== ===========
Figure                       scan_out[1] scan_out[0] scan_out[3]
============================ =========== =========== =========== ===========
Start, in lane 0             input       ACS cost    window tap
                             register    register    register
Launch clock at the register 2.919       2.913       2.921
Lane share, to the lane pin  2.171       2.144       2.026
Column wire, pin to port     1.289       1.264       1.362
Arrival                      6.379       6.321       6.309
Required                     6.428       6.428       6.428
Slack                        +0.049      +0.108      +0.120
============================ =========== =========== =========== ===========

The required time is the period (8.00) plus the reference register's early
clock (2.604, a lane 1 window register), less the uncertainty (0.26) and the
output delay (4.00), plus 0.084 of common-path credit. The margin therefore
goes as follows.

- Clock: the launch register sees its clock 0.315 ns later than the
  reference register, less the 0.084 ns credit, so the clock takes 0.231 ns.
  Both lie inside the core domain's measured skew (0.509 ns derated).
- Lane budget: 2.03 to 2.17 ns from the register's clock to the lane pin,
  against the lane's output budget of 3.0 ns. Most of it is delay cells on
  the scan output (1.67 ns on ``scan_out[1]``), placed by hold repair
  against the lane's output hold budget. The functional outputs of the lane (the
  track stream) leave 1.92 ns of their budget at the lane level.
- Column wire: 1.26 to 1.36 ns, about 1 mm from lane 0's pins to the south
  edge, driven by one ``sg13g2_buf_1`` (``rebuffer2422``, 0.151 pF, 0.955
  ns of slew) and the port's output buffer.

No path shows a fault. The three are functional-mode checks of scan outputs,
whose values matter only in ``shift``, where the same paths hold 13 ns and
more of setup at the 40 ns shift period. The functional outputs (``out_*``)
have +1.663 ns of setup at the top.

The top's sign-off run times the same endpoint at +0.402 ns through the
lane's slow timing model, 0.353 ns more than flat. A fresh session on the
hand-off files repeats the top's figure and splits it. About 0.26 ns is the
required time. The top's constraints give the output budget from the mean
clock arrival of the top's registers with the late derate (2.949 ns, a
strain register at 2.808 ns), while the flat session takes the early
arrival of its reference register (2.604 ns, a lane window register) plus
0.084 ns of common-path credit. The other 0.09 ns lies in the lane's
clock-to-``scan_out[1]`` arc, 3.70 ns through the model with the derates
against 3.77 ns from the lane's clock pin to its scan pin in the flat
session. The model check of the hand-off does not see that part, because
both of its sides use the lane models. The flat check is the one that
binds, and it passes.
