.. ===========================================================================
.. specification.rst  Kiewa-DPT block specification
.. ===========================================================================

=====================================
Kiewa-DPT displacement tracker
=====================================

1 Design
========

Kiewa-DPT tracks axial displacement between a pre-compression and a
post-compression RF line in four lanes at once, and computes the axial strain
of each lane from the displacement. It is the tracking block of an ultrafast
strain-imaging ultrasound processor, built in IHP SG13G2 and clocked at
115 MHz (8.70 ns).

Each lane holds a sliding sum-of-absolute-differences (SAD) unit with a
16-sample kernel over ``LAGS`` lags, an add-compare-select (ACS) array that
charges a penalty for each one-lag step, and a backtracker. The lane is
hardened once as ``dpt_lane`` and placed four times in the top level
``kiewa_dpt``. The top level holds the input split, one subsample fit and one
strain unit per lane, a reorder buffer that restores depth order, the output
stage and the register-ring node.

A line is 544 input beats. A lane accepts a new line every 544 cycles, so a
lane processes over 211,000 lines per second, and the four lanes together over
845,000. The output line is 512 beats, one for each depth sample.

The table below gives the main parameters.

=========================== ============ ======================================
Parameter                   Value        Note
=========================== ============ ======================================
Core clock ``clk``          8.70 ns      115 MHz
Ring clock ``ring_clk``     20.0 ns      asynchronous to ``clk``
Shift clock                 40.0 ns      ``clk`` pin in mode ``shift``
Lanes                       4            ``u_lane0`` to ``u_lane3``
``LAGS``                    13           12 to 16 accepted
Kernel                      16 samples
Input line                  544 beats
Output line                 512 beats
SRAM macros                 18           RM_IHPSG13_2P_512x32_c2_bm_bist
Scan chains                 40           8 a lane, 8 at the top
=========================== ============ ======================================

2 Function
==========

2.1 Samples and lines
---------------------

Beat ``n`` of a line (``n`` = 0 to 543) carries, for each lane ``k``, the pre
sample ``pre[n]`` on ``rf_data[32k+15:32k]`` and the post sample ``post[n]``
on ``rf_data[32k+31:32k+16]``. Samples are 16-bit two's complement.

For output sample ``s`` (0 to 511) and lag ``l`` (0 to ``LAGS``-1) the lane
uses ``pre[s]`` to ``pre[s+15]`` and ``post[s+l]`` to ``post[s+l+15]``.
Sample ``s`` is therefore complete once beat ``s+14+LAGS`` has been accepted,
and sample 511 at ``LAGS`` = 16 needs beat 541. Beats 542 and 543 carry no
sample that any output uses, but they keep the line length at 544 beats.

2.2 Cost
--------

The SAD is an unsigned 20-bit sum. Each term is the magnitude of a 17-bit
signed difference, at most 65,535, and sixteen terms stay below 2^20.

.. code-block:: text

   SAD(s,l) = sum over j = 0..15 of | pre[s+j] - post[s+l+j] |
   C(s,l)   = min( SAD(s,l) >> cost_shift , 63 )

``cost_shift`` is 4 bits (0 to 15) and the shift is logical. ``C`` is 6 bits.

2.3 Path metrics
----------------

The ACS array computes ``D(s,l)`` for each sample in order, with the step
penalty ``P`` (``penalty``, 8 bits, unsigned).

.. code-block:: text

   D(-1,l) = 0
   stay    = D(s-1,l)
   down    = D(s-1,l-1) + P        (only where l >= 1)
   up      = D(s-1,l+1) + P        (only where l <= LAGS-2)
   D(s,l)  = C(s,l) + min(stay, down, up)

Path metrics are held modulo 2^14. A metric ``a`` is less than ``b`` when
``(a - b) mod 2^14`` is 2^13 or more. The spread between any two lags of one
sample is at most ``(LAGS-1)(P+63)``, 3,816 at 13 lags and ``P`` = 255, and
at most 4,770 up to 16 lags, which is less than 2^13, so the modulo order
equals the true order and no normalisation is needed.

The pointer ``ptr(s,l)`` records the winner. Ties go to ``stay``, and a tie
between ``down`` and ``up`` goes to ``down``.

============ ======= ==================================
Winner       ``ptr`` Lag of the previous sample
============ ======= ==================================
stay         0       ``l``
down         1       ``l-1``
up           2       ``l+1``
============ ======= ==================================

Code 3 is never written.

2.4 Track
---------

The track starts at ``t(511)``, the lag of least ``D(511,l)`` in the modulo
order, the lowest lag on a tie. It follows the pointers back to sample 0.

.. code-block:: text

   t(s-1) = t(s) + { 0, -1, +1 }[ ptr(s, t(s)) ]     for s = 511 down to 1

For each sample the lane reports ``t(s)``, ``C(s,t(s))`` and the costs of
two more lags, which the table below lists. Samples leave the lane from 511
down to 0.

================== ====================== ======================
Track lag          ``trk_cost_prev``      ``trk_cost_next``
================== ====================== ======================
0                  ``C(s,2)``             ``C(s,1)``
1 to ``LAGS``-2    ``C(s,t-1)``           ``C(s,t+1)``
``LAGS``-1         ``C(s,LAGS-2)``        ``C(s,LAGS-3)``
================== ====================== ======================

At an edge lag the slot of the missing neighbour carries the cost two lags
inward. This is the change of release 1.1. Release 1.0 reported cost 0 in that
slot.

2.5 Subsample fit
-----------------

At an inner lag the fit places the minimum of a parabola through the three
costs ``c0 = C(s,t-1)``, ``c1 = C(s,t)`` and ``c2 = C(s,t+1)``. The offset is
held in units of 1/256 sample and lies between -128 and +128.

.. code-block:: text

   den = c0 - 2*c1 + c2
   num = c0 - c2
   off = 0                                   if den <= 0
   off = +128                                else if num >= den
   off = -128                                else if -num >= den
   off = sign(num) * floor(128*|num| / den)  otherwise

The quotient is truncated toward zero. The offset is zero wherever ``den`` is
not positive, because the parabola there has no minimum between the
neighbours.

At an edge lag the fit uses the costs of the edge lag and the two lags inward
of it, ``e0 = C(s,t)``, ``e1`` one lag inward and ``e2`` two lags inward
(release 1.1). It places the vertex of two lines of equal and opposite slope,
the inner line through ``e1`` and ``e2`` and the outer one through ``e0``.
The offset points inward (positive at lag 0, negative at lag ``LAGS``-1) and
is held between 0 and half a sample.

.. code-block:: text

   den = e2 - e1
   num = e0 - 2*e1 + e2
   m   = 128                                 if den <= 0 and e0 > e1
   m   = 0                                   else if den <= 0 or num <= 0
   m   = 128                                 else if num >= den
   m   = floor(128*num / den)                otherwise
   off = +m at t = 0, -m at t = LAGS-1

The quotient is truncated toward the edge lag. Where the cost falls from the
edge lag inward and does not rise again by the second lag (``den`` not
positive, ``e0 > e1``), the minimum lies inward of the range and the offset
takes the full half sample. Where the cost is level or rises from the edge
lag and the inner line does not rise (``den`` not positive, ``e0 <= e1``),
the lines have no vertex inward of the edge, and a vertex at or beyond the
edge lag (``num`` not positive) lies outside the range, so both give offset
0. For costs ``f + k*|x - d|`` with ``0 <= d <= 0.5`` the rule returns
``floor(256*d)``, because ``den = k`` and ``num = 2*k*d``. Release 1.0 gave
offset 0 at both edge lags.

Three costs on one side of the minimum cannot tell a cost floor (noise, or
the truncation of ``cost_shift``) from an offset. At a true delay of 0 the
rule can therefore return a positive offset where release 1.0 returned 0
(costs 0, 1 and 3 give +64, a quarter sample).

