# Leticia-MCS

Leticia-MCS is a bank-group-credited HBM3 command scheduler for eight
channels (sixteen pseudo-channels) of an AI training accelerator, built in
ASAP7 at 800 MHz. Request descriptors arrive from the mesh on `noc_clk`, wait
in two-clock SRAM rings, move into a per-pseudo-channel window on `mc_clk`,
and leave as DFI commands, two phases per cycle. Issued requests wait in a
retry list until the data path confirms them, and a request reported with a
parity error is replayed first. The design has two levels: the top `mcs_top`
with 32 SRAM macros, and the partition `chan_sched`, placed eight times.

![Routed top level](doc/images/mcs_top_route.png)

*Routed top level of release 1.0, rebuilt from commit 8a277a6 with the
synthesis and layout inputs of run R6: the eight partitions along the north
edge, drawn with their placed cells, and the slice strip with its 32 SRAMs
along the south edge, with the signal routing from M4 up. Die 714.64 x
220.32 um. Drawn by `make picture-mcs_top`; the routed partition of run R6
is [doc/images/chan_sched_route.png](doc/images/chan_sched_route.png).*

## Status

**The design is not signed off.** Both levels of release 1.0 end on
SIGNOFF PASS at the release bars, but the project's own power check fails:
idle cell power is 18.1% of full-load cell power at SS against the
specification's 15% (signoff/pending, idle_power). The design is signed
off only when both levels pass and every own check passes.

**Release 1.1 is not declared.** It is a functional ECO of the top for the
row-cycle slip at the pins (signoff/pending, row_cycle_parity). In place
and run: the RTL fix as a patch (eco/rtl.patch, the region gate's enable
ORed with the partition's busy flag), the scripted ECO stage (flow/eco_*.tcl,
`make eco-mcs_top`) on release 1.0's routed top, which adds 9 cells, removes
1, moves none and routes 27 nets again with the worst slack unchanged
(SS setup +131.4 ps, FF hold +14.6 ps, flow extraction), and the sign-off
configurations with their [frozen] tables and goals. The sign-off
command's frozen check, run alone on the ECO layout, counted 9 cells
added, 1 removed, 0 resized, 0 moved and 27 nets rerouted, with no change
to ports, pins, pin order, outline, clock tree or the placement of any
other cell. `make signoff` is written to build release 1.0, run the ECO
and sign off both releases, but has not yet run whole. Not yet done: the test patches under eco/ (the exact
row-cycle rule at the pins, the directed gate-closing tests, the better
tests for surviving mutants and the refresh busy-timer case), a sign-off
run of either 1.1 configuration, the DRC seed runs and the partition
setup record.
Release 1.1 has no sign-off figure yet.

**Release 1.0** is declared at commit 68d1330. Both levels end on
SIGNOFF PASS at the release bars on the layouts of run R6, built by one
`make release` from a clean clone of commit 3553d78. Commit 68d1330 differs
from it in the power scripts and their test inputs, the CI step script, the
project's own pending rows, the recorded sign-off figures and documents, and
in no input of synthesis or layout.

- The partition `chan_sched` is **signed off**: its release run in R6 ends
  on SIGNOFF PASS with 28 checks passed.
- The top `mcs_top` is **signed off**: its release run in R6 failed only on
  the record check, because runs/signoff.csv still held run R5's figures.
  With R6's figures recorded by the sign-off command (commit 68d1330), its
  release run on the same layout, run R6b, ends on SIGNOFF PASS with 30
  checks passed.
- Run R7, a second `make release` from a clean clone of commit 74c5d7f,
  whose sources equal 68d1330's, gave SIGNOFF PASS on both levels in one
  run, on layouts bit-identical to R6's, and its power windows and hand-off
  with the same figures. It took 2 hours 33 minutes, and 13 of its 14 steps
  passed: the power step fails on the idle ratio.
