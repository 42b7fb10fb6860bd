.. ===========================================================================
.. 01-area-analysis.rst  Where the cell area of release 2.2 lies
.. ===========================================================================

==========================================
01 Where the cell area of release 2.2 lies
==========================================

Release 2.2 is built with 13 lags, four memories a lane and an 8.00 ns
clock. Its lane is release 2.1's. The lane synthesizes to 18,444 cells
against the 16,000 planned and the top to 17,536 against 12,000, and
registers take half the cell area of the lane and 60% of the top. Release
4.0 must recover 10% of the lane's cell area (38,400 um2) and 15% of the
top's (68,300 um2) with the same function. This run measures where the
area is. No RTL or flow setting was changed.

Method
======

``scripts/area_classes.py`` reads a netlist with the Liberty of the typical
corner, leaves out fill, decap and tap cells, and sorts every other cell
into a class by its Liberty description and its connections. A buffer or
inverter belongs to the clock tree when a walk back from the clock pins of
flops, clock gates, memories and lanes reaches it. A tie cell is counted at
the macro pins when every load of its output is a macro pin. Flops are
grouped by module and register name, with bit and generate indices removed,
so one row holds all four lanes of a top register. The module of a flop or
clock gate comes from its name. Combinational logic and signal buffers of a
flat netlist are shared out between the modules in the proportions of the
same level synthesized with its hierarchy kept. The origin of a buffer
(synthesis, repair, hold repair, port buffer or clock tree) is read from the
prefix of its instance name.

The hierarchical netlists were made by the project's make targets in a copy
of release 2.2's tree (``build/area/tree``), with the synthesis pointed at a
variant of the project's script that keeps every module, with logic
optimised across their borders, and otherwise runs it unchanged. Its lane holds 18,609 cells
and its top 17,581, against 18,444 and 17,536 flat. The combinational logic
is the same to the cell, and the difference is 165 and 45 buffers at module
ports. The top was synthesized against release 2.1's lane view, as in
release 2.2.

The script's totals of the routed netlists equal the sign-off reports. Its
LEF footprint sum matches ``cell_area_um2`` to 0.1 um2, and its cell count
matches the standard cells in the sign-off placement survey of
``final.odb`` (23,126 in the lane, 23,570 at the top). The Liberty sum is
121.9 um2 lower at the lane and 128.9 um2 lower at the top, because the
Liberty area of ``sg13g2_a22oi_1`` (10.8486 um2) is below its LEF footprint
(10.8864 um2).

=========================== ============ ============ ============= ============
Figure                      Lane         Top          Source        Sign-off
=========================== ============ ============ ============= ============
Cells, routed               23,126       23,570       ``final.v``   23,126, 23,570
Footprint, routed (um2)     384,070.4    455,080.6    LEF           384,070.4, 455,080.6
Liberty area, routed (um2)  383,948.5    454,951.7    typical lib   n/a
Liberty area, synthesis     294,859.7    332,223.0    typical lib   n/a
=========================== ============ ============ ============= ============

The script stops with exit status 1 on an unreadable netlist and on a cell
that the Liberty lacks. It was run on a missing file, a truncated copy of
the routed lane and a copy with one cell renamed:

.. code-block:: text

   area_classes: error: cannot read netlist build/area/none.v: [Errno 2] No such file or directory: 'build/area/none.v'
   area_classes: error: build/area/fail/truncated.v: netlist ends early
   area_classes: error: cell sg13g2_a22oi_9 (instance _17427_) is not in the Liberty

Area by class
=============

The table below gives the lane by class, for the flat synthesis
(``build/r2p1/tree/build/dpt_lane/synth.v``) and the routed netlist
(``final.v`` of the same folder), in um2 of Liberty area.

================================== ======= ========= ======= ========= ======
Class                              Cells   Synthesis Cells   Routed    Share
================================== ======= ========= ======= ========= ======
Flops                              2,798   147,224   2,798   192,914   50.2%
Combinational logic                12,132  124,829   12,132  124,869   32.5%
Buffers and inverters, signal      3,510   22,731    5,711   36,743    9.6%
Buffers and inverters, clock tree  0       0         549     9,199     2.4%
Clock gates                        2       62        2       62        0.0%
Hold delay cells                   0       0         344     5,518     1.4%
Tie cells, macro pins              0       0         1,050   7,620     2.0%
Tie cells, other                   2       15        1       7         0.0%
Antenna diodes                     0       0         59      321       0.1%
Spare cells                        0       0         480     6,695     1.7%
Total                              18,444  294,860   23,126  383,949   100%
================================== ======= ========= ======= ========= ======

