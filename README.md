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

*Routed top level of run R17, release 1.5: the eight partitions along the north edge, drawn with their
placed cells, and the slice strip with its 32 SRAMs along the south edge,
with the signal routing from M4 up. Die 714.64 x 220.32 um. Drawn by `make
picture-mcs_top` in that run; the routed partition of the same run is
[doc/images/chan_sched_route.png](doc/images/chan_sched_route.png), and
slices 3 and 4 with the central units are
[doc/images/mcs_top_route_zoom.png](doc/images/mcs_top_route_zoom.png).*

## Status

**The design is not signed off.** Release 1.5 is built from the RTL,
constraints and flow of commit 21a188f, which no later commit changes, and
was checked again in run R18 ("Run R18, release 1.5 with the revised
bench"), one `make release` at commit ea1b7bb whose layouts equal run
R17's. With the revised main bench, both levels end on **SIGNOFF PASS** at
the release bars: the partition `chan_sched` with 28 checks passed and the
top `mcs_top` with 30, mutants among them. The bench's `long_waits` test
catches the top's mutant 20 (`t_rtp` bit 10 in the test for a zero wait),
so the main bench alone catches 26 of the top's 30 mutants, at the bar, and
18 of 20 in control logic. Three targets of the project's own scripts are
missed, and each stands in signoff/pending with its figure:

- `clock-report`: the latest `mc_clk` flip-flop arrives at 551.9 ps at SS
  without derates, against the window of 500 to 550 ps (Specification,
  Section 9); the earliest arrives at 501.8 ps. The clock report prints
  OPEN while the row stands and fails without it.
- `drc-window-share`: the top's DRC draw of run R17, its whole run, reads 332 of
  1,656 windows (20.0%), and the partition's whole run and seed 2 read 61
  of 128 (47.7%), against at least 90% at each level.
- `test-partition`: the column rate of the partition alone with reads to
  random banks is 0.932 at window depth 12 and 0.945 at depth 13, against
  at least 0.95. The rate holds from depth 14 (Specification, Section 12),
  and the design uses depth 16.

`make signoff` ends with "not signed off" while any row stands. The
hand-off of release 1.5 (`make handoff`) writes its 34 views and their
manifest in run R18, after the check of the top's own views passes at SS,
TT and FF.

Each timing rule of the bank state compares the cycles since its earlier
command with the parameter in force, so a timing write delays only
commands whose earlier command is closer than the new value allows, and a
raised value binds the next command; a running REFpb busy time takes a new
`t_rfcpb` as if its REFpb had been issued with it (Specification, Section
13, decision 10). Each rule keeps the cycles since its command as a stamp
of one free count per pseudo-channel, loaded only at a command, so its
flip-flops take the clock only then (Specification, Section 3.2). The
stamps read the same ages as release 1.4's counts in every cycle: `make
prove-age` proves a stamp equal to the saturating count by induction, and
`make test-bank-state` compares the bank state with release 1.4's in every
cycle over random commands, timing writes and resets. Against release 1.4,
full-load cell power at SS falls from 90.583 to 75.273 mW (release 1.3:
83.711 mW), within its bound of release 1.1's 85.910 mW plus 2%, which
`make power-report` now judges and which fails on release 1.4's reports.

The bench, the power windows (scripts/activity_window.sv), the random run's
vectors under model/ and the limits files are locked, and `signoff lock`
passes on this checkout with the three rows. There is one sign-off
configuration per level.

Table 1 lists release 1.5's figures. Runs R17 and R18 built the same
layouts, and every figure that both measured is the same in both; a source
that names R17 alone was not measured again.

| target (specification) | limit | release 1.5 | source |
|---|---|---|---|
| partition sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | sign-off run, R18 |
| top sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | sign-off run, R18 |
| open-row read after a timing write that keeps, lowers or raises an unrelated value | no later than without the write | no read later in 672 samples (release 1.3: 202 later, up to 46 edges after entry against 1) | `make test-partition` |
| sustained column commands per cycle, workload counted over 16,000 cycles | at least 0.95 | **1.000** at both levels | sign-off runs, R17 and R18 |
| column rate of the partition alone, window depths 14 to 24, bank groups in turn / at random | at least 0.95 | 0.998 to 1.000 / 0.966 to 1.000; at depths 12 and 13 in turn 0.964 and 0.985, at random 0.932 and 0.945, **open** (signoff/pending) | `make test-partition` |
| idle cell power against full load, SS | at most 15% | **14.4%** (10.866 of 75.273 mW); every pin annotated | `make power-report`, R17 and R18 |
| idle cell power against full load, TT | at most 15% | **11.1%** (10.187 of 91.909 mW) | `make power-report`, R17 and R18 |
| full-load cell power, SS | at most 85.910 mW + 2% (release 1.1), 87.628 mW | **75.273 mW** (release 1.4: 90.583 mW, release 1.3: 83.711 mW) | `make power-report`, R17 and R18 |
| SRAM power beside it, idle / full load | reported | 8.0 mW / 108.2 mW | `make power-report`, R17 and R18 |
| partition setup / hold, func | 0 ps | +37.6 ps (SS) / +18.2 ps (FF); +291.9 / +29.6 ps at TT; shift setup +5,087.6 ps | sign-off run, R17 and R18 |
| top setup / hold, func | 0 ps | +120.9 ps (SS) / +14.3 ps (FF); +345.3 / +27.5 ps at TT; shift setup +136.9 ps | sign-off run, R17 and R18 |
| flat setup / hold, func (top and eight partitions) | 0 ps | +44.4 ps (SS) / +14.4 ps (FF); shift +126.5 ps (SS) | `make flat-timing`, R17 and R18 |
| mc_clk insertion with OCV, SS | 560 to 600 ps | 579.5 ps | `make clock-report`, R17 and R18 |
| mc_clk nominal arrival of every flip-flop, SS without derates | 500 to 550 ps | 501.8 to 551.9 ps, **open** (signoff/pending) | `make clock-report`, R17 and R18 |
| mc_clk skew block-wide / within a partition | 100 ps / 80 ps | 52.6 ps / 17.1 to 22.3 ps (top's own flops 34.9 ps) | `make clock-report`, R17 and R18 |
| noc_clk insertion / skew | 350 ps / 80 ps | 338.5 ps / 36.0 ps | `make clock-report`, R17 and R18 |
| mc_clk flip-flops behind a regional gate | at least 80% | 89.4% (62,344 of 69,723) | `make clock-report`, R17 and R18 |
| clock gate enables, every corner | no exceptions | gating checks met in both levels' runs, no exception; no enable takes an asynchronous reset through logic | sign-off runs, R17 and R18; `make check-gate-enables` |
| pin slew at SS, scan enable pins included | 320 ps | 156.3 ps worst (a repair buffer's input); every pin within 320 ps | top sign-off run, R17 and R18 |
| idle awake share per region | at most 10% | 5.7% in every region | `make awake-share`, R17 and R18 |
| SLVT share of cells | at most 35% | 3.9% flat (4.6% partition, 1.7% top) | `make slvt-share`, R17 and R18 |
| partition utilization, routed | 50 +/- 3% | 52.0% | `make layout-figures`, R17 and R18 |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, R17 and R18 |
| longest mc_clk scan chain, within 10% of the mean of nine | 8,426 | 7,661 (mean 7,660.8); `noc_clk` chain 3,043 | `make check-scan-mcs_top`, R17 and R18 |
| static IR drop, partition / top | 1.0% / 2.0% | 0.49% / 1.06%, the worse of VDD and VSS | sign-off runs, R17 and R18 |
| latency from a gated state / awake | 14 / 12 cycles | 10.30 / 8.50 | bench latency test, R10 |
| line / branch coverage, main bench alone | at least 90% | 99.5% / 97.8% (partition), 99.8% / 99.1% (top); not reached: the count limit of a REFpb busy timer and the branch of a refresh level above 8, which `make test-refresh-level` reaches | sign-off runs, R17 and R18 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 27 / 19 by the main bench (survivors 10, 15, 18; control 92); top 26 / 18 by the main bench alone (survivors 11, 17, 21, 28; control 99, 102), 27 / 18 with tests/mcs_survivor_tb.sv, which catches 11 (outside a release) | sign-off runs, R18; CI dry run of ea1b7bb |
| main bench time, all twelve runs | 40 s advised | 35.5 s (partition's run), 37.6 s (top's run), each beside other runs | sign-off runs, R18 |
| partition cells / top cells | ceilings 48,000 / 154,000 | 35,806 / 77,745 synthesized; 40,765 / 109,237 placed | sign-off runs, R17 and R18 |
| die area, partition / top | at most 12,450 / 157,500 um2 | 12,423 / 157,449 um2 | sign-off runs, R17 and R18 |
| DRC windows drawn at least once | at least 90% (each level) | partition 61 of 128 (47.7%, R17's whole run and seed 2); top 332 of 1,656 (20.0%, R17's whole run); no violation: **open** (signoff/pending) | `make drc-window-share`; integration notes, Section 2.5 |
| CI, `.ci/run` on a clean clone | towards 20 minutes | 839 s (14.0 minutes), 22 of 22 steps, dry run with an empty HOME on a clean clone of a037575; the top's function run takes 828 s of it | dry run |

**Release 1.4** (runs R15 and R16, sources of commit e0221cf) mended the
timing write fault of release 1.3 with rule counts that took the clock in
every cycle; its full-load cell power, 90.583 mW at SS, was over the bound,
and its top failed mutants at the release bars (25 of 30 by the main
bench). Release 1.5 keeps its function and replaces the counts with stamps.

**Release 1.3** is declared at commit 875b1fc, on run R14 ("Run R14,
release 1.3"): SIGNOFF PASS at the release bars at both levels, with the
nominal `mc_clk` window and the top's DRC window share missed. It holds the
timing write fault that release 1.4 mends.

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

- Release 1.5 with the revised main bench (run R18): both levels end on
  SIGNOFF PASS at the release bars, the top with 26 of 30 mutants caught
  by the main bench alone, on layouts equal to R17's. Its hand-off writes
  34 views and the manifest: the top's LEF matches the routed DEF in 1,995
  pins, its Liberty views agree with the top's sign-off timing in 3,976
  arcs at each of SS, TT and FF, and each of the 12 resolved SDC files
  times every endpoint as the sign-off run does.
- Figures of the specification in the benches: the main bench declares
  every size, descriptor field, opcode, command encoding, register
  address, default and cap limit that it judges with the value of the
  Interface specification, and so do tests/chan_sched_tb.sv, the refresh
  benches and the directed benches tests/mcs_rule_tb.sv,
  tests/mcs_survivor_tb.sv and tests/chan_survivor_tb.sv; only
  tests/bank_state_equiv_tb.sv, which compares the bank state with release
  1.4's, imports the design's package. With a default `t_rp` of 10 in
  rtl/mcs_pkg.sv, eleven of the main bench's twelve groups fail, where the
  bench that imported the package passed all twelve. `make
  test-bench-faults` runs the case on eleven runs of five benches (three
  groups of the main bench, three partition tests, the rule bench and four
  partition survivor tests), each of which must pass on the design and
  fail with the fault; the partition bench passed it before its figures
  were written from the specification.
- The check of the top's own views takes each port's sign-off slack from
  the port's own pin. The sign-off run's table names only the startpoint of
  each endpoint's worst path, so the worst setup path of `desc_valid[1]`
  (240.8 ps, to `write_pending` of pseudo-channel 1) was hidden behind the
  `noc_clk` reset synchronizer's, and the check took the port's slack at
  its input gate (312.5 ps) and failed a right view by 56.7 ps. `make
  test-check-top-views` holds a case with a hidden path, which the check
  failed before and passes now.
- Release 1.5 (run R17): the bank state's rule ages kept as stamps of one
  free count per pseudo-channel, loaded only at commands, with the same
  ages as release 1.4's counts in every cycle (`make prove-age`, `make
  test-bank-state`); full-load cell power at SS 75.273 mW against the bound
  of 87.628 mW, judged by `make power-report` (which fails on release 1.4's
  90.583 mW); idle 14.4% of full load at SS and 11.1% at TT; both levels
  laid out anew, the partition's SIGNOFF PASS at the release bars, the
  partition's utilization 52.0% and its leakage back at release 1.4's; the
  four-state runs of the bench, which the first form of the stamps failed,
  pass.
- Release 1.4 (run R15): both levels laid out anew from the mended RTL;
  the partition's SIGNOFF PASS at the release bars, the top's run at the
  release bars with every check but mutants passed; every own check
  passing but the three rows of signoff/pending; idle cell power 13.4% of
  full load at SS and 10.4% at TT with every pin annotated. Run R16 built
  both levels again from a clean clone of commit 130579d with the same
  layout figures, slack, clock report and verdicts.
- Descriptor encodings at the top's ports: tests/mcs_encoding_tb.sv
  imports no package and writes the opcodes, the descriptor fields, the
  address of `t_rcd` and the command slot fields from the Interface
  specification, Sections 3 and 5.1. It checks the ACT to RD distance at
  the default `t_rcd` and after a configuration descriptor (opcode 0xF,
  ring 3 of pseudo-channel 11) writes 40, and that the configuration
  descriptor makes no command. `make test-encodings` runs it; `make
  test-bench-faults` runs it on each case of tests/cases/bench_faults/,
  where the configuration opcode narrowed to three bits (0x7) ends on BENCH
  FAIL with 4 errors, a WR where the configuration descriptor went and a
  distance of 12 under a `t_rcd` of 40, and so does the main bench's group
  `config,caps,long_waits`. Both targets run in CI, about 30 seconds.
- Directed benches of the project's own for surviving mutants, listed as
  extra benches: tests/chan_survivor_tb.sv for the partition (a first ACT
  with `t_rrd_l` of 4,095, ACT spacing at `t_rrd_l` of 200, `t_ccd_s`
  above `t_ccd_l`, the ACT that ends a REFpb busy time) and
  tests/mcs_survivor_tb.sv for the top (the refresh wake level). Each
  test fails on its mutant and passes on the design.
- Timing writes: each rule of the bank state counts the cycles since its
  earlier command against the value in force, and a running REFpb busy time
  takes a new `t_rfcpb` as if issued with it. `make test-partition`
  (timing_write_kept, timing_write_lowered, timing_write_raised_other) and
  `make test-refresh-busy` fail on release 1.3 and pass now; the raised
  values of `timing_ras`, `timing_rrd_l` and `timing_faw` still bind (PRE 60
  cycles after ACT for `t_ras` 60, where release 1.3 gave 64).
- Listed misses of the project's own scripts stand in signoff/pending: the
  clock report, the DRC window share and `make test-partition` each pass a
  miss only where its row names it with the figure measured, fail without
  the row, and fail on a row under which nothing misses (`make
  test-clock-verdict`, `make test-drc-window-share`); `make signoff` says
  "not signed off" while a row stands.
- The credit wait at the default cap in the Interface specification,
  Section 4.2: at most 16 `noc_clk` cycles, from a bounded proof of the
  credit arbiter alone, run outside the repository, with a case from reset
  that reaches 16.
- The recorded figures of release 1.4 in runs/signoff.csv, written by
  `--record` runs on R15's layouts (the top's power from the partition's
  whole run), against which both levels' record checks pass.
- Partition DRC: the whole run's draw and seeds 2 to 9 read 119 of its
  128 windows (93.0%) on R15's layout, with no violation.
- Release 1.3 (run R14, commit 875b1fc): the column rate with the bank
  groups in turn, refresh levels above the debt limit, timing registers
  raised after a command, the reset term of the ring pointer gate and the
  `mc_clk` insertion with OCV in its window.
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
  1.3's four fixes ("Run R14, release 1.3", Section 2) and release 1.4's
  timing rule counts ("Run R15, release 1.4", Section 2).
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

Open (the first three items stand in signoff/pending; each item has its
figure here or in the run records):

- **The nominal `mc_clk` window** (Specification, Section 9): the
  flip-flops arrive between 501.8 and 551.9 ps at SS without derates,
  50.1 ps apart against the window of 500 to 550 ps, so the latest are 1.9
  ps late. The partition's own tree spreads 17 to 22 ps and the top's tree
  reaches the eight copies' clock pins up to 19 ps apart. Buffers ahead of
  the early partitions' clock pins, tried once on release 1.3, widened the
  spread to 68 ps, because they changed the slew at the pins and with it
  the partitions' own latency. The offset to a neighbor at 600 ps and its
  cost are in the integration notes, Section 3.2.
- **The column rate at window depths 12 and 13** with reads to banks
  drawn at random: 0.932 and 0.945 in `make test-partition`. A bank closed
  for its refresh collects about ten requests, which a window of 11 or 12
  entries for new requests cannot hold beside the other banks' traffic; the
  Specification, Section 12, states the depths at which the figure holds.
  The design uses depth 16.
- **DRC windows**: the deck reads 36 of the partition's 128 windows and 332 of the
  top's 1,656 a draw. On release 1.5's layouts the partition's whole run
  and seed 2 read 61 windows (47.7%) and the top's whole run 332 (20.0%),
  against the aim of 90% of each level's windows; seeds 3 to 9 of the
  partition were stopped for time, and no further top seed was run. A top
  draw takes about 43 minutes at 5 jobs, and draws overlap heavily; release
  1.4's partition reached 93.0% with nine draws.
- Surviving mutants of release 1.5's main bench (runs R17 and R18, the
  same draw). Partition: 10
  (the busy timers' clock gate held open by its test enable) and 92 (the
  same gate held open through its enable, since the AND of the done flags
  is what the draw sticks at 0) change no output, because a finished timer
  reloads the value it holds and a starting timer takes the current value;
  `make test-refresh-busy` catches the opposite fault, a gate shut between
  starts, and so does tests/chan_survivor_tb.sv. 18 (a reset value of the
  window's oldest-miss flags) is recomputed at the first edge after reset,
  inside the quiet period before any row pick. 15 (the reset value of a
  bank's `row_ending`) is replaced at the first edge after reset, and the
  window reads it only for an entry, which no request can have made so
  soon. Top: the main bench's `long_waits` test catches 20 (`t_rtp` bit 10
  in the test for a zero wait), and tests/mcs_survivor_tb.sv catches 11
  outside a release (a bit of the wake level stuck at 1,
  shown by a written `ref_wake` of 4 with one bank kept from its refresh).
  17 (the test enable of a ring pointer gate stuck at 0) shows only in
  scan shift. 21 (the retry copy's chip enable stuck at 1) adds reads that
  nothing uses, and the one read that is used, in the cycle after a replay
  starts, is the same, 28 (bit 105 of the window's dependency matrix, an
  entry's dependence on itself, which is always 0) is stuck at its only
  value, and 99 (the broadcast data register loaded every cycle) holds the
  same value in the cycle the slices take it. 102 (a full replay queue
  ignored when a parity error arrives) needs a seventeenth error before
  the oldest replay re-enters, which the Interface specification, Section
  6.2, forbids the data path to report. These reasons come from reading
  the design and the mutated netlists; no formal proof of them was run.
- The top's mutants meet the release bar exactly (26 of 30). Of its
  survivors, 17 shows only in scan shift, and 21, 28 and 99 change no
  output by the reasoning given above; the command's own proof of unused
  differences does not run on a design of this size, so they stay
  survivors, and a draw that moved one caught mutant would fail the bar.
- A default `t_rp` of 10 passes the main bench's group
  `idle,midround,saturate` and the encoding bench; why these runs bring
  no ACT or REFpb to a bank at its earliest cycle after a PRE was not
  traced. The other eleven groups and the eleven runs of the fault case
  fail it.
- `t_rrd_l` and the same bank: Table 3 of the Interface specification
  gives `t_rrd_l` as ACT to ACT in the same bank group, and Table 5 as
  ACT to ACT in the same bank group, other bank. The design holds a
  second ACT to the same bank to `t_rrd_l` as well, seen in a draft of
  tests/chan_survivor_tb.sv with `t_rrd_l` of 4,095, where a bank closed
  for its refresh waited that long to open again. No rule of Table 5 is
  broken, and the extra wait shows only where `t_rrd_l` exceeds the
  same bank's own waits (`t_ras` and `t_rp`, or `t_rfcpb` after a
  refresh), which the defaults never do. The documents and the design
  were not changed.
- Branch coverage of the main bench: the branch that takes a refresh
  level above 8 as 8 is reached only by `make test-refresh-level`, and the
  count limit of a REFpb busy timer (a running wait raised past 4,095
  cycles) by no test, so the main bench covers 97.5% of the partition's
  branches and 99.1% of the top's.
- Refresh taken promptly (release 1.3) costs latency in mixed traffic: the
  mean latency of the bench's random run is 69.85 cycles (release 1.2:
  61.8).
- The bench's checker of the partition's window ports (replay hold and the
  row cycle at the partition's outputs) runs only in the top's extra bench,
  because the sign-off command refuses a bind into the design in the main
  bench. The row cycle is also judged at the pins in the main bench.
- Margins that are thin: top hold +14.3 ps at FF. The partition's setup
  margin at SS falls from +55.9 ps (release 1.4) to +37.6 ps; its worst
  paths run from a pseudo-channel's free count through a stamp's difference
  and compare to the registered rule flags. The idle ratio at SS rises from
  13.4% to 14.4% of full load, because full load falls by more than idle.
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
  which may account for it; this was not checked. The sign-off figure of
  each port comes from the slack of the port's own pin in the hand-off
  timing session, bounded by the run's endpoint lines (integration notes,
  Section 2.4).
- The sign-off command extracts once, at SS, so the hand-off SPEF of the
  three corners carry the same RC, as the manifest states; the SRAM power
  is the stated macro power.
- Not run on release 1.5: a clean-clone rebuild of its layouts (R18
  rebuilt them in the checkout), DRC seeds beyond the partition's seed 2,
  ATPG.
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
three parallel lanes, twenty-two steps in all, among them the partition's
directed tests, the clock gate enable check, the proof of the rule stamps
with the bank state's comparison against release 1.4, the power judge's
rejects, the verdicts of the clock report and the DRC window share
against signoff/pending, and the encoding bench with its fault cases. It
ends with a
line `N passed, N failed`. `.ci/run` installs what it needs and calls it.
A dry run of `.ci/run` with an empty HOME on a clean clone of commit a037575 passed all twenty-two steps in 839 s (14.0 minutes).

Other targets:

| target | what it does | time |
|---|---|---|
| `make signoff` | both levels of the current revision from their sources to GDS, the partition's whole sign-off run beside the project's own checks, then the top's, the gate-level power windows and the hand-off; it ends "not signed off" while a row stands in signoff/pending | for release 1.5 in R18, one `make release` with 8 sign-off jobs: layouts 5 minutes with 8 threads, partition sign-off 29 beside the own checks, top sign-off 58, power windows 18, hand-off 10 |
| `make release` | `make signoff` with the release bars, at which an open item fails and an extra bench does not count | the same |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and resolved SDC of both levels with a manifest, into build/handoff/current/, after `make signoff`; each SDC is timed against the sign-off run | 28 minutes at make -j 3, one core a session |
| `make check-top-views` | the top's LEF against its routed DEF, and its Liberty views against the port timing of the top's sign-off run at each corner, each port's slack taken from its own pin in the hand-off timing session and bounded by the run's endpoint lines; `make handoff` runs it before the manifest | about 20 seconds |
| `make drc-seeds`, `make drc-window-share` | the sign-off DRC deck with seeds 2 to 11 on both levels, and the share of windows drawn at least once | a partition seed 10 to 15 minutes, a top seed about 35 minutes on 14 cores |
| `make layout` | both levels to GDS | about 5 minutes |
| `make test-partition` | directed runs of the partition alone at window depths 12 to 24: column rate with the bank groups in turn and at random, refresh levels above the debt limit, timing registers raised after a command, and open-row reads after timing writes that keep, lower or raise a value; depths 12 and 13 at random stand in signoff/pending | about 2 minutes |
| `make check-gate-enables` | no clock gate enable of either level takes an asynchronous reset through logic | seconds |
| `make prove-age`, `make test-bank-state` | induction proof that a rule's time stamp reads as the saturating count of cycles since its command; the bank state against release 1.4's (tests/cases/chan_bank_state_v1_4.sv) over four random seeds of two million cycles | seconds; under a minute |
| `make test-encodings`, `make test-bench-faults` | the encoding bench on the design; each fault case of tests/cases/bench_faults/ with and without its fault, which must fail every run it names, of the main bench, the encoding bench, the partition and refresh benches or the extra benches of the sign-off configurations | about 30 seconds |
| `make power-report` | idle against full-load cell power at SS and TT from gate-level activity on the routed netlists, and full-load cell power at SS against release 1.1's 85.910 mW plus 2% | about 25 minutes |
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
  a C compiler (activity counts of the power windows), Python 3.11 or later
  with pytest,
  tclsh (the clock report's verdict), SymbiYosys with Yices (`make
  prove-age`), and rumur for `make model`.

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
