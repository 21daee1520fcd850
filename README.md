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

*Routed top level of run R14, release 1.3 (commit 875b1fc): the eight partitions along the north edge, drawn with their
placed cells, and the slice strip with its 32 SRAMs along the south edge,
with the signal routing from M4 up. Die 714.64 x 220.32 um. Drawn by `make
picture-mcs_top` in that run; the routed partition of the same run is
[doc/images/chan_sched_route.png](doc/images/chan_sched_route.png), and
slices 3 and 4 with the central units are
[doc/images/mcs_top_route_zoom.png](doc/images/mcs_top_route_zoom.png).*

## Status

**Release 1.3 is declared at commit 875b1fc**, on run R14: both levels
built from their sources to GDS in a clean clone, then the partition's
sign-off run at the release bars beside the project's own checks, the
top's power recorded from that run (the one row in which commit 875b1fc
differs from the cloned d67afae), the top's sign-off run at the release
bars, power from gate-level activity and the hand-off. Both
levels end on **SIGNOFF PASS** at the release bars: the partition
`chan_sched` with 27 checks passed, the top `mcs_top` with 29, levels,
record and goals among them. The run and its figures are recorded in "Run
R14, release 1.3"; the commits after 875b1fc change documents and
pictures only.

Release 1.3 mends five faults of release 1.2:

- **Column rate with the bank groups taken in turn.** Refresh was put off
  in repeated PRE and ACT pairs until debts were urgent, and the owed REFpb
  then closed several banks at once while their requests filled the
  window: the locked workload, now counted over 16,000 cycles, gave 0.940.
  Refresh now goes to one bank at a time under traffic, a bank precharged
  for refresh takes its REFpb before any ACT, and a refreshed bank serves
  its requests before the rest of its debt (Specification, Section 13,
  decision 11). The workload gives 1.000 at both levels, and the partition
  tests give 0.966 to 1.000 at window depths 14 to 24 with the bank groups
  in turn and at random (Specification, Section 12).
- **`ref_wake` and `ref_urgent` above 8.** The debt stops at 8, so a higher
  level was never reached and refresh was lost. Any level above 8 is now
  taken as 8 (Interface specification, Section 3.2).
- **Timing registers raised after a command.** A new value now restarts
  finished waits too, so the next command is spaced by the value in force
  (Interface specification, Sections 3.2 and 5.2). The REFpb busy timers
  keep the weaker `t_rfcpb` rule of the Specification, Section 13,
  decision 10.
- **A reset term in a clock gate enable.** The read pointer gate of each
  ring write side took the reset synchronizer's output through logic; it
  now takes the reset from a register, and `make check-gate-enables`
  fails on any enable that an asynchronous reset reaches through logic.
- **mc_clk insertion.** The tree is built to a window below the
  neighbor's 600 ps instead of under a ceiling: the insertion with OCV is
  585.0 ps, in its window of 560 to 600 ps. The flip-flops' nominal
  arrivals, 500.1 to 557.2 ps, spread over 57.1 ps against the window of
  500 to 550 ps, which is **a listed miss** (integration notes, Section
  3.2, give the offset to the neighbor and its cost).

Each fault has a test of the project's own that fails on release 1.2:
the locked workload run, `make test-partition` (directed runs of the
partition at six window depths), `make test-refresh-level`,
`make check-gate-enables` and the clock report's nominal window. The bench,
the power windows (scripts/activity_window.sv), the random run's vectors
under model/ and the limits files are locked, and `signoff lock` passes on
this checkout. In the clean clone, which has no locked copies beside it,
the sign-off runs give the lock check as not applicable. There is one
sign-off configuration per level and one list of open items,
signoff/pending, which holds no row.

Table 1 lists release 1.3's figures, from run R14 unless the source says
otherwise.

