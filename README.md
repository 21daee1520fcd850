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

*Routed top level of run R13, release 1.2, built by `make release` from a
clean clone of commit a2c1926: the eight partitions along the north edge,
drawn with their placed cells, and the slice strip with its 32 SRAMs
along the south edge, with the signal routing from M4 up. Die 714.64 x
220.32 um. Drawn by `make picture-mcs_top` in that run; the routed
partition of the same run is
[doc/images/chan_sched_route.png](doc/images/chan_sched_route.png), and
slices 3 and 4 with the central units are
[doc/images/mcs_top_route_zoom.png](doc/images/mcs_top_route_zoom.png).*

## Status

**Release 1.2 is declared at commit a2c1926**, on run R13: one `make
release` from a clean clone of that commit (`make release SIGNOFF_JOBS=10
PNR_THREADS=8`), which built both levels from their sources to GDS and
ended with all fourteen steps passing (layouts, partition and top
sign-off at the release bars, the project's own checks, power from
gate-level activity and the hand-off). Both levels end on **SIGNOFF PASS**
at the release bars: the partition `chan_sched` with 27 checks passed, the
top `mcs_top` with 29, levels, record and goals among them. The run and
its figures are recorded in "Run R13, release 1.2"; the commits after
a2c1926 change documents only.

**The idle power target is met.** From gate-level activity of the routed
netlists, with every one of 1,912,929 cell pins annotated, idle cell power
with refresh running is 13.6% of full-load cell power at SS (11.284 of
83.231 mW) and 10.6% at TT (10.827 of 102.013 mW), against at most 15%;
release 1.1 measured 18.1% (15.571 of 85.910 mW) and 16.0%. Full-load
cell power at SS fell by 3.1% from release 1.1's. The idle power row has
left signoff/pending, which now holds no row. **The design is signed off**
at release 1.2: both levels pass at the release bars and every own check
of the run passes. What stays open is listed under "What is closed and
what is open".

