.. ===========================================================================
.. interface.rst  Ports, handshakes and registers of Kiewa-DPT
.. ===========================================================================

==============================
Kiewa-DPT interface
==============================

1 Top-level ports
=================

The ports of ``kiewa_dpt`` are listed below. Inputs are sampled and outputs
change on the rising edge of their clock.

==================== ===== ======= ========== ====================================================
Port                 Dir   Width   Clock      Function
==================== ===== ======= ========== ====================================================
``clk``              in    1                  core clock, southwest corner
``rst_n``            in    1       async      core reset, active low
``ring_clk``         in    1                  ring clock, north edge
``ring_rst_n``       in    1       async      ring reset, active low
``rf_valid``         in    1       clk        input beat valid, west edge
``rf_ready``         out   1       clk        input beat ready
``rf_first``         in    1       clk        beat 0 of an input line
``rf_data``          in    128     clk        pre and post samples of four lanes
``out_valid``        out   1       clk        output beat valid, east edge
``out_ready``        in    1       clk        output beat ready
``out_first``        out   1       clk        beat 0 of an output line
``out_data``         out   128     clk        displacement and strain of four lanes
``ring_in_valid``    in    1       ring_clk   ring nibble valid, north edge
``ring_in_data``     in    4       ring_clk   ring nibble
``ring_out_valid``   out   1       ring_clk   forwarded nibble valid
``ring_out_data``    out   4       ring_clk   forwarded nibble
``scan_en``          in    1       clk        scan shift enable, south edge
``scan_mode``        in    1       static     scan mode, also selects the ring clock
``scan_in``          in    40      clk        scan chain inputs
``scan_out``         out   40      clk        scan chain outputs
==================== ===== ======= ========== ====================================================

2 Streams
=========

2.1 Handshake
-------------

``rf_*`` and ``out_*`` are valid/ready streams. A beat transfers on a rising
edge of ``clk`` where valid and ready are both high. The block holds
``out_data`` and ``out_first`` steady while ``out_valid`` is high and
``out_ready`` is low, and never lowers ``out_valid`` before the beat is taken.
The block does not need the same of ``rf_valid``. Its ready outputs do not
depend on the valid inputs in the same cycle.

2.2 Input beats
---------------

Lane ``k`` takes its pre sample from ``rf_data[32k+15:32k]`` and its post
sample from ``rf_data[32k+31:32k+16]``. Samples are 16-bit two's complement.
``rf_first`` marks beat 0 of a 544-beat line. Section 2.9 of the specification
gives the framing rules for a missing, early or late flag.

``rf_ready`` is low while ``rst_n`` is low and after a core reset until the
configuration file has arrived from the ring node. After a core reset,
``rf_ready`` rises within 8 ring-clock periods plus 8 core-clock periods after
the later release of ``rst_n`` and ``ring_rst_n``, unless a stall holds it. It
also falls when a lane's memory interlock holds input back, or when the output
stalls far enough to fill the pipeline.

2.3 Output beats
----------------

Lane ``k`` returns displacement on ``out_data[32k+15:32k]`` and strain on
``out_data[32k+31:32k+16]``, both signed 16-bit. Displacement has eight
fractional bits (samples) and strain twelve. ``out_first`` marks beat 0 of a
512-beat line, which is sample 0, the shallowest. ``out_valid`` is low while
``rst_n`` is low.

From release 1.1 a sample tracked at lag 0 carries a displacement from 0 to
+128 (half a sample), and one tracked at lag ``LAGS``-1 a displacement from
``256*(LAGS-1) - 128`` to ``256*(LAGS-1)``, by the edge rule of the
specification's section 2.5. Release 1.0 gave exactly 0 and
``256*(LAGS-1)`` there. The range of displacement, the beat order and the
latency are unchanged.

3 Register ring
===============

3.1 Frames
----------

The ring carries 4-bit nibbles at ``ring_clk``. A frame is a run of exactly
six nibbles with ``ring_in_valid`` high, preceded and followed by at least one
cycle with it low. The nibbles are listed below.

======= =================================================================
Nibble  Content
======= =================================================================
0       node address; this node answers to 1
1       bit 3 write (1) or read (0), bits 2:0 register address
2       data bits 3:0
3       data bits 7:4
4       data bits 11:8
5       data bits 15:12
======= =================================================================

A nibble taken at a rising edge of ``ring_clk`` is driven on ``ring_out_*``
from the second rising edge after it, so the next node takes it three edges
after this node did.
A run whose nibble 0 is 1 and whose nibble 1 asks for a read has its nibbles 2
to 5, as far as they exist, replaced by the value that the register held when
nibble 1 arrived. The decision rests on nibbles 0 and 1 alone, because the
run's length is not known when nibble 2 leaves, so a read run of five or seven
nibbles is answered too. A write frame addressed to this
node is forwarded unchanged and writes the register in the cycle after its
last nibble. A run of valid nibbles that is shorter or longer than six is
forwarded unchanged and writes nothing. Frames with another node address are
forwarded unchanged.