| target (specification) | limit | release 1.3 | source |
|---|---|---|---|
| partition sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | sign-off run, R14 |
| top sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off run, R14 |
| sustained column commands per cycle, workload counted over 16,000 cycles | at least 0.95 | **1.000** at both levels (release 1.2: 0.940 over 16,000 cycles) | sign-off runs, R14 |
| column rate of the partition alone, window depths 14 to 24, bank groups in turn / at random | at least 0.95 | 0.998 to 1.000 / 0.966 to 1.000; at depths 12 and 13 in turn 0.964 and 0.985, at random 0.932 and 0.945, **listed misses** | `make test-partition` |
| idle cell power against full load, SS | at most 15% | **13.0%** (10.886 of 83.711 mW); every pin annotated | `make power-report`, R14 |
| idle cell power against full load, TT | at most 15% | **10.4%** (10.772 of 103.101 mW) | `make power-report`, R14 |
| full-load cell power, SS | at most 85.9 mW + 2% (release 1.1) | 83.711 mW (2.6% below release 1.1) | `make power-report`, R14 |
| SRAM power beside it, idle / full load | reported | 8.0 mW / 108.2 mW | `make power-report`, R14 |
| partition setup / hold, func | 0 ps | +55.8 ps (SS) / +17.2 ps (FF); +333.3 / +31.2 ps at TT; shift setup +5,116.9 ps | sign-off run, R14 |
| top setup / hold, func | 0 ps | +158.8 ps (SS) / +13.1 ps (FF); +355.6 / +21.4 ps at TT; shift setup +209.0 ps | sign-off run, R14 |
| flat setup / hold, func (top and eight partitions) | 0 ps | +41.5 ps (SS) / +13.6 ps (FF); shift +194.5 ps (SS) | `make flat-timing`, R14 |
| mc_clk insertion with OCV, SS | 560 to 600 ps | 585.0 ps | `make clock-report`, R14 |
| mc_clk nominal arrival of every flip-flop, SS without derates | 500 to 550 ps | 500.1 to 557.2 ps, **a listed miss** | `make clock-report`, R14 |
| mc_clk skew block-wide / within a partition | 100 ps / 80 ps | 59.9 ps / 33.8 to 34.5 ps (top's own flops 37.5 ps) | `make clock-report`, R14 |
| noc_clk insertion / skew | 350 ps / 80 ps | 328.2 ps / 36.1 ps | `make clock-report`, R14 |
| mc_clk flip-flops behind a regional gate | at least 80% | 88.2% (55,224 of 62,603) | `make clock-report`, R14 |
| clock gate enables, every corner | no exceptions | gating checks met in both levels' runs, no exception; no enable takes an asynchronous reset through logic | sign-off runs, R14; `make check-gate-enables` |
| pin slew at SS, scan enable pins included | 320 ps | 145.3 ps worst, at a partition's scan enable pin | top sign-off run, R14 |
| idle awake share per region | at most 10% | 5.7% in every region | `make awake-share`, R14 |
| SLVT share of cells | at most 35% | 1.9% flat (2.0% partition, 1.6% top) | `make slvt-share`, R14 |
| partition utilization, routed | 50 +/- 3% | 51.5% | `make layout-figures`, R14 |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, R14 |
| longest mc_clk scan chain, within 10% of the mean of nine | 7,557 | 6,870 (mean 6,869.7); `noc_clk` chain 3,043 | `make check-scan-mcs_top`, R14 |
| static IR drop, partition / top | 1.0% / 2.0% | 0.44% / 1.08% on VDD; 0.58% / 1.10% on VSS | sign-off runs, R14 |
| latency from a gated state / awake | 14 / 12 cycles | 10.30 / 8.50 | bench latency test, R10 |
| line / branch coverage, main bench alone | at least 90% | 100% / 98.2% (partition), 100% / 99.4% (top); the branch of a refresh level above 8 is reached only by `make test-refresh-level` | sign-off runs, R14 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18 (survivors 13, 91, 108); top 26 / 16 (survivors 12, 16, 19, 24, 91, 92, 104, 106) | sign-off runs, R14 |
| main bench time, all twelve runs | 40 s advised | 27.2 s (partition's run), 32.2 s (top's run) | sign-off runs, R14 |
| partition cells / top cells | ceilings 48,000 / 154,000 | 37,101 / 77,685 synthesized; 42,859 / 107,965 placed | sign-off runs, R14 |
| die area, partition / top | at most 12,450 / 157,500 um2 | 12,423 / 157,449 um2 | sign-off runs, R14 |
| DRC windows drawn at least once | at least 90% (each level) | partition 121 of 128 (94.5%, the whole run and seeds 2 to 9 on R14's layout); top 496 of 1,656 (30.0%), the whole run and seeds 2 and 3 on R14's layout, each without a violation: **under the target** | `make drc-window-share`; integration notes, Section 2.5 |
| CI, `.ci/run` on a clean clone | towards 20 minutes | 873 s (14.6 minutes), 18 of 18 steps, dry run with an empty HOME on commit 875b1fc beside two DRC draws | dry run |

**Release 1.2** is declared at commit a2c1926, on run R13 ("Run R13,
release 1.2"): one `make release` from a clean clone, SIGNOFF PASS at the
release bars at both levels, idle cell power 13.6% of full load at SS. Its
locked workload counted over 3,000 cycles and measured 0.950; counted over
16,000 cycles, as the locked bench now does, it measures 0.940.

**Releases 1.0 and 1.1 from their commits.** Each release builds from a
clone of its own commit with `make signoff`: release 1.0 at commit 68d1330
(configurations signoff/chan_sched.toml and signoff/mcs_top.toml) and
release 1.1 at commit fa5398f, where make applies the patches under eco/
to copies of rtl/ and tb/ and runs the scripted functional ECO on release
1.0's routed top (configurations signoff/chan_sched_v1_1.toml and
signoff/mcs_top_v1_1.toml). At both commits `signoff lock` fails on
tb/mcs_tb.sv and tb/mcs_tb_dram_check.sv, because their tb/ is release
1.0's bench and the locked bench is release 1.1's. Release 1.1's own
configurations read the patched copy under build/v1_1/tb, which equals the
locked bench file for file.

**Release 1.1** is declared at commit fa5398f, on
the sign-off runs R8, R8b and R8c of commit bb6eca0's sources; the commits
between them change documents, recorded figures and the own pending list
only. It is a
functional ECO of the top for the row command that slipped into the other
pseudo-channel's row cycle at the pins in release 1.0. The region gate's
enable is ORed with the partition's busy flag (eco/rtl.patch), and the
scripted ECO stage (`make eco-mcs_top`, flow/eco_*.tcl) applies it to
release 1.0's routed top: 9 cells added, 1 removed, none resized or moved,
27 nets rerouted, by the sign-off command's frozen check. The
partition is release 1.0's, unchanged.

- The top `mcs_top` of release 1.1 is **signed off**: its run at the
  release bars, R8c, made alone after the partition's run, ends on SIGNOFF
  PASS with 31 checks passed, levels, the frozen check and its goals among
  them (9 cells added, 1 removed, 0 moved, 27 nets rerouted). Its first
  release run, R8b, was stopped in DRC; its recorded run R8 errored in
  power, IR drop and levels only, which read the partition's report before
  that run had written it.
- The partition `chan_sched` of release 1.1 (release 1.0's layout with the
  release 1.1 bench) is **signed off**: its run at the release bars, R8b,
  ends on SIGNOFF PASS with 28 checks passed.
- The bench gained a fourth patch after the release runs (tests stretch,
  saturate and midround against surviving mutants). Its function checks,
  run R9, pass at both levels and are recorded; the release runs were not
  repeated with it.
- The main bench now judges the exact row cycle at the pins, pseudo-channel
  0 on even `mc_clk` edges counted from the first that samples `mc_rst_n`
  high and pseudo-channel 1 on odd ones, with ports alone. Two directed
  tests close a region's gate on the edge that launches a REFpb or a
  refresh-driven PRE and follow with an ACT to the same bank at its earliest
  cycle. Both fail on release 1.0's RTL and routed netlist (row cycle, and
  `t_rfcpb` broken at the pins by one cycle) and pass on release 1.1's RTL,
  ECO netlist and in both sign-off runs. The test changes are patches under
  eco/, so tb/ stays release 1.0's.
- The project's own checks on the release 1.1 databases (R8): flat timing,
  clock report, scan shift at both levels, four-state runs, awake share,
  SLVT share and layout figures pass; power from gate-level activity fails
  on the idle ratio alone; the hand-off
  of release 1.1 (`make handoff`, from the runs R8) writes 34 views and
  passes its manifest, and each of its 12 resolved SDC files times every
  endpoint as the sign-off run did.
- `make signoff` now builds release 1.0, runs the ECO and signs off both
  releases, but has not run whole from a clean clone. The runs of release
  1.1 were made one at a time on the release 1.0 layouts rebuilt in this
  checkout, and release 1.0's sign-off was not run again (its inputs are
  unchanged since run R7).

