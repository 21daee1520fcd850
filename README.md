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

*Routed top level, run R5 of the run table (layout of commit 627d0c8):
the eight partitions along the north edge and the slice strip with its 32
SRAMs along the south edge. Die 714.64 x 220.32 um. Drawn by
`make picture-mcs_top`; the routed partition is
[doc/images/chan_sched_route.png](doc/images/chan_sched_route.png) (run
R4).*

## Status

**RTL freeze** is declared at commit 001846f. From there on an RTL change
needs a reason from a report, a review or a failing test, recorded in
runs/.

The partition `chan_sched` is **signed off**: `signoff run
signoff/chan_sched.toml` ends on SIGNOFF PASS on the routed layout of run
R4, with all 26 checks that apply passing in both modes at every corner.
The top `mcs_top` is **not signed off**: its whole run on run R5 ends on
SIGNOFF FAIL, with 26 checks passed (slack in both modes at every corner,
clocks, DRC, LVS, crossings, equivalence, gate-level simulation, coverage,
mutants, power and the levels check on the partition's passing run among
them), the static drop failed at 2.8% at the ring SRAMs against 2.0%, and
the size check open on the top's cell count and the sdc check on two faults
of the command itself. The drop was listed in signoff/pending after that
run had started; with it the misses all stand there. Both levels reach GDS at full size,
and `make signoff` rebuilds them and runs the sign-off command and the
project's own checks.

Figures below come from run R4 for the partition (layout of commit
b5b3830) and run R5 for the top (layout of commit 627d0c8, the same
netlists as the freeze commit 001846f), as the source column says. Timing is at 5% OCV on
extracted parasitics, with typical-only SRAM views derated by 10%.

| target (specification) | limit | measured | source |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **PASS**, 26 checks | sign-off run, R4 |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 26 passed, IR drop failed, size and sdc open | sign-off run, R5 |
| partition setup / hold, func | 0 ps | +53.9 ps (SS) / +12.0 ps (FF) | sign-off run, R4 |
| partition setup / hold, shift | 0 ps | +5,119 ps (SS) / +12.0 ps (FF) | sign-off run, R4 |
| top setup / hold, func | 0 ps | +103.6 ps (SS) / +11.2 ps (FF) | sign-off run, R5 |
| top setup / hold, shift | 0 ps | +256.6 ps (SS) / +11.2 ps (FF) | sign-off run, R5 |
| flat setup / hold, func (top and eight partitions) | 0 ps | +43.7 ps (SS) / +10.6 ps (FF) | `make flat-timing`, R5 |
| flat setup / hold, shift | 0 ps | +260.6 ps (SS) / +10.6 ps (FF) | `make flat-timing`, R5 |
| mc_clk insertion, port to any flip-flop, SS | at most 600 ps | 384 to 444 ps | `make clock-report`, R5 |
| mc_clk skew, block-wide / within a partition | 100 ps / 80 ps | 60.2 ps / 27.7 ps (top's own flops 38.0 ps) | `make clock-report`, R5 |
| noc_clk insertion / skew | 350 ps / 80 ps | 302 ps / 21.6 ps | `make clock-report`, R5 |
| mc_clk flip-flops behind a regional gate | at least 80% | 88.3% (54,712 of 61,978) | `make clock-report`, R5 |
| clock gate enables, every corner | no exceptions | gating slack met in both levels' runs, no exception | sign-off runs, R4 |
| idle cell power against full load | at most 15% | **21.5% at SS (20.1 of 93.5 mW), 19.7% at TT (22.8 of 115.9 mW), over** | `make power-report`, R5 |
| SRAM power beside it, idle / full load | reported | 8.0 mW / 106.7 mW | `make power-report`, R5 |
| idle awake share per region | at most 10% | 5.7% in every region | `make awake-share` |
| SLVT share of cells | at most 35% | 1.4% flat (1.6% partition, 0.9% top) | `make slvt-share`, R5 |
| partition utilization, routed | 50 +/- 3% | 50.2% | `make layout-figures`, R4 |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, R5 |
| static IR drop, partition / top | 1.0% / 2.0% | 0.50% / **2.8%, over** (3.6% on R4) | sign-off runs, R4 and R5 |
| sustained column commands per cycle | at least 0.95 | 0.950 | bench workload run |
| descriptor to column command, row open | at most 12 cycles (14 gated) | 8.5 (10.1) | bench latency run |
| line / branch coverage | at least 90% | 100% / 100% at both levels (one unreachable clamp excluded) | sign-off runs |
| mutants caught, all / control | 85% / 70% | partition 90% / 90%; top 86.7% / 80% with the extra bench (76.7% / 80% by the main bench alone) | sign-off runs |
| partition cells | planned 24,000, ceiling 48,000 | 35,930 synthesized, 41,090 placed | R4 |
| top cells | planned 14,000, ceiling 28,000 (check 42,000) | **77,033 by the size check, over** (77,114 with buffers and ties); 104,962 placed | R5 |
| die | about 3:1 | 714.64 x 220.32 um, 157,449 um2, 3.24:1 | specification, Section 8.3 |

## What is closed and what is open

Closed:

- Specification, interface specification (ports, formats, ordering and
  reset outcomes), integration notes and the review table with D1 to D13,
  the later cases R1 to R6 and the model findings M1 to M3.
- Protocol model checking of the message protocol and the pick pipeline
  (`make model`).
- Full-size RTL of both levels, frozen; the self-checking testbench (twelve
  runs) and an extra bench of the top (four runs), all passing; the Python
  reference model.
- Constraints, synthesis, scan, clock trees, detailed routing, fill and GDS
  of both levels. The partition's core is set from its routed area at 50%,
  and the die outline is derived from it in the specification.
- The partition's timing views, written from the routed layout in one
  session per corner from constraints without a driving cell.
- The partition's whole sign-off run: SIGNOFF PASS.
- The project's own checks, each seen to fail on a bad input: flat timing
  across the hierarchy, the per-region clock report, the scan shift of every
  chain at both levels, four-state runs, power and awake share, SLVT share,
  utilization and channel widths.
- Coverage through the sign-off command in CI.

Open (each with its figure in signoff/pending):

- The top's static drop is 2.8% (19.5 mV) at the ring SRAMs' supply pins
  against 2.0%, while standard cells around them see about 0.4%. Denser M5
  straps over the SRAMs took it down from 3.6%; the rest is most likely in
  the SRAMs' own M4 bars and the vias above them, which is not analysed yet.
- `make signoff` has not been run as one command from a clean checkout
  (about three hours); each of its steps was run on its own on the layouts
  of runs R4 and R5.
- Idle power with refresh running is 21.5% of full-load cell power at SS
  and 19.7% at TT, against 15%. By a per-cell breakdown of run R3, sixty
  percent of it is on free-running clocks: the partitions' refresh busy
  timers and refresh state, the top's noc_clk side and its free mc_clk
  registers. The busy timers reload a zero
  count every cycle once done, so synthesis cannot gate them; holding the
  count when done is the first candidate change after freeze, estimated to
  bring the ratio to about 17% at SS.
- The top is 77,033 cells by the size check, against its 42,000. Most of it is
  the sixteen retry lists' slot state (128 slots of allocated, issued and
  generation bits each, with their decoders).
