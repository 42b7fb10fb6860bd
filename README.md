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

![Routed top level](runs/images/kiewa_dpt.png)

**Status: release 1.0, signed off at both levels.** Release 1.0 is commit
eeb9044. A `make signoff` run from a clean checkout of that commit (run 10
of the top records) rebuilt both levels to GDS with their ECO stages, gave
SIGNOFF PASS on the lane and on the top with all four lanes placed, passed
every own check, wrote the hand-off views and checked them in fresh timing
sessions against sign-off. The sign-off command's release bars
(`signoff run --release`) also pass at both levels on that build. The RTL is frozen, and an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

The chip team's hand-off is written by `make handoff` into `build/handoff/`
(GDS, abstracts, Liberty at three corners, netlists, SPEF by RC corner and
standalone constraints by mode and corner, for both levels). The
[integration notes](doc/integration.rst) describe the block for the chip, the
[lane port budgets](doc/budgets.rst) publish the lane's clock as earliest and
latest arrival at its pins, and the [clock and hold report](doc/clock_report.rst)
holds the generated clock tree and hold figures.

## Targets

The table gives each target of the requirements against the measured result
of run 10 (commit eeb9044). Slacks are sign-off's, in ns.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Clock | 8.70 ns | met: setup +0.504 lane, +0.142 top (slow, func) | sign-off slack |
| Hold, slow and fast | >= 0 | +0.102 lane, +0.122 top (fast) | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass in func and shift, slow and fast | `check-flat` |
| One lane budget set at all four placements | held | held; published clock windows leave at least 0.125 ns | `check-flat`, `clock-windows` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 2.89 ns (slow) | `check-targets` |
| Skew, core domain with 36 macro clock pins | <= 0.7 ns | 0.19 ns (0.47 ns with 5% derates) | `check-targets` |
| Hold buffers | <= 10% of cell area | 1.62% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.07% VDD, 0.10% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | testbench `workload` |
| Scan chains | <= 500 flops | 48 chains, longest 496 | `check-scan` |
| No unknown control output after reset | none | none (RTL and netlist) | `check-xprop` |
| Partition utilization | 54% | 53.1% | `check-targets` |
| Outline, about 2:1, plain channels <= 40 um | die <= 6,910,000 um2, lane <= 1,297,000 um2 | 3740.64 x 1846.74 um (6,907,990 um2, 2.03:1), lane 1465.92 x 884.52 um (1,296,635 um2), widest plain channel 39.90 um | sign-off goals, floorplan |
| DRC, LVS, antennas | clean | clean at both levels | sign-off |

## Open items

The items below are open. None fails a check of the sign-off command.

- The main bench reaches no signal inside the design, so the lane clock-gate
  check runs only in the extra bench, `make bench` and `make bench-netlist`.
  At the release bar the mutant that holds the forward gate open counts as a
  survivor (29 of 30 mutants, 17 of 20 in control logic), with two status
  resend mutants and one reset mutant whose reasons are in the
  [verification summary](doc/verification.rst).
- Random start states: seed 14 of `make bench-random` fails from resets before
  the first clock edge, in the simulation of an edge-triggered clear
  (verification summary, section 1.4). The other 37 runs pass.
- Port 39 holds the 106 ring-domain flops followed by 388 core flops. The
  plan gave the ring flops a chain of their own, which needs a ninth top chain.
- Cells above the plan: 18,420 a lane against 16,000 and 16,864 at the top
  against 12,000, within the locked limits.
- Metal fill and the density rules have not been run. The top's Liberty models
  and abstract are not timed against its netlist, and the typical corner is
  left out of the clock windows and the path classes.
- The edge rule of review finding R1 leaves a step of about half a sample when
  the track leaves lag 0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the design description, testbench, coverage and mutants of the
top, on the lane's design and bench, takes the lane through placement with
its floorplan and scan checks, proves the placed lane netlist equal to the
RTL, and runs the sign-off command's early checks on both levels.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator, with the lane clock-gate check |
| `make bench-random`, `make bench-netlist` | reset runs from random start states, gate check on both netlists |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make place-lane`, `make route-lane`, `make gds-lane`, `make views-lane` | lane layout stages and timing views |
| `make floorplan-top` ... `make route-top`, `make gds-top` | top layout stages |
| `make eco-lane`, `make eco-top` | repair on the routed database of each level, writing the final views |
| `make signoff-lane`, `make signoff-top` | the sign-off command on each level |
| `make handoff` | hand-off views of both levels and their check in fresh timing sessions |
| `make checks` | own checks: scan shift, four-state reset, flat timing, targets |
| `make clock-windows`, `make clock-report`, `make path-classes` | published lane clock, clock and hold report, worst path of each class |
| `make signoff` | every level from a clean checkout to GDS, sign-off, hand-off, own checks and reports |

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout,
Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. Every command line that
names a flow tool is in `tools/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, port budgets, design review, verification, integration notes, clock and hold report |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/`, `tb/` | bit-exact reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout and ECO scripts by level, hand-off and reports, shared library |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/`, `tests/` | own checks, reports and their testbenches |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs (`runs.csv`), run records and layout pictures |
