.. ===========================================================================
.. design_review.rst  Review findings and the tests that cover them
.. ===========================================================================

=============================
Kiewa-DPT design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. The table below lists each fault that was shown with a failing
case, its fix in the specification, and the testbench run or layout run that
covers it. Testbench runs are named by their ``+test`` plusarg.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
R1    A fit that repeats the edge cost beyond lag 0 and lag        serious   Offset 0 at both edge lags and wherever the parabola has     model self-test of the three cases; ``edges``
      ``LAGS``-1 always reads -0.5 at lag 0, so a displacement               no minimum (denominator not positive).                       (displacement ramp 0 to 2 samples, no strain spike)
      ramp steps by one sample and strain spikes. Costs
      10, 30, 20 gave +0.17 toward the worse neighbour.
R2    A configuration change at a line boundary reached the ACS    serious   Configuration travels with beat 0, and cost compression and  ``config`` (penalty and shift changed at every
      while samples 510 and 511 of the previous line were still              ACS load it when sample 0 reaches them.                      boundary, checked against the model)
      there.
R3    A reset of one domain left the core and the ring file        serious   The ring file is the master, sent again after either reset;  ``reset_core``, ``reset_ring``, ``reset_sweep``
      disagreeing, so lines used values that readback did not                ``rf_ready`` stays low until it arrives.
      show.
R4    A ring reset released mid-frame took a data nibble as a      serious   The decoder waits for ``ring_in_valid`` low after reset.     ``reset_ring`` (release in each nibble),
      header, and a core reset mid-line misframed every later                Line flags, dropped beats until ``rf_first``, sticky error.  ``framing``, ``reset_core``
      line.
R5    A forward enable tied to input beats stranded the last       serious   Later stages move on their own valid bits, and each clock    ``tail`` (one line then 5,000 idle cycles, and
      samples of a line, and a closed backtrack gate stranded                gate stays open while its stage holds data.                  ``out_ready`` low over the last beats), and the
      samples 1 and 0.                                                                                                                    gate check of both gates in ``tail`` and ``stalls``
R6    Strain at sample 0 needs samples 0 to 8, so the latency      minor     Latency table corrected to 561 cycles.                       ``workload`` (latency measured and asserted at 600)
      table was 4 cycles short.
R7    Unshared clock tree on both sides of a top-to-lane path      serious   Lane budgets carry 0.26 ns of OCV in each direction, and     flat setup and hold through the lane pins at both
      costs 0.26 ns, not 0.13 ns, so a lane that met its budget              column port registers branch close to the lane pins.         corners at all four placements (layout runs)
      failed flat hold.
R8    The reorder macros at the top had no supply connection,      serious   A local Metal5 strap grid over both reorder macros.          ``check_power_grid`` and the sign-off grid, macros
      because no top strap crossed their Metal4 pins.                                                                                     and ir checks at the top
R9    Read-word registers on the gated branch could not share      minor     Capture registers on the macro's ungated branch, within      slow-corner path from ``B_CLK`` to the capture
      the macro's last clock branch, which cost 0.3 ns.                      0.2 ns of its clock pin.                                     registers (lane placement run)
R10   Global-route adjustments left about 128 usable tracks in     minor     Low routing adjustment in the channels, trunk kept out,      global-route congestion over both channels at the
      a 40 um channel, fewer than a 130-signal bus.                          part of a bus at the die edge if needed.                     top
===== ============================================================ ========= ============================================================ ====================================================

2 Second review
===============

A second reading of the plan found the cases below. Each is settled in the
specification, and the table names the test that covers it.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
S1    An early ``rf_first`` restarted the top's beat count but     serious   ``in_first`` in the lane's input group restarts its beat     ``framing`` (flag at beat 300, later lines aligned)
      not the lanes', which had no line-start input, so every                count, sums and metrics.
      later line was misframed.
S2    After an abandoned line, the replacement wrote in the        serious   Address direction changes only after a line has written      ``framing`` (replacement while the backtrack runs)
      other direction and overwrote a good line before its                   sample 511, and the memory assertion checks every write.
      backtrack read it.
S3    The output bus was said to miss its 4.3 ns budget once       wrong     The budget counts from the mean clock arrival at the         top sign-off run 05, commit 17c9686     
      clock insertion is counted.                                            registers, so insertion does not use it. The output stage
                                                                             still has its own register at the column's east side.