**Release 1.0** is declared at commit 68d1330. Both levels end on
SIGNOFF PASS at the release bars on the layouts of run R6, built by one
`make release` from a clean clone of commit 3553d78 and rebuilt
bit-identically by run R7 from a clean clone of commit 74c5d7f. Release 1.0
has a known defect at the pins, fixed in release 1.1: a refresh-driven
REFpb or PRE could appear one cycle late, in the other pseudo-channel's row
cycle, when the region's gate closed on the edge that launched it; after a
late REFpb, the next command to that bank could come one cycle short of
`t_rfcpb`. Its cause and reach are in "Cause and reach of the row command
slip at the pins".

The RTL was frozen at 001846f. Three changes after freeze, for idle power,
each have their reason in runs/, and release 1.1 adds the gate-enable patch.

Every figure below comes from the release 1.1 runs R8, R8b and R8c unless its
source says otherwise. Timing is at 5% OCV on extracted parasitics, with
typical-only SRAM views derated by 10%. The runs are recorded in "Runs R8
to R8c, release 1.1" under runs/.

| target (specification) | limit | measured | source |
|---|---|---|---|
| partition sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | sign-off run, R8b |
| top sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | sign-off run, R8c |
| partition setup / hold, func | 0 ps | +30.2 ps (SS) / +17.6 ps (FF); +313.3 / +26.7 ps at TT | sign-off run, R8 |
| partition setup / hold, shift | 0 ps | +5,080.2 ps (SS) / +17.6 ps (FF) | sign-off run, R8 |
| top setup / hold, func | 0 ps | +136.8 ps (SS) / +14.5 ps (FF); +356.1 / +25.1 ps at TT | sign-off run, R8 |
| top setup / hold, shift | 0 ps | +286.1 ps (SS) / +14.5 ps (FF), as in R6 | sign-off run, R8 |
| flat setup / hold, func (top and eight partitions) | 0 ps | +37.1 ps (SS) / +14.6 ps (FF) | `make flat-timing`, R8 |
| flat setup / hold, shift | 0 ps | +280.4 ps (SS) / +14.6 ps (FF) | `make flat-timing`, R8 |
| mc_clk insertion, port to any flip-flop, SS | at most 600 ps | 416.7 to 473.6 ps | `make clock-report`, R8 |
| mc_clk skew, block-wide / within a partition | 100 ps / 80 ps | 57.0 ps / 30.9 to 36.5 ps (top's own flops 34.3 ps) | `make clock-report`, R8 |
| noc_clk insertion / skew | 350 ps / 80 ps | 338.7 ps / 36.0 ps | `make clock-report`, R8 |
| mc_clk flip-flops behind a regional gate | at least 80% | 88.2% (54,712 of 62,058) | `make clock-report`, R8 |
| clock gate enables, every corner | no exceptions | gating checks met in both levels' runs, no exception | sign-off runs, R8 |
| idle cell power against full load, SS | at most 15% | **18.1% (15.6 of 85.9 mW), over**; 16.0% at TT (17.0 of 106.2 mW); every one of 1,906,581 pins annotated | `make power-report` on R8 |
| SRAM power beside it, idle / full load | reported | 8.0 mW / 106.6 mW | `make power-report` on R8 |
| idle awake share per region | at most 10% | 5.7% in every region | `make awake-share`, R8 |
| SLVT share of cells | at most 35% | 1.4% flat (1.5% partition, 1.2% top) | `make slvt-share`, R8 |
| partition utilization, routed | 50 +/- 3% | 51.0% | `make layout-figures`, R8 |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, R8 |
| static IR drop, partition / top / sum | 1.0% / 2.0% / 3% | 0.38% / 1.12% / 1.50% on VDD; 0.40% / 1.03% / 1.43% on VSS | sign-off runs, R8 |
| sustained column commands per cycle | at least 0.95 | 0.950 | bench workload run, R8 |
| descriptor to column command, row open | at most 12 cycles (14 gated) | 8.5 (10.3) | bench latency run, R6 |
| line / branch coverage, main bench alone | at least 90% | 100% / 100% at both levels (one unreachable clamp excluded at the top) | sign-off runs, R8 |
| mutants caught by the main bench alone, all / control | 26 of 30 / 14 of 20 | partition 29 / 19; top 27 / 17 with the fourth bench patch (R8b, R8c: 28 / 18 and 26 / 17) | function checks, R9 |
| partition cells | planned 24,000, ceiling 48,000 | 35,297 synthesized, 41,432 placed | R6 |
| top cells | planned 77,000 (first estimate 14,000), ceiling 154,000 | 76,987 synthesized (release 1.1); 109,016 placed in release 1.0, then 9 added and 1 removed by the ECO | R6, R8 |
| die area, partition / top | at most 12,450 / 157,500 um2 | 79.06 x 157.14 um = 12,423 um2 / 714.64 x 220.32 um = 157,449 um2, 3.24:1 | sign-off runs, R8 |


## What is closed and what is open

Closed:

- Release 1.3 (run R14, commit 875b1fc): both levels built from a clean
  clone, SIGNOFF PASS at the release bars at both levels, every own check
  passing except the listed miss of the nominal `mc_clk` window; idle cell
  power 13.0% of full load at SS and 10.4% at TT with every pin
  annotated.
- The column rate with the bank groups in turn (1.000 on the locked
  workload counted over 16,000 cycles), refresh levels above the debt
  limit, timing registers raised after a command, the reset term of the
  ring pointer gate, and the `mc_clk` insertion with OCV in its window,
  each with a test of the project's own that fails on release 1.2:
  `make test-partition`, `make test-refresh-level`, `make
  check-gate-enables` (each seen to fail on a bad input) and the clock
  report's insertion window.
- The recorded figures of release 1.3 in runs/signoff.csv, written by
  `--record` runs on R14's layouts (the top's power from the partition's
  whole run), against which both levels' record checks pass.
