# Kiewa-DPT

Kiewa-DPT is the four-lane dynamic-programming displacement tracker of an
ultrafast strain-imaging ultrasound processor, built in IHP SG13G2 at
115 MHz (8.70 ns) and, from release 2.0, as a 125 MHz (8.00 ns) grade of the
same block. Each lane tracks axial displacement between a pre- and a
post-compression RF line of 512 samples, over 13 lags, with a sliding SAD, an
add-compare-select array and a backtracker over four two-port 512x32 SRAMs.
Release 3.0 is a derivative at 125 MHz with 12 lags and three SRAMs a lane,
and release 4.0 is release 2.2's block with less cell area in a smaller
outline.
The lane `dpt_lane` is hardened once and placed four times in the top level
`kiewa_dpt`, whose column holds the input split, subsample fits, a reorder
buffer of two more SRAMs, least-squares strain, the output stage and the
register-ring node. The design holds about 90,000 cells and 18 SRAM macros
(release 4.0: about 84,000 cells, release 3.0: about 87,000 cells and 14
macros).

![Routed top level of release 4.0](runs/images/kiewa_dpt_4.0.png)

## Status

**Release 4.0, the area recovery of the 125 MHz block, is signed off and
released at commit b4e9b27, with repaired reset crossings** (run 05 of the
[release 4.0 records](runs/r4p0/), with the release bars on both levels).
Its function is release 2.2's with the crossings of the specification's
section 8, cycle for cycle against release 2.2 carrying the same crossings,
with 13 lags and 18 macros. SIGNOFF PASS on `dpt_lane_4p0` (cell area
335,811 um2 against the limit of 346,000, 12.6% below release 2.1's lane)
and on `kiewa_dpt_4p0` (379,391 um2 against 387,000, 16.6% below release
2.2's), with both outline goals met and every own check passing. Release
4.0's sign-off reads the kit's cell Liberty (revision 0.1.4), as its flow
does, and its flow and sign-off read the lane's worst path alike.

A reset of either clock domain could make the block complete a transfer
between the clocks with a word taken before the reset, and a reset meeting
the edge that starts a transfer could tear the word (design review, section
11). Releases 4.0 and 3.0 carry the fix, with new top levels, testbench runs
that fail on the earlier logic and a property check, and their lanes are
unchanged. The hand-offs released earlier at commits 73236ad (release 4.0)
and 1e26c75 (release 3.0) have the faults, and the chip must take the new
top levels (integration notes, section 21). Release 3.0 is signed off again
at commit b4e9b27 with the release bars (run 06 of the
[release 3.0 records](runs/r3p0/)).

A fresh clone of commit b4e9b27 rebuilt both releases side by side with the
release bars in under an hour, with every check passing and every final DEF
equal to the records'. Releases 2.2 (b476fdc), 2.1 (fa00d15), 2.0, 1.1 and
1.0 stay signed off and buildable with the earlier crossings, whose faults
their open items list. The last clean-checkout `make signoff` of all seven
releases is run 04 of the release 4.0 records, before this change. Metal fill and the density
rules have not been run on any release.

## Targets

The table gives each target of the requirements against the measured results
of release 4.0 and release 2.2. Release 4.0's sign-off figures come from run
05 of the release 4.0 records (`signoff run --record`, repeated by the release
bars), and its own checks from the same layouts. Release 2.2's come from run
02 of the release 2.2 records, with release 2.1's lane. Slacks are sign-off's, in ns. The
[release notes](doc/release_notes.rst) (section 7) give the table for every
release, and each release's changes, runs, build targets and open items.

| Target | Limit | Release 4.0 | Release 2.2 | Measured by |
|---|---|---|---|---|
| Standard-cell area (release 4.0 goals) | lane <= 346,000 um2, top <= 387,000 um2 | lane 335,811 um2 (-12.6%), top 379,391 um2 (-16.6%) | lane 384,070 um2, top 455,081 um2 | sign-off goals |
| Outline (release 4.0 goals) | die <= 6,549,000 um2, lane <= 1,215,000 um2 | 3589.92 x 1824.06 um (6,548,229 um2, 1.97:1), lane 1390.56 x 873.18 um (1,214,209 um2) | 3740.64 x 1846.74 um (2.03:1), lane 1465.92 x 884.52 um | sign-off goals |
| Clock | 8.00 ns | setup +0.078 lane, +0.336 top | +0.203 lane, +0.319 top | sign-off slack |
| Hold, slow and fast | >= 0 | +0.098 lane, +0.116 top | +0.107 lane, +0.078 top | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass, +0.078 setup, +0.098 hold | pass, +0.051, +0.062 | `check-flat` |
| One lane budget set at all four placements | held | held, least margin 0.156 ns | held, 0.099 ns | `check-flat`, `clock-windows` |
| Lane views against flat timing | never faster | 17.1 to 23.0 ps harder than flat at every lane pin | not checked | `check-views` |
| Flow against sign-off, lane worst path | within 30 ps | 0.000 ns apart (+0.078 both) | not measured (0.270 ns on release 4.0's first pass) | `correlation-4p0` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 3.02 ns | 3.04 ns | `check-targets` |
| Skew, core domain with every macro clock pin | <= 0.7 ns | 0.31 ns (0.60 derated), 36 macro pins | 0.25 ns (0.54 derated) | `check-targets` |
| Hold buffers | <= 10% of cell area | 2.05% | 1.83% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.07% VDD, 0.08% VSS | 0.08% VDD, 0.07% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | 3.765 | testbench `workload` |
| Framing-error clear (specification bound, section 2.11) | <= 644 ns at 8.00 ns (release 2.2: 588 ns) | 320 ns | 300 ns | testbench `framing` |
| Ramp error and strain deviation (release 1.1 goals) | <= 0.35 samples, <= 150/4096 | 0.295, 85 | 0.295, 85 | testbench `edges` |
| Scan chains | <= 500 flops | 48 chains, longest 407 | 48 chains, longest 497 | `check-scan` |
| No unknown control output after reset | none | none | none | `check-xprop` |
| Partition utilization | 54% | 54.1% with spare cells, 53.1% without | 54.3%, 53.3% without | `check-targets` |
| Plain channels | <= 40 um | widest 39.90 um | widest 39.90 um | floorplan, section 11.2 |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | sign-off |
| Power, workload, typical corner | goals 46.0 mW lane, 235.0 mW block | 213.8 mW (lane 42.69) | 227.9 mW (lane 44.77) | sign-off power |
| Spare cells, both levels | about 1 to 2% of cell area | lane 27 clusters (1.79%, farthest cell 159 um), top 32 (1.88%, 255 um), none used | lane 30 (1.74%, 179 um), top 36 (1.77%, 255 um), 25 of 360 used | `check-targets` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and `make signoff`
builds every release from a clean checkout, signs it off and writes its
hand-off. Runs repeat exactly at a fixed thread count, and the records use
`NPROC=8`. The release notes (section 8) list every stage target of every
release.

| Command | What it does |
|---|---|
| `make ci` | the CI steps below |
| `make signoff` | every release, in three chains: 1.0, 1.1 and 2.0; 2.1 and 2.2; 3.0, then 4.0, both with `--release`; each with its DEF check where it has one |
| `make bench` | all testbench runs in Verilator, with the lane clock-gate check |
| `make signoff-4p0`, `make r4p0-pictures` | release 4.0 from its tree: both levels, sign-off, then `checks-4p0` (the hand-off, the own checks, reports and `correlation-4p0`), and its pictures |
| `make release-bars-4p0`, `make release-4.0-check` | release 4.0's release bars on both levels, and its final DEFs against their checksums |
| `make compare-4p0`, `make compare-fit-4p0` | release 4.0 against release 2.2 with the reset crossings of releases 3.0 and 4.0, cycle by cycle at both levels and over every cost triple of the fit, each with a `-negative` job |
| `make bench-4p0`, `make bench-random-4p0`, `make bench-netlist-4p0` | release 4.0's testbench, random-start and gate-level runs at 8.00 ns |
| `make prove-write-order-4p0`, `make prove-backtrack-4p0`, `make prove-spare-file-4p0` | property checks of release 4.0 (a write never passes a read, the backtrack fill, the lanes take every split head together) |
| `make prove-crossing-resets-4p0`, `make prove-crossing-resets-3p0`, `make prove-crossing-resets-negative-4p0` | property check of the reset crossings, bounded at 200 steps, and its run on the earlier crossings, which must fail |
| `make mutant-8-4p0` | lane mutant 8 built from release 4.0's tree, caught by the `tail` run's clock-gate check |
| `make area-analysis` | release 2.2's cell area by class and module (release 4.0 record 01) |
| `make signoff-3p0`, `make release-bars-3p0`, `make release-3.0-check` | release 3.0 from its tree, its release bars and its final DEFs against their checksums |

## Tools

The project needs the sign-off command `signoff` (version 1.6d for the
figures above), and only its SIGNOFF PASS counts as signed off. The tools
of synthesis, the router, the simulator and equivalence are listed with their
versions and the steps they run in [tools/README.rst](tools/README.rst), and
every command line that names one of them is in `tools/`. The project also
needs Verilator, OpenROAD, KLayout, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`.

## CI

`make ci` covers release 4.0 in seven steps, which its summary line counts:
the sign-off command on its design description, testbench, coverage and
mutants, the cycle-by-cycle comparison with release 2.2 with the fit's
exhaustive comparison, its lane through placement with the floorplan and
scan checks, the placed lane netlist proved equal to its RTL, the early
checks of its lane and top, and beside them the sign-off command's function
checks, mutants included, on release 2.2's patched tree. The flow steps of
release 3.0 and older left CI for time. They stay as make targets
(`ci-r3p0`, `ci-r3p0-function`, `ci-r2p2`, `ci-r2p1`, `ci-grade` and the
older ones), and `make signoff` rebuilds and signs off those releases in
full. From a fresh clone with an empty home it passed 7 of 7 steps in 15
minutes 51 seconds on this machine (commit 692b5f7).

## Open items

The main open items are below. The release notes give every item of every
release in sections 10 to 12.

- Release 4.0's lane mutants 1 (`'!armed'` stuck at 1) and 104
  (`'!kept_valid[index]'` stuck at 1) survive as in earlier releases, shown
  unreachable by argument and by `prove-backtrack-4p0`. Mutant 8 (the
  forward gate's test enable stuck at 1) is caught only by the `tail` run's
  clock-gate check (`mutant-8-4p0`), and mutant 30 only by
  `compare-4p0-survivor`.
- The top's spare configuration select from the split head is proved
  unreachable (`prove-spare-file-4p0`) and excluded from the branch count,
  and its logic stays in the frozen RTL.
- The comparison with release 2.2 keeps clock and reset edges apart and
  does not model metastability, so a crossing that may resolve either way
  must resolve as in release 2.2 (Kiewa-DPT verification, section 10.1).
- Releases 1.0 to 2.2 keep the earlier reset crossings with the three faults
  of design review section 11, and are not rebuilt. The property check of
  the repaired crossings is bounded at 200 prover steps and does not flag
  a word taken while its destination is in reset (Kiewa-DPT verification,
  section 11.2), and the late ends of the derived windows are not
  simulated.
- The clean-checkout `make signoff` of all seven releases was not run again
  after this change. Releases 3.0 and 4.0 were rebuilt and signed off from a
  fresh clone, each with its own make target.
- Seed 14 of the random-start runs fails four runs from resets before the
  first clock edge, in every release from 1.0 to 4.0.
- The ramp goals of release 1.1 hold for the `edges` run's one stimulus.
  Over seeds 1 to 8 the worst error was 0.295 to 0.398 samples.
- The derived worst clear latency of 600 ns is not simulated. The testbench
  gives 320 ns (release 4.0) against the bound of 644 ns.
- Releases 1.0 to 3.0 were signed off on the flow platform's older copy of
  the cell Liberty (revision 0.1.3).
- Metal fill, the density rules and the typical corner in the own clock
  reports and path classes were not run on any release.