The equal-slope rule was chosen with the reference model on the displacement
ramp of the ``edges`` run, where post is pre delayed by linear interpolation
and the cost between adjacent lags is therefore close to a V about the true
delay. A one-sided parabola through the same three costs was the other
candidate. The table below gives the worst sample of that one stimulus over
the whole ramp, edge lags included. These figures are not bounds.

==================================== ==================== ====================
Edge rule                            Displacement error   Strain deviation
==================================== ==================== ====================
Offset 0 (release 1.0)               0.501 sample         368/4096
One-sided parabola                   0.435 sample         166/4096
Equal-slope lines (release 1.1)      0.295 sample         85/4096
==================================== ==================== ====================

The fit keeps its pipeline of release 1.0. The edge rule selects the
numerator, the divisor and the sign ahead of the same divider, so the line
latency does not change.

2.6 Displacement
----------------

Displacement ``d(s) = 256*t(s) + off(s)`` is a signed 16-bit value with eight
fractional bits, in samples. A positive value means that the post line is
delayed against the pre line. It lies between 0 and 256*(``LAGS``-1).

2.7 Strain
----------

Strain is the least-squares slope of displacement over nine samples. The
window is held inside the line at both ends.

.. code-block:: text

   c         = min( max(s, 4), 507 )
   S(s)      = sum over i = -4..4 of i * d(c+i)
   strain(s) = ( S(s)*4369 + 8192 ) >>> 14

``S`` fits in 18 bits signed. The shift is arithmetic, so the result is
rounded half up. The constant 4369/16384 approximates 4/15, which turns the
slope ``S/60`` in units of 1/256 sample per sample into units of 1/4096, so
strain is a signed 16-bit value with twelve fractional bits. ``|strain|`` stays
below 20,481, and no saturation is needed. Samples 0 to 3 repeat the strain of
sample 4, and samples 508 to 511 repeat that of sample 507.

2.8 Output line
---------------

Output beat ``s`` (0 to 511) of a line carries sample ``s`` in depth order.
Lane ``k`` places ``d(s)`` on ``out_data[32k+15:32k]`` and ``strain(s)`` on
``out_data[32k+31:32k+16]``. ``out_first`` is high on beat 0 only. Output lines
leave in the order in which their input lines completed.

2.9 Line framing
----------------

Beat 0 of an input line carries ``rf_first``. The input split counts accepted
beats. The rules below define every case.

- After a core reset the input split accepts and drops beats until one
  carries ``rf_first``. That beat is beat 0 of a line.
- A line is complete once its beat 541 has been accepted. A complete line is
  always output in full.
- A beat with ``rf_first`` at beat 1 to 541 abandons the line in progress. No
  output comes from that line, the framing error bit is set, and the beat is
  beat 0 of a new line.
- A beat with ``rf_first`` at beat 542 or 543 sets the framing error bit and
  starts a new line. The completed line is still output.
- The beat after beat 543 must carry ``rf_first``. If it does not, that beat
  sets the framing error bit and is dropped, and the beats after it are
  dropped until one carries ``rf_first``.

Only the beat that breaks the framing sets the bit. Beats that are dropped
while the input split looks for ``rf_first``, after a core reset or after a
missing flag, do not set it, and neither does the beat with ``rf_first`` that
ends the search.

The input split holds accepted beats in a two-entry skid buffer, and a beat
sets the bit at the core edge at which it leaves that buffer. A beat for the
lanes leaves once all four lanes have taken it, and a dropped beat leaves as
soon as it reaches the head. When every lane has room (no stall), a beat
leaves at the edge after the one that accepts it, so the bit is set one
core-clock period after the acceptance. A lane without room holds the beat,
and the beat behind it, for as long as the stall lasts. Once ``rf_ready`` has
risen after a core reset, it is low exactly in the cycles in which both
entries hold a beat. A testbench can check this at the ports, since a beat accepted at one edge has left at the next if
the next beat is accepted at that edge and ``rf_ready`` is still high at the
edge after it.

The framing error bit is sticky. It clears at a core reset and when a clear
written to STATUS reaches the core (section 2.11). The clear acts in one core
cycle. An error found in that same cycle wins, and the bit stays set. The lane
receives the line start as ``in_first`` with the beat, so a restarted line
restarts every lane's beat count, window, sums and path metrics together with
the top.

2.10 Configuration
------------------

``penalty`` and ``cost_shift`` live in the ring node's register file, which is
the master copy (see the interface specification for the register map). Each
write to either register sends the whole file to the core through the held-data
handshake. The core keeps the last value received as pending, and the input
split applies it to the line whose beat 0 it accepts next. The values travel
with beat 0 to every lane (``cfg_penalty``, ``cfg_cost_shift`` with
``in_first``), and cost compression and ACS each load their own copy when
sample 0 of the new line reaches them, so the tail of the previous line keeps
its old values.

A line whose beat 0 is accepted before the last nibble of the writing frame
uses the old values. A line whose beat 0 is accepted 12 ring-clock periods
plus 12 core-clock periods or more after that nibble uses the new values. A
line in between uses either, the same in all four lanes. The window allows for
a transfer that is already under way when the write ends, since the new file
waits for its round trip. After a core reset the input split takes no beat
before the file sent after the reset has arrived, and after a ring reset the
lines take the reset values within the window of section 4.2.

2.11 Framing error clear (release 2.2)
--------------------------------------

The framing error bit is held by the input split in the core, and a write of 1
to STATUS bit 0 clears it. The write sets a clear request in the ring node and
marks the file pending, as a write to ``penalty`` or ``cost_shift`` does. The
next file crosses the held-data handshake as 13 bits, the 12 bits of the file
and the clear flag, and the request drops when the handshake takes the file.
The core loads the word as usual, and in the next core cycle the flag clears
the bit. An error that the input split finds in that cycle wins and keeps the
bit set. The clear removes every error found before its cycle, including one
found while the clear was on its way, and an error found in any later cycle
sets the bit again.

The file that carries the clear holds the current values of the register
file, which is the master copy. The core therefore receives the ``penalty``
and ``cost_shift`` that it already holds as pending, and no line changes its
configuration because of a clear. Where a configuration write is pending as
well, the file carries its values, and the lines take them within the window
of section 2.10, counted from the last nibble of that write. STATUS bit 1
stays high, since any file sets it.

After every file load the core sends its status (LINE_COUNT and STATUS) to the
ring node again. This resend can take the status word in the cycle in which
the clear acts, while bit 0 is still set, and it does whenever the status
handshake is idle. The cleared bit then differs from the word sent and goes
with the next status transfer.

A STATUS read returns the value that the ring node's copy held when nibble 1
of the read arrived (interface section 3.1). A read whose nibble 1 is taken 23
ring-clock periods plus 23 core-clock periods or more after the last nibble of
the clearing frame returns bit 0 as 0 (644 ns at 20.0 and 8.00 ns). This
holds when neither reset is asserted between the clearing frame and the read,
when the clear is not one that a reset drops (below, and interface sections
3.3 and 4), and when no beat that sets the bit leaves the skid buffer in the
cycle of the clear or later. The bound counts the worst case, in which a
configuration transfer took the previous file at the edge that writes STATUS
and the status resend takes its word in the cycle of the clear. A synchronizer
counts as three periods of its clock, because the first edge after a change
can resolve to the old value, and the register that it drives as one more. A
source takes its word one edge before it raises the request (section 4.2). The
table below gives the steps from the ring edge that takes the last nibble.

===================================================================== ====== ======
Step                                                                  Ring   Core
===================================================================== ====== ======
Write takes effect, file pending and clear request set                1      0
Transfer under way, request rises, to the core, acknowledge rises     1      4
Acknowledge to the ring, request falls                                4      0
Request low to the core, acknowledge falls                            0      4
Acknowledge low to the ring, clear's file taken, request rises        5      0
Request to the core, file and flag loaded                             0      4
Clear acts on the framing error bit                                   0      1
Resend's request rises with bit 0 set, to the ring, acknowledge rises 4      1
Acknowledge to the core, request falls                                0      4
Request low to the ring, acknowledge falls                            4      0
Acknowledge low to the core, bit 0 clear taken, request rises         0      5
Request to the ring, status copy loaded                               4      0
Read whose nibble 1 is taken at that edge or later                    0      0
Total                                                                 23     23
===================================================================== ====== ======

