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

## Status

**Release 2.1 of the 125 MHz grade, commit fa00d15, is signed off at both
levels with both power goals met.** Run 03 of the
[release 2.1 records](runs/r2p1/), a `make signoff` from a clean checkout of
that commit, gave SIGNOFF PASS on all eight configurations of the four
releases with every own check, hand-off check and report passing, and the
release bars passed on both release 2.1 configurations. Releases 1.0, 1.1
(115 MHz) and 2.0 stay signed off and buildable. Metal fill and the density
rules have not been run, and no trial fix has been made on the spare cells.
Release 2.2 (framing-error clear as a metal-only ECO) is in work.

## Targets

The table gives each target of the requirements against the measured results
of release 2.1 (runs 02 and 03 of the release 2.1 records, commit fa00d15).
Slacks are sign-off's, in ns. The [release notes](doc/release_notes.rst)
(section 6) give the same table for every release, and each release's changes,
runs, build targets and open items.

| Target | Limit | Release 2.1, 125 MHz | Measured by |
|---|---|---|---|
| Clock | 8.00 ns | setup +0.203 lane, +0.318 top | sign-off slack |
| Hold, slow and fast | >= 0 | +0.107 lane, +0.129 top | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass | `check-flat` |
| One lane budget set at all four placements | held | held, least margin 0.099 ns | `check-flat`, `clock-windows` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 3.04 ns | `check-targets` |
| Skew, core domain with 36 macro clock pins | <= 0.7 ns | 0.25 ns (0.54 derated) | `check-targets` |
| Hold buffers | <= 10% of cell area | 1.83% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.08% VDD, 0.07% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | testbench `workload` |
| Ramp error, every sample (release 1.1 goal) | <= 0.35 samples | 0.295 | testbench `edges` |
| Ramp strain deviation (release 1.1 goal) | <= 150/4096 | 85 | testbench `edges` |
| Scan chains | <= 500 flops | 48 chains, longest 496, spare flops off the chains | `check-scan` |
| No unknown control output after reset | none | none | `check-xprop` |
| Partition utilization | 54% | 54.3% with spare cells, 53.3% without | `check-targets` |
| Outline, about 2:1, plain channels <= 40 um | die <= 6,910,000 um2, lane <= 1,297,000 um2 | 3740.64 x 1846.74 um (6,907,990 um2, 2.03:1), lane 1465.92 x 884.52 um (1,296,635 um2), widest plain channel 39.90 um | sign-off goals, frozen |
| DRC, LVS, antennas | clean | clean at both levels | sign-off |
| Power, workload, typical corner | goals 46.0 mW lane, 235.0 mW block | 227.8 mW (lane 44.77) | sign-off power |
| Spare cells, both levels | about 1 to 2% of cell area | lane 30 clusters (1.74%, farthest cell 179 um), top 36 (1.77%, 255 um) | `check-targets` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls, and `make signoff`
builds every release from a clean checkout and writes its hand-off. Runs
repeat exactly at a fixed thread count, and the records use `NPROC=8`. The
release notes (section 7) list every stage target.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator, with the lane clock-gate check |
| `make ci` | the CI steps below |
| `make signoff` | every release: `signoff-release`, `signoff-eco`, `release-1.1-check`, `signoff-125`, `release-2.0-check`, and `signoff-2p1` beside them |
| `make signoff-release`, `make signoff-eco`, `make signoff-125`, `make signoff-2p1` | one release alone (1.0, 1.1, 2.0 or 2.1) |
| `make release-bars-125`, `make release-bars-2p1` | `signoff run --release` on both configurations of release 2.0 or 2.1 |

## Tools

The project needs the sign-off command `signoff` (version 1.6d for the
figures above), and only its SIGNOFF PASS counts as signed off. The tools
of synthesis, the router, the simulator and equivalence are listed with their
versions and the steps they run in [tools/README.rst](tools/README.rst), and
every command line that names one of them is in `tools/`. The project also
needs Verilator, OpenROAD, KLayout, Python 3 and the IHP SG13G2 PDK under
`$PDK_ROOT`.

## CI

`make ci` runs fifteen steps, which its summary line counts. From a fresh
clone with an empty home it took 15 minutes 12 seconds on this machine
(commit 0c0c212, whose later commits change documents only).

- the sign-off command on the design description, testbench, coverage and
  mutants of the top for release 1.0 and, side by side, release 1.1's patched
  copy, and on the lane's design and bench
- the lane through placement with its floorplan and scan checks, the placed
  lane netlist proved equal to the RTL, and the sign-off command's early
  checks on both levels
- the same for the grade's lane against the grade's lane RTL in the grade's
  tree, with the early checks of both grade configurations
- the same for release 2.1's lane, spare cells included, in release 2.1's
  tree, with the early checks of both release 2.1 configurations

## Open items

The main open items are below. None of them fails a check of the sign-off
command, and the release notes give every item in section 9.

- The ramp goals of release 1.1 hold for the `edges` run's one stimulus.
  Over seeds 1 to 8 the worst error was 0.295 to 0.398 samples and the
  strain deviation 85 to 172/4096.
- Seed 14 of `make bench-random` fails from resets before the first clock
  edge, in the simulation of an edge-triggered clear.
- Release 2.1 holds 18,444 cells a lane against the plan's 16,000 and
  17,402 at the top against 12,000, within the locked limits.
- Release 2.1's power figures rest on the workload run's activity at the
  typical corner, and the read share of the macros' power is estimated.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, port budgets, design review, verification, integration notes, clock and hold report, release notes |
| `rtl/` | SystemVerilog RTL of release 1.0, one module a file |
| `eco/`, `grade/`, `r2p1/` | own files of releases 1.1, 2.0 and 2.1, laid over release 1.0's (release notes, section 7.1) |
| `model/`, `tb/` | bit-exact reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout and ECO scripts by level, hand-off and reports, shared library |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/`, `tests/` | own checks, reports and their testbenches |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs (`runs.csv`), run records and layout pictures |