**The current revision** is release 1.2. It puts the registers outside the
regions that only hold their value in idle behind local clock gates
(specification, Section 10.1, Table 12a): the refresh state of every
pseudo-channel except its interval counter, the ring pointer synchronizers
on both sides of the crossing, the configuration unit and the caps
capture. Where the idle power of release 1.1 went, and what each change
was estimated to save, is in "Idle power by unit and kind, release 1.1";
what each change saved is in "Run R10, first layouts of the idle power
revision", Table 2 (3.4 mW at idle for the refresh state, 1.0 mW for the
pointer synchronizers, 0.6 mW in the smaller tree ahead of the regional
gates). An independent review of the gates against the specification and
the changed RTL found one build defect and one reset hazard, both fixed,
and showed that the ring pointer gates can delay a read by one or two
cycles within the latency limits (design review, Section 4). The
partition's window ports split their port buffers between the entry
registers and the pick logic, its placement spreads for routability, the
top's `mc_clk` flip-flops are shared out as scan segments after each
partition's chain, and the clock tree stage sizes the top's scan enable
tree with the enable switching ("Run R12, the top's scan enable tree and
the recorded figures"). The bench, the power windows
(scripts/activity_window.sv), the random run's vectors under model/ and
the limits files are locked, and `signoff lock` passes on this checkout.
In the clean clone, which has no locked copies beside it, the sign-off
runs give the lock check as not applicable. There is one sign-off
configuration per level and one list of open items, signoff/pending.

Table 1 lists release 1.2's figures, from run R13 unless the source says
otherwise.

| target (specification) | limit | release 1.2 | source |
|---|---|---|---|
| partition sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | sign-off run, R13 |
| top sign-off at the release bars | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off run, R13 |
| idle cell power against full load, SS | at most 15% | **13.6%** (11.284 of 83.231 mW); every pin annotated | `make power-report`, R13 |
| idle cell power against full load, TT | at most 15% | **10.6%** (10.827 of 102.013 mW) | `make power-report`, R13 |
| full-load cell power, SS | at most 85.9 mW + 2% (release 1.1) | 83.231 mW (3.1% below release 1.1) | `make power-report`, R13 |
| SRAM power beside it, idle / full load | reported | 8.0 mW / 106.6 mW | `make power-report`, R13 |
| partition setup / hold, func | 0 ps | +46.9 ps (SS) / +17.8 ps (FF); +336.9 ps setup at TT; shift setup +5,111.9 ps | sign-off run, R13 |
| top setup / hold, func | 0 ps | +154.6 ps (SS) / +13.5 ps (FF); +364.4 / +24.4 ps at TT; shift setup +326.3 ps | sign-off run, R13 |
| flat setup / hold, func (top and eight partitions) | 0 ps | +49.3 ps (SS) / +13.7 ps (FF); shift +333.0 ps (SS) | `make flat-timing`, R13 |
| mc_clk insertion / skew block-wide | 600 ps / 100 ps | 443.7 ps / 54.2 ps | `make clock-report`, R13 |
| noc_clk insertion / skew | 350 ps / 80 ps | 312.3 ps / 25.6 ps | `make clock-report`, R13 |
| mc_clk flip-flops behind a regional gate | at least 80% | 88.1% (54,712 of 62,091) | `make clock-report`, R13 |
| clock gate enables, every corner | no exceptions | gating checks met in both levels' runs, no exception | sign-off runs, R13 |
| pin slew at SS, scan enable pins included | 320 ps | 190.2 ps worst, at a wire buffer's input; the SE pins lie below it (414 ps in R11) | top sign-off run, R13 |
| idle awake share per region | at most 10% | 5.7% in every region | `make awake-share`, R13 |
| SLVT share of cells | at most 35% | 2.3% flat (2.3% partition, 2.1% top) | `make slvt-share`, R13 |
| partition utilization, routed | 50 +/- 3% | 51.5% | `make layout-figures`, R13 |
| channels between partitions | at most 12 um | 9.98 to 10.03 um | `make layout-figures`, R13 |
| longest mc_clk scan chain, within 10% of the mean of nine | 7,494 | 6,813 (mean 6,812.7); `noc_clk` chain 3,043 | `make check-scan-mcs_top`, R13 |
| static IR drop, partition / top | 1.0% / 2.0% | 0.31% / 1.03% on VDD; 0.31% / 1.00% on VSS | sign-off runs, R13 |
| latency from a gated state / awake | 14 / 12 cycles | 10.30 / 8.50 | bench latency test, R10 |
| sustained column commands per cycle | at least 0.95 | 0.950 | sign-off runs, R13 |
| line / branch coverage, main bench alone | at least 90% | 100% / 100% at both levels | sign-off runs, R13 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18 (survivors 13, 92, 108); top 27 / 17 (survivors 16, 19, 24, 91, 103, 105) | sign-off runs, R13 |
| partition cells / top cells | ceilings 48,000 / 154,000 | 36,033 / 77,000 synthesized; 42,064 / 108,794 placed | sign-off runs, R13 |
| die area, partition / top | at most 12,450 / 157,500 um2 | 12,423 / 157,449 um2 | sign-off runs, R13 |
| DRC windows drawn at least once | at least 90% (each level) | partition 121 of 128 (94.5%); top 332 of 1,656 (20.0%), the whole run's draw alone: **under the target** | `make drc-window-share`; integration notes, Section 2.5 |
| CI, `.ci/run` on a clean clone | towards 20 minutes | 1,099 s (18.3 minutes), on landing commit 55f3ef3 | CI |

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
- Partition DRC: the whole run's draw and seeds 2 to 9 read 121 of its
  128 windows (94.5%) on the layout that R11, R12 and R13 share.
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
  rules, and `make test-refresh-busy`, the exact REFpb busy time after a
  `t_rfcpb` write, both in CI and each seen to fail on a bad input.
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

- DRC windows at the top: the deck reads 332 of the top's 1,656 windows a
  draw, and release 1.2's top has only the draw of its whole run R13
  (20.0%), against the aim of 90% of each level's windows. A draw with
  seed 2 on R13's layout, run at the lowest priority beside the release
  run, had not ended after 2 h 20 min and was stopped; about ten draws are
  needed (about 35 minutes each on 14 cores alone). The partition reached
  94.5% (integration notes, Section 2.5).
- The top's clock tree stage is not bit-repeatable at 8 threads: R12 and
  R13 built the top from identical synthesis, floorplan and placement,
  and their trees differ slightly (the stage's logs differ in the last
  digit of a skew figure and of one repair count); their sign-off setup
  and hold figures agree within 1 ps. The
  partition's layout repeated bit for bit from R11 to R13.
- Surviving mutants of release 1.2's runs, each a listed miss without a
  better test yet: partition 13 (a reset constant of the window's
  oldest-miss flags), 92 (the busy gate's enable inverted on a `t_rfcpb`
  write, which the unit test `make test-refresh-busy` catches but the main
  bench, which the sign-off command counts, does not) and 108 (the busy
  timer's comparison with a running count, which no REFpb reaches); top 16
  (the test enable of a ring pointer gate stuck at 0, which the functional
  bench does not exercise), 19, 24, 91, 103 and 105. Release 1.1's
  reasoned survivors (top 17, 19, 24, 91, 103 and 105; partition 12 and
  105) keep their reasons from "Release 1.1 bench against the surviving
  mutants", Sections 6 and 7.
- The top's power row in runs/signoff.csv is release 1.1's 240.456 mW:
  the `--record` runs of R12 measured 178.7 mW, without the partitions,
  which the top counts only from a partition run on the same GDS. R13
  measured 236.32 mW, within the record check's 2%.
- The bench's checker of the partition's window ports (replay hold and the
  row cycle at the partition's outputs) runs only in the top's extra bench,
  because the sign-off command refuses a bind into the design in the main
  bench. The row cycle is also judged at the pins in the main bench.
- Margins that are thin: `col_cmd_rate` exactly 0.95; the main bench
  takes about 40 s (38 s in the partition's R13 run, 43 s at the top)
  against the sign-off command's advice of 40 s; top hold +13.5 ps at FF.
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
  check's tolerance; this was not repeated on release 1.2. The views are
  written without the 5% OCV derate that sign-off applies, which may
  account for it; this was not checked.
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
three parallel lanes, sixteen steps in all. It ends with a line `N passed, N
failed`. `.ci/run` installs what it needs and calls it. On a clean clone of
landing commit 55f3ef3, with one configuration per level, the CI run of
`.ci/run` passed all sixteen steps in 1,099 s (18.3 minutes), and a dry
run with an empty HOME on a clean clone of commit a76ebd4, with no other
run on the machine, passed them in 21 minutes 28 seconds. An earlier
dry run with an empty HOME, on commit 5200e56, took 49 minutes at nice 10
beside two sign-off runs (load 25 to 33 on 15 cores).

Other targets:

| target | what it does | time |
|---|---|---|
| `make signoff` | both levels of the current revision from their sources to GDS, the partition's whole sign-off run beside the project's own checks, then the top's, the gate-level power windows and the hand-off | 174 minutes from a clean clone for release 1.2 (R13, `SIGNOFF_JOBS=10 PNR_THREADS=8`): layouts 10, partition sign-off 50 beside the own checks, top sign-off 70, power 27, hand-off 16 |
| `make release` | `make signoff` with the release bars, at which an open item fails and an extra bench does not count | the same |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and resolved SDC of both levels with a manifest, into build/handoff/current/, after `make signoff`; each SDC is timed against the sign-off run | 28 minutes at make -j 3, one core a session |
| `make check-top-views` | the top's LEF against its routed DEF, and its Liberty views against the port timing of the top's sign-off run at each corner; `make handoff` runs it before the manifest | about 20 seconds |
| `make drc-seeds`, `make drc-window-share` | the sign-off DRC deck with seeds 2 to 11 on both levels, and the share of windows drawn at least once | a partition seed 10 to 15 minutes, a top seed about 35 minutes on 14 cores |
| `make layout` | both levels to GDS | about 11 minutes |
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