The cycle of the clear cannot be seen at the ports. It ends at most 11
ring-clock periods plus 13 core-clock periods after the last nibble, the first
seven rows above. It ends more than 3 ring-clock periods plus 3 core-clock
periods after it, because the handshake takes the file at the second ring edge
at the earliest and raises the request at the third. An error that STATUS showed before the clearing frame is
therefore cleared. For a beat that sets the bit, the outcome follows from the
edge at which the beat leaves the skid buffer (section 2.9), and with no stall
from the edge that accepts it, one core-clock period earlier. The table below
gives the windows, counted from the ring edge that takes the last nibble.

======================================= ======================================= ============
Beat leaves the skid buffer             Beat accepted, with no stall            Bit 0
======================================= ======================================= ============
Up to 3 ring plus 3 core periods after  Up to 3 ring plus 2 core periods after  Cleared
the last nibble                         the last nibble
Later, and less than 11 ring plus 13    Later, and less than 11 ring plus 12    Set or clear
core periods after it                   core periods after it
11 ring plus 13 core periods after it,  11 ring plus 12 core periods after it,  Set
or later                                or later
======================================= ======================================= ============

A stall can keep a beat that was accepted before the clearing frame in the
skid buffer until after the clear has acted, and that beat then leaves the bit
set.

A reset of either domain drops the clear request and marks the file pending.
The ring reset does so when it is asserted, and a core reset for as long as
the ring node sees the core in reset. A clear that the handshake has not taken
is therefore dropped, and the file sent after the reset carries none. A clear
written while ``rst_n`` is low is dropped the same way. The ring node sees the
core's synchronized reset through a two-flop synchronizer on ``ring_clk``
(``u_core_up_ring``). The core leaves reset at the second or third rising edge
of ``clk`` after ``rst_n`` rises, and the synchronizer's output rises at the
second to fifth rising edge of ``ring_clk`` after ``rst_n`` rises, depending
on the phase of the clocks and on how each synchronizer resolves. A write that takes
effect at or before that edge is dropped. The ring node takes the first file
at the next edge, while the clear request is still 0, so a clear written
after the reset does not ride in the first file, which is the one that raises
``rf_ready``. It rides in a later file, which the ring node takes only after
the first file has made its round trip. The clear then acts more than 5
ring-clock periods plus 4 core-clock periods after the edge at which
``rf_ready`` rises, and it removes the error of a beat that leaves the skid
buffer within that time. Interface section 4 gives the outcome at the ports by
ring edge.

The flag is a held-data bit of the configuration handshake like the other
twelve, without reset, so a clear already taken is loaded with its file or
lost with it (section 4.2). The core's load flag, which delays the clear by
one cycle, is cleared by the core reset, so the flag left in the core's copy
of the file does not act after a reset. A clear dropped at a core reset
removes nothing, because the reset has cleared the bit, the input split takes
no beat before the first file after the reset has arrived, and that file
carries no clear. An error found after ``rf_ready`` rises is then kept. A clear dropped at a ring reset leaves the bit as the core holds it, and
STATUS shows it again after the status transfer that follows the reset.

The minimum low times of section 4.2 cover this state. The clear request is
cleared with the setting of the pending file, and the load flag with the
framing error bit. The flag uses the request, acknowledge and synchronizer
flops that carry the file, and adds only a held-data bit, which has no reset.

3 Pipeline
==========

3.1 Lane
--------

The lane holds the units below, each in its own module.

======================= ======================== =================================================
Unit                    Module                   Content
======================= ======================== =================================================
Input stage             ``dpt_lane_input``       skid buffer, beat counter, line start, forward enable
Windows                 ``dpt_sad_window``       32-tap pre and post shift registers
SAD                     ``dpt_sad``              entering and leaving terms, sliding 20-bit sums, cost
ACS                     ``dpt_acs``              one cell a lag, modulo metrics, pointer and cost packing
Track start             ``dpt_track_start``      pipelined minimum over ``D(511,l)``
Backtracker             ``dpt_backtrack``        read address, read word, lag register, output skid buffer
Memory                  ``dpt_sram_512x32``      kit macro wrapper, port A writes, port B reads
Clock gate              ``dpt_clock_gate``       wrapper of ``sg13g2_slgcp_1``
======================= ======================== =================================================

The windows and sliding sums advance only on accepted beats. Each later stage
moves on its own valid bit, so the tail of a line drains to the memory and the
track start without further input. The forward units and the backtracker have
their own clock gates, enabled while their stage or its skid buffer holds
data. SRAM clock pins and the registers that capture read data stay on
ungated branches, and idle macros hold ``A_MEN`` and ``B_MEN`` low.

The gates follow the rules below, counted in cycles of the lane's ``clk``. An
enable that is high in one cycle lets the next rising edge through.

==================== ===================================================================
Gate                 Rule
==================== ===================================================================
``u_forward_gate``   Enable high in every cycle in which a beat is accepted at
                     ``in_valid`` and ``in_ready``. Enable low no later than the later
                     of 8 cycles after the last accepted beat and 1 cycle after the
                     backtrack enable rises for the last line's track start.
``u_backtrack_gate`` Enable high from the cycle after the backtracker takes a track
                     start. Enable low no later than 1 cycle after the line's last
                     track sample (sample 0) is taken at ``trk_valid`` and
                     ``trk_ready``, unless the next line's start is already waiting.
==================== ===================================================================

In an idle gap both gates of every lane are therefore closed from 8 cycles
after the last beat, once the backtracker has finished, and each opens in time
for the first beat or track start that follows. A beat that is accepted while
the forward gate is closed is never lost, because the enable rises in the cycle
of acceptance.

3.2 Lane memory
---------------

Each macro word holds four lags of one sample. Macro ``m`` holds lags ``4m`` to
``4m+3``, lag ``4m+j`` in bits ``8j+7:8j`` as ``{ptr[1:0], C[5:0]}``. A lag
that ``LAGS`` leaves out is written as zero. A lane uses ``ceil(LAGS/4)``
macros, four for ``LAGS`` from 13 to 16 and three for 12. Releases 1.0 to 2.2
are built with ``LAGS`` = 13, so macro 3 holds lag 12 alone and the other 24
bits of its word are written as zero. Release 3.0 is built with ``LAGS`` = 12,
and its three macros hold four lags each with no field written as zero
(section 6.3).

Line parity alternates the address direction. A line of even parity writes
sample ``s`` at address ``s``, one of odd parity at address ``511-s``. The
parity toggles only when a line has written sample 511, so a line that replaces
an abandoned one writes in the abandoned line's direction, over addresses that
the backtrack has already read.

The backtrack of a line reads sample 511 first and sample 0 last, which is the
order in which the next line writes the same addresses. Sample ``s`` of the
next line may be written only once the backtrack has read ``s+1`` or more
samples of the line before. The lane enforces this at its input. It computes
sample ``s`` when beat ``s+30`` arrives, whatever ``LAGS`` is, and accepts beat
``b`` only while ``b - 30 < r``, where ``r`` counts the backtrack's reads of the
line before and is reset when a line writes sample 511. Beats 542 and 543 carry
no sample and are exempt. With
steady input the write trails the read by about 15 samples, and a backtrack
stalled on ``trk_ready`` stops the input before any write could pass the read.
Port A therefore never writes the address that port B reads in the same cycle,
which the macro does not handle.

3.3 Backtrack loop
------------------