S4    A ring reset during a configuration transfer could load a    serious   Held data without reset, a change only while both sides are  ``reset_sweep``: each reset alone and both at 40 ns
      mix of old and cleared bits into the core.                             idle, and a side leaving reset waits for the other.          in every core and ring cycle of a configuration
                                                                                                                                          and a status transfer (171 pulses). Random starts
                                                                                                                                          of seeds 11 to 15 in the verification document 1.4
S5    A registered ``trk_ready`` at the lane pin loses or          serious   ``trk_ready`` drives the output skid buffer's enables        ``stalls`` (``out_ready`` stalls reach the lanes)
      repeats track samples.                                                 directly. It keeps the common 3.00 ns input budget,          and the lane sign-off slack from ``trk_ready``
                                                                             whose inside share holds its longer path.
S6    An ``rf_first`` at beat 542 or 543 abandoned a line that     minor     A line is complete once beat 541 is accepted. A later flag   ``framing`` (flags at beats 541, 542 and 543)
      may already have been sent.                                            sets the error bit and the line is still output.
===== ============================================================ ========= ============================================================ ====================================================

3 Release 1.1 edge fit
======================

The edge-lag fit of release 1.1 (specification, sections 2.4 and 2.5) was
reviewed before its RTL was written, by working the track moving between
the edge lag and two lags inward, lag ``LAGS``-1 at 13 lags, zero and
negative denominators, ties, saturated costs, the clamp, abandoned lines,
configuration changes at the line boundary and each reset in mid-line
through the rule and the release 1.0 pipeline. Abandoned lines,
configuration changes and resets gave no fault, because the change adds no
state and no memory read. The table below lists the faults that were shown
and the test that covers each. Tests of the ``edges`` run and the model
self-test are those of the release 1.1 testbench.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
E1    At lag 0 the costs 20, 10, 10 gave offset 0 while 20, 10,    moderate  The full half sample where the inner line does not rise and  model self-test (20,10,10), (20,10,0), (20,10,11)
      11 gave +128, so one count of cost moved the output by half            the cost falls from the edge lag inward.                     and (63,40,40) at both edges, 16 and 13 lags;
      a sample, although the lower costs lay inward.                                                                                      ``edges`` (lanes held at penalty 255 reach the case
                                                                                                                                          at lag 0 and at the top edge)
E2    A cost floor reads as an offset: costs 0, 1 and 3 at a true  minor     None, since three costs on one side cannot tell a floor      model self-test (0,1,3) gives 64 at both edges;
      delay of 0 give +64, where release 1.0 gave exactly 0.                 from an offset. The limit is stated in section 2.5.          ``edges`` reports the worst error of a lane held
                                                                                                                                          at delay 0 under noise (not bounded)
E3    The rule's figures were single draws of one stimulus and     minor     The run record of the choice gives the commit, the seed and  run 01 of the ECO records; the ECO sign-off goals
      named no run. Other seeds give other worst samples.                    the copy of the model, and section 2.5 calls the figures     on the ``edges`` figures
                                                                             worst samples, not bounds.
E4    The text used one name for the offset and for the cost       minor     The floor is named ``f``, and a V returns ``floor(256*d)``.  text only
      floor, and claimed an exact result where the quotient is
      truncated.
E5    The release 1.0 documents still said that both edge lags     minor     Finding R1, the verification summary and the README name     text only
      give offset 0.                                                         release 1.1's rule.
===== ============================================================ ========= ============================================================ ====================================================

Finding R1 of the first review holds for release 1.0. From release 1.1 the
edge lags follow the rule of section 2.5, and the parabola's zero case stays
for the inner lags.

4 125 MHz grade budgets
=======================