- The partition is 35,930 cells against the planned 24,000. At a window
  depth of 12 the column rate falls to 0.901 (run S3), so the depth stays at
  16, where the rate sits exactly on the goal of 0.95 with no margin.
- Weaknesses of the benches: the cap fairness check passed with wrong caps
  before a reset of noc_clk; window entry is not visible at the ports, so
  the replay hold is checked only by its effect on same-address order; the
  row-cycle alternation is checked as two cycles between a pseudo-channel's
  row commands. The scan shift check runs in two-state simulation, from
  random flip-flop values, with the partitions in the top's run replaced by
  stand-ins of their chains. The power figures annotate register, clock
  gate, SRAM and port activity from an RTL simulation and propagate the rest
  (4.4% of pins annotated).

## Test command

```
make ci
```

It runs the reference model's tests, the testbench, coverage and mutants
of both levels through the sign-off command, four-state runs, the
partition's flow through global placement with its checks and an
equivalence proof, the floorplan check, the checks' rejection of bad
inputs, the early constraint runs of both levels and the clock uncertainty
check. It ends with a line `N passed, N failed`. `.ci/run` installs what it
needs and calls it. A dry run of `.ci/run` with an empty HOME on a clean
clone of commit 38d7391 took 35 minutes and passed 11 of its 12 steps. The
top's function step failed only on its pending row for mutants, which the
extra bench had made stale; with the row removed (commit dc4ca64) that step
passed alone in 12 minutes.

Other targets: `make signoff` (both levels from their sources to GDS, the
whole sign-off run of each, and the project's own checks; outside CI, about
three hours), `make layout` (both levels to GDS), `make all` (synthesis of
both levels and the partition's equivalence proof), `make model` (protocol
model checking), `make clean`.

## Required tools

- `signoff`, the project's sign-off command: only its SIGNOFF PASS signs the
  design off. Its configurations are signoff/chan_sched.toml and
  signoff/mcs_top.toml, with the specification's limits in
  signoff/*.limits.toml; open items stand in signoff/pending, each with its
  figure, and rows whose reason starts with `tool:` are faults of the
  command itself, with the project's own check that stands in.
- The synthesis, place-and-route, simulation and equivalence tools listed in
  tools/README.rst, which says which tool runs each step.
- Verilator, OpenROAD (pictures), KLayout with its Python module (GDS),
  Python 3 with pytest, and rumur for `make model`.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, integration notes, review table, model checking, pictures |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbenches and simulation models of the macros and the clock gate |
| model/ | Python reference model and the random run's generated vectors |
| murphi/ | protocol models |
| constraints/ | SDC of both levels in the modes `func` and `shift` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and check scripts |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks, the GDS merge, CI and sign-off steps |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | table of runs, run records, recorded sign-off figures |
| tests/ | model tests and the checks' bad inputs |