3.2 Registers
-------------

The register map is given below. Bits not listed read as 0 and are ignored on
write.

===== ============== ====== ======= ========================================================
Addr  Name           Access Reset   Content
===== ============== ====== ======= ========================================================
0     PENALTY        RW     0x0008  bits 7:0, step penalty ``P``
1     COST_SHIFT     RW     0x0008  bits 3:0, ``cost_shift``
2     LINE_COUNT     RO     0x0000  bits 15:0, output lines sent since the core reset, modulo 2^16
3     STATUS         RW1C   0x0000  bit 0 framing error (write 1 to clear), bit 1 core configured
4-7   (none)         RO     0x0000  reads as 0
===== ============== ====== ======= ========================================================

LINE_COUNT counts an output line when its beat 511 is taken. STATUS bit 1 is
high once the core has left reset and received the file. Both read values
come from the core through the status handshake and trail the core by at most
12 ring-clock periods plus 12 core-clock periods. After a ring reset both read
0 until the core's state has reached the ring node, which it does within 12
ring-clock periods plus 6 core-clock periods after ``ring_rst_n`` rises, and
they trail the core as above from then on. A read whose nibble 1 is taken at
the fifth rising edge of ``ring_clk`` after ``rst_n`` falls, or later, returns
0 until the core has left reset and sent its new state.

A write to STATUS with data bit 0 at 1 clears the framing error bit in the
core. A write with bit 0 at 0 has no effect, and the other data bits of a
write to STATUS are ignored, bit 1 included. Writes to LINE_COUNT and to
addresses 4 to 7 are ignored. The clear travels to the core with the
configuration file, which is sent again with the values that PENALTY and
COST_SHIFT hold. LINE_COUNT, STATUS bit 1 and the configuration are unchanged
by a clear. Section 2.11 of the specification gives the time after which a
read returns bit 0 as 0 and the errors that a clear removes.

3.3 Reset behaviour of the ring
-------------------------------

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and received nibbles
are dropped. After release the decoder drops nibbles until it has seen
``ring_in_valid`` low, so it never starts inside a frame. A frame in progress
at the release is neither forwarded nor acted on. The decoder leaves reset at
the second or third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A
frame whose nibble 0 is taken at one of the first three edges is therefore
dropped, and a frame whose nibble 0 is taken at the fifth edge or later is
handled. A frame that starts at the fourth edge can go either way.

4 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

========================================== ================================================================
Case                                       Outcome
========================================== ================================================================
Write and read of one lane memory address  Never in one cycle. The next line's write waits until the
                                           backtrack has read the address (specification section 3.2).
Write and read of one reorder address      The same rule, with the write of line ``n+1`` waiting for
                                           the read of line ``n``.
Configuration write at a line boundary     The line uses the old or the new file, the same in all four
                                           lanes, within the window of specification section 2.10.
Configuration write in mid-line            The line in progress keeps its file, and the next line whose
                                           beat 0 comes after the window uses the new one.
Two writes close together                  The file is sent after each write. A line uses a file that
                                           existed, and the last write wins.
Ring frame during a ring reset             Dropped, not forwarded, no register changes.
Ring frame during a core reset             Handled as usual, except a STATUS clear (below). The file is
                                           sent when the core leaves reset.
Core reset during a configuration transfer The core loads the whole file before the reset acts, or
                                           nothing, and never loads the cut transfer's file after the
                                           reset. The ring node sends the file again once it sees the core
                                           out of reset, and that copy raises ``rf_ready``.
Ring reset during a transfer               The core loads the whole file or nothing, then receives the
                                           reset values. A status transfer that the reset cuts is
                                           withdrawn, and both status registers read 0 until the core's
                                           state has arrived (section 3.2).
Misplaced ``rf_first``                     Specification section 2.9.
LINE_COUNT read as a line completes        The old or the new count.
Framing error in the cycle of a clear      The error wins and bit 0 stays set. Specification section 2.11
                                           gives the outcome at the ports from the edge at which the beat
                                           leaves the skid buffer, or with no stall from the edge that
                                           accepts it.
STATUS clear during a core reset           Dropped. The core reset has cleared bit 0, which reads 0 once
                                           the core has sent its new state, and an error found after
                                           ``rf_ready`` rises is kept. A clear on its way when the reset is
                                           asserted gives the same result.
