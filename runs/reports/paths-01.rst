.. ===========================================================================
.. paths-01.rst  Worst paths by class at both levels
.. ===========================================================================

==================================
Paths 01 Worst paths by class
==================================

``make path-classes`` was run at commit 2d7ea38 on the final layouts of both
levels in the build folder, the same ones that the sign-off reports of both
levels were made on. Each level was extracted once at nominal with the
sign-off command's deck and cut resistances, and the result was identical to
the sign-off's own typical SPEF apart from its header. The capacitance was
then scaled by 1.12 for slow and 0.88 for fast, as sign-off does, with
resistance left at nominal. Eight timing sessions followed, one for each
level, mode and corner, with the committed constraints and the sign-off
timer's settings. The top was timed as sign-off sees it, with the four lanes
as macros by their Liberty views. The run took 94 s, two sessions at a time
on one thread each.

Each path is put in one class by its startpoint and endpoint. At the top, the
top input and output classes are also split by port group, so that the
functional ports show apart from the test ports.

Results
-------

The table below gives the worst slack of each class in ns, setup at slow and
hold at fast, where every class is tightest. The report file
``build/paths/path_classes.txt`` holds both corners with the startpoint and
endpoint of every row.

========= ============= =========== ========== =========== ==========
Level     Class         func setup  func hold  shift setup shift hold
========= ============= =========== ========== =========== ==========
dpt_lane  reg_to_reg    +0.504      +0.106     +31.804     +0.106
dpt_lane  memory_read   +0.927      +2.226     +32.227     +2.226
dpt_lane  memory_write  +4.748      +0.102     +36.048     +0.102
dpt_lane  lane_input    +1.780      +0.131     +20.080     +0.131
dpt_lane  lane_output   +2.457      +0.277     +20.757     +0.277
kiewa_dpt reg_to_reg    +2.149      +0.016     +33.165     +0.128
kiewa_dpt memory_read   +0.829      +2.261     +32.129     +2.261
kiewa_dpt memory_write  +4.652      +0.056     +35.952     +0.056
kiewa_dpt lane_input    +3.071      +0.444     +35.266     +0.444
kiewa_dpt lane_output   +3.257      +0.715     +34.557     +0.715
kiewa_dpt top_input     +0.142      +0.142     +3.546      +0.121
kiewa_dpt top_output    +0.538      +0.169     +20.189     +0.274
kiewa_dpt crossing      +7.074      none       none        none
========= ============= =========== ========== =========== ==========

The crossing class has no hold path in func, because both handshakes carry a
hold false path, and no path at all in shift, where the ring domain is
clocked from ``clk``. The report prints these as ``none`` with the reason.
The top ports by group in func mode are given below.

==================== ========== =========
Group                func setup func hold
==================== ========== =========
top_input.rf         +1.872     +0.183
top_input.out_ready  +1.774     +0.230
top_input.ring       +4.943     +0.142
top_input.scan       +0.142     +0.180
top_input.reset      +5.351     none
top_output.out       +2.432     +0.274
top_output.rf_ready  +3.873     +0.286
top_output.ring      +7.902     +0.169
top_output.scan      +0.538     +0.313
==================== ========== =========

The lines below are the top's rows in func at slow from the report.

.. code-block:: text

   kiewa_dpt  func  slow  reg_to_reg    setup  +2.149  g_fit[2].u_fit.setup_divisor[0]$_DFF_P_/Q   g_fit[2].u_fit.divide_remainder[0][2]$_DFF_P_/D
   kiewa_dpt  func  slow  memory_read   setup  +0.829  u_reorder.u_north.u_macro/B_DOUT[14]        u_reorder.read_data[14]$_DFF_P_/D
   kiewa_dpt  func  slow  memory_write  hold   +0.296  g_fit[3].u_fit.displacement[1]$_DFF_P_/Q    u_reorder.u_south.u_macro/A_DIN[17]
   kiewa_dpt  func  slow  lane_input    setup  +3.071  u_core_reset.second_stage$_DFF_PN0_/Q       u_lane3/rst_n
   kiewa_dpt  func  slow  lane_output   setup  +3.257  u_lane2/in_ready                            g_lane[2].feed_head[26]$_DFFE_PP_/D
   kiewa_dpt  func  slow  top_input     setup  +0.142  scan_in[39]                                 u_ring_reset.first_stage$_DFF_PN0_/SCD
   kiewa_dpt  func  slow  top_output    setup  +0.538  u_lane0/scan_out[2]                         scan_out[2]
   kiewa_dpt  func  slow  crossing      setup  +7.074  u_status_crossing.held_data[9]$_DFFE_PP_/Q  u_status_crossing.dst_data[9]$_DFFE_PP_/D