The table below gives the top in the same way, for the flat synthesis
(``build/r2p2/tree/build/synth/kiewa_dpt.v``) and the routed netlist
(``build/r2p2/tree/build/kiewa_dpt/final.v``). The lanes and memories are
left out.

================================== ======= ========= ======= ========= ======
Class                              Cells   Synthesis Cells   Routed    Share
================================== ======= ========= ======= ========= ======
Flops                              3,970   208,892   3,966   273,445   60.1%
Combinational logic                9,542   97,148    9,888   98,850    21.7%
Buffers and inverters, signal      4,022   26,169    6,403   44,204    9.7%
Buffers and inverters, clock tree  0       0         1,131   14,227    3.1%
Hold delay cells                   0       0         617     9,878     2.2%
Tie cells, macro pins              0       0         512     3,716     0.8%
Tie cells, other                   2       15        1       7         0.0%
Antenna diodes                     0       0         476     2,591     0.6%
Spare cells                        0       0         576     8,034     1.8%
Total                              17,536  332,223   23,570  454,952   100%
================================== ======= ========= ======= ========= ======

The register area grows by 31% from synthesis to layout, because every
``sg13g2_dfrbp_1`` (52.6 um2) becomes an ``sg13g2_sdfrbp_1`` (68.9 um2). A
flop therefore costs about 69 um2 routed, and about 3.3 um2 of clock tree
in the lane and 3.6 um2 at the top come with it. The spare clusters hold 30
scan flops in the lane and 36 at the top, counted here as spare cells. The
four register rows of the top that the synthesis has and the layout lacks
are the spare ECO of release 2.2.

The buffers, inverters and delay cells of the routed netlists come from the
origins below (um2).

================================== ============== ======= ======= ======= =======
Class                              Origin         Lane    Cells   Top     Cells
================================== ============== ======= ======= ======= =======
Buffers and inverters, signal      synthesis      16,917  2,909   18,746  3,124
Buffers and inverters, signal      repair         18,543  2,640   21,165  2,717
Buffers and inverters, signal      hold repair    757     104     2,466   330
Buffers and inverters, signal      port buffers   526     58      1,827   232
Buffers and inverters, clock tree  clock tree     9,199   549     14,227  1,131
Hold delay cells                   hold repair    5,345   333     9,625   600
Hold delay cells                   other          173     11      253     17
================================== ============== ======= ======= ======= =======

Twelve of the top's clock cells (457 um2) carry names of the floorplan's
clock taps rather than of the tree builder, and are counted with the tree.

Area by module
==============

The table below gives the lane by module. The synthesis columns are the
hierarchical netlist. The routed columns take flops, clock gates and macro
tie cells by name, and share out logic and signal buffers as the
hierarchical netlist does. Rows in parentheses are layout cells that belong
to no module.

=================================== ======== ======== ======== ======== ======= ======
Module                              Synth.   Synth.   Routed   Routed   Routed  Share
                                    flops    logic    flops    logic    total
=================================== ======== ======== ======== ======== ======= ======
``u_sad``                           43,357   65,976   56,812   69,690   126,503 32.9%
``u_window``                        54,828   20,109   71,843   24,437   96,280  25.1%
``u_acs``                           27,361   43,724   35,853   45,903   81,756  21.3%
``u_backtrack``                     14,259   6,912    18,685   7,538    26,223  6.8%
``u_track_start``                   3,683    6,576    4,826    7,080    11,907  3.1%
``g_memory.u_sram`` (ties incl.)    0        1,179    0        9,403    9,403   2.4%
``u_input``                         3,736    1,346    4,895    1,436    6,331   1.6%
``dpt_lane`` own logic              0        2,880    0        3,689    3,689   1.0%
Clock gates                         0        118      0        118      118     0.0%
(clock tree)                                          0        9,199    9,199   2.4%
(spare cells)                                         0        6,695    6,695   1.7%
(hold delay cells)                                    0        5,518    5,518   1.4%
(antenna diodes, other ties)         0        15       0        328      328     0.1%
Total                               147,224  148,835  192,914  191,035  383,949 100%
=================================== ======== ======== ======== ======== ======= ======

The table below gives the top by module in the same way. ``g_strain`` and
``g_fit`` hold all four instances, and ``kiewa_dpt`` own logic is the per-lane
feed and intake banks and the status registers at the top level.

=================================== ======== ======== ======== ======== ======= ======
Module                              Synth.   Synth.   Routed   Routed   Routed  Share
                                    flops    logic    flops    logic    total
