# Kiewa-DPT

Kiewa-DPT is the four-lane dynamic-programming displacement tracker of an
ultrafast strain-imaging ultrasound processor, built in IHP SG13G2 at
115 MHz (8.70 ns) and, from release 2.0, as a 125 MHz (8.00 ns) grade of the
same block. Each lane tracks axial displacement between a pre- and a
post-compression RF line of 512 samples, over 13 lags, with a sliding SAD, an
add-compare-select array and a backtracker over four two-port 512x32 SRAMs.
The lane `dpt_lane` is hardened once and placed four times in the top level
`kiewa_dpt`, whose column holds the input split, subsample fits, a reorder
buffer of two more SRAMs, least-squares strain, the output stage and the
register-ring node. The design holds about 90,000 cells and 18 SRAM macros.

![Routed top level of release 2.1](runs/images/kiewa_dpt_2.1.png)

**Status: release 2.1 of the 125 MHz grade signed off at both levels, with
both power goals met; releases 1.0, 1.1 (115 MHz) and 2.0 stay signed off and
buildable.** Release 2.1 is a drop-in for release 2.0 with the same ports,
pin sides, outline, 18 memories, four lane placements, clocks, line rate and
latency. It makes two changes. A lane macro is read only in a backtrack step
whose fields the loop can use (specification, section 3.7), which brings the
workload's power at the typical corner from 51.85 to 44.77 mW a lane and
from 256.2 to 227.8 mW for the block, against goals of 46.0 and 235.0 mW.
Both levels carry spare-cell clusters in their base layers for later
metal-only fixes (floorplan, section 8.1). Sign-off gives SIGNOFF PASS on
`dpt_lane_2p1` and `kiewa_dpt_2p1` (run 02 of the
[release 2.1 records](runs/r2p1/), layouts of commit 8ff671a), and every own
check, the hand-off check and the reports pass. Release 2.1 is commit
fa00d15. A `make signoff` from a clean checkout of that commit (run 03 of
the release 2.1 records, 135 minutes) rebuilt releases 1.0, 1.1 and 2.0 with
their final DEFs byte for byte those of their releases, and release 2.1 with
its final DEFs byte for byte those of run 02, with SIGNOFF PASS on all eight
configurations and every own check, hand-off check and report passing. The
release bars (`make release-bars-2p1`) then passed on both release 2.1
configurations.

Release 2.0 is commit 31f0846 (run 02 of the [grade records](runs/grade/)).
It implements release 1.1's function again at both levels for a core clock
of 125 MHz (8.00 ns), with the budgets that follow from it (integration
notes, section 16; lane port budgets, section 5). Release 1.1 is commit
b67c0b3 (run 03 of the [ECO records](runs/eco/)). It changes the subsample
fit at the edge lags (specification, section 2.5), as a logic ECO on the
routed databases of release 1.0. Release 1.0 is commit eeb9044 (run 10 of
the top records).