The derivation of the 125 MHz grade (Kiewa-DPT lane port budgets, section 5)
was reviewed against the requirements and the implementation plan alone,
before the grade's figures were known, by working ordinary operation at 8.00 ns, the
resets, the crossings, the change between shift and functional mode, and
the budgets across the lane boundary at all four placements and both
corners. Ordinary operation (line rate, latency and rate are counted in
cycles), the inside share, the port classes, the hold budgets and the
crossing bounds gave no fault. The table below lists the faults that were
shown, as the section stood at commit fe9e132, and what covers each.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
G1    The windows were to be accepted if each moved by less than   moderate  The rule was dropped. The windows, A, B and all four         ``make clock-windows`` in the grade's build (run 01
      the thinnest margin (0.125 ns). Lane latest and column                 margins of section 4.2 are taken from the grade's routed     of the grade records and the release run), which
      earliest each moving 0.07 ns, or a lane window widening by             layouts at all four placements and both corners (section     fails on a negative margin
      0.30 ns, makes input hold at fast -0.015 or -0.025 ns. The             5.3).
      premise that the tree does not change was also wrong, since
      the grade is synthesized and placed again.
G2    Starting the ring chain on a core flop puts a second domain  moderate  Kept, with the cause measured. Port 39 already mixed 106     sign-off crossings and shift-mode hold; ``check-scan``
      boundary into chain 39, where the implementation plan                  ring flops with 388 core flops in releases 1.0 and 1.1       shifts every chain; scratch layout without the head
      (section 7) gives the ring flops chains of their own, and              (open item). The head flop moves the check onto the core     (+0.096 ns, the top's worst path) against the
      the check could instead take an exception on a path that               clock with latency on both sides and keeps the port's        grade (path off the worst list), run 01 of the
      carries no data while scan_en is low.                                  budget timed. An exception would stop timing a port that     grade records
                                                                             the requirements budget.
G3    The memory reads were said to keep slack through the         minor     The text gives the read time and the arithmetic, and says    text only
      macros' internal clock buffers, which read as if the tree              that the tree balances the macro clock pins.
      balanced the macros' internal nodes. The slack is positive
      because 0.927 and 0.829 ns exceed 0.70 ns.
G4    The loop was called fixed from an ideal-clock placement      minor     Section 5.5 gives the routed and extracted +0.546 ns, and    ``make path-classes`` in the grade's build
      figure, and the inside-path table of section 5.2 gave                  section 5.2 gives the grade's own lane paths beside the      (run 01 of the grade records)
      release 1.1's lane with one row from release 1.0.                      moved release 1.1 figures.
G5    The rules of section 5.5 said shift setup loses nothing,     minor     Section 5.4 states that every bound of one core period       ``make path-classes`` (shift reset +2.045 ns at
      while the shift reset bound into the lanes moves from                  moves with the period in both modes, and gives the shift     slow), run 01 of the grade records
      +3.548 to +2.848 ns with the core period.                              reset figures.
===== ============================================================ ========= ============================================================ ====================================================

5 Release 2.1 read gating and spare cells
=========================================

The read gating (specification, section 3.7) and the spare-cell plan
(floorplan, section 8.1) were reviewed against the requirements and the
implementation plan alone, as the sections stood at commit 23460fc, by
working concrete cases through them. Steady reads, the first step of a line,
stalls of one and two cycles, the edge lags with their inward costs, a reset
in mid-line, the macro table for 13 lags, the mean of 1.958 macros a step,
the cluster's cells, width, area and tie fanout, and the utilization gave no
fault. The table below lists the faults that were shown and what covers each.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
H1    The power estimate gave 12.76 and 6.25 mW of reads at        moderate  Section 3.7 gives the workload's step rate (3,072 steps a    sign-off power of the routed lane, 44.77 mW against
      "8.00 ns" without the step rate. Four macros at 36.01 pJ               lane in 4,336 cycles, 0.709 a cycle), the grade's clock      51.85 mW (run 02 of the release 2.1 records), and
      every cycle give 18.0 mW, so the figures did not follow                and the source of the goals (release 2.1's limits), and      ``make bench-read-profile`` (run 01)
      from the section's inputs, and the choice of the wider                 derives 6.25 and 7.73 mW from them. The wider window
      decode could not be judged. The goals had no source in the             misses the lane's goal (46.8 mW).
      section.
H2    At the top, tile centres fall on rows only in the column,    moderate  The placement script adds clusters where free row sites      ``check-targets`` spare-cell section on the routed
      while margins and channels hold port buffers and                       lie beyond 1.2 pitches of every point. The top's farthest    top (run 02)
      repeaters. The first layout had a cell 375 um from the                 cell moved from 375 to 251 um, against a derived bound of
      nearest cluster against the 215 um given.                              252 um. The lane is unchanged.
H3    Spare flops were recognised by name alone, so a used spare   minor     Section 8.1 lists the five inputs a fix must reconnect.      ``check-scan`` on a netlist copy with one spare
      flop left off the chains, or clocked but skipped by the                ``check-scan`` accepts a spare flop off the chains only      flop's clock moved to ``clk``, which fails
      clock reports, would pass. The fix procedure named only                when its clock is on a tie-low net, and the clock reports    (run 02)
      the clock and the chain, and left ``RESET_B`` and ``SCE``              skip a spare flop only when it carries no clock.
      on the tie-low net.
H4    The new enable paths were said to be timed for hold at the   minor     Section 3.7 times hold at both corners and notes that the    sign-off slack at slow and fast on the routed lane
      fast corner. The requirements time hold at slow too, and               enable pins' requirement is largest at slow. Hold repair     (run 02), and the hold-buffer share of
      the macro's enable hold (0.45 to 0.50 ns at slow) exceeds              on them counts in the hold-buffer share.                     ``check-targets``
      the one-gate path from ``read_enable``.
H5    Section 8.1 said a wire from a spare cell adds well under    minor     Section 8.1 gives 0.15 to 0.35 ns at slow for the            text only
      0.1 ns at slow. At 17.7 to 33 fF (190 um of Metal2) the                single-drive gates at the measured distances, and drives
      kit's slow Liberty gives +0.19 to +0.35 ns for                         the long leg of a fix from the cluster's buffer.
      ``sg13g2_o21ai_1`` and +0.17 to +0.31 ns for
      ``sg13g2_xor2_1``.
===== ============================================================ ========= ============================================================ ====================================================

6 Release 2.2 framing-error clear
=================================

The clear's sections (specification, sections 2.9 to 2.11, and interface
specification, sections 3 and 4) were reviewed against the requirements and
the implementation plan alone, by working concrete cases through them cycle
by cycle. The review recomputed the bound of 21 ring-clock plus 21
core-clock periods (602.7 ns at 8.70 ns) and found it and its worst case
right. The time by which the clear acts (9 ring plus 13 core periods), the
window of section 2.10, LINE_COUNT, the 40 ns reset lengths and the ring
port's edges after a ring reset gave no fault. The table below lists the
faults that were shown and what covers each.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
J1    A clear written while the status handshake is idle lets the  serious   The claim that a read never returns to 1 holds only for      ``framing``: 102 timed STATUS reads as a clear
      resend take the word with bit 0 still set, so reads before             reads at or after the bound of section 2.11, until a reset   lands, alone, behind one or two configuration
      the bound went 0, 1, 0 with no reset, against the row that             or a beat that sets the bit leaves the skid buffer after     transfers and next to a line end's status
      said a read never returns to 1.                                        the clearing frame.                                          transfer
