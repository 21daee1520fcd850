# Leticia-MCS

Leticia-MCS is a bank-group-credited HBM3 command scheduler for eight
channels (sixteen pseudo-channels) of an AI training accelerator, built in
ASAP7 at 800 MHz. Request descriptors arrive from the mesh on `noc_clk`, wait
in two-clock SRAM rings, move into a per-pseudo-channel window on `mc_clk`,
and leave as DFI commands, two phases per cycle. Issued requests wait in a
retry list until the data path confirms them, and a request reported with a
parity error is replayed first. The design has two levels: the top `mcs_top`
with 32 SRAM macros, and the partition `chan_sched`, placed eight times.

![Placed top level](doc/images/mcs_top_place.png)

*Placed top level, run P3 of the run table (commit ab8027a): the eight
partitions along the north edge and the slice strip with its 32 SRAMs along
the south edge.*

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size on their floorplans, and the partition has been taken through its
clock tree and global route; the top's clock tree, detailed routing, GDS and
a whole sign-off run are not done yet. Figures below come from the runs named in the
run table under runs/: P3 on commit ab8027a for the partition and P4 on commit
9a82a4d for the top (the partition's sources did not change between them).
They rest on the typical-only SRAM
views, so timing figures are estimates.

| target (specification) | limit | measured | source |
|---|---|---|---|
| mc_clk at SS, 5% OCV, placed, ideal clocks | 1.25 ns | top +57 ps (gclk +110 ps), partition +72 ps (gclk) | runs P4, P3 |
| noc_clk at SS, placed, ideal clocks | 1.0 ns | +232 ps | run P4 |
| sustained column commands per cycle, lowest pseudo-channel | at least 0.95 | 0.950 | bench workload run |
| descriptor to column command, row open | at most 12 cycles (14 from a gated region) | 8.5 (10.1) | bench latency run |
| partition cells, window depth 16 | planned 24,000, ceiling 48,000 | 35,930 | run P3 |
| top cells | planned 14,000, ceiling 28,000 (size check 42,000) | 77,015, **over** | run P4 |
| partition utilization, routed | 50 +/- 3% | 45.4% placed, 50.0% with expected growth; not routed | run P3 |
| SLVT share of cells | at most 35% | 6.7% partition, 0.8% top (synthesized) | runs P3, P4 |
| partition pin to flip-flop, skew within a partition (budget) | 270 ps, 80 ps | gclk 179 to 241 ps, 62 ps; mc_clk 136 to 164 ps, 29 ps | run P5 |
| partition slack after global route at SS | 0 ps | setup +24 ps, hold +20 ps | run P5 |
| mc_clk insertion and skew block-wide | 600 ps, 100 ps | not measured, no tree at the top | |
| noc_clk insertion and skew | 350 ps, 80 ps | not measured | |
| gate enables closed at all corners | no exceptions | not measured | |
| mc_clk flip-flops behind a regional gate | at least 80% | not measured (91% estimated in the specification) | |
| idle cell power against full load | at most 15% | not measured | |
| idle awake share per region | at most 10% | not measured (4.7 to 7.6% estimated) | |
| static IR drop, partition and top | 1.0% and 2.0% | not measured | |

## What is closed and what is open

Closed:

- Specification, interface specification (ports, formats, ordering and
  reset outcomes), integration notes and the review table with D1 to D13,
  the later cases R1 to R6 and the model findings M1 to M3.
- Protocol model checking of the message protocol and the pick pipeline
  (`make model`), each fix shown to be needed by a failing model.
- Full-size RTL of both levels, the self-checking testbench (twelve runs, all
  passing on the RTL) and the Python reference model.
- Constraints of both levels in both modes, synthesis with an equivalence
  proof of the partition, floorplans, power grids, scan insertion and
  placement of both levels, with placed timing met at SS with ideal clocks.

Open:

- The top is 77,015 cells against a ceiling of 28,000 (the size check
  allows 42,000). Most of it is the sixteen retry lists' slot state (128
  slots of allocated, issued and generation bits each, with their
  decoders), which the plan's 14,000-cell estimate does not hold.
- The partition is 35,930 cells against the planned 24,000. A window depth
  of 12 gives 30,562 cells but drops the column rate to 0.901 (run S3), so
  the depth stays at 16, where the rate sits exactly on the goal of 0.95.
- The sign-off command reads the clock names gclk[0] to gclk[7] back
  unbraced and sees no uncertainty on them. This is listed as a tool fault
  in signoff/pending, and `make check-uncertainty` stands in (it passes).
- The top's clock tree, detailed routing of either level, GDS, the
  partition's views from a routed layout, power, IR drop, DRC, LVS and a
  whole sign-off run of either level are not done. The partition's cells
  grew only 3% through the tree and global route, against the 10% its core
  allows for, so its routed utilization is likely to fall just under 47%;
  the core is to be set again from the first routed partition. Coverage is not yet in CI. RTL freeze has not been declared.
- Weaknesses found so far: the bench's cap fairness check passed with wrong
  caps before a reset of noc_clk; window entry is not visible at the ports,
  so the bench checks the replay hold only by its effect on same-address
  order; the row-cycle alternation is checked as two cycles between a
  pseudo-channel's row commands, not as a fixed parity.

## Test command

```
make ci
```

It runs the reference model's tests, the testbench and mutants of both
levels through the sign-off command, the partition's flow through global
placement with its checks and an equivalence proof, the floorplan check,
the checks' rejection of bad inputs, and the early constraint runs of both
levels. It ends with a line `N passed, N failed`. `.ci/run` installs what it
needs and calls it. On a clean clone of commit 14dc9a1 all twelve steps
passed in 31 minutes; the sign-off lines are kept in runs/.

Other targets: `make all` (synthesis of both levels and the partition's
equivalence proof), `make layout` (both levels through placement),
`make model` (protocol model checking, outside CI), `make clean`.

## Required tools

- `signoff`, the project's sign-off command: only its SIGNOFF PASS signs the
  design off. Its configurations are signoff/chan_sched.toml and
  signoff/mcs_top.toml, with the specification's limits in
  signoff/*.limits.toml; open items stand in signoff/pending and tb/pending.
- The synthesis, place-and-route, simulation and equivalence tools listed in
  tools/README.rst, which says which tool runs each step.
- Verilator, OpenROAD (pictures), KLayout, Python 3 with pytest, and rumur
  for `make model`.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, integration notes, review table, model checking |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | testbench and simulation models of the macros and the clock gate |
| model/ | Python reference model and the random run's generated vectors |
| murphi/ | protocol models |
| constraints/ | SDC of both levels in the modes `func` and `shift` |
| flow/ | floorplan, power grid, scan, placement and check scripts |
| tools/ | everything that names the team's tools |
| scripts/ | floorplan check and CI steps |
| signoff/ | sign-off configurations, locked limits and pending lists |
| runs/ | table of runs and run records |
| tests/ | model tests and the checks' bad inputs |