- Partition DRC: the whole run's draw and seeds 2 to 9 read 121 of its
  128 windows (94.5%) on R14's layout, with no violation.
- Release 1.2 (run R13, commit a2c1926): one `make release` from a clean
  clone built both levels and passed all fourteen steps; SIGNOFF PASS at
  the release bars at both levels; idle cell power 13.6% of full load at
  SS and 10.6% at TT with every pin annotated (release 1.1: 18.1% and
  16.0%); the hand-off of release 1.2 with its manifest and the check of
  the top's own views.
- The top's scan enable tree, sized in the clock tree stage with the
  enable switching (worst pin slew at SS 190.2 ps against 320 ps; R11 had
  414 ps on 92 SE pins), and the scan segments after each partition's
  chain, with which the top's equiv and rtl checks pass.
- The recorded figures of the current revision in runs/signoff.csv
  (`--record` runs of R12), against which both levels' record checks pass.
- Specification, interface specification (ports, formats, ordering and
  reset outcomes), integration notes with the hand-off tables, and the
  review table with D1 to D13, the later cases R1 to R6, the model findings
  M1 to M3, the branch-gate findings G1 to G9, the release 1.1
  gate-enable findings E1 to E12 and the local-gate findings C1 to C7 of
  the current revision.
- The locked bench, power windows, random vectors and limits taken in
  unchanged (`signoff lock` passes), one configuration per level and one
  list of open items.