J2    A clear right after ``rst_n`` rises was dropped or handled   serious   The row gives the windows in ring edges after ``rst_n``      ``reset_core``: a clear whose last nibble lands at
      by the resolution of the ring node's reset synchronizer                rises (dropped up to edge 1, either at edge 2, handled from  edges 1 to 6 after ``rst_n`` rises, with errors
      alone, so an error found after ``rf_ready`` rose was kept              edge 3), and what a handled clear removes, and "the same     from the first beats
      or removed for the same stimulus, against "the same result             result at the ports" is gone.
      at the ports".
J3    No section gave when a beat sets the bit, so "any other      moderate  Section 2.9 sets the bit when the beat leaves the skid       ``framing``: the same-cycle race, an ``rf_first``
      error can leave the bit set or clear" let a design that                buffer (one core period after acceptance without a stall),   beat swept from 3 cycles before to 36 after the
      cleared only the ring's copy pass.                                     and section 2.11 tables the windows in which an error is     clear's last nibble in six phase groups, against a
                                                                             removed, either or kept.                                     configuration write at the same phase
J4    Whether the beats dropped after a missing ``rf_first`` set   moderate  Section 2.9 says that only the beat that breaks the          ``framing``: the missing-flag error cleared while
      the bit again was not stated, and the clear makes the                  framing sets the bit, and interface section 4 has a row      beats are still dropped, and read as 0 afterwards
      difference visible.                                                    for a clear while beats are dropped.