The read address of each step is known from the line's parity and a counter,
so it does not depend on the lag. Read data is captured in the cycle after the
read in a register next to the macro pins, 32 bits a macro (128 bits at 13
lags, 96 at 12). The loop then holds only the lag register, a 16-to-1 selector
of the 2-bit pointer in that word, and a small adder. The selector is sized by
``LAG_BITS`` and keeps 16 inputs at 12 lags, where fields 12 to 15 are tied to
zero (section 6.3). The output skid buffer lets ``trk_ready`` drive its enables
directly, without a register at the pin.

3.4 Top level
-------------

The top level holds the units below.

======================= ======================== =================================================
Unit                    Module                   Content
======================= ======================== =================================================
Input split             ``dpt_input_split``      skid buffer on ``rf_*``, taken flags, framing
Subsample fit           ``dpt_subsample_fit``    one a lane, pipelined divider
Reorder                 ``dpt_reorder``          two ``dpt_sram_512x32``, lanes 0-1 north, 2-3 south
Strain                  ``dpt_strain``           one a lane, nine-sample window, constant scaling
Output stage            ``dpt_output``           skid buffer on ``out_*``
Ring node               ``dpt_ring_node``        frame decoder and register file, ring domain
Crossings               ``dpt_sync``             two-flop synchronizer
                        ``dpt_handshake``        held-data four-phase handshake
                        ``dpt_reset_sync``       reset synchronizer
Clock mux               ``dpt_clock_mux``        ``clk`` to the ring domain in scan mode
======================= ======================== =================================================

Each lane has its own bank of top registers at its pins. A feed bank, a
two-entry skid buffer with a registered ready, drives every lane input, and an
intake bank of the same kind takes the track stream, so ``trk_ready`` is a
register of the top and no lane port path crosses the column. The top takes a
track sample from the four intake heads in the same cycle, so the fits, the
reorder writes and the strain units run in lockstep. The reorder
buffer uses the lane's alternating address scheme with the same rule. Line
``n`` is read in depth order, and line ``n+1`` writes sample ``s`` only once
the read of line ``n`` has passed the address, so the write waits for the
read. The output skid buffer sits at the east edge of the column, and
registers on the output bus keep the path to the east pins inside its budget.

3.5 Size
--------

The first synthesis of the lane at 16 lags held about 21,500 cells against the
16,000 planned. The lag count is set to 13, the nearest count to the planned
size that keeps four macros a lane and so the 18 macros of the block.
Release 3.0 sets it to 12, with three macros a lane and 14 in the block. The
table below gives the sizes synthesized at the slow corner from the RTL of
commit a6751ec.

================ ========== ========== ==========================
Level            Cells      Registers  Note
================ ========== ========== ==========================
Lane, 16 lags    21,485     3,089      first synthesis
Lane, 13 lags    18,424     2,798      four macros, as built
Lane, 12 lags    17,371     2,653      three macros
Top              16,309     3,698      lanes as black boxes
================ ========== ========== ==========================

The lag-count record of the synthesis runs also holds the lane at 14 lags.
Section 6.7 gives the sizes of release 3.0's own synthesis at 12 lags.

3.6 Latency and rate
--------------------

The latency from a line's last input beat to its first output beat is at most
600 cycles, and 512 of them are the backtrack. The stages below make the
budget.

================================================= ==========
Stage                                             Cycles
================================================= ==========
Input split, lane input, windows and SAD          8
ACS, write and track start                        8
Backtrack to sample 0                             515
Fit                                               12
Reorder write and read, strain window to sample 8 12
Strain and output                                 6
Total                                             561
================================================= ==========

The lane port banks add two cycles to the input split and the fit, which the
spare cycles absorb. The workload run of the testbench measures 551 cycles.

The sustained rate with no stall is 4 x 512 / 544 = 3.76 output samples per
cycle, against 3.7 required. A unit that adds one cycle a line costs 0.007.

3.7 Backtrack read gating (release 2.1)
---------------------------------------

From release 2.1 a backtrack step reads only the lane macros that can hold a
field that the step uses. The backtracker drives one read enable a macro
(``read_select``), and each wrapper's ``rd_en``, which drives ``B_MEN`` and
``B_REN``, takes its own bit. ``read_enable`` still marks the step, and the
read address, the read count, the credit and the capture register are those of
release 2.0.

The selection is made in the cycle in which ``read_enable`` is high, which
ends with the macro's capture edge and lies two cycles ahead of the cycle in
which the loop uses the word. It is decoded from the lag that the lag register
holds after that edge:

::

    window_lag = word_valid ? next_lag : lag_q

``next_lag`` comes from the word that the loop holds in that cycle, so the
selection depends on the capture register, the lag register and
``word_valid``, and on no macro output pin. A macro is read when its lags meet
lags ``window_lag - 2`` to ``window_lag + 2``. The table below gives the result
for ``LAGS`` = 13, and section 6.4 gives it for 12.

======= =========== =========================
Macro   Lags held   Read when ``window_lag``
======= =========== =========================
0       0 to 3      0 to 5
1       4 to 7      2 to 9
2       8 to 11     6 to 13
3       12          10 or more
======= =========== =========================

The window holds every field that the step can use, for the reasons below.

- One read at most is in flight ahead of this one when it is selected: the
  word in the macro's output stage (``data_valid``). It moves the lag by at
  most one, so the step's lag ``u`` lies in ``window_lag - 1`` to
  ``window_lag + 1``.
- The step uses the pointer and cost at ``u`` and the costs at ``u - 1`` and
  ``u + 1``, or at lag 2 for ``u`` = 0 and at lag ``LAGS - 3`` for
  ``u`` = ``LAGS - 1`` (section 2.4). Each lies within two lags of
  ``window_lag``.
- The pipeline from ``read_enable`` through ``data_valid`` to ``word_valid``
  never stalls, so the bound holds whatever ``trk_ready`` does.

A macro that is not read keeps the data of its last read on ``B_DOUT``, and
the capture register, which stays on the free-running clock, takes it again.
Fields from such a macro belong to an earlier sample, and no step uses them.
The cases below follow from the same rule.

=============================== ==============================================
Case                            Read selection
=============================== ==============================================
First step of a line            ``start_take`` loads ``lag_q`` with the track
                                start at the edge that raises ``read_enable``
                                for sample 511, and no word is in flight, so
                                ``window_lag`` is the track start.
Stall on ``trk_ready``          The credit stops new reads. Reads already
                                issued reach the loop one cycle apart, each
                                selected as above. The first read after the
                                stall is selected from ``lag_q`` or from the
                                last word in flight.
Read credit                     Unchanged. It counts steps, not macros.
Abandoned line                  The track start comes only from a complete
                                line (section 2.9), so the backtrack never
                                starts on an abandoned line and the backtrack
                                in progress completes.
Configuration change            ``penalty`` and ``cost_shift`` act ahead of
                                the memory, so the selection does not depend
                                on them.
``rst_n`` in mid-line           ``read_enable``, ``data_valid`` and
                                ``word_valid`` clear at once, so every
                                ``read_select`` bit is low from the assertion.
                                ``lag_q`` has no reset and is loaded by the
                                next track start.
``ring_rst_n`` in mid-line      No effect on the lane.
=============================== ==============================================

The selection adds paths from the capture register, the lag register and
``word_valid`` through the pointer selector, the lag adder and the window
decode to ``B_MEN`` and ``B_REN`` of every lane macro. They are timed for setup
at the slow corner against the macro's enable setup, and for hold at both
corners. The shortest path runs from ``read_enable`` through one gate, and the
hold requirement of the enable pins is largest at the slow corner, where the
backtracker's clock arrives after the gate cell and the macro's does not. Hold
repair on these pins counts in the hold-buffer share like any other.

The expected read power follows from the read energy of the macro, 36.01 pJ at
the typical corner (``B_CLK`` with ``B_MEN`` and ``B_REN`` high, kit Liberty),
from the rate of steps in the workload and from its lags. The power goals are
those of release 2.1's limits, 46.0 mW for the lane and 235.0 mW for the block
on the workload at the typical corner, at the grade's core clock of 8.00 ns
(125 MHz, from release 2.0). The workload run takes 4,336 core cycles, in
which each lane makes 3,072 steps (six lines of 512), or 0.709 steps a cycle,
since the run holds gaps and a partial first and last line. The table below
gives the share of the workload's steps at each lag and the macros that the
window touches there, from the read profile of the workload run
(``make read-profile-2p1``, run 01 of the release 2.1
records).

