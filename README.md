# Kiewa-DPT

Kiewa-DPT is the four-lane dynamic-programming displacement tracker of an
ultrafast strain-imaging ultrasound processor, built in IHP SG13G2 at
115 MHz (8.70 ns). Each lane tracks axial displacement between a pre- and a
post-compression RF line of 512 samples, over 13 lags, with a sliding SAD, an
add-compare-select array and a backtracker over four two-port 512x32 SRAMs.
The lane `dpt_lane` is hardened once and placed four times in the top level
`kiewa_dpt`, whose column holds the input split, subsample fits, a reorder
buffer of two more SRAMs, least-squares strain, the output stage and the
register-ring node. The design holds about 90,000 cells and 18 SRAM macros.

![Routed top level of release 1.1](runs/images/kiewa_dpt_1.1.png)

**Status: release 1.1, signed off at both levels.** Release 1.1 is commit
b67c0b3. It changes the subsample fit at the edge lags (specification,
section 2.5), as a logic ECO on the routed databases of release 1.0, so that
displacement no longer steps by half a sample where the track leaves lag 0.
A `make signoff` run from a clean checkout of b67c0b3 (run 03 of the
[ECO records](runs/eco/)) rebuilt release 1.0 with SIGNOFF PASS on both
levels and its final DEFs byte for byte those of release 1.0, applied the
ECO at both levels, gave SIGNOFF PASS on both ECO configurations with
release 1.0's limits, the frozen tables and the ramp goals, passed every own
check on the ECO layouts, and wrote and checked the hand-off of release 1.1.
The sign-off command's release bars (`signoff run --release`) also pass on
both ECO configurations on that build.

Release 1.0 is commit eeb9044 (run 10 of the top records). The RTL, model,
testbench and flow scripts of release 1.0 stay in the tree as they were.
Release 1.1's RTL, model and testbench changes are the patches in `eco/`,
which `make eco-source` applies to a copy in `build/eco/src/`.

The chip team's hand-off is written by `make handoff` (release 1.0, into
`build/handoff/`) and by `make signoff` for release 1.1 (into
`build/eco/handoff/`): GDS, abstracts, Liberty at three corners and two
modes, netlists, SPEF by RC corner and standalone constraints by mode and
corner, for both levels. The [integration notes](doc/integration.rst)
describe the block for the chip (section 15 for release 1.1), the
[lane port budgets](doc/budgets.rst) publish the lane's clock as earliest and
latest arrival at its pins, and the [clock and hold report](doc/clock_report.rst)
holds the clock tree and hold figures.

## Targets

The table gives each target of the requirements against the measured results
of release 1.0 (run 10 of the top records, commit eeb9044) and release 1.1
(run 03 of the ECO records, commit b67c0b3). Slacks are sign-off's, in ns.

| Target | Limit | Release 1.0 | Release 1.1 | Measured by |
|---|---|---|---|---|
| Clock | 8.70 ns | setup +0.504 lane, +0.142 top | +0.495 lane, +0.142 top | sign-off slack |
| Hold, slow and fast | >= 0 | +0.102 lane, +0.122 top | +0.105 lane, +0.121 top | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass | pass | `check-flat` |
| One lane budget set at all four placements | held | held, least margin 0.125 ns | held, least margin 0.125 ns | `check-flat`, `clock-windows` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 2.89 ns | 2.88 ns | `check-targets` |
| Skew, core domain with 36 macro clock pins | <= 0.7 ns | 0.19 ns (0.47 derated) | 0.19 ns (0.47 derated) | `check-targets` |
| Hold buffers | <= 10% of cell area | 1.62% | 1.72% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.07% VDD, 0.10% VSS | 0.07% VDD, 0.10% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | 3.765 | testbench `workload` |
| Ramp error, every sample (release 1.1 goal) | <= 0.35 samples | 0.501 | 0.295 | testbench `edges` |
| Ramp strain deviation (release 1.1 goal) | <= 150/4096 | 368 | 85 | testbench `edges` |
| Scan chains | <= 500 flops | 48 chains, longest 496 | 48 chains, longest 496 | `check-scan` |
| No unknown control output after reset | none | none | none | `check-xprop` |
| Partition utilization | 54% | 53.1% | 53.1% | `check-targets` |
| Outline, about 2:1, plain channels <= 40 um | die <= 6,910,000 um2, lane <= 1,297,000 um2 | 3740.64 x 1846.74 um (6,907,990 um2, 2.03:1), lane 1465.92 x 884.52 um (1,296,635 um2), widest plain channel 39.90 um | the same (kept by the ECO) | sign-off goals, frozen |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | sign-off |

The ECO added 311 cells and removed 181 in the lane, and added 605 and
removed 36 at the top. No other cell was resized or moved, and 1,015 and
1,062 nets were rerouted (sign-off's frozen check). Release 1.0's ramp
figures are those of its own `edges` run, which bounded them at 0.55 and 450.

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
- Random start states: seed 14 of `make bench-random` fails from resets before
  the first clock edge, in the simulation of an edge-triggered clear
  (verification summary, section 1.4). The other 37 runs pass. These runs
  use release 1.0's testbench.
- Port 39 holds the 106 ring-domain flops followed by 388 core flops. The
  plan gave the ring flops a chain of their own, which needs a ninth top chain.
- Cells above the plan: 18,650 a lane against 16,000 and 17,433 at the top
  against 12,000 in release 1.1, within the locked limits.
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
and runs the sign-off command's early checks on both levels.

Either release builds from this tree. `make signoff-release` rebuilds
release 1.0 alone, and checks nothing of release 1.1. `make signoff` rebuilds
release 1.0 and then release 1.1 on it, since the ECO starts from release
1.0's routed databases. A checkout of eeb9044 builds release 1.0 as it was
released, with `make signoff`.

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
| `make signoff` | both releases: `signoff-release`, then `signoff-eco` |

The project needs the sign-off command `signoff`, the synthesis, layout,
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
| `model/`, `tb/` | bit-exact reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout and ECO scripts by level, hand-off and reports, shared library |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/`, `tests/` | own checks, reports and their testbenches |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs (`runs.csv`), run records and layout pictures |