J5    The bound sentence and three rows claimed bit 0 reads 0      minor     The bound holds only with neither reset asserted between     ``reset_sweep +transfer=config``: ring, core and
      within the bound with no condition, while a reset of 40 ns             the clearing frame and the read, and the rows refer to it.   joint 40 ns resets swept over the span to the read
      right after the write drops the clear.                                                                                              bound; ``reset_ring`` (a clear cut by a reset)
===== ============================================================ ========= ============================================================ ====================================================

7 Release 3.0, the 12-lag derivative
====================================

The derivative's plan (specification, section 6, and floorplan, section 10)
was reviewed against the requirements alone, by working the area, pin,
clock, budget and edge-lag cases through it. The review recomputed the word
packing of three macros, the path-metric spread bound (3,498 against 8,192),
the lane and die arithmetic, the mirror symmetry of the four lane clock pins
(793.59 um branches), the edge fit and the read gating at lags 0, 1, 10 and
11, the lane chains, the latency and the rate, and found them right. The
table below lists the faults that were shown and what covers each.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
K1    The lane's synthesis misses 8.00 ns by 0.90 ns in the        serious   No RTL change. Placement with ideal clocks met 8.00 ns by    sign-off slack of run 02 of the release 3.0
      add-compare-select loop (0.65 ns at 13 lags), and the                  0.325 ns, and sign-off by 0.417 ns, where the worst path is  records; the placed timing of run 01
      floorplan splits lags 7 and 8 across the band, about                   the memory read into ``u_backtrack.word``, not the loop.
      300 um apart.                                                          Synthesis times with fan-out wire loads before repair. The
                                                                             0.25 ns between the two lanes' synthesis figures was not
                                                                             traced.
K2    The outline choice claimed that 54%, about 2:1 and the       minor     The text gives 2.15:1 as the price of the chosen lane, the   floorplan section 10.2, text only
      memory width could not all be met, while its own third row             reasons for it (one band for the array, the capture
      (three stacked memories, about 1333 x 830 um) meets 54%                registers and the pins, as in every earlier release) and
      and 2:1.                                                               against the stacked lane, which was not laid out.
K3    The spare bound of 232 um at the top fails for cells in the  minor     The grid runs over the bounding box of the rows, so the      ``check-targets`` of run 02 (top 256 um, lane
      channels outside the column rows, and the lane's 32                    lane's figure holds. The top's bound is corrected with its   155 um); floorplan section 10.8
      clusters at a 154.2 um pitch exceed the placeable area by              derivation (floorplan section 10.8): 232 um in the rows and
      tile count.                                                            262 um in the strips beside the reorder memories, where no
                                                                             cluster fits. The farthest cell, lane 3's antenna diode at
                                                                             ``scan_out[7]``, lies 256 um from its cluster.
K4    The gap between the north memories was given as 9.87 um and  minor     Corrected to 9.55 um and 695.04 um.                          text only
      the southwest logic corner as 685 um wide; the layout gives
      9.55 um and 695.04 um.
K5    The pin fit in the band could not be checked: neither the    minor     Section 10.3 gives the band (347.23 um), the pin count (91), ``ci-lane`` floorplan check: every pin within the
      band height nor the pitch was stated.                                  the layer and the pitch (3.36 um, 302.4 um in all).          band from 223.6 to 570.8 um
K6    The block total of about 86,900 cells mixed the top's        minor     Corrected to about 87,100 cells with the 17,721-cell top.    text only
      black-box synthesis with the 17,721-cell top.
K7    The top's chains (496 or 497 on ports 32 to 38, 383 core     minor     Section 6.6 gives the split that the layout stitched: 496,   ``check-scan`` of run 01: 48 chains shifted; the
      flops after 108 ring flops on port 39) do not add up to the            six of 497, and on port 39 one core flop, the 108 ring       hand-off's chain list (run 04)
      3,970 registers.                                                       flops and 383 core flops.
===== ============================================================ ========= ============================================================ ====================================================

8 Release 3.0 hand-off
======================