===== ======= ======= ===== ===== ======= ======= =======
Lag   Share   Macros  Lag   Share Macros  Lag     Share
===== ======= ======= ===== ===== ======= ======= =======
0     0.014   1       5     0.038 2       10      0.131
1     0.028   1       6     0.130 2       11      0.081
2     0.027   2       7     0.128 2       12      0.058
3     0.055   2       8     0.133 2
4     0.038   2       9     0.139 2
===== ======= ======= ===== ===== ======= ======= =======

A step therefore reads 1.958 macros on average against 4, and the run counts
the same, 1.958. At 0.709 steps a cycle and 8.00 ns that is
36.01 pJ x 1.958 x 0.709 / 8.00 ns = 6.25 mW of read energy a lane, in place of
12.76 mW with four macros a step, 6.5 mW less. From release 2.0's sign-off power of 51.85 mW a lane and
256.2 mW for the block, the estimate is 45.3 mW a lane and 230.2 mW for the
block, against goals of 46.0 and 235.0 mW. A window of three lags either side,
decoded from ``lag_q`` alone a cycle earlier, would read about 2.42 macros a step
(7.73 mW of reads, 46.8 mW a lane) and miss the lane's goal, which is why the
selection looks at the word in the loop.

Sign-off's power check of release 2.1's routed lane gives 44.77 mW, against
51.85 mW for release 2.0 (run 02 of the release 2.1 records). The four lane
macros fall from 19.73 to 13.53 mW, 6.19 mW against the 6.5 mW estimated
above, and the registers from 22.00 to 21.16 mW, since the fields of a macro
that is not read hold still in the capture register.

The power figures of this section are those of release 2.1 at 13 lags.
Section 6.4 gives those of release 3.0 at 12 lags, where a step reads one or
two of three macros.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``clk`` runs the whole core. ``ring_clk`` runs the ring node's decoder and
register file, and is asynchronous to ``clk``. Two paths cross: the
configuration file from ring to core and the status from core to ring, each
through a ``dpt_handshake``. Each domain's synchronized reset also crosses to
the other through a two-flop synchronizer (``u_core_up_ring`` and
``u_ring_up_core``), so that each side of a handshake knows whether the other
is out of reset, and the ring node knows when to send the file again.

4.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The minimum low time of each is two
ring-clock periods (40 ns), which also covers two core-clock periods. The
clocks need not run while both resets are low, so both can be asserted before
the first clock edge. While one reset alone is low, the clock of the other
domain must run without a pause, so that the other domain's synchronizer
(section 4.1) sees the reset. Every control
register clears asynchronously, and each domain leaves reset through its
synchronizer once its clock runs.

================= ==========================================================
Reset             Effect when asserted alone
================= ==========================================================
``rst_n``         Core state is cleared. ``rf_ready`` and ``out_valid`` go
                  low. Lines in progress are lost. The framing error bit and
                  the line count clear. The ring node keeps its file, sees the
                  core reset end, and sends the whole file again. ``rf_ready``
                  stays low until that copy has arrived.
``ring_rst_n``    The register file returns to its reset values and the
                  decoder drops the frame in progress. After release the
                  decoder waits for ``ring_in_valid`` low before it takes a
                  frame. The ring node sends the file again. A line whose
                  beat 0 is accepted 12 ring-clock periods plus 12 core-clock
                  periods or more after ``ring_rst_n`` rises uses the reset
                  values. An earlier line uses either, the same in all four
                  lanes. The core keeps running.
================= ==========================================================

The held-data registers of both handshakes have no reset. The source takes a
word into them only while both sides are idle and the destination is out of
reset, as the source's synchronizer of the destination's reset shows, and it
raises the request at the next edge. A source reset that meets the edge that
takes the word can tear it, but the reset also clears the flag that would
raise the request, so a torn word is never requested. While the destination
is in reset, the source withdraws its request and sends again once the
destination is out of reset. The destination's request synchronizer leaves
reset at 1, and the destination takes a request only after it has seen the
request low, so it never loads a word that was taken before its reset. A
transfer cut by either reset therefore loads either the whole word or
nothing. No reset reaches a register of the other domain except through a
synchronizer, and no port accepts a transfer while the logic behind it is in
reset.

4.3 Modes
---------

The block has two modes.

========= ================== ======================================================
Mode      ``clk`` period     Settings
========= ================== ======================================================
func      8.70 ns            ``scan_mode`` and ``scan_en`` low
shift     40.0 ns            ``scan_mode`` and ``scan_en`` high, ring domain clocked
                             from ``clk``, clock gates open, reset synchronizers
                             bypassed
========= ================== ======================================================

4.4 Scan
--------

Every flop is a scan flop (``sg13g2_sdfrbp_1``), swapped after the floorplan
and stitched by placement after the first global placement. A chain holds at
most 500 flops. Each lane has 8 chains between its own ``scan_in`` and
``scan_out`` pins, and lane ``k`` uses top ports ``scan_in[8k+7:8k]`` and
``scan_out[8k+7:8k]``. The top's core domain fills ports 32 to 38 with 496
flops each. Port 39 takes the 106 ring-domain flops first and then the 388
core flops left over, so its chain crosses from the ring domain to the core
domain once and ends on a core flop. The plan gave the ring flops a chain of
their own, which needs a ninth top chain. No chain ends on the first stage of
a synchronizer.

5 Outline
=========

The outline is fixed at RTL freeze from 54% utilization in the lane, where
utilization is the standard-cell area after placement, before the clock tree,
over the core area less the macro footprints. The lane's width follows from
its macros and its height from utilization. The floorplan section gives the
placement of lanes, column, macros and pins within this outline.

The derivation below uses the lane placed at 13 lags by the placement stage of
commit a459ae7, which placed 358,200 um2 of cells at 53.1% utilization.

=============================================== ================== ==============
Quantity                                        Derivation         Value
=============================================== ================== ==============
Macro footprint                                 685.49 x 219.77    150,651 um2
Lane core width                                 2 x 685.49 + 85    1456.32 um
Lane core area at 54%                           358,200 / 0.54     663,300 um2
                                                + 4 macros         1,265,900 um2
Lane core height                                area / width       876.96 um
Lane outline with its margins                                      1465.92 x 884.52 um
Die width                                       2 lanes + column   about 3741 um
                                                730 + 4 x 20
Die height                                      2 lanes + 40 + 2   about 1847 um
                                                x 20
Aspect ratio                                                       2.03:1
=============================================== ================== ==============

The 85 um gap between the two macros of a row carries no cells, because cells
there crowded its mouth in global routing. The channels keep their planned
widths (40 um between north and south lanes, 20 um at the die edge and beside
the column), and no channel is wider than 40 um.

6 Release 3.0, the 12-lag derivative
====================================

Release 3.0 is a lower-cost derivative of release 2.2 with ``LAGS`` set to
12, the low end of the accepted range, so each lane holds three macros
instead of four. The function, the 125 MHz grade (8.00 ns) and the interface
are those of release 2.2. They include the edge-lag fit of release 1.1
(section 2.5), the read gating of release 2.1 (section 3.7) and the
framing-error clear of release 2.2 (section 2.11), which the derivative
builds from its RTL rather than as an ECO. The derivative's RTL differs from
release 2.2's only in the value of ``LAGS`` in ``dpt_pkg``. Its outline,
macro placement, power grid and clock tree are given in Kiewa-DPT floorplan
and clocking.

6.1 Quantities set by the lag count
-----------------------------------

The table below compares the quantities that depend on ``LAGS`` with those of
release 2.2. The sample, SAD, cost and path metric widths, ``LAG_BITS`` and
the line length do not change.