- The record of where release 1.1's idle power went, by unit and kind at
  SS and TT, with every cell classified (`make power-breakdown`, seen to
  fail on a cell report without its hold buffers).
- The idle power revision's RTL and its first layouts (R10) and rebuild
  (R11), with every own check passing on R11: flat timing, clock report,
  scan shift of nine balanced `mc_clk` chains, awake share, SLVT share,
  layout figures and power from gate-level activity.
- `make lint`, which elaborates both levels under the language standard's
  rules, `make test-refresh-busy`, the exact REFpb busy time after a
  `t_rfcpb` write, `make test-refresh-level`, `make test-partition` and
  `make check-gate-enables`, all in CI and each seen to fail on a bad
  input.
- Protocol model checking of the message protocol and the pick pipeline
  (`make model`).
- Full-size RTL of both levels, frozen at 001846f, with three changes after
  freeze for idle power, each with its reason in runs/: finished timers hold
  their count, a `noc_clk` branch gate per slice, and own enable gates for
  the top's configuration copies; release 1.2's local gates; and release
  1.3's four fixes ("Run R14, release 1.3", Section 2).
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
  both, for release 1.0 (runs R6 and R6b) and for release 1.1 (the
  partition in R8b, the top in R8c).
- Release 1.1: the cause record of the row command slip (reach over every
  command kind, two DRAM rules broken at the pins in release 1.0), the RTL
  fix and the test changes as patches under eco/, the scripted ECO stage
  on the routed top with its frozen sign-off, and the exact row cycle at
  the pins in the specification and the Interface specification.
- Better tests for surviving mutants: refbusy catches partition mutant 18
  and wakehold mutant 7; refill covers every older-in-higher-entry pair of
  the dependency matrix; after the release runs, a fourth bench patch adds
  stretch, saturate and midround, which catch partition mutants 90 and 16
  and top mutant 15, and its function checks pass at both levels (R9). The specification now states the range of
  `t_rfcpb` (3 to 256 cycles) and what a value of 2 or less does, and the
  rfclow test checks it at the pins.
