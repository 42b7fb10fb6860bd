.. ===========================================================================
.. README.rst  Layout pictures and how they were made
.. ===========================================================================

==================
Layout pictures
==================

The pictures in this folder are generated files. Each was drawn from a
merged GDS by the layout picture script with KLayout and the kit's layer
properties, with the command below.

.. code-block:: text

   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG -rd width=PIXELS

The table below gives the layout that each picture shows.

======================= ============================ ==============================================
Picture                 Layout                       GDS
======================= ============================ ==============================================
``kiewa_dpt.png``       top run 10, commit eeb9044   ``build/kiewa_dpt/final.gds``, 900
``dpt_lane.png``        top run 10, commit eeb9044   ``build/dpt_lane/final.gds``, 700
``kiewa_dpt_1.1.png``   ECO run 03, commit b67c0b3   ``build/eco/kiewa_dpt/final.gds``, 900
``dpt_lane_1.1.png``    ECO run 03, commit b67c0b3   ``build/eco/dpt_lane/final.gds``, 700
``kiewa_dpt_2.0.png``   grade run 02, commit 31f0846 ``build/g125/tree/build/kiewa_dpt/final.gds``, 900
``dpt_lane_2.0.png``    grade run 02, commit 31f0846 ``build/g125/tree/build/dpt_lane/final.gds``, 700
``kiewa_dpt_2.1.png``   2.1 run 02, commit 8ff671a   ``build/r2p1/tree/build/kiewa_dpt/final.gds``, 900
``dpt_lane_2.1.png``    2.1 run 02, commit 8ff671a   ``build/r2p1/tree/build/dpt_lane/final.gds``, 700
``kiewa_dpt_2.2.png``   2.2 run 02, commit 4aacd7a   ``build/r2p2/tree/build/kiewa_dpt/final.gds``, 900
``kiewa_dpt_2.2_s.png`` 2.2 run 02, commit 4aacd7a   the same, 600, close-up, ``make r2p2-pictures``
``kiewa_dpt_3.0.png``   3.0 run 06, commit 7481fcb   ``build/r3p0/tree/build/kiewa_dpt/final.gds``, 900
``dpt_lane_3.0.png``    3.0 run 02, commit 3660d5b   ``build/r3p0/tree/build/dpt_lane/final.gds``, 700
``kiewa_dpt_4.0.png``   4.0 run 05, commit 7481fcb   ``build/r4p0/tree/build/kiewa_dpt/final.gds``, 900
``dpt_lane_4.0.png``    4.0 run 03, commit 956fc6f   ``build/r4p0/tree/build/dpt_lane/final.gds``, 700
======================= ============================ ==============================================

The pictures of releases 3.0 and 4.0 are drawn by ``make r3p0-pictures``
and ``make r4p0-pictures``.

Release 2.1's clean-checkout build (run 03 of the release 2.1 records,
commit fa00d15) gave final DEFs byte for byte those of run 02, which the
pictures of release 2.1 show.

The close-up of release 2.2 shows the used spare cells in blue and the wires
of every net that the ECO rewired in red, over the rest of the layout in
grey, around the used spares with 60 um of margin. ``make r2p2-pictures``
draws it with the marks that ``scripts/eco_marks.py`` takes from release
2.1's and release 2.2's final DEFs, and the command of the table with
``-rd area`` and ``-rd marks`` added.