- Open against the specification: idle power is 18.1% of full load at SS
  against 15%, after three changes, and the row-cycle parity slips at the
  pins when a region's gate closes on a row command. Both stand in
  signoff/pending and in the list below.

The RTL was frozen at 001846f. Three changes after freeze, for idle power,
each have their reason in runs/.

Every figure below comes from run R6, one `make release` (that is, `make
signoff` with the release bars) from a clean clone of commit 3553d78, unless
its source says otherwise. Timing is at 5% OCV on extracted parasitics, with
typical-only SRAM views derated by 10%. The run is recorded in "Run R6,
release run" under runs/.

| target (specification) | limit | measured | source |
|---|---|---|---|
| partition sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | sign-off run, R6 |
| top sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (R6: FAIL on the record check alone, before R6's figures were recorded) | sign-off run, R6b |
| partition setup / hold, func | 0 ps | +30.2 ps (SS) / +17.6 ps (FF); +313.3 / +26.7 ps at TT | sign-off run, R6 |
| partition setup / hold, shift | 0 ps | +5,080.2 ps (SS) / +17.6 ps (FF) | sign-off run, R6 |
| top setup / hold, func | 0 ps | +136.8 ps (SS) / +14.5 ps (FF); +356.1 / +25.1 ps at TT | sign-off run, R6 |
| top setup / hold, shift | 0 ps | +286.1 ps (SS) / +14.5 ps (FF) | sign-off run, R6 |
| flat setup / hold, func (top and eight partitions) | 0 ps | +37.1 ps (SS) / +14.6 ps (FF) | `make flat-timing`, R6 |
| flat setup / hold, shift | 0 ps | +280.4 ps (SS) / +14.6 ps (FF) | `make flat-timing`, R6 |
| mc_clk insertion, port to any flip-flop, SS | at most 600 ps | 416.7 to 473.6 ps | `make clock-report`, R6 |
| mc_clk skew, block-wide / within a partition | 100 ps / 80 ps | 57.0 ps / 30.9 to 36.5 ps (top's own flops 34.3 ps) | `make clock-report`, R6 |
| noc_clk insertion / skew | 350 ps / 80 ps | 338.7 ps / 36.0 ps | `make clock-report`, R6 |
| mc_clk flip-flops behind a regional gate | at least 80% | 88.2% (54,712 of 62,058) | `make clock-report`, R6 |
| clock gate enables, every corner | no exceptions | gating checks met in both levels' runs, no exception | sign-off runs, R6 |
| idle cell power against full load, SS | at most 15% | **18.1% (15.6 of 85.9 mW), over**; 16.0% at TT (17.0 of 106.2 mW); every one of 1,906,581 pins annotated | `make power-report` on R6 |
| SRAM power beside it, idle / full load | reported | 8.0 mW / 106.6 mW | `make power-report` on R6 |
| idle awake share per region | at most 10% | 5.7% in every region | `make awake-share`, R6 |
| SLVT share of cells | at most 35% | 1.4% flat (1.5% partition, 1.2% top) | `make slvt-share`, R6 |
| partition utilization, routed | 50 +/- 3% | 51.0% | `make layout-figures`, R6 |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, R6 |
| static IR drop, partition / top / sum | 1.0% / 2.0% / 3% | 0.38% / 1.12% / 1.50% on VDD; 0.40% / 1.03% / 1.43% on VSS | sign-off runs, R6 |
| sustained column commands per cycle | at least 0.95 | 0.950 | bench workload run, R6 |
| descriptor to column command, row open | at most 12 cycles (14 gated) | 8.5 (10.3) | bench latency run, R6 |
| line / branch coverage, main bench alone | at least 90% | 100% / 100% at both levels (one unreachable clamp excluded at the top) | sign-off runs, R6 |
| mutants caught by the main bench alone, all / control | 26 of 30 / 14 of 20 | partition 26 / 18; top 26 / 17 | sign-off runs, R6 |
| partition cells | planned 24,000, ceiling 48,000 | 35,297 synthesized, 41,432 placed | R6 |
| top cells | planned 77,000 (first estimate 14,000), ceiling 154,000 | 76,795 synthesized, 109,016 placed | R6 |
| die area, partition / top | at most 12,450 / 157,500 um2 | 79.06 x 157.14 um = 12,423 um2 / 714.64 x 220.32 um = 157,449 um2, 3.24:1 | sign-off runs, R6 |


## What is closed and what is open

Closed:

- Specification, interface specification (ports, formats, ordering and
  reset outcomes), integration notes with the hand-off tables, and the
  review table with D1 to D13, the later cases R1 to R6, the model findings
  M1 to M3 and the branch-gate findings G1 to G9.
- Protocol model checking of the message protocol and the pick pipeline
  (`make model`).
- Full-size RTL of both levels, frozen at 001846f, with three changes after
  freeze for idle power, each with its reason in runs/: finished timers hold
  their count, a `noc_clk` branch gate per slice, and own enable gates for
  the top's configuration copies.
- The self-checking testbench of twelve runs, which alone meets the release
  bars for mutants and coverage at both levels, and the Python reference
  model. The cap shares are checked exactly across a `noc_clk` reset.
- Constraints of both modes, synthesis, scan, clock trees, detailed routing,
  the routed ECO stage, fill and GDS of both levels, from one `make signoff`.
- The top's supply grid, M7 pairs every 10.8 um and M6 every 5.4 um, which
  brought the static drop from 2.79% to 1.12% on VDD and 1.03% on VSS (limit 2.0%).
- Regional clocks named `gclk_0` to `gclk_7`, so that the sign-off command
  judges their uncertainty itself.
- The partition's views from the routed layout, one session per corner, and
  `make handoff` with the views of both levels and a manifest.
- Whole sign-off runs of both levels at the release bars, SIGNOFF PASS on
  both (runs R6 and R6b).
- The project's own checks, each seen to fail on a bad input: flat timing
  across the hierarchy, the per-region clock report, the scan shift of every
  chain at both levels, four-state runs, power from gate-level activity
  with every pin annotated, awake share, SLVT share, utilization and channel
  widths, the routed ECO stage's route check and the hand-off manifest.

Open (each with its figure in signoff/pending or in the run records):

- Idle cell power with refresh running is 18.1% of full-load cell power at
  SS and 16.0% at TT, against 15%, with every pin's activity from a
  gate-level run of the routed netlists. Three changes after freeze took it
  down from 22.8% (run R5, same method). Of the idle 15.6 mW at SS the clock
  network takes 6.1 mW, flip-flops that still see a clock 5.8 mW and leakage
  2.3 mW. What still runs is the free-running `mc_clk` and `noc_clk` logic:
  registers with a synchronous reset and an enable, which synthesis leaves
  without a clock gate (the partitions' refresh debts and due flags among
  them), 768 `noc_clk` synchronizer stages, and the tree up to the regional
  gates.
- Row-cycle parity at the pins. Pseudo-channel 0 owns the even `mc_clk`
  edges and pseudo-channel 1 the odd ones, counted from the partition's
  reset. That holds at the partition's outputs, but at the pins a REFpb can
  leave one cycle late, in the other pseudo-channel's cycle, when the
  region's clock gate closes on the edge that launches it. The two-cycle
  spacing of a pseudo-channel's row commands, which the bench checks at the
  pins, still holds.
- The first `make release` (R6) did not give SIGNOFF PASS on both levels by
  itself: the top needed the second run R6b after its figures were recorded. The
  power step of R6 was stopped, since the windows of 3553d78 would not
  finish, and power and the hand-off were run afterwards from a clone of
  commit 6d221ec on R6's layouts.
  A second `make release` (run R7) from a clean clone of commit 74c5d7f,
  whose sources equal 68d1330's, then gave SIGNOFF PASS on both levels,
  the power windows and the hand-off in one run.
- The bench's checker of the partition's window ports (replay hold and the
  exact row-cycle parity) runs only in the top's extra bench, because the
  sign-off command refuses a bind into the design in the main bench. So it
  counts neither at a release nor in the partition's run, and in the top's
  mutant runs it binds to nothing.
- Margins that are thin: mutants caught exactly at the bar of 26 of 30 at
  both levels; `col_cmd_rate` exactly 0.95; `noc_clk` insertion 338.7 ps
  against 350 ps, since the branch gates added about 30 ps; partition setup
  at SS +30.2 ps, 23.7 ps below R4's, not analysed.
- Views and figures that nothing judges: the top's own LEF and Liberty; the
  SPEF of the three corners, which are one extraction; the SRAM power,
  which is the stated macro power; the constraints, which call a helper of
  the sign-off command for the port budgets, so integration needs that
  helper to read them.
- The scan shift check runs in two-state simulation from random flip-flop
  values, with the partitions in the top's run replaced by stand-ins of
  their chains.
- A finished refresh busy timer now holds its count. If `t_rfcpb` is 2 or
  less at a REFpb and a larger value arrives one cycle later, the bank is
  marked busy where the frozen RTL did not mark it; a bounded proof found
  only this case and did not finish.


## Building

```
make ci
```

This is the test command. It runs the reference model's tests, the
testbench, coverage and mutants of both levels through the sign-off
command, four-state runs, the partition's flow through global placement with
its checks and an equivalence proof, the floorplan check, the checks'
rejection of bad inputs and the early constraint runs of both levels, in
three parallel lanes. It ends with a line `N passed, N failed`. `.ci/run`
installs what it needs and calls it. A dry run of `.ci/run` with an empty HOME on a clean
clone of commit 68d1330 passed all ten steps in 21 minutes, beside a
sign-off run of the top at 12 cores on the same 15-core machine; the
longest lane is the top's testbench, coverage and mutants. The commits after
68d1330 change documents alone.

Other targets:

| target | what it does | time (R6) |
|---|---|---|
| `make signoff` | both levels from their sources to GDS with the routed ECO stage, the whole sign-off run of each, the project's own checks, the gate-level power windows and the hand-off views | 2 hours 33 minutes on 15 cores in R7: layout 12 minutes, the partition's sign-off run 37, the top's 74, the power windows 29, the hand-off 1 |
| `make release` | `make signoff` with the release bars, at which an open item fails and an extra bench does not count | the same |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and resolved SDC of both levels with a manifest, into build/handoff/1.1/ (`make handoff-1.0`: build/handoff/1.0/), after `make signoff`; each SDC is timed against the sign-off run | 28 minutes at make -j 3, one core a session |
| `make layout` | both levels to GDS | about 11 minutes |
| `make all` | synthesis of both levels and the partition's equivalence proof | |
| `make model` | protocol model checking | |
| `make clean` | removes build results | |

## Required tools

- `signoff`, the project's sign-off command: only its SIGNOFF PASS signs the
  design off. Its configurations are signoff/chan_sched.toml and
  signoff/mcs_top.toml, with the specification's limits in
  signoff/*.limits.toml; open items stand in signoff/pending, each with its
  figure.
- The synthesis, place-and-route, simulation and equivalence tools listed in
  tools/README.rst, which says which tool runs each step.
- Verilator, OpenROAD (pictures), KLayout with its Python module (GDS),
  a C compiler (activity counts of the power windows), Python 3 with pytest,
  and rumur for `make model`.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, integration notes, review table, model checking, pictures |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbench, its checkers and simulation models of the macros and the clock gate |
| model/ | Python reference model and the random run's generated vectors |
| murphi/ | protocol models |
| constraints/ | SDC of both levels in the modes `func` and `shift` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off and check scripts |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks, the GDS merge, power activity, CI, sign-off and hand-off steps |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | table of runs, run records, recorded sign-off figures |
| tests/ | model tests and the checks' bad inputs |