The RTL, model, testbench and flow scripts of release 1.0 stay in the tree
as they were. Release 1.1's RTL, model and testbench changes are the
patches in `eco/`, which `make eco-source` applies to a copy in
`build/eco/src/`. The grade and release 2.1 are built in trees of their
own: `make grade-source` copies the committed sources into
`build/g125/tree/`, applies the patches of `eco/` and lays the grade's own
files from `grade/` over them (constraints at 8.00 ns, the design
description, the top's placement script), and `make r2p1-source` does the
same into `build/r2p1/tree/` and then lays release 2.1's files from `r2p1/`
over them (the backtracker and lane RTL, and the placement scripts that add
the spare cells). Each tree's stages are the release targets run in it.

The chip team's hand-off is written by `make signoff` for each release:
release 1.0 into `build/handoff/`, release 1.1 into `build/eco/handoff/`,
release 2.0 into `build/g125/tree/build/handoff/` and release 2.1 into
`build/r2p1/tree/build/handoff/`. Each holds GDS, abstracts, Liberty at
three corners and two modes, netlists, SPEF by RC corner and standalone
constraints by mode and corner, for both levels, checked in fresh timing
sessions, and release 2.1's also a list of the spare cells of each level.
The [integration notes](doc/integration.rst) describe the block for the chip
(sections 15 to 17 for releases 1.1, 2.0 and 2.1), the
[lane port budgets](doc/budgets.rst) publish the lane's clock as earliest
and latest arrival at its pins, and the
[clock and hold report](doc/clock_report.rst) holds the clock tree and hold
figures.

## Targets

The table gives each target of the requirements against the measured results
of release 1.0 (run 10 of the top records, commit eeb9044), release 1.1
(run 03 of the ECO records, commit b67c0b3), release 2.0 (runs 01 and 02
of the grade records, commit 31f0846) and release 2.1 (runs 02 and 03 of the
release 2.1 records, commit fa00d15). Slacks are sign-off's, in
ns.

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0, 125 MHz | Release 2.1, 125 MHz | Measured by |
|---|---|---|---|---|---|---|
| Clock | 8.70 ns; 8.00 ns from release 2.0 | setup +0.504 lane, +0.142 top | +0.495 lane, +0.142 top | +0.253 lane, +0.341 top | +0.203 lane, +0.318 top | sign-off slack |
| Hold, slow and fast | >= 0 | +0.102 lane, +0.122 top | +0.105 lane, +0.121 top | +0.101 lane, +0.128 top | +0.107 lane, +0.129 top | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass | pass | pass | pass | `check-flat` |
| One lane budget set at all four placements | held | held, least margin 0.125 ns | held, least margin 0.125 ns | held, least margin 0.123 ns | held, least margin 0.099 ns | `check-flat`, `clock-windows` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 2.89 ns | 2.88 ns | 2.90 ns | 3.04 ns | `check-targets` |
| Skew, core domain with 36 macro clock pins | <= 0.7 ns | 0.19 ns (0.47 derated) | 0.19 ns (0.47 derated) | 0.24 ns (0.52 derated) | 0.25 ns (0.54 derated) | `check-targets` |
| Hold buffers | <= 10% of cell area | 1.62% | 1.72% | 1.66% | 1.83% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.07% VDD, 0.10% VSS | 0.07% VDD, 0.10% VSS | 0.09% VDD, 0.07% VSS | 0.08% VDD, 0.07% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | 551 | 551 | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | 3.765 | 3.765 | 3.765 | testbench `workload` |
| Ramp error, every sample (release 1.1 goal) | <= 0.35 samples | 0.501 | 0.295 | 0.295 | 0.295 | testbench `edges` |
| Ramp strain deviation (release 1.1 goal) | <= 150/4096 | 368 | 85 | 85 | 85 | testbench `edges` |
| Scan chains | <= 500 flops | 48 chains, longest 496 | 48 chains, longest 496 | 48 chains, longest 496 | 48 chains, longest 496, spare flops off the chains | `check-scan` |
| No unknown control output after reset | none | none | none | none | none | `check-xprop` |
| Partition utilization | 54% | 53.1% | 53.1% | 53.3% | 54.3% with spare cells, 53.3% without | `check-targets` |
| Outline, about 2:1, plain channels <= 40 um | die <= 6,910,000 um2, lane <= 1,297,000 um2 | 3740.64 x 1846.74 um (6,907,990 um2, 2.03:1), lane 1465.92 x 884.52 um (1,296,635 um2), widest plain channel 39.90 um | the same (kept by the ECO) | the same | the same | sign-off goals, frozen |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | clean at both levels | clean at both levels | sign-off |
| Power, workload, typical corner | reported; release 2.1 goals 46.0 mW lane, 235.0 mW block | 232.4 mW | 233.0 mW | 256.2 mW at 125 MHz (lane 51.85) | 227.8 mW (lane 44.77) | sign-off power |
| Spare cells, both levels | about 1 to 2% of cell area | none | none | none | lane 30 clusters (1.74%, farthest cell 179 um), top 36 (1.77%, 255 um) | `check-targets` |

The ECO of release 1.1 added 311 cells and removed 181 in the lane, and
added 605 and removed 36 at the top. No other cell was resized or moved, and
1,015 and 1,062 nets were rerouted (sign-off's frozen check). Release 1.0's
ramp figures are those of its own `edges` run, which bounded them at 0.55
and 450. The grade's lane utilization is 0.2 points above release 1.1's,
because synthesis maps for the tighter clock and repair sizes the memory
read and the add-compare-select loop up (cell area 376,526 against
374,949 um2).

## Open items

The items below are open. None fails a check of the sign-off command.

- The ramp goals of release 1.1 hold for the `edges` run's one stimulus.
  Over seeds 1 to 8 of that run the worst error was 0.295 to 0.398 samples
  and the strain deviation 85 to 172/4096, from the inner lags as well as the
  edges ([verification summary](doc/verification.rst), section 5.3).
- At a true delay of 0 a cost floor reads as an offset of up to about 0.2
  samples at lag 0, where release 1.0 gave 0 (review finding E2).
- The main bench reaches no signal inside the design, so the lane clock-gate
  check runs only in the extra bench, `make bench` and `make bench-netlist`.
  At the release bar the mutant that holds the forward gate open counts as a
  survivor, with two status resend mutants and one reset mutant at the top
  and two lane mutants that no port can show, whose reasons are in the
  verification summary.
- The sign-off command's mutant draw is not repeatable here: lane mutant
  107 was set aside by its rule in most runs and kept as a survivor in the
  lane runs of release 2.0's clean-checkout run (18 of 20 control mutants,
  above the bar of 70%). `make prove-acs-mutant` proves that mutant unseen
  at the add-compare-select array's outputs (record 08 of the checks).
- Random start states: seed 14 of `make bench-random` fails from resets before
  the first clock edge, in the simulation of an edge-triggered clear
  (verification summary, section 1.4). The other 37 runs pass, on release
  1.0 with its testbench and on release 2.1 with release 1.1's testbench
  (section 7.3).
- Port 39 holds the 106 ring-domain flops and 388 core flops in one chain.
  The plan gave the ring flops a chain of their own, which needs a ninth top
  chain. In release 2.0 the chain starts on the core flop nearest
  `scan_in[39]`, then runs through the ring flops (lane port budgets,
  section 5.5; design review, finding G2).
- Cells above the plan: 18,650 a lane against 16,000 and 17,433 at the top
  against 12,000 in release 1.1, 18,388 and 17,402 in release 2.0, and
  18,444 and 17,402 in release 2.1, within the locked limits.
- Sign-off's `rtl` check proves the top against its RTL with 12 compare
  points in the strain accumulators left to 64 random runs, in every
  release. The full proof for them is the chain of sign-off's `equiv`
  (final netlist against synthesis) and, for release 2.0,
  `make grade-rtl-equivalence` (synthesis against release 1.1's RTL)
  (verification summary, section 6.2).
- Not run on release 2.0: `make bench-random` and `make bench-netlist`
  and the property checks, which run on release 1.0's and 1.1's RTL, to
  which the grade's RTL is byte for byte equal. They ran on release 2.1,
  whose read gating has a property check of its own
  (`make prove-read-gating`, record 09 of the checks). The lane-start
  property (`make prove-lane-start`) stays undecided.
- Release 2.1's power figures rest on the workload run's activity at the
  typical corner, with the macros' typical Liberty. Sign-off's power of a
  macro does not split reads from writes, so the read share is estimated
  from the read profile (record 01 of the release 2.1 records).
- The spare flops are not clocked and not on a chain. A fix that uses one
  connects its clock, reset, scan enable, scan data and data in metal
  (floorplan, section 8.1). No trial fix on the spare cells has been made.
- The top's worst setup path in release 2.1 is the scan output of lane 1 to
  `scan_out[14]` (+0.318 ns), and the lane's input hold margin at the
  published windows is 0.099 ns, the thinnest of the releases.
- Metal fill and the density rules have not been run. The top's abstract is
  checked only by its outline and pins, the top's timing models carry
  measured margins that hold at the hand-off's drivers and loads, and the
  typical corner is left out of the clock windows and the path classes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the design description, testbench, coverage and mutants of the
top for release 1.0 and, side by side, for release 1.1's patched copy, on the
lane's design and bench, takes the lane through placement with its
floorplan and scan checks, proves the placed lane netlist equal to the RTL,
and runs the sign-off command's early checks on both levels. Beside these it
takes the grade's lane through placement with its floorplan and scan checks
in the grade's tree, proves that placed netlist equal to the grade's lane
RTL, and runs the early checks of both grade configurations, and does the
same for release 2.1's lane, spare cells included, in release 2.1's tree,
with the early checks of both release 2.1 configurations: fifteen steps,
which the summary line counts. From a fresh clone with an empty home it
took 15 minutes 12 seconds on this machine (commit 0c0c212, whose later
commits change documents only).

Every release builds from this tree, and `make signoff` builds all four
from a clean checkout: release 1.0 (`make signoff-release`, checked against
run 10's final DEFs by `release-1.0-check`), release 1.1 on release 1.0's
routed databases (`make signoff-eco`, checked against ECO run 03's final
DEFs by `release-1.1-check`), release 2.0 (`make signoff-125`, checked
against grade run 02's final DEFs by `release-2.0-check`) and, side by
side with them, release 2.1 (`make signoff-2p1`). The release bars then run
with `make release-bars-125` and `make release-bars-2p1`. A
checkout of eeb9044 builds release 1.0 as it was released, and one of
b67c0b3 releases 1.0 and 1.1, each with `make signoff`. Runs repeat exactly
at a fixed thread count: the records use `NPROC=8`.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator, with the lane clock-gate check |
| `make bench-random`, `make bench-netlist` | reset runs from random start states, gate check on both netlists |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make place-lane`, `make route-lane`, `make gds-lane`, `make views-lane` | lane layout stages and timing views |
| `make floorplan-top` ... `make route-top`, `make gds-top` | top layout stages |
| `make route-lane`, `make route-top` | also run each level's repair stage on its routed database, writing release 1.0's final views |
| `make signoff-lane`, `make signoff-top` | the sign-off command on each level |
| `make handoff` | hand-off views of both levels and their check in fresh timing sessions |
| `make checks` | own checks: scan shift, four-state reset, flat timing, targets |
| `make clock-windows`, `make clock-report`, `make path-classes` | published lane clock, clock and hold report, worst path of each class |
| `make signoff-release` | release 1.0: every level from a clean checkout to GDS, sign-off, hand-off, own checks and reports |
| `make eco-lane`, `make eco-top` | release 1.0's final views of each level, then release 1.1's patched synthesis and logic ECO on them, with views, GDS and picture |
| `make signoff-eco` | release 1.1: the ECO layouts, sign-off of both ECO configurations, hand-off, own checks and reports in `build/eco/` |
| `make grade-source` | the grade's tree in `build/g125/tree/`: committed sources, release 1.1's patches, the grade's files |
| `make grade-place-lane`, `make grade-lane`, `make grade-top`, `make grade-layouts` | the grade's stages, as the release targets run in its tree |
| `make signoff-lane-125`, `make signoff-top-125` | the sign-off command on each level of the grade |
| `make signoff-125` | release 2.0: the grade's layouts, sign-off of both grade configurations, hand-off, own checks and reports in the tree |
| `make release-bars-125` | `signoff run --release` on both grade configurations, each in its own folder |
| `make grade-rtl-equivalence` | the grade's RTL against release 1.1's patched copy, and both grade synthesized netlists proved equal to it |
| `make prove-backtrack`, `make prove-lane-start` | property checks of the backtracker and the lane start (`tests/formal`) |
| `make prove-read-gating`, `make prove-read-gating-negative` | release 2.1's read gating property, and its narrowed copy that must be refuted |
| `make r2p1-source` | release 2.1's tree in `build/r2p1/tree/`: committed sources, release 1.1's patches, the grade's files, `r2p1/` |
| `make r2p1-place-lane`, `make r2p1-lane`, `make r2p1-top`, `make r2p1-layouts` | release 2.1's stages in its tree |
| `make signoff-lane-2p1`, `make signoff-top-2p1` | the sign-off command on each level of release 2.1 |
| `make signoff-2p1` | release 2.1: layouts, sign-off of both configurations, hand-off with the spare lists, own checks and reports in its tree |
| `make release-bars-2p1` | `signoff run --release` on both release 2.1 configurations |
| `make read-profile-2p1` | the workload's backtrack reads by macro and lag on releases 2.0 and 2.1 |
| `make signoff` | every release: `signoff-release`, `signoff-eco`, `release-1.1-check`, `signoff-125`, `release-2.0-check`, and `signoff-2p1` beside them |

The project needs the sign-off command `signoff` (version 1.6d for the
figures above), the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout,
Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. Every command line that
names a flow tool is in `tools/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, port budgets, design review, verification, integration notes, clock and hold report |
| `rtl/` | SystemVerilog RTL of release 1.0, one module a file |
| `eco/` | release 1.1 patches of the RTL, model and testbench |
| `grade/` | release 2.0's own files, laid over the tree: constraints, design description, top placement |
| `r2p1/` | release 2.1's own files, laid over the grade's: backtracker and lane RTL, placement scripts with spare cells |
| `model/`, `tb/` | bit-exact reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout and ECO scripts by level, hand-off and reports, shared library |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/`, `tests/` | own checks, reports and their testbenches |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs (`runs.csv`), run records and layout pictures |
