.. ===========================================================================
.. 04-review-findings.rst  Added cells and held nets of the spare-cell ECO
.. ===========================================================================

===========================================
04 Added cells and held nets of the ECO
===========================================

Runs 01 and 02 left two figures of release 2.2's spare-cell ECO unexplained.
The frozen check counts two added cells although all components keep their
places, and four nets whose pins did not change were rewired although the
stage held all unchanged nets for the detailed route. Both were traced in
the layouts and reports of run 02. Run 03 wrote the same final DEF byte for
byte, so the findings hold for it too.

What was read
-------------

The following were read:

* the start of the ECO, release 2.1's final top, and release 2.2's final DEF,
  component by component and net by net
* the files of the frozen check in the sign-off run of the top
  (``signoff/kiewa_dpt/frozen``), with the netlists that it writes from each
  layout, and its figures in ``report.json``
* the stage log ``spare_eco.log``, ``reports/5_5_spare_eco_mapping.txt``,
  the router's DRC reports of the stage and ``def_compare.txt``

The DRC report of the stage keeps only what is left at the end of a route,
which was nothing. To see the markers of the first route and the wiring
between the steps, copies of the stage were run on the same start outside the
build. Run unchanged, such a copy wrote the final DEF of run 02 byte for byte
(the checksum in ``release-2.2-final.sha256``). The probe scripts and their
layouts are not part of the repository.

Two added cells
---------------

The frozen check of run 02 gives these figures.

.. code-block:: text

   base_layers   pass   0 changes
   cells_added   2      cells_removed 0   cells_resized 0   cells_moved 0
   nets_rerouted 84

The two cells are the spare tie-high cells of clusters 26 and 30. The
check takes its cells from the netlist that it writes from each layout, and
it leaves out an instance with no connected pin. Fill cells and unused tie
cells are written that way. In the start, both tie cells drive nothing.

.. code-block:: text

   start.v   sg13g2_tiehi spare_26_tiehi_0 ();
   start.v   sg13g2_tiehi spare_30_tiehi_0 ();
   final.v   sg13g2_tiehi spare_26_tiehi_0 (.L_HI(spare_26_high));
   final.v   sg13g2_tiehi spare_30_tiehi_0 (.L_HI(spare_30_high));

The new flops of ``u_config_crossing.dst_data[12]`` (``spare_26_sdfrbp_1_0``)
and ``u_config_crossing.held_data[12]`` (``spare_30_sdfrbp_1_0``) have no
reset, so the stage holds their ``RESET_B`` at 1 from the tie-high cell of
their own cluster and gives that cell its first net. The COMPONENTS sections
of the two DEFs are equal byte for byte (80,465 components), with
``spare_26_tiehi_0`` fixed at (1981.44, 1409.94) N and ``spare_30_tiehi_0``
at (1981.44, 1595.16) FS in both. Of the 36 spare tie-high cells, only these
two changed from no connection to one.

This is how the check counts a legitimate change, not a fault of the stage.
No cell was added, and the stage's outcome line ("no cell added, removed or
moved") is right. The next metal-only ECO needs no change for it, and its
``cells_added`` will equal the number of spare tie-high cells that get their
first net. The trial sign-off of run 01 counted the same two cells, as its
frozen netlists show.

Four held nets rewired
----------------------

The stage destroys the whole wire of every net whose pins changed. That
includes the routed nets that only gained a pin, the 20 nets reused at the
edge of the cones among them. The router then routes these nets anew from
every pin, and in the ring node's dense logic the new routes take other
tracks and pin accesses than before. The first detailed route of run 02
began with shorts on Metal2.

.. code-block:: text

   spare_eco: 71 nets rerouted
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 15 violations.
   [INFO DRT-0199]   Number of violations = 15.
   Viol/Layer      Metal2 Metal3
   Metal Spacing        2      1
   Short               12      0
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 0 violations.

The held nets carry ``dont_touch``, which keeps the router from routing them
anew but not from moving their wires to clear a short. The second iteration
cleared the shorts in that way. A probe copy that stopped the first route
after iteration 0 gave these markers on held nets.

.. code-block:: text

   Short  net:net4932 net:net4974                 (1771.580, 1551.380) - (1771.780, 1551.625) Metal2
   Short  net:net4932 net:net4974                 (1785.500, 1552.175) - (1785.700, 1552.465) Metal2
   Short  net:net4836 net:net4864                 (1782.620, 1585.400) - (1782.820, 1585.600) Metal2
   Short  net:net3020 net:eco_spare_30_nand3_1_0_Y (1942.940, 1597.115) - (1943.140, 1597.825) Metal2