Before the release, the derivative's hand-off was read as the chip's
integrator would read it: the integration notes, every hand-off file of both
levels, the interface, specification, floorplan and release documents, the
sign-off configurations and the run records. The review loaded the hand-off
in fresh timing sessions (11 of the 12 modes and corners), compared the top
abstract with the DEF, the netlist and the Liberty views pin by pin, traced
the scan chain lists against the stated lengths, matched the spare lists and
the published clock windows against the DEF and the reports, and recomputed
the figures of section 19 of the integration notes. Those agreed, and the
setup and hold of the fresh sessions matched sign-off within 0.1 ps. The
table below lists the faults that were shown.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
L1    The top abstract's TopMetal2 supply straps run from x =      serious   The abstract stage takes out the whole-die TopMetal2         the abstract of run 04 and of the release run
      19.68 to 3570.24 um, but one TopMetal2 obstruction covers              obstruction, and stops unless it finds exactly one. The      (``kiewa_dpt.lef``: no TopMetal2 obstruction, 66
      the whole die, pins included. A chip strap or ring stub                notes give the strap ends and the joining across the         strap pins); the stage fails on an abstract without
      must cross 19.68 um of obstruction to reach a pin, while               margin (integration sections 4 and 5). Earlier releases'     the obstruction
      the notes said the straps ran across the whole width and               abstracts change the same way when rebuilt.
      left the pins open. Release 2.2's abstract is the same.
L2    Paths record 06 split the 0.353 ns between flat and the      minor     The record gives the split that a fresh session on the       paths record 06; integration section 19, open
      top's sign-off at ``scan_out[1]`` as 0.064 ns of reference             hand-off files shows, and the notes list the top models'     items
      and 0.29 ns of lane arc. The top's budget counts from the              difference from flat as an open item, covered by the flat
      late-derated mean arrival (2.949 ns), so the split is                  check.
      0.26 ns and 0.09 ns, and the model check cannot see the
      0.09 ns because both its sides use the lane models.
L3    Release notes section 11 called the outline no goal, the     minor     Section 11 rewritten for the release, and run 02 names the   text only
      top's spare distance open and the hand-off still to come,              cell and the corrected bound.
      and run 02 called the farthest top cell an output port
      buffer; it is lane 3's antenna diode at ``scan_out[7]``.
L4    The Liberty models give an area of 5,465,037 um2 (top) and   minor     Integration section 11 says what the attribute is and that   text only
      1,058,691 um2 (lane) against outlines of 6,005,434 and                 a roll-up takes the outline from the abstract.
      1,109,083 um2, so a roll-up from Liberty is 9% low.
L5    Integration section 13 gave 197 of 232 mW to the 18          minor     The split is removed, since no run record holds it.          text only
      memories, which the lane figures of sections 16 and 17 rule
      out.
L6    Section 19 labelled fast hold figures as slow and fast, and  minor     The row is relabelled. Floorplan 10.6 says its window spans  text only
      floorplan 10.6 and integration section 16 gave release                 both edges, and the notes give the leading edge.
      2.0's fast lane window as ending at 0.607 and 0.601 ns.
===== ============================================================ ========= ============================================================ ====================================================

9 Release 4.0 area recovery
===========================

The plan of release 4.0 (specification, section 7, and floorplan, section
11) was read against the requirements alone, without the RTL or the runs.
The review worked the changes through for broken function, lost timing
margin and budgets, and recomputed the metric spread bound of L3, the
displacement and strain ranges of T1, the configuration copies after a
restart, the target and area arithmetic, the clock branches, insertion,
skew, hold buffers, the IR-drop shares and the scan chains, which it found
sound. The table below lists the faults that it showed.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
M1    T2 was described as two trial subtractions, but two          minor     The RTL already forms all three trials (2r-d, 4r-d and       ``make compare-fit-4p0``: every lag with all 262,144
      restoring steps choose among four quotient pairs, which                4r-3d). The plan's text was wrong and now names the three.   cost triples, 3,407,872 fits equal to release 2.2;
      needs three tests. Read as written, costs (3,0,2), (3,1,2),                                                                         its negative job (one divisor dropped) differs in
      (3,0,1) and (8,0,1) at an inner lag would give wrong                                                                                736,690
      offsets (25, 42, 64 and 99 in release 2.2).
M2    L8 puts the cost-plus-penalty add in series with the         serious   The lane was timed before the freeze. The add stays, since   lane sign-off of run 02 (setup slack and the ACS
      candidate add, compare and select into ``u_acs.metric``,               the routed ACS paths keep their margin; it is the change     paths); routed lane of run 02
      and the one penalty copy of L2 fans out across all 13                  to drop first if closure needs it.
      lags. The plan gave no slack for L1 to L8, and about 0.4 to
      0.9 ns of growth against the loop's routed margin was
      estimated.