=================================== ======== ======== ======== ======== ======= ======
``g_strain.u_strain``               86,714   60,718   113,625  70,442   184,067 40.5%
``g_fit.u_fit``                     32,623   19,167   42,747   20,132   62,880  13.8%
``kiewa_dpt`` own logic             30,518   16,613   39,920   19,897   59,818  13.1%
``u_output``                        28,624   13,596   37,507   16,820   54,327  11.9%
``u_input_split``                   15,891   8,037    20,822   9,420    30,242  6.6%
``u_reorder`` (ties incl.)          6,788    2,745    8,894    7,079    15,973  3.5%
``u_ring_node``                     3,525    1,523    4,551    1,726    6,277   1.4%
Crossings and resets                4,209    1,106    5,378    1,233    6,611   1.5%
(clock tree)                                          0        14,227   14,227  3.1%
(hold delay cells)                                    0        9,878    9,878   2.2%
(spare cells)                                         0        8,034    8,034   1.8%
(antenna diodes, other ties)         0        15       0        2,598    2,598   0.6%
Total                               208,892  123,519  273,445  181,507  454,952 100%
=================================== ======== ======== ======== ======== ======= ======

Largest consumers
=================

The lane register groups below hold 88% of the lane's flop area (routed, um2).
The windows hold 36%, and ``sg13g2_a22oi_1`` (34,976 um2, 3,224 cells) is the
largest combinational cell, mostly the load enables of the window taps and
sums.

============================== ====== ======= ============================== ====== =======
Lane register                  Flops  Area    Top register (four lanes)      Flops  Area
============================== ====== ======= ============================== ====== =======
``u_window.post_taps``         512    35,301  ``g_strain.u_strain.window``   576    39,714
``u_window.pre_taps``          512    35,301  ``u_output.entry``             390    26,889
``u_sad.sum``                  260    17,926  ``g_strain.u_strain.delayed``  256    17,650
``u_sad.enter_term``           208    14,341  ``g_lane.feed_head``           180    12,410
``u_sad.leave_term``           208    14,341  ``g_lane.feed_spare``          180    12,410
``u_acs.metric``               182    12,548  ``u_input_split.head_data``    128    8,825
``u_backtrack.word``           128    8,825   ``u_input_split.spare_data``   128    8,825
``u_acs.prep_cost_plus``       117    8,067   ``u_output.out_data``          128    8,825
``u_backtrack.entry``          110    7,584   strain ``difference_1`` to 4   268    18,478
``u_acs.prep_cost``            78     5,378   strain ``partial``             92     6,343
``u_acs.written_cost``         78     5,378   ``g_lane.intake_head``, spare  176    12,134
``u_sad.cost``                 78     5,378   fit ``divide_divisor``, rem.   168    11,584
============================== ====== ======= ============================== ====== =======

Each finding below names what a consumer holds that the function at 13 lags
does not need, and the routed area that removing it would save. Flops are
counted at 68.9 um2 and their clock tree at 3.3 um2 (lane) or 3.6 um2 (top).
Where logic goes with them, it is estimated from the module's routed logic
per flop. None of these changes was built.

======================================== ================================================= ============
Finding (lane)                           What is not needed                                Saving (um2)
======================================== ================================================= ============
Window taps for 16 lags                  ``TAPS`` is ``2**LAG_BITS + KERNEL`` = 32. At 13  9,200
                                         lags 29 taps serve (enter tap 12, leave tap 28),
                                         so 3 taps of 16 bits in each window (96 flops)
                                         and their enables go
Window load enables                      1,024 tap flops each carry an enable multiplexer  about 20,000
                                         (``u_window`` logic is 24,437). A clock gate on
                                         the accepted beat, like the lane's two gates,
                                         would replace them
Term stage of the SAD                    ``enter_term``, ``leave_term`` and signs (442     31,900
                                         flops) only register the absolute differences
                                         before the 20-bit sum. No budget names them, and
                                         their need at 8.00 ns was not checked. The line
                                         latency falls by one cycle (39 spare)
``u_acs.prep_cost``                      A plain copy of ``u_sad.cost`` (78 flops), kept   5,600
                                         beside ``prep_cost_plus``. Adding the penalty in
                                         the cost stage would drop it
Path metric width                        14 bits hold a spread of 4,770 at 16 lags. At 13  900 flops,
                                         lags the spread is below 12 x 318 = 3,816, so 13  about 3,000
                                         bits serve (13 flops and one adder and compare    logic
                                         bit a lag)
Configuration copies                     Seven penalty copies of 8 bits and five cost      3,300
                                         shift copies of 4 ride the pipeline. The line
                                         copy is held for 544 beats, far longer than the
                                         pipeline, so only the copies that the cost stage
                                         and the ACS load at sample 0 are needed (about
                                         40 flops fewer). An abandoned line must be
                                         checked before this is done
One tie cell per macro pin               1,050 tie cells (914 low, 136 high) on the BIST   7,600
                                         and unused macro inputs. One low and one high
                                         cell a macro would serve
