.. ===========================================================================
.. 01-lag-count.rst  Lag count chosen from the first synthesis
.. ===========================================================================

==========================================
Run record: lag count from lane synthesis
==========================================

1 Cause
=======

The first synthesis of the lane at 16 lags came out at about 21,500 cells,
well over the 16,000 planned for a partition. The specification lets the lag
count run from 12 to 16, and the rate does not depend on it, so the lane was
synthesized at several lag counts from the RTL of commit a6751ec, slow corner,
8.70 ns, each count in a copy of the sources with only the package changed.

2 Result
========

The table below gives the synthesized lane at each lag count. Cells include
buffers and the four or three macros' wrappers, and area includes the macros.

====== ======== ========== ============== ============
Lags   Cells    Registers  Area (um2)     Macros
====== ======== ========== ============== ============
12     17,371   2,653      729,607        3
13     18,424   2,798      897,167        4
14     19,340   2,895      910,126        4
16     21,485   3,089      939,535        4
====== ======== ========== ============== ============

3 Decision
==========

The lag count is set to 13. At 12 the lane is nearest the planned cell count,
but each lane loses a macro, and the design then holds 14 macros instead of
the 18 that the requirements and the plan count (36 macro clock pins in the
skew target). At 13 the lane keeps four macros and is 15% over the planned
cells, which the 32,000-cell limit of the lane allows. The top synthesized
from the same commit, with the lanes as black boxes, holds 16,309 cells and
3,698 registers, so the block holds about 90,000 cells and 18 macros.

All eleven testbench runs passed at 13 lags (workload 3.765 samples a cycle,
latency 551 cycles) before the change was committed. Figures at 13 lags that
depend on layout are in the lane's own run records.