M3    L1's change must hold -65,535 to +65,535, 17 bits, but the   minor     The change is 17 bits and a carry a lag (234 flops in        the cycle-by-cycle comparison, whose samples span the
      register count fell by 208, which reads as 16 bits. At 16              place of 442), which the count matches. The plan now says    full 16-bit range
      bits, full-scale samples of opposite sign would leave the              so.
      sum off by 65,536.
M4    The die of floorplan 11.2 (3591.12 x 1826.36 um) does not    minor     The figures are taken from the placed top of run 02 and      the floorplan check and the die-area figures of run 02
      follow the outline rules, which give 3589.92 x 1824.06 um;             the rules, with the lane origins.
      at the stated height the middle channel would be 42.20 um.
M5    Floorplan 11.2 took the tie cells off the placed area        minor     The rows come from the first placement of release 4.0's      ``make ci-lane`` utilization of run 02
      twice, and gave a gap of 64 um for release 2.1's lane where            lane (52.7% at 232 rows gives 229 rows), and the gap figure
      the specification gives 85 um.                                         is corrected.
M6    Specification 7.6 took 7,000 um2 of tie cells off the top,   minor     Section 7.6 gives the top's tie cells as they are and the    sign-off area of run 02 against the limits
      whose macro tie cells hold 3,716 um2 in all, and its ratio             margins from the measured areas.
      also shrinks cells whose count does not fall (spares,
      diodes, port buffers, the scan repeaters).
M7    The 10 ps guard makes the slow view's clock-to-output        minor     ``check-views`` judges hold at slow as well. A slow view     ``make check-views`` of run 02
      longer, which is harder for setup but easier for hold at               holds one table for both checks, so its hold at slow is
      slow, and ``check-views`` judged only setup at slow and                listed where the guard exceeds the view's own error.
      hold at fast.
===== ============================================================ ========= ============================================================ ====================================================

10 Release 4.0 hand-off
=======================