=================================== ============== ==============
Quantity                            Release 2.2    Release 3.0
=================================== ============== ==============
``LAGS``                            13             12
Track lag ``t(s)``                  0 to 12        0 to 11
``LAG_BITS``                        4              4
Lane macros (``MACROS``)            4              3
Macros in the block                 18             14
Macro clock pins in the block       36             28
Lane memory word                    128 bits       96 bits
Word bits written as zero           24             0
Metric spread bound at P = 255      3,816          3,498
Displacement ``d(s)``               0 to 3,072     0 to 2,816
Last beat with a used post sample   538            537
=================================== ============== ==============

Path metrics stay 14 bits wide. The spread bound ``(LAGS-1)(P+63)`` of
section 2.3 is 11 x 318 = 3,498 at the largest penalty, which is below 2^13.
The modulo order therefore still equals the true order. The track lag keeps
its 4-bit field, and codes 12 to 15 do not occur. Displacement keeps the
format of section 2.6 (signed 16-bit, eight fractional bits) and spans 0 to
11 samples (0x0000 to 0x0B00). The strain bound of section 2.7 still holds,
since displacement spans less.

Sample 511 at lag 11 reads ``post[537]``, so beats 538 to 543 carry no sample
that any output uses. The line stays 544 beats long, and a line is still
complete at beat 541 (section 2.9).

6.2 Edge lags
-------------

The track start and the backtrack follow section 2.4 with ``LAGS`` = 12, and
lag 11 is the upper edge lag. Its add-compare-select cell has no ``up``
candidate, and its pointer holds only the ``down`` bit. The table below gives
the costs that the lane reports at each track lag and the fit rule that the
top applies to them.

=========== ==================== ==================== ====================================================
Track lag   ``trk_cost_prev``    ``trk_cost_next``    Fit (section 2.5)
=========== ==================== ==================== ====================================================
0           ``C(s,2)``           ``C(s,1)``           edge rule, ``e1 = C(s,1)``, ``e2 = C(s,2)``, ``+m``
1 to 10     ``C(s,t-1)``         ``C(s,t+1)``         parabola through the three costs
11          ``C(s,10)``          ``C(s,9)``           edge rule, ``e1 = C(s,10)``, ``e2 = C(s,9)``, ``-m``
=========== ==================== ==================== ====================================================

A sample tracked at lag 0 therefore carries a displacement from 0 to 128, and
one tracked at lag 11 a displacement from 2,688 to 2,816. The subsample fit
takes its upper edge lag from ``LAGS - 1`` and needs no other change.

6.3 Lane memory
---------------

Each lane holds three ``dpt_sram_512x32`` wrappers (``g_memory[0]`` to
``g_memory[2]``), unchanged from section 3.1. Macro ``m`` holds lags ``4m`` to
``4m+3`` in the packing of section 3.2. Every field of every word carries a
lag, and none is written as zero. The write data of the add-compare-select
array, the read data and the capture register next to the macro pins
(``u_backtrack.word``) are 96 bits wide. The backtrack loop keeps its
16-to-1 pointer selector, in which fields 12 to 15 are tied to zero. The lag
register never selects them, because the track start picks a lag from 0 to 11
and lag 11 cannot step up. The address schedule and the write interlock of
section 3.2 do not depend on the macro count, and the three macros share
every address.

6.4 Read gating
---------------

The read window of section 3.7 is decoded for each macro from the lags that
it holds and follows the lag count without change. The table below gives
the result for ``LAGS`` = 12.

======= =========== =========================
Macro   Lags held   Read when ``window_lag``
======= =========== =========================
0       0 to 3      0 to 5
1       4 to 7      2 to 9
2       8 to 11     6 to 11
======= =========== =========================

The decode of macro 2 also accepts ``window_lag`` 12 and 13, which do not
occur. A step reads one macro at ``window_lag`` 0, 1, 10 and 11 and two
macros at 2 to 9. No step reads all three. The read-gating proof of section
3.7, run on the derivative's sources, holds unbounded, and the copy whose
window is one lag narrower on each side is refuted.

The workload's read profile (section 3.7) at 12 lags reads 1.726 of the
three macros a step, against 1.958 of four at 13 lags, and its read energy
is 44.0 pJ a lane a cycle, 5.50 mW at 8.00 ns (run 04 of the release 3.0
records). Lag 11 takes 10.0% of the steps. Sign-off's power check of the
derivative's routed lane gives 39.97 mW on the workload at the typical
corner, and 208.92 mW for the block, against goals of 46.0 and 235.0 mW
(runs 02 and 04 of the release 3.0 records).

6.5 Line timing
---------------

Latency and rate do not depend on the lag count, for the reasons below.

- The windows and the sample timing are sized by ``LAG_BITS``, not by
  ``LAGS``. The windows hold 32 taps, and the lane computes sample ``s`` when
  beat ``s+30`` arrives (section 3.2), so the forward pass takes the same
  cycles at any lag count.
- The add-compare-select array has one cell a lag and updates every lag of a
  sample in one cycle.
- The track start is a tree over 16 leaves with the same register stages, in
  which lags 12 to 15 are marked absent.
- The backtrack makes 512 steps, one a cycle, and each step reads one address
  from all lane macros at once.
- The fit, reorder, strain and output stages do not see the lag count.

The latency budget of section 3.6 and the rate of 4 x 512 / 544 samples a
cycle therefore hold. The twelve testbench runs pass on the derivative's RTL
at 8.00 ns, and its workload run measures a latency of 551 cycles and 3.765
samples a cycle, the same as at 13 lags. The runs on the synthesized and
routed netlists have not yet been made at 12 lags.

6.6 Scan chains
---------------

The lane keeps its 8 chains, and the block its 40 scan port pairs
(section 4.4). The derivative's synthesized lane holds 2,653 flops, so a lane
chain holds 331 or 332 flops against 500 allowed (349 or 350 at 13 lags). The
first placement of the derivative's lane stitched five chains of 332 flops
and three of 331. The top's registers do not depend on the lag count. The
top holds 3,866 core-domain and 110 ring-domain flops beside its spare
flops, four and two of them for the reset crossings of section 8. The
derivative's top stitches port 32 with 496 core flops, ports 33 to 38 with
497 each, and port 39 with one core flop, the 110 ring-domain flops and the
387 core flops left, 498 in all (``check-scan`` of run 06 of the release 3.0
records, which shifted all 48 chains, and the hand-off's chain list of the
same layout).

6.7 Size
--------

At 12 lags the lane's first synthesis (8.00 ns, slow corner) holds 17,343
cells. That is 8.4% over the 16,000 planned for a partition, against 15.3%
for release 2.1's lane at 13 lags. The table below gives the synthesized
sizes. Cells count each macro and each lane box as one cell, and area
includes the macros.

================================= ========= ========== ============ =======
Synthesis                         Cells     Registers  Area (um2)   Macros
================================= ========= ========== ============ =======
Lane, 12 lags, release 3.0        17,343    2,653      729,796      3
Lane, 13 lags, release 2.1        18,448    2,798      897,460      4
Lane, 12 lags, lag-count record   17,371    2,653      729,607      3
Top, lanes as black boxes         17,548    3,970      633,499      2
================================= ========= ========== ============ =======

The lag-count record of the synthesis runs synthesized the RTL of commit
a6751ec at 8.70 ns, before the edge-lag fit, the read gating and the clear.
The top's synthesis with the lane's timing view, which the layout reads,
holds 17,721 cells. With four lanes the block thus holds about 87,100 cells
and 14 macros.
The lane's worst slack at synthesis is -0.90 ns (-0.65 ns for release 2.1's
lane), in the add-compare-select metric loop. Synthesis times with ideal
clocks and with wire loads from fan-out, before any repair, and this slack
is an early figure. The placed lane met 8.00 ns with ideal clocks by
0.325 ns (run 01 of the release 3.0 records), and sign-off by 0.417 ns, on
the memory read into ``u_backtrack.word`` (run 02), so the loop needs no
change to the RTL.