What the table shows
--------------------

In func at slow the top's two worst setup paths are test paths, from
``scan_in[39]`` (+0.142 ns) and to ``scan_out[2]`` (+0.538 ns). The scan
data pin is checked in func although ``scan_en`` holds it off there. Behind
them the tightest functional path at the top is the read of the north
reorder SRAM (+0.829 ns), whose capture register sits beside the macro on
its clock branch. The RF input (+1.872 ns) and the output
bus (+2.432 ns) keep more than 1.8 ns, and paths across the lane pins keep
more than 3 ns. In the lane the one-cycle ACS loop is the worst path
(+0.504 ns) and the SRAM read follows (+0.927 ns).

At fast the top's least hold margin stays in the ring reset synchronizer
(+0.016 ns), which is a register-to-register path in the ring domain. The
next is the reorder SRAM's read address from ``u_reorder.step[7]``
(+0.056 ns), and then the ring ports (+0.142 ns and +0.169 ns). The lane's
least hold margins are on its SRAM write data (+0.102 ns) and its
register paths (+0.106 ns), and the port budgets leave +0.131 ns on the
inputs. In shift the worst setup path runs from ``rst_n`` to ``u_lane3/rst_n``
(+3.546 ns) against the 8.70 ns bound on the reset ports.

Match with sign-off
-------------------

Each session also takes the worst slack of the whole level, checks that the
worst class holds it, and compares it with the figure of the sign-off report
of that level. All sixteen figures matched to within 0.0001 ns, and the
table below gives the eight that bind, setup at slow and hold at fast.

========= ====== ========== ========== ========== ==========
Level     Mode   Setup slow Sign-off   Hold fast  Sign-off
========= ====== ========== ========== ========== ==========
dpt_lane  func   +0.5041    +0.5041    +0.1025    +0.1025
dpt_lane  shift  +20.0799   +20.0799   +0.1025    +0.1025
kiewa_dpt func   +0.1418    +0.1418    +0.0159    +0.0159
kiewa_dpt shift  +3.5455    +3.5455    +0.0556    +0.0556
========= ====== ========== ========== ========== ==========

The sessions run in the sign-off timer and not in the router's own timer.
The router's timer gave +0.0356 ns against the sign-off's +0.0556 ns for the
reorder SRAM address hold at fast, because it timed the ``sg13g2_a22oi_1``
in that path 0.018 ns faster, and the report would then have missed the
sign-off's figure in shift. Its own extraction also gave the lane 2.8% more
capacitance than the sign-off deck.

ECO layouts
-----------

The same commit was run by hand on the final layouts of the ECO stage (run 08
of the top records), and the result was compared with that stage's own
sign-off runs of both levels. All sixteen figures matched again. Against the
older sign-off reports in the build folder the report noted that they
predate the layouts and left the differences unjudged. The table below gives
the top's hold rows at fast that changed, in ns.

============== ====== ======== ======== ===================================================
Class          Mode   Before   After    Worst path after
============== ====== ======== ======== ===================================================
reg_to_reg     func   +0.016   +0.124   ``u_ring_node.in_data[0]`` to ``u_ring_node.addressed``
memory_write   func   +0.056   +0.123   ``g_fit[1].u_fit.displacement[10]`` to north ``A_DIN[26]``
memory_write   shift  +0.056   +0.123   the same
whole level    func   +0.016   +0.123   the memory write above
whole level    shift  +0.056   +0.122   ``scan_in[39]`` to ``u_ring_reset.first_stage``
============== ====== ======== ======== ===================================================

After the ECO the top's least hold margins at fast are spread over the
reorder memory's write data, the ring node, and the ring and RF ports, all
between +0.12 and +0.19 ns. Setup moved by 0.013 ns at most.

Bad inputs
----------

A lane folder without its fast Liberty view stopped the target before any
session (``path classes FAIL missing build/paths/bad/lane/dpt_lane_fast.lib``).
With the capacitance factors of the flat timing check (1.114 and 0.881) in
place of the sign-off's, the report failed on four setup figures at slow, the
largest being the lane's in func (+0.5252 ns against +0.5041 ns). A first
version of the script kept a path across two searches, which crashed the
timer in both top sessions of func, and the report gave both as failed with
no result.

Not checked
-----------

The typical corner was not run. The classes are proven to hold the worst
setup and hold path of every session, but no check shows that every endpoint
falls in a class. The top sees each lane through its timing view, so the
lane's internal paths appear only in the lane's own rows, and flat timing
across both levels remains the project's own flat check. A layout changed
after sign-off is compared with the older report, and the report then says
so and does not judge the difference. That test goes by file times only.