STATUS clear after ``rst_n`` rises         Edges are rising edges of ``ring_clk`` after ``rst_n`` rises. A
                                           clear whose last nibble is taken at the first edge or earlier is
                                           dropped, one taken at the fifth edge or later is handled, and
                                           one taken at the second to fourth edge can go either way. A
                                           beat that sets the bit after ``rf_ready`` rises is kept if the
                                           clear was dropped. If the clear was handled, the error is
                                           removed when its beat leaves the skid buffer within the time
                                           after the rise of ``rf_ready`` that specification section 2.11
                                           gives, and otherwise follows the windows of that section. For a
                                           clear at the second to fourth edge both outcomes are allowed.
                                           Without such a beat,
                                           bit 0 reads 0, the configuration is unchanged and ``rf_ready``
                                           rises as after any core reset.
STATUS clear during a ring reset           Dropped with its frame. A clear written before the reset that
                                           the handshake has not taken is dropped too. Bit 0 keeps its
                                           value in the core and reads it again after the status transfer
                                           that follows the reset.
STATUS clear after ``ring_rst_n`` rises    A clear frame in progress when the decoder leaves reset is
                                           dropped, and bit 0 keeps its value. A clear frame that starts
                                           after ``ring_in_valid`` has been low is handled as usual.
                                           Section 3.3 gives the edges.
Ring reset during a clear's transfer       The clear acts with its file or is lost with it, and either
                                           outcome is allowed. The file sent after the reset carries the
                                           reset values and no clear.
Clear while a file transfer is in flight   The clear waits for that transfer and goes with the next file.
                                           The bound of specification section 2.11 counts this case, and
                                           bit 0 reads 0 within it on the conditions given there.
Two clears close together                  One file carries both if the later write takes effect before the
                                           handshake has taken the earlier clear, and otherwise a second
                                           file follows. Bit 0 reads 0 within the bound counted from the
                                           later frame, on the conditions of specification section 2.11.
Clear next to a configuration write        One file carries both if the later write takes effect before the
                                           handshake has taken the file of the earlier, and otherwise two
                                           files follow in the order written. The lines take the new values
                                           within the window of specification section 2.10, counted from
                                           the configuration write. Bit 0 reads 0 within the bound of
                                           section 2.11, counted from the clear and on the conditions given
                                           there.
Clear while flagless beats are dropped     A beat without ``rf_first`` after beat 543 sets the bit once,
                                           when it leaves the skid buffer. The beats dropped after it, and
                                           the beat with ``rf_first`` that ends the dropping, do not set it
                                           again. A clear removes that error as specification section 2.11
                                           gives for the beat that set it, and bit 0 then reads 0 within
                                           the bound of that section while beats are still dropped, on the
                                           conditions given there.
STATUS read as a clear lands               The old or the new value of bit 0. Once a read whose nibble 1 is
                                           taken at or after the bound of specification section 2.11
                                           returns bit 0 as 0, every later read does too, until a reset is
                                           asserted or a beat that sets the bit leaves the skid buffer
                                           after the last nibble of the clearing frame (with no stall, a
                                           beat accepted after it). Every status word that lands after the
                                           bound was taken after the clear acted. An earlier read can
                                           return 0 and a later one 1, when a status word taken before the
                                           clear acted lands between them.
========================================== ================================================================

5 Lane ports
============

The ports of ``dpt_lane`` are listed below. Every input but ``trk_ready`` goes
straight to a register, and every output comes from one. ``trk_ready`` drives
the enables of the lane's output skid buffer directly.

===================== ===== ======= ============================================
Port                  Dir   Width   Function
===================== ===== ======= ============================================
``clk``               in    1       core clock
``rst_n``             in    1       reset, already synchronized by the top
``in_valid``          in    1       input beat valid
``in_ready``          out   1       input beat ready
``in_first``          in    1       beat 0 of a line, restarts the lane's line
``in_pre``            in    16      pre sample
``in_post``           in    16      post sample
``cfg_penalty``       in    8       penalty, taken with ``in_first``
``cfg_cost_shift``    in    4       cost shift, taken with ``in_first``
``trk_valid``         out   1       track sample valid
``trk_ready``         in    1       track sample ready
``trk_lag``           out   4       lag ``t(s)``
``trk_cost_prev``     out   6       ``C(s,t-1)``, ``C(s,2)`` at lag 0
``trk_cost``          out   6       ``C(s,t)``
``trk_cost_next``     out   6       ``C(s,t+1)``, ``C(s,LAGS-3)`` at ``LAGS``-1
``scan_en``           in    1       scan shift enable
``scan_mode``         in    1       scan mode
``scan_in``           in    8       scan chain inputs
``scan_out``          out   8       scan chain outputs
===================== ===== ======= ============================================

Track samples leave in the order 511 down to 0 for each complete line, and a
line that is abandoned by ``in_first`` produces none. At an edge lag the slot
of the missing neighbour carries the cost two lags inward, as section 2.4 of
the specification gives. This is the change of release 1.1, and release 1.0
carried 0 there. Port names, widths and timing are those of release 1.0.
