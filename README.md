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

**Status: signed off at both levels.** The sign-off command gives SIGNOFF PASS
on the lane (run 07 of the lane records) and on the top with all four lanes
placed (run 05 of the top records), and the project's own checks pass on the
same layouts. A release run of `make signoff` from a clean checkout of commit
e6d11a3 rebuilt both levels to GDS and gave SIGNOFF PASS at both levels with
every own check passing (run 06 of the top records). The RTL is frozen. The outline derived at freeze is in the
specification, section 5, and an RTL change now needs a reason from a report,
a review or a failing test, named in its commit.

## Targets

The table gives each target of the requirements against the measured result.
Sign-off figures come from the lane's run 07 (commit 887df8a) and the top's
run 05 (commit e6d11a3). Own-check figures are from the same layouts.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Clock | 8.70 ns | met: setup +0.504 ns lane, +0.142 ns top (slow, func) | sign-off slack |
| Hold, slow and fast | >= 0 | +0.102 ns lane, +0.016 ns top (fast) | sign-off slack |
| Flat setup and hold, both levels | >= 0 | pass in func and shift, slow and fast | `check-flat` |
| One lane budget set at all four placements | held | held | `check-flat` |
| Insertion delay, clk pin to any flop or macro | <= 5.1 ns | 2.86 ns (slow) | `check-targets` |
| Skew, core domain with 36 macro clock pins | <= 0.7 ns | 0.22 ns (0.50 ns with 5% derates) | `check-targets` |
| Hold buffers | <= 10% of cell area | 1.61% | `check-targets` |
| Static IR drop, lane plus top | <= 3% per rail | 0.07% VDD, 0.10% VSS | sign-off ir, `check-targets` |
| Latency, last input beat to first output | <= 600 cycles | 551 | testbench `workload` |
| Sustained rate | >= 3.7 samples/cycle | 3.765 | testbench `workload` |
| Scan chains | <= 500 flops | 48 chains, longest 496 | `check-scan` |
| No unknown control output after reset | none | none (RTL and netlist) | `check-xprop` |
| Partition utilization | 54% | 53.1% | `check-targets` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off |

Open points that do not fail a check are listed in the closing sections of
the run records: the thin fast-corner hold margin at the top (+0.016 ns, in
the ring reset synchronizer), the top's ninth scan chain that holds the ring
flops followed by 388 core flops, the cell counts above the plan (18,420 a lane
against 16,000, 16,864 at the top against 12,000), and the weaknesses of the
testbench listed in the verification document.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the design description, testbench, coverage and mutants of the
top, on the lane's design and bench, takes the lane through placement with
its floorplan and scan checks, proves the placed lane netlist equal to the
RTL, and runs the sign-off command's early checks on both levels. It took
6 minutes on 8 threads before coverage joined it.

| Command | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator |
| `make synth-lane`, `make synth-top` | synthesis of each level |
| `make place-lane`, `make route-lane`, `make gds-lane`, `make views-lane` | lane layout stages and hand-off views |
| `make eco-lane`, `make eco-top` | repair on the routed database of each level, writing the final views |
| `make floorplan-top` ... `make route-top`, `make gds-top` | top layout stages |
| `make signoff-lane`, `make signoff-top` | the sign-off command on each level |
| `make signoff` | every level from a clean checkout to GDS, sign-off and the own checks |
| `make checks` | own checks: scan shift, four-state reset, flat timing, targets |

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout,
Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. Every command line that
names a flow tool is in `tools/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, port budgets, design review |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/`, `tb/` | bit-exact reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and shared library |
| `tools/` | tool command lines, synthesis script, versions |
| `scripts/`, `tests/` | own checks and their testbenches |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table of runs (`runs.csv`), run records and layout pictures |