In the probe, DEFs written just before and just after the first detailed
route differ in exactly the four held nets beside the rerouted ones. The
hold round's route changed no held net. The one jumper of the first route
(``GRT-0302 Inserted 1 jumpers for 1 nets``) went on
``eco_spare_30_sdfrbp_1_0_Q``, a new net. A probe with the router's antenna
cure turned off left that net with its violation and still moved the same
four nets.

The table below gives the change of each net between the two DEFs (lengths
in um).

=========== ================================ ======================================== ============= ========================================
Net         Pins                             Change                                   Length, vias  Made way for
=========== ================================ ======================================== ============= ========================================
``net3020`` tie-low to ``A_BIST_BM[16]``     7.56 um of its Metal2 at x 1943.04       54.48, 1      ``eco_spare_30_nand3_1_0_Y`` at pin A2
            of ``u_reorder.u_north.u_macro`` lifted onto Metal4 (y 1590.96 to         -> 55.43, 5   of ``spare_30_o21ai_1_0``, which lies
                                             1598.52)                                               under that wire
``net4864`` ``hold4865`` to ``hold4866``     jog moved from Metal2 at y 1585.50 to    14.82, 2      new Metal2 of ``net4836`` at x 1782.72
                                             Metal3 at y 1583.82                      -> 14.82, 4
``net4932`` ``hold4933`` and five loads      Metal3 moved from y 1552.32 to 1554.84,  64.86, 13     new Metal2 of ``net4974`` at x 1785.60
                                             jog at y 1551.48 to Metal3 at 1553.16    -> 69.36, 15  and at x 1771.565
``_15401_`` ``_28831_`` and three loads      access to ``_28831_`` Y moved from       36.54, 8      new Metal2 of ``net4974`` at x 1771.565,
                                             Metal2 at x 1771.20 to Metal3 at x       -> 37.50, 8   0.165 um from the old access (Metal2
                                             1772.16                                                spacing 0.21 um)
=========== ================================ ======================================== ============= ========================================

``net4974`` and ``net4836`` are routed nets of the ring node that each gained
one spare input (``spare_25_nand3_1_0`` C and ``spare_29_nor2_2_0`` A). Three
of the four moves are at the old pins of these two nets, away from the spares
(about 47 um from ``spare_29_nor2_2_0`` for ``net4864`` and 160 to 180 um from
``spare_25_nand3_1_0`` for the other two). Only ``net3020`` moved at a spare,
because its long Metal2 crosses spare cluster 30 over the pin that the ECO
uses. All four keep their connections, and the sign-off of run 02 timed and
checked them as routed.

Next metal-only ECO
-------------------

The stage keeps the wire of a routed net that only gained pins, and destroys
only the wires of new nets and of nets that lost a pin. The router then adds
the branch to the spare and leaves the old route and its neighbours alone. A
probe copy with this change gave the figures below, next to run 02.

============================================= ============== ==============
Figure                                        Run 02         Probe
============================================= ============== ==============
Routed nets that kept their wire              0              26
Markers in iteration 0 of the first route     15 (12 short)  7 (4 short)
Held nets rewired                             4              2
Nets rewired, final DEF against the start     84             84
Spare cells used                              25             26
============================================= ============== ==============

``_15401_``, ``net4864`` and ``net4932`` kept their wires. ``net3020`` moved
again, and so did ``net1879`` (scan enable of the ring node's flops), whose
Metal2 at x 1761.60 crosses spare cluster 29 where the output of the used
``spare_29_xor2_1_0`` was routed. A held wire that crosses the pins of a used
spare, or the way out of them, must make way, so the stage cannot hold it. For
these, the stage records each held net's wire (length, entry count and
bounding box of its ``dbWire``) before every detailed route, compares them
after it, and lists every held net that moved in
``reports/5_5_spare_eco_mapping.txt`` and in the outcome line. The stage's
count of rewired nets then equals the DEF comparison's. The probe's route
closed with no marker, antenna or open, but its kept wires changed the new
paths' parasitics, and its hold round took one more spare gate as a delay
stage. Its figures are not sign-off figures.

Not examined
------------

No probe layout was signed off or kept. The listing of iteration 0 held 14
markers against the 15 counted, so the marker that moved ``_15401_`` is
inferred from the spacing, not seen. The wire comparison of held nets above
was not written or tried. A spare choice that passes over spares whose pins
lie under held Metal2 wires was not tried either. The coupling of the four
moved wires was not looked at apart from the sign-off of run 02, which
passed with them.