- The record of the partition's setup loss from R4 to R6 and of the
  global-route overflow count, with the layout fix for the next revision.
- The hand-off SDC of each mode and corner with every port budget resolved,
  generated by scripts/handoff_sdc.tcl from the routed database and timed
  against the sign-off run; each corner's SPEF is the one that sign-off
  timed, with its RC named in the manifest.
- The project's own checks, each seen to fail on a bad input: flat timing
  across the hierarchy, the per-region clock report, the scan shift of every
  chain at both levels, four-state runs, power from gate-level activity
  with every pin annotated, awake share, SLVT share, utilization and channel
  widths, the routed ECO stage's route check, the hand-off manifest and the
  top's own LEF and Liberty views.

Open (signoff/pending holds no row; each item has its figure here or in
the run records):

- **The nominal `mc_clk` window** (Specification, Section 9): the
  flip-flops arrive between 500.1 and 557.2 ps at SS without derates,
  57.1 ps apart against the window of 500 to 550 ps. The partition's own
  tree spreads about 32 ps and the top's tree reaches the eight copies'
  clock pins up to 20 ps apart. The clock report lists both ends of the
  window as misses (`CLOCK_REPORT_MISSES` in the Makefile), so they print
  MISS without failing it. Buffers ahead of the early partitions' clock
  pins, tried once, widened the spread to 68 ps, because they changed the
  slew at the pins and with it the partitions' own latency. The list is
  not in signoff/pending, which holds items of the sign-off command; its
  clock checks pass. The offset to a neighbor at 600 ps and its cost are
  in the integration notes, Section 3.2.
- **The column rate at window depths 12 and 13** with reads to banks
  drawn at random: 0.932 and 0.945 in `make test-partition`, where both
  runs are listed misses that must keep failing. A bank closed for its
  refresh collects about ten requests, which a window of 11 or 12 entries
  for new requests cannot hold beside the other banks' traffic; the
  Specification, Section 12, states the depths at which the figure holds.
  The design uses depth 16.
- DRC windows at the top: the deck reads 332 of the top's 1,656 windows a
  draw, and the whole run R14 with seeds 2 and 3 read 496 of them
  (30.0%), against the aim of 90% of each level's windows. The draws
  overlap heavily, and each took about 43 minutes at 5 jobs beside
  another. The
  partition reached 94.5% (integration notes, Section 2.5).
- Surviving mutants of release 1.3's runs, each a listed miss without a
  better test yet: partition 13 (a reset constant of the window's
  oldest-miss flags), 91 (the busy gate's enable inverted on a `t_rfcpb`
  write, which `make test-refresh-busy` catches but the main bench does
  not) and 108 (the busy timer's comparison with a running count, which
  no REFpb reaches); top 12 (a bit of the clamped wake level stuck at 1,
  which the default `ref_wake` of 2 does not show), 16 (the test enable of
  a ring pointer gate stuck at 0, which the functional bench does not
  exercise), 19, 24, 91 (the restart's end flag of a REFpb busy timer,
  which keeps the running-wait rule), 92 (bit 7 of a write timer, which
  no written value above 127 reaches), 104 and 106. The top's count of 26
  of 30 is exactly the release bar.
- Branch coverage of the main bench: the branch that takes a refresh
  level above 8 as 8 is reached only by `make test-refresh-level`, so the
  main bench covers 98.2% of the partition's branches and 99.4% of the
  top's.
- Refresh taken promptly costs latency in mixed traffic: the mean latency
  of the bench's random runs rose from 61.8 to 69.9 cycles (seed 1) and
  from 46.2 to 49.2 (seed 2), and a timing register write now holds
  every bank timer for its new value, so commands stall briefly after
  each write.
- The top's power row rose from 240.456 to 258.42 mW, since the workload
  now issues one column command per cycle and each partition draws 8.17
  mW against 7.20 mW.