6.8 Ports and registers
-----------------------

The ports and the register map of release 3.0 are those of release 2.2
(interface sections 3.2 and 5). The checks below confirm it.

- The derivative's RTL was compared file by file with release 2.2's patched
  RTL, and only ``LAGS`` and the reset crossings of section 8 differ.
- The port names and widths of the derivative's synthesized lane (19 ports,
  91 bits) and top (20 ports, 358 bits) equal those of release 2.1's lane and
  release 2.2's top.
- The ring node, which holds the register map and its reset values, is
  release 2.2's with the reset crossings of section 8.

No register reports the lag count. Software must take it from the release.

6.9 Clear latency
-----------------

The clear's path and its bound (section 2.11) do not depend on the lag
count. At 8.00 ns the bound of 23 ring-clock plus 23 core-clock periods is
644 ns, and it holds, but its worst case cannot occur. Each core-side step
of the table starts on a ring edge, and the ring side acts only on a later
ring edge, so a round trip through both synchronizers ends within whole ring
periods rather than a ring period plus four core periods. Counted that way,
with every synchronizer resolving late, the steps take 1, 6, 6, 6, 5 and 6
ring periods: the write, the configuration round trip that is under way,
the return to idle with the clear's file, the load, the clear and the
resend's request, the resend's acknowledge, and the status copy. That is 30
ring periods, 600 ns, for any core period from 8.00 ns to just under 10 ns,
so at 8.70 ns as well.

The testbench produces that case at 8.00 ns in ``clear_latency`` and in the
``framing`` run: a train of configuration writes keeps a transfer under way
at the edge that writes STATUS, and STATUS bit 0 first reads 0 at 420 ns
(run 06 of the release 3.0 records). Simulation never resolves a
synchronizer late, so 600 ns is a derived figure and was not produced. The
sign-off goal is the bound, 644 ns. Release 2.2's logic takes 21 plus 21
periods and at most 27 ring periods (540 ns) in the same count, within its
goal of 588 ns.

6.10 RTL freeze
---------------