======================================== ================================================= ============

The findings at the top are below.

======================================== ================================================= ============
Finding (top)                            What is not needed                                Saving (um2)
======================================== ================================================= ============
Strain widths                            Displacement lies in 0 to 3,072 (12 bits) and is  20,900 flops,
                                         carried in 16. ``|S|`` is at most 30,720 (16      up to 12,300
                                         bits, carried in 18), ``17*S`` fits 20 bits       logic
                                         (carried in 23) and ``|strain|`` at most 8,192
                                         (15 bits, carried in 16). The window, the
                                         differences, the sums, the displacement stages
                                         and the strain stages lose 72 bits a lane (288
                                         flops)
Strain product stages                    ``partial`` and ``partial_displacement`` split    9,300
                                         the product by 4,369 into two adders, one a
                                         cycle. At 8.00 ns both adders fit one cycle by
                                         estimate (not timed). At the widths above this
                                         drops 32 flops a lane, and the latency falls by
                                         one cycle
Output widths                            The upper 4 bits of each displacement are zero    5,800 flops,
                                         and the top strain bit repeats its sign, in the   about 2,500
                                         three ``u_output.entry`` words and in             logic
                                         ``out_data`` (80 flops). The port bits can be
                                         driven from one register or a tie
Fit and reorder widths                   ``g_fit.u_fit.displacement`` and                  2,300
                                         ``u_reorder.read_data`` carry 16 bits a lane
                                         for 12 (32 flops)
Duplicated configuration in lane feeds   Each lane's feed head and spare hold the same     6,000
                                         12 configuration bits (96 flops). One pair would
                                         serve all four lanes, with the fan-out to four
                                         lane pins timed
One tie cell per macro pin               512 tie cells on the two reorder macros           3,700
======================================== ================================================= ============

The following were examined and kept. The kit's smallest two-port memory
(``RM_IHPSG13_2P_64x32_c2``, 52,620 um2) costs more than any flop bank that
could move into it: the pre window delay (27 taps of 16 bits at 13 lags, about
39,800 um2 with enables), the strain windows and the output entries each hold
fewer bits than would pay for it, and a memory would also add a macro to the
floorplan's 18. The three entries of ``u_output.entry`` cover the two-cycle
read of the reorder memory at full rate, and the input split and the lane
feed banks are the port registers that the west-edge and lane budgets rely
on. ``u_acs.prep_cost_plus`` keeps one adder in the ACS loop, which already
misses 8.00 ns in synthesis by 0.54 ns. ``u_backtrack.word`` captures the
memory read beside the macro, as the plan requires.

Repair and the clock tree
-------------------------

Repair added 2,640 signal buffers and inverters in the lane (18,543 um2) and
2,717 at the top (21,165 um2), more than synthesis placed (16,917 and
18,746). Hold repair added 5,518 um2 in the lane and 9,878 at the top (1.4%
and 2.2% of cell area, well under the 10% limit). The clock tree costs about
3.3 um2 a flop in the lane and 3.6 at the top, so the flops removed above
take their tree with them. How much repair falls with the flops was not
measured. It needs a layout of the changed RTL.

Summary
-------

The lane findings add up to about 81,000 um2 (21%), of which about 29,600
(7.7%) need no timing change (window taps, ``prep_cost``, metric width,
configuration copies and tie cells), 20,000 more come from a window clock
gate and 31,900 from the term stage, which needs a timing run at 8.00 ns.
The top findings add up to about 48,000 to 63,000 um2 (11% to 14%), short of
the 15% goal by 5,000 to 20,000 um2. The rest must come from the repair
buffers and clock tree that go with the removed flops, or from a further
change that this run did not find.

Commands
========

``make area-analysis`` makes every table, once release 2.1's lane and
release 2.2's top have been built (``make signoff-2p2``). It copies release
2.2's tree to ``build/area/tree``, synthesizes both levels there with their
hierarchy kept, and runs ``scripts/area_classes.py`` on the hierarchical,
flat and routed netlists of each level. The outputs are in
``build/area/tables`` (``lane_hier``, ``lane_synth``, ``lane_routed``,
``top_hier``, ``top_synth`` and ``top_routed``).

Not measured
============

No saving above was built, synthesized or laid out, so each is an estimate
from the routed unit areas. The timing of the SAD without its term stage and
of the strain product in one stage at 8.00 ns was not checked. The effect of
fewer flops on repair, hold and clock tree buffers was not measured. The
routed netlists were read from ``final.v``, and ``final.odb`` was compared
only through the sign-off placement survey (cell count and footprint). The
module shares of logic in the routed netlists come from the hierarchical
synthesis and were not traced through the layout's connections.