- The bench's checker of the partition's window ports (replay hold and the
  row cycle at the partition's outputs) runs only in the top's extra bench,
  because the sign-off command refuses a bind into the design in the main
  bench. The row cycle is also judged at the pins in the main bench.
- Margins that are thin: top hold +13.1 ps at FF; the top's mutants at
  exactly the bar.
- Bank state next to its window: tried in five forms during R11's layout
  work, each lost setup slack, so the partition keeps its free placement
  ("Window port branches and balanced scan chains").
- The top's own LEF and Liberty views are judged only by the project's
  check (`make check-top-views`, run before the hand-off manifest). Its
  Liberty tolerance is 10% of the port's reference clock latency plus 10
  ps, because the sign-off run reports only the midpoint of that latency's
  early and late times. On release 1.1, a timing session at SS outside
  the make targets found every one of the 778 outputs' Liberty
  clock-to-output arcs optimistic: the late arc 3.5 to 6.1% below the
  timer's time and the early arc 15.6 to 41.5 ps above it, inside the
  check's tolerance; this was not repeated on release 1.2 or 1.3. The
  views are written without the 5% OCV derate that sign-off applies,
  which may account for it; this was not checked.
- The sign-off command extracts once, at SS, so the hand-off SPEF of the
  three corners carry the same RC, as the manifest states; the SRAM power
  is the stated macro power.
- Not run: an ATPG of the block (design review, Table 3, E7); the scan
  shift check runs in two-state simulation from random flip-flop values,
  with the partitions in the top's run replaced by stand-ins of their
  chains.

## Building

```
make ci
```

This is the test command. It runs the reference model's tests, the
testbench, coverage and mutants of both levels through the sign-off
command, four-state runs, the partition's flow through global placement with
its checks and an equivalence proof, the floorplan check, the checks'
rejection of bad inputs and the early constraint runs of both levels, in
three parallel lanes, eighteen steps in all, among them the partition's
directed tests and the clock gate enable check. It ends with a line `N passed, N
failed`. `.ci/run` installs what it needs and calls it. A dry run of `.ci/run`
with an empty HOME on a clean clone of commit 875b1fc passed all eighteen
steps in 873 s (14.6 minutes), beside two DRC draws of the top at 5 jobs
each. Release 1.2's landing run of sixteen steps took 1,099 s.

Other targets:

| target | what it does | time |
|---|---|---|
| `make signoff` | both levels of the current revision from their sources to GDS, the partition's whole sign-off run beside the project's own checks, then the top's, the gate-level power windows and the hand-off | for release 1.3 in R14, run step by step with 8 layout threads and 9 to 10 sign-off jobs: layouts 4 minutes, partition sign-off 21 beside the own checks and the power windows (15), top sign-off 45, hand-off 10 |
| `make release` | `make signoff` with the release bars, at which an open item fails and an extra bench does not count | the same |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and resolved SDC of both levels with a manifest, into build/handoff/current/, after `make signoff`; each SDC is timed against the sign-off run | 28 minutes at make -j 3, one core a session |
| `make check-top-views` | the top's LEF against its routed DEF, and its Liberty views against the port timing of the top's sign-off run at each corner; `make handoff` runs it before the manifest | about 20 seconds |
| `make drc-seeds`, `make drc-window-share` | the sign-off DRC deck with seeds 2 to 11 on both levels, and the share of windows drawn at least once | a partition seed 10 to 15 minutes, a top seed about 35 minutes on 14 cores |
| `make layout` | both levels to GDS | about 5 minutes |
| `make test-partition` | directed runs of the partition alone at window depths 12 to 24: column rate with the bank groups in turn and at random, refresh levels above the debt limit and timing registers raised after a command; depths 12 and 13 at random are listed misses | about 2 minutes |
| `make check-gate-enables` | no clock gate enable of either level takes an asynchronous reset through logic | seconds |
| `make all` | synthesis of both levels and the partition's equivalence proof | |
| `make model` | protocol model checking | |
| `make clean` | removes build results | |

## Required tools

- `signoff`, the project's sign-off command: only its SIGNOFF PASS signs the
  design off. Its configurations are signoff/chan_sched.toml and
  signoff/mcs_top.toml, with the specification's limits in the locked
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
| tb/ | testbench, its checkers and simulation models of the macros and the clock gate (locked) |
| model/ | Python reference model and the random run's generated vectors |
| murphi/ | protocol models |
| constraints/ | SDC of both levels in the modes `func` and `shift` |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off and check scripts |
| tools/ | everything that names the team's tools |
| scripts/ | the project's own checks, the GDS merge, power activity, CI, sign-off and hand-off steps |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | table of runs, run records, recorded sign-off figures |
| tests/ | model tests and the checks' bad inputs |