The first full pass of the derivative (runs 01 to 03 of the release 3.0
records) met timing at both levels and in flat timing, passed every
testbench run at 12 lags and called for no change to the RTL. The
derivative's RTL is frozen as release 2.2's RTL with ``LAGS`` set to 12
(``eco/r3p0-lags.patch`` on release 2.2's sources) and the reset crossings
of section 8 (``eco/crossing-resets.patch``), from commit 0a43c2e. A
later change needs a reason from a report, a review or a failing test. The
frozen outline is given in Kiewa-DPT floorplan and clocking, section 10.9.

7 Release 4.0, area recovery
============================

Release 4.0 is release 2.2 with less standard-cell area. Its function, its
13 lags, its 18 macros, its ports, its register map and its 125 MHz clock
(8.00 ns) are those of release 2.2, including the framing-error clear, which
release 4.0 builds from its RTL. With the reset crossings of section 8 laid
over release 2.2's RTL, every output is the same as release 2.2's in every
cycle. The area comes from registers and logic that the function does
not need, from narrower values where the values cannot use the width, and
from the flow's tie cells. Scan, spare cells, clock gating and utilization
are as in release 2.2. The RTL of release 4.0 is held as whole files in
``r4p0/rtl``, and its floorplan is given in Kiewa-DPT floorplan and clocking,
section 11.

7.1 Targets
-----------

The table below gives the targets that release 4.0 adds. Every other target
of the requirements and of releases 1.1 and 2.2 is unchanged.

============================== ======================= ====================
Figure                         Release 2.1 and 2.2     Release 4.0
============================== ======================= ====================
Lane standard-cell area        384,070 um2             at most 346,000 um2
Top standard-cell area         455,081 um2             at most 387,000 um2
Workload power, typical        44.77 mW lane,          at most 46.0 mW and
                               227.84 mW block         235.0 mW
Outline                        3740.64 x 1846.74 um    from 54% lane
                                                       utilization, about
                                                       2:1
============================== ======================= ====================

7.2 Where the area is
---------------------

Run 01 of the release 4.0 records measured release 2.2's area by cell class
and module. Scan flops hold half the lane's area and 60% of the top's. The
table below gives the register area of the largest consumers in the routed
netlists (the tie cells' own area on its last row) and what each holds that
the function does not need.

========================= =========== ==========================================
Consumer                  Area (um2)  Not needed
========================= =========== ==========================================
Lane SAD terms            28,682      two 16-bit terms a lag, where their
                                      difference is enough
Lane configuration copies 5,300       seven penalty and five cost-shift copies
Lane path metrics         12,548      one bit more than the spread needs
Lane read word            8,825       24 bits of macro 3 that hold no lag
Top strain                113,625     16-bit displacement that spans 12 bits,
                                      difference registers equal to the
                                      window's own differences
Top fit                   42,747      input registers and zero flags
Top output buffer         35,714      16 constant displacement bits and one
                                      repeated strain sign a lane
Macro tie cells           7,620 lane, one tie cell for each tied macro pin
                          3,716 top
========================= =========== ==========================================

7.3 Lane changes
----------------

Each change of the lane is listed below with the registers it removes and
the synthesized standard-cell area after it, cumulative from release 2.2's
294,860 um2 and 2,798 registers (8.00 ns, slow corner).

=== ============================================== ========= ============
No. Change                                         Registers Area (um2)
=== ============================================== ========= ============
L1  SAD change register in place of two terms      2,590     288,638
L2  one configuration copy after the line copy     2,546     284,256
L3  13-bit path metrics                            2,529     281,766
L4  lag-12 quarter of the track start from its     2,514     281,232
    metric
L5  read word capture of 104 bits                  2,490     278,885
L6  sums and metrics without load enables          2,490     269,823
L7  flags and quarters without load enables        2,490     269,279
L8  cost plus penalty formed in the ACS cycle      2,373     265,255
=== ============================================== ========= ============

The reasons why no lane output can change are the following.

- L1. Each lag registers ``|e| - |l|`` of its entering and leaving
  differences, which lies in -65,535 to 65,535, as a 17-bit value and a
  carry (18 flops in place of 34), which the sum adds with the carry in.
  Release 2.2 added the same number modulo 2^20.
- L2. Cost compression and the ACS read the copy that the window loads with
  sample 0. Sample 0 of a line enters the window at beat 30 or later, and the
  pipeline after the window never stalls, so the last sample of the line
  before has left the ACS at least 24 cycles earlier. A restart at beat 542
  reloads the line copy while sample 511 is still in flight, so that copy
  stays.
- L3. The metric spread between lags of one sample is at most
  ``(LAGS-1)(P+63)``, 3,816 at 13 lags and ``P`` = 255. With a step penalty
  added, every compared difference lies in -3,816 to 4,071, inside the
  13-bit range of -4,096 to 4,095, so every comparison gives the true order.
  The width is ``clog2((LAGS-1)(255+63) + 256) + 1`` and is 14 at 16 lags.
  Section 2.3's modulus is 2^13 in release 4.0.
- L4. The quarter registers are read only in the cycle after the last
  sample, and the metrics are next written by sample 0 of a later line at
  least 30 cycles after it.
- L5. The lag register holds only lags 0 to 12, so fields 13 to 15 are never
  selected. Macro 3 still writes zero in its bits 31:8.
- L6 and L7. In every cycle with a valid bit the register takes the value it
  took in release 2.2, and in every other cycle it takes its own value (a
  sum adds zero, a metric adds the stay candidate and zero), or it is read
  only with its stage's valid bit. Addresses, pointers and configuration
  copies keep their enables, so the macro pins move as in release 2.2.
- L8. The same sum of cost and penalty is added to the same metrics in the
  same cycle. The add moves from the stage before into the ACS cycle, beside
  the loop and not in it.

The memory addressing, the write interlock and both clock gates are those of
release 2.2. A property check proves at the macro pins that no write passes
the read of the word that the line before stored there (Kiewa-DPT
verification, section 10).

7.4 Top changes
---------------

The top's changes are listed below with the synthesized standard-cell area
after each, cumulative from release 2.2's 331,221 um2 and 3,970 registers.

=== ============================================== ========= ============
No. Change                                         Registers Area (um2)
=== ============================================== ========= ============
T1  12-bit displacement and 15-bit strain from the 3,338     281,546
    fit to the output, strain differences from the
    window, a narrower output buffer
T2  two divider steps at once, from three          3,338     283,623
    trial subtractions
T3  fit input registers and zero flags removed,    3,242     278,115
    feed spare entries without a configuration
T4  input split data registers load without        3,242     278,094
    ``rf_valid``
T5  strain sum as one adder tree                   3,242     278,073
=== ============================================== ========= ============

The reasons why no top output can change are the following.

- T1. Displacement ``256*t + off`` lies in 0 to 3,072 (section 2.6), so
  release 2.2's bits 15:12 are always 0 and ``out_data`` takes them from a
  constant. ``|S|`` is at most 10 times 3,072 and strain lies in -8,192 to
  8,192, so 16-bit ``S``, a 20-bit partial product and 15-bit strain are
  exact, and the strain's bit 15 repeats its sign. Each difference register
  of release 2.2 always equalled the difference of two current window taps,
  so the sum reads the taps.
- T2. For a remainder ``r`` below the divisor ``d`` the trials ``2r-d``,
  ``4r-d`` and ``4r-3d`` are formed at once, and their signs select the
  quotient pair and the remainder of release 2.2's two restoring steps, bit
  for bit. Every lag with every triple of costs gives release 2.2's
  displacement (``make compare-fit-4p0``).
- T3. Every data register of the fit loads in every cycle, so the data runs
  one cycle ahead of its valid bit and a 12-bit output register takes the
  cycle back. A zero offset enters the divider as 0 divided by 1. A feed's
  spare entry always holds its lane's newest beat, whose configuration is
  the input split's head file or the file of the last beat that every lane
  took, which the split keeps.
- T4. ``rf_ready`` high means that the spare entry is empty, and an entry
  loaded without a beat keeps its valid bit low.
- T5. The sum is the same function written as one list of taps.

The crossings, the clock mux, the reset synchronizers, the ring node and the
registers on the lane ports are those of release 2.2.

7.5 Flow changes
----------------

Three changes of the flow serve release 4.0 alone.

- Tie cells. Repair gives every tied input a tie cell of its own, about 250
  a macro for the BIST and unused inputs. After repair the tied pins of each
  macro share one tie cell for every eight pins along its edge, and their
  nets are held from later repair. On release 2.2's RTL this left 316 tie
  cells in the lane in place of 1,231, and 7,639 um2 less routed cell area.
- Scan repeaters. A lane's scan outputs cross up to 1.5 mm of the column to
  the south edge and are held to the functional port budget. Repair does not
  count these paths against that budget and shrank their buffers to buf_1,
  which missed it by 0.390 ns. A held buf_8 at each lane scan pin meets it
  with +0.331 ns.
- Lane views. The lane's timing views are characterized on sign-off's
  extraction at each corner's RC, and every arc is made 20 ps harder, so that
  no view is faster than flat timing (section 7.7).
- One cell Liberty and one extraction. Sign-off of release 4.0 reads the
  kit's cell Liberty (revision 0.1.4), as the flow, the views and the own
  checks do, and the ECO stages time on the same extraction as sign-off
  (run 03 of the release 4.0 records).

7.6 Expected area
-----------------

Release 2.2's sign-off area was 1.303 times the lane's synthesized
standard-cell area and 1.374 times the top's, which the scan swap, repair
and the clock tree add. At those ratios release 4.0's synthesis gives about
345,500 um2 for the lane and 382,000 um2 for the top. The shared tie cells
take about 5,000 um2 off the lane and 2,400 um2 off the top (1,050 and 512
tied macro pins on 135 and 66 cells). The ratios also scale cells whose
count does not fall, such as the spare cells, the antenna diodes and the
port buffers, so the top's estimate is a little low. Run 02 of the release
4.0 records gives the measured figures.

7.7 Lane views
--------------

The lane's timing views of release 3.0 were characterized on the router's
extraction at nominal RC for every corner, while flat timing and sign-off
use the extraction rules with capacitance 1.12 times nominal at the slow
corner and 0.88 times at the fast. The lane's own clock tree then read
1.294 to 1.568 ns of latency in the slow view against 1.343 to 1.632 ns on
sign-off's parasitics, and the slow view's clock-to-output arcs were up to
229 ps shorter than flat timing (0.09 ns at ``scan_out[1]``). Release 4.0's
views are timed on the sign-off extraction that the hand-off writes, and a
guard of 20 ps covers the difference that remains between the view and flat
timing on the same parasitics. That difference was 4.2 ps on release 3.0's
lane and 12.6 ps at one output of release 4.0's final lane (run 03 of the
release 4.0 records), which the first guard of 10 ps did not cover. ``make check-views`` compares every lane pin
of the four placements, flat and with the views, and fails where a view makes
setup at slow or hold at fast easier than flat timing. On release 3.0's views
it fails with 478 findings, and on views made by release 4.0's method from
release 3.0's lane it passes, with the views 5.8 to 12.8 ps harder than flat.

7.8 RTL freeze
--------------

The first full pass of release 4.0 (run 02 of the release 4.0 records)
signed off the lane and met every target of the top's own checks with the
RTL of sections 7.3 and 7.4, and its outline meets 54% utilization, about
2:1 and the 40 um channels. The RTL of release 4.0 is frozen as the files
of ``r4p0/rtl`` at commit 0a43c2e, which add the reset crossings of
section 8 to those of commit d2ab194. A later change needs a reason from a
report, a review or a failing test. The frozen outline is given in
Kiewa-DPT floorplan and clocking, section 11.5.

8 Reset crossings, releases 3.0 and 4.0
=======================================

Releases 3.0 and 4.0 carry the two held-data crossings of section 4.2, and
releases 1.0 to 2.2 keep the earlier logic (Kiewa-DPT release notes, section
10). The earlier logic let a reset of either domain complete a transfer with
a word taken before the reset, and let an asynchronously asserted reset reach
a held-data load enable, the held data and a request between clock edges.
The table below gives the change by module.

==================== ===========================================================================
Module               Change
==================== ===========================================================================
``dpt_handshake``    The source takes its word into the held data at one edge (``taken``) and
                     raises the request at the next. It takes a word only while its input
                     ``src_peer_up`` shows the destination out of reset, and withdraws the
                     request while it does not. The request synchronizer leaves reset at 1, and
                     the destination loads only once it has seen the request low (``armed``).
``dpt_ring_node``    The core's state arrives as ``core_up``, a synchronized signal, in place of
                     an asynchronous copy of ``rst_n``. While it is low the file is held
                     pending, the clear request is held at 0 and the status copy reads 0, all
                     as synchronous clears. The ring reset alone clears them asynchronously.
``kiewa_dpt``        Two-flop synchronizers carry each domain's synchronized reset to the other
                     (``u_core_up_ring`` from ``core_rst_n``, ``u_ring_up_core`` from
                     ``ring_domain_rst_n``). ``u_core_reset_ring`` and the gating of the
                     configuration source by it are removed.
==================== ===========================================================================

Each transfer takes one source-clock period longer to start, so the bound of
the clear in section 2.11 grows from 21 ring-clock plus 21 core-clock periods
to 23 plus 23 (588 ns to 644 ns at 8.00 ns), and the window of section 2.10
and the status trail of interface section 3.2 keep their 12 plus 12 periods.
The logic adds six flops to the top level and none to the lane. Release
3.0 takes the change as ``eco/crossing-resets.patch`` on release 2.2's
sources, and release 4.0 in its files in ``r4p0/rtl``. Both top levels were
laid out again from synthesis, and their lanes are unchanged.