Before the release, release 4.0's hand-off was read as the chip's
integrator would read it: the integration notes (section 20 and the
sections it leans on), the lane port budgets, the specification and
floorplan sections of release 4.0, and every delivered file of both levels.
The review checked the LEF against the DEF pin by pin, the lane placements,
the supply straps and layers, the pairing of Liberty corners, constraint
modes and RC corners, traced all 48 scan chains from the netlists, matched
the spare lists against the DEFs, loaded the delivered views in fresh
timing sessions and repeated the 12 sessions of the hand-off check and the
flat setup and hold. Those agreed. The table below lists the faults that
were shown.

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
N1    ``minimum_period`` of ``kiewa_dpt_slow.lib`` is 7.664 ns,    medium    The notes (integration section 20) give both periods and say flat timing in ``make check-flat`` (+0.078 ns at
      the column's own, while the lane views give 7.922 ns. A                that the block's margin comes from flat timing. The models'  slow); open for the models
      model session reads 0.34 ns of margin at ``clk`` where flat            period and a clock-pin check in the model check are left for
      timing gives +0.078 ns.                                                a later release.
N2    The published output margins of the lane windows count the   medium    The budgets document (section 6.2) and integration section   ``make check-flat``: every lane budget held at all
      lane's share from its mean clock arrival (1.569 ns at slow),           20 give the correction and the least output setup margin of  four placements in both modes and corners
      but the lane's constraints count from its reference                    about 0.03 ns. The windows report keeps its method, which is
      register's derated arrivals (1.662 ns in ``u_lane1``), so              open.
      the output setup margin of 0.125 ns is about 0.03 ns.
N3    The notes say the chip may route no signal over the block,   medium    Integration section 5 tells the chip to place its own        text only
      but the abstract leaves TopMetal2 open, and 243 TopMetal2              TopMetal2 blockage clear of its straps. Obstructions between
      tracks lie free between the 71 straps.                                 the straps in the abstract are open.
N4    The 16 constant ``out_data`` pins carry no arc and no        medium    Integration section 20 asks for ``set_case_analysis 0`` on   text only; the models' ``function`` is open
      function in the top's models, so a chip register that they             the 16 pins of the block instance.
      drive is an unconstrained endpoint of a session on the
      models.
N5    Both modes hold ``scan_en`` and ``scan_mode`` by case        medium    Integration section 20 says that the switch between shift    text only; open
      analysis, so no path from either pin is timed in any mode,             and capture is not timed by the block.
      and the top's models carry no arc for them.
N6    The clock and hold report is not in the hand-off folder.     medium    The notes give its location beside the hand-off.             text only; open
N7    The lane views named commit feee48c, whose ``views.tcl`` has medium    Reports and views now name the commit with ``-dirty`` where  run 04 from a clean checkout of 73236ad, whose views
      a 10 ps guard, while the views carry 20 ps. They were built            the checkout holds uncommitted changes. The release run      name that commit
      from a checkout with the guard not yet committed.                      rebuilt the hand-off from the release commit.
N8    The top GDS holds every shape of 55 standard cells and the   low       Open: the GDS merge must skip or replace cells that it       sign-off DRC and LVS of run 03 and 04 on the same
      53 memory cells twice, because the merge reads the kit's and           already holds. The geometry is unchanged.                    geometry
      then the lane's GDS into one layout.
N9    ``checks/flat.txt`` cut each session's lane budget table     low       The report keeps the whole table.                            ``make check-flat`` on run 03's layouts: all four
      after 24 lines, leaving out ``u_lane3``.                                                                                            lanes listed
N10   Integration section 11 gave the abstract's obstructions as   low       Section 11 corrected, and the budgets document has a release text only
      Metal1 to TopMetal2, and the budgets document had no release           4.0 section.
      4.0 section.
===== ============================================================ ========= ============================================================ ====================================================

11 Reset crossings
==================

The two held-data crossings were read against the reset rules of the
specification (sections 2.10 and 4.2) and the interface (sections 3.2 and
4), case by case. The table below lists the three faults that were shown.
They lie in ``kiewa_dpt``, ``dpt_handshake`` and ``dpt_ring_node``, which
every release from 1.0 to 4.0 shares, and rows R3 and S4 did not cover them.
X1 and X2 show at the ports in simulation. X3 needs a reset edge inside a
flop's timing window and was shown by reading the logic. Releases 3.0 and
4.0 carry the fix (specification, section 8), and releases 1.0 to 2.2 keep
the faults (release notes, section 10).

===== ============================================================ ========= ============================================================ ====================================================
ID    Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ ====================================================
X1    A core reset that cuts a configuration transfer leaves the   serious   The source withdraws its request while the destination is in ``reset_config_cut``, also in ``reset_core``, failed
      ring side's request high with the word taken before the                reset, as a synchronizer of the destination's reset shows,   on the earlier logic at 11 of 28 reset positions;
      reset. When the core leaves reset it loads that word and               and sends again afterwards. The destination's request        ``prove-crossing-resets-4p0``, task ``config``
      raises ``rf_ready``, so the first line is tracked with a               synchronizer leaves reset at 1, and it loads only after it
      file that a later write had replaced (PENALTY 64 in place of           has seen the request low.
      160).
X2    A ring reset that cuts a status transfer leaves the core's   serious   The fix of X1, in the status direction.                      ``reset_status_cut``, also in ``reset_ring``, failed
      request high. When the ring domain leaves reset it loads the                                                                        on the earlier logic at 6 of 6 positions;
      cut word, and a LINE_COUNT read returns a count that the                                                                            ``prove-crossing-resets-4p0``, task ``status``
      core left microseconds earlier.
X3    A reset that meets the edge that starts a transfer can tear  serious   The other domain's reset enters only through synchronizers.  ``prove-crossing-resets-4p0`` and ``-3p0``, tasks
      the held word and leave a runt request. The ring-domain copy           The source takes its word one edge before it raises the      ``async``, ``config`` and ``status``, and
      of ``rst_n`` gated the configuration source asynchronously,            request, and a reset at the taking edge clears that flag, so ``prove-crossing-resets-negative-4p0``, which fails
      and the ring reset cleared ``penalty`` and ``cost_shift``              a torn word is never requested. The ring node's status flag  on the earlier logic at steps 23 and 35
      while the held data sampled them. A read could capture the             clears synchronously.
      status flag as that copy cleared it.
===== ============================================================ ========= ============================================================ ====================================================
