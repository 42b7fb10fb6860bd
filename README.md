# Kiewa-DPT

Kiewa-DPT is the four-lane dynamic-programming displacement tracker of an
ultrafast strain-imaging ultrasound processor, built in IHP SG13G2 at
115 MHz (8.70 ns) and, from release 2.0, as a 125 MHz (8.00 ns) grade of the
same block. Each lane tracks axial displacement between a pre- and a
post-compression RF line of 512 samples, over 13 lags, with a sliding SAD, an
add-compare-select array and a backtracker over four two-port 512x32 SRAMs.
Release 3.0 is a derivative at 125 MHz with 12 lags and three SRAMs a lane,
in an outline of its own.
The lane `dpt_lane` is hardened once and placed four times in the top level
`kiewa_dpt`, whose column holds the input split, subsample fits, a reorder
buffer of two more SRAMs, least-squares strain, the output stage and the
register-ring node. The design holds about 90,000 cells and 18 SRAM macros
(release 3.0: about 87,000 cells and 14 macros).

![Routed top level of release 3.0](runs/images/kiewa_dpt_3.0.png)

## Status

**Release 3.0, the 12-lag derivative with three memories a lane and 14 in
the block, is signed off: SIGNOFF PASS on `dpt_lane_3p0` and
`kiewa_dpt_3p0` with the die-area goals of its frozen outline, and the
release bars (`signoff run --release`) passing on both** (run 04 of the
[release 3.0 records](runs/r3p0/), layouts of commit 3660d5b, limits of
commit 8197131). Every own check passes, the hand-off of both levels is
written and checked, and an integrator's review of it found one serious
fault, the top abstract's TopMetal2 obstruction over the supply pins, which
is fixed (design review, row L1). Release 3.0 is commit 1e26c75. A
`make signoff` of all six releases from a clean checkout of that commit,
with an empty build folder and an empty home (run 05, 155 minutes), gave
SIGNOFF PASS on all eleven configurations with every DEF check, own check,
hand-off check and report passing. Release 3.0's sign-off runs in it were
its release bars, and its final DEFs are byte for byte those of runs 02 to
04, whose figures are recorded in `runs/signoff.csv` (rows of commit
55a4529, which run 04's `--record` left unchanged).

Releases 2.2 (commit b476fdc), 2.1 (fa00d15), 2.0, 1.1 and 1.0 stay signed
off and buildable. Metal fill and the density rules have not been run on
any release.

## Targets

The table gives each target of the requirements against the measured results
of release 3.0 and of release 2.2. Release 3.0's sign-off figures come from
run 04 of the release 3.0 records and its own checks from run 02 on the same
layouts (commit 3660d5b). Release 2.2's come from run 02 of the release 2.2
records, with release 2.1's lane. Slacks are sign-off's, in ns. The
[release notes](doc/release_notes.rst) (section 7) give the table for every
release, and each release's changes, runs, build targets and open items.

| Target | Limit | Release 3.0, 12 lags | Release 2.2 | Measured by |
|---|---|---|---|---|
| Clock | 8.00 ns | setup +0.417 lane, +0.320 top | +0.203 lane, +0.319 top | sign-off slack |
| Hold, slow and fast | >= 0 | +0.102 lane, +0.118 top | +0.107 lane, +0.078 top | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass, +0.049 setup, +0.084 hold | pass, +0.051, +0.062 | `check-flat` |
| One lane budget set at all four placements | held | held, least margin 0.140 ns | held, 0.099 ns | `check-flat`, `clock-windows` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 2.89 ns | 3.04 ns | `check-targets` |
| Skew, core domain with every macro clock pin | <= 0.7 ns | 0.23 ns (0.51 derated), 28 macro pins | 0.25 ns (0.54 derated), 36 pins | `check-targets` |
| Hold buffers | <= 10% of cell area | 1.68% | 1.83% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.07% VDD, 0.07% VSS | 0.08% VDD, 0.07% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | 3.765 | testbench `workload` |
| Framing-error clear, last nibble to STATUS bit 0 read as 0 (release 2.2 goal) | <= 588 ns at 8.00 ns | 420 ns | 300 ns | testbench `framing` |
| Ramp error, every sample (release 1.1 goal) | <= 0.35 samples | 0.295 | 0.295 | testbench `edges` |
| Ramp strain deviation (release 1.1 goal) | <= 150/4096 | 85 | 85 | testbench `edges` |
| Scan chains | <= 500 flops | 48 chains, longest 497 | 48 chains, longest 497 | `check-scan` |
| No unknown control output after reset | none | none | none | `check-xprop` |
| Partition utilization | 54% | 53.8% with spare cells, 52.7% without | 54.3%, 53.3% without | `check-targets` |
| Outline, about 2:1 | die <= 6,006,000 um2, lane <= 1,110,000 um2 (3.0) | 3589.92 x 1672.86 um (6,005,434 um2, 2.15:1), lane 1390.56 x 797.58 um (1,109,083 um2) | 3740.64 x 1846.74 um (2.03:1), lane 1465.92 x 884.52 um | sign-off goals |
| Plain channels | <= 40 um | widest 39.90 um | widest 39.90 um | floorplan, section 10.9 |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | sign-off |
| Power, workload, typical corner | goals 46.0 mW lane, 235.0 mW block | 208.9 mW (lane 39.97) | 227.9 mW (lane 44.77) | sign-off power |
| Spare cells, both levels | about 1 to 2% of cell area | lane 32 clusters (2.00%, farthest cell 155 um), top 42 (2.06%, 256 um against a bound of 262 um), none used | lane 30 (1.74%, 179 um), top 36 (1.77%, 255 um), 25 of 360 used | `check-targets` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and `make signoff`
builds every release from a clean checkout and writes its hand-off. Runs
repeat exactly at a fixed thread count, and the records use `NPROC=8`. The
release notes (section 8) list every stage target.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator, with the lane clock-gate check |
| `make ci` | the CI steps below |
| `make signoff` | every release: `signoff-release`, `signoff-eco`, `release-1.1-check`, `signoff-125` and `release-2.0-check`, beside them `signoff-2p1`, `signoff-2p2` and `release-2.2-check`, and in a third chain `signoff-3p0` with `--release` and `release-3.0-check` |
| `make signoff-release`, `make signoff-eco`, `make signoff-125`, `make signoff-2p1`, `make signoff-2p2` | one release alone (1.0, 1.1, 2.0, 2.1 or 2.2; 2.2 needs 2.1's final layouts) |
| `make r2p2-top`, `make r2p2-pictures` | release 2.2's spare-cell ECO on release 2.1's final top, and its pictures |
| `make bench-netlist-2p2`, `make bench-random-2p2` | release 2.2's gate-level runs and its reset runs from random start states |
| `make release-bars-125`, `make release-bars-2p1`, `make release-bars-2p2` | `signoff run --release` on the configurations of release 2.0, 2.1 or 2.2 |
| `make signoff-3p0`, `make r3p0-pictures` | the 12-lag derivative of release 3.0 from its tree, both levels, the hand-off, the own checks and reports, and its pictures |
| `make release-bars-3p0`, `make release-3.0-check` | `signoff run --release` on both 3.0 configurations, and its final DEFs against their checksums |
| `make bench-3p0`, `make bench-netlist-3p0`, `make bench-random-3p0`, `make read-profile-3p0` | release 3.0's testbench, gate-level and random-start runs at 8.00 ns, and its read profile |
| `make prove-sad-mutant-3p0`, `make prove-acs-mutant-3p0`, `make prove-read-gating-3p0` | property checks of release 3.0 (lane mutants 92 and 110, read gating), each with its `-negative-3p0` job |

## Tools

The project needs the sign-off command `signoff` (version 1.6d for the
figures above), and only its SIGNOFF PASS counts as signed off. The tools
of synthesis, the router, the simulator and equivalence are listed with their
versions and the steps they run in [tools/README.rst](tools/README.rst), and
every command line that names one of them is in `tools/`. The project also
needs Verilator, OpenROAD, KLayout, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`.

## CI

`make ci` covers the 12-lag derivative of release 3.0 in six steps, which
its summary line counts: the sign-off command on its design description,
testbench, coverage and mutants, its lane through placement with the
floorplan and scan checks, the placed lane netlist proved equal to its RTL,
the early checks of its lane and top, and beside them the sign-off
command's function checks, mutants included, on release 2.2's patched tree.
The flow steps of releases 2.2 and older left CI for time. They stay as make
targets (`ci-r2p2`, `ci-r2p1`, `ci-r2p1-lane-function`, `ci-function`,
`ci-eco-function`, `ci-lane-function`, `ci-lane`, `equivalence`,
`ci-early-lane`, `ci-early-top`, `ci-grade`), and `make signoff` rebuilds
and signs off those releases in full. From a fresh clone with an empty home
it passed in 15 minutes 45 seconds on this machine while the release run of
record 05 shared it (commit 6be76da, run 05 of the release 3.0 records).

## Open items

The main open items are below. None of them fails a check of the sign-off
command, and the release notes give every item in section 10.

- The ramp goals of release 1.1 hold for the `edges` run's one stimulus.
  Over seeds 1 to 8 the worst error was 0.295 to 0.398 samples and the
  strain deviation 85 to 172/4096.
- Seed 14 of `make bench-random` fails from resets before the first clock
  edge, in the simulation of an edge-triggered clear.
- Release 2.1 holds 18,444 cells a lane against the plan's 16,000 and
  17,402 at the top against 12,000, within the locked limits.
- Release 2.1's power figures rest on the workload run's activity at the
  typical corner, and the read share of the macros' power is estimated.
- Release 2.2's top hold slack falls from +0.129 to +0.078 ns, on the ring
  domain's new write decode. Four nets with unchanged pins were rewired by
  the router although the ECO held them, and sign-off's frozen figures count
  two added cells while every cell keeps its place. Neither was examined
  further.
- Release 2.2's testbench holds the same-cycle race against a configuration
  write as its anchor and without input stalls, and accepts either result at
  the edges where the specification allows both (Kiewa-DPT verification,
  section 8.4).
- Release 3.0's die is 2.15:1, since two memories side by side set the
  lane's width at 54% (floorplan, section 10.2). Its testbench produced a
  clear latency of 420 ns, and the bound's worst case of 588 ns cannot occur
  (specification, section 6.9).
- Lane mutants 92 and 110 of release 3.0's draw survive, since neither
  changes a lane output that matters. Property checks show it, and the one
  for mutant 110 rests on the write-never-passes-read rule, which the
  testbench asserts (Kiewa-DPT verification, section 9.2).
- At release 3.0's top `scan_out` ports in `func`, the lane's slow model is
  about 0.09 ns short of flat timing, which the flat check covers (paths
  record 06).
