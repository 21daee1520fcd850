..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes for the chip team
   ----------------------------------------------------------------------

===============================
Leticia-MCS integration notes
===============================

1 Block
=======

Leticia-MCS is delivered as one hard block, ``mcs_top``, which contains eight
placements of the partition ``chan_sched`` and 32 SRAM macros. Its outline is
714.64 x 220.32 um (Specification, Section 8.3). All wide interfaces and both
clocks are on the south edge, which faces the HBM3 data path. The ports and
their protocols are defined in the Interface specification. The tools that
run each step of the flow are listed in tools/.

Figures in this document marked R6 come from run R6, the release run
(``make release``) at commit 3553d78, in which both levels were placed and
routed from one checkout and judged with the release bars. They were read
from the run's sign-off reports, its clock and scan reports, the
partition's Liberty views, the power report of its routed netlists and the
hand-off views written afterwards from R6's layouts. The top's sign-off
verdict is that of run R6b, its release run again on the same layout once
the run's figures had been recorded: SIGNOFF PASS.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds the views of Table 1 for the current revision,
release 1.5, into build/handoff/current/, after ``make signoff``; run R18
wrote them from its own layouts and sign-off runs. Release
1.1's views are built from a clone of its commit, fa5398f, where the same
target writes them into build/handoff/1.1/ from the sign-off runs of
``signoff/chan_sched_v1_1.toml`` and ``signoff/mcs_top_v1_1.toml``, and
``make handoff-1.0`` there writes release 1.0's into build/handoff/1.0/.
The target stops when a routed database, a sign-off report, a
parasitics file or a sign-off timing table is missing. Each level has a
folder of its own, and the reports lie beside them.

.. table:: Table 1. Hand-off views

   ==============  ========================================  ==========  ==================================================
   view            files                                     corners     made by
   ==============  ========================================  ==========  ==================================================
   GDS             ``chan_sched.gds``, ``mcs_top.gds``                   routed DEF streamed with the cells' layouts. The
                                                                         top has the partition's GDS merged in, and the
                                                                         SRAMs stay empty cells, since the kit has no
                                                                         layout for them
   LEF             ``chan_sched.lef``, ``mcs_top.lef``                   abstract of the routed database, with signal
                                                                         pins, supply pins and obstructions by layer
   Liberty         ``LEVEL_ss.lib``, ``LEVEL_tt.lib``,       SS, TT, FF  timing model of the routed database, one session
                   ``LEVEL_ff.lib``                                      per corner, from the ``func`` constraints without
                                                                         their driving cell, with propagated clocks and
                                                                         the router's parasitics
   timing netlist  ``LEVEL.v``                                           routed database, without fill, decap and tap cells
   LVS netlist     ``LEVEL.pg.v``                                        routed database with supply connections and all
                                                                         cells, since the decaps hold devices
   SPEF            ``LEVEL_ss.spef``, ``LEVEL_tt.spef``,     SS, TT, FF  the parasitics that the sign-off run timed at each
                   ``LEVEL_ff.spef``                                     corner (Section 2.2)
   SDC             ``LEVEL_CORNER.MODE.sdc``, 12 files       SS, TT, FF  ``scripts/handoff_sdc.tcl``, from the constraints
                                                             for func    of the mode on the routed layout at the corner,
                                                             and shift   with every port budget resolved (Section 2.3)
   clock report    ``clock_report.txt``                      SS          ``make clock-report`` on both routed levels
   power report    ``power_report.txt``                      SS, TT      ``make power-report``
   manifest        ``MANIFEST.csv``                                      ``make handoff``
   ==============  ========================================  ==========  ==================================================

The Liberty views are written with one corner loaded per session, because a
session with several corners gives every view the slow corner's
clock-to-output. The driving cell is left out of the constraints, else the
model would count it into every arc from a clock port. The timer reports
that path exceptions with ``-through`` or ``-to`` are left out of the models,
so the models can be tighter than the block is.

The sign-off run extracts each level once, at SS, with the kit's one set of
RC rules (``rcx_patterns.rules``, model 0) and its via resistances, and
times SS, TT and FF on that one file. The three SPEF files of a level are
therefore the same extraction, and the manifest says so in each row. ASAP7
has no minimum or maximum RC corner.

2.2 Manifest
------------

``MANIFEST.csv`` has one row per file, with the columns of Table 2.

.. table:: Table 2. Manifest columns

   =====================  ==============================================================
   column                 contents
   =====================  ==============================================================
   ``file``               path below build/handoff/RELEASE/
   ``level``              ``chan_sched`` or ``mcs_top``
   ``view``               gds, lef, liberty, netlist, netlist_pg, spef, sdc,
                          clock_report or power_report
   ``corner_mode``        SS, TT, FF, a corner and a mode, or all
   ``source``             the file or files that the view was made from
   ``generator``          copy, the script that wrote the view, or the make target
   ``commit``             commit of the checkout, followed by ``dirty`` when tracked
                          files differ from it
   ``sha256``             sum of the file
   ``judged_by_signoff``  the sign-off runs that judged this very file, with their
                          verdicts, or ``no``
   ``note``               pins and layers of a LEF, clock tree paths of a Liberty view,
                          the extraction and RC model of a SPEF, reference pins and
                          the timing check of an SDC, FAIL lines of a report
   =====================  ==============================================================

Before the manifest is written, every view is checked for its content: the
design name in netlists and SPEF, signal pins, both supply pins and
obstructions in a LEF, the library name and clock tree paths in a Liberty
view, and the rows of both reports. A file that a sign-off run lists among
its inputs must match the sum recorded by that run, and each level's routed
DEF must be the one its run judged. Each SPEF must equal the file that the
run timed at its corner, and the RC it carries is read from the run's own
extraction script. Each SDC must name its generator, be made from the
layout that the run judged and the SPEF handed off beside it, and have
passed the timing check of Section 2.3. ``make test-handoff``, which CI
runs, shows the check rejecting a LEF without supply pins, a Liberty view
that the run did not judge, a missing GDS, an SDC that sources the sign-off
command's file, one that calls ``at_mean_arrival``, one resolved on another
layout, one without a timing check, a SPEF that the run did not read and one
extraction handed off for corners that the run extracted apart.

2.3 Resolved constraints
------------------------

The source constraints take each port budget from ``at_mean_arrival``, which
the sign-off command defines and which picks the register clock pin nearest
the mean clock arrival. A chip-level timer has no such command, so the
hand-off constraints call none. ``scripts/handoff_sdc.tcl`` reads the
source constraints in OpenROAD as the sign-off run does, on the routed DEF
with the run's parasitics and Liberty files of one corner, and writes what
the timer then holds with ``write_sdc``. Every port delay names its
reference pin, the top's regional clocks name their clock gate outputs, and
the file holds plain SDC commands, led by ``set_units -time ps -capacitance
fF``. The head of each file names the generator, the source constraints,
layout and parasitics with their SHA-256 sums, and the corner. The reasons
for the exceptions stay in the source files.

The sign-off run times with its own copies of the kit's sequential Liberty
files, in which the clock gates' clock arc has no ``when`` condition. The
hand-off constraints are resolved with the same copies. With the kit's own
files the partition's shift mode picks other registers at SS
(``open_row[20]`` and ``refresh_due[6]`` of pseudo-channel 1), which the
sign-off run does not.

The register that ``at_mean_arrival`` picks differs between corners, so
each mode has a file per corner. In release 1.1 both modes pick the same
registers at a corner, those of Table 3, which are the ones that the sign-off
runs picked.

.. table:: Table 3. Reference registers of the port budgets, release 1.1

   ==========  ======  =======  ==============================================================
   level       corner  clock    register (pin ``CLK``)
   ==========  ======  =======  ==============================================================
   chan_sched  SS      gclk     ``g_pc[1].u_bank_state.g_group[1].u_read.count[5]$_DFFE_PP_``
   chan_sched  SS      mc_clk   ``g_pc[1].u_refresh.initial_pending[8]$_SDFF_PP1_``
   chan_sched  TT      gclk     ``g_pc[0].u_bank_state.g_bank[15].u_pre.count[11]$_DFF_P_``
   chan_sched  TT      mc_clk   ``g_pc[0].u_refresh.urgent[13]$_SDFF_PP0_``
   chan_sched  FF      gclk     ``g_pc[0].u_window.tag[120]$_DFFE_PP_``
   chan_sched  FF      mc_clk   ``g_pc[0].u_refresh.busy_start_seen[1]$_SDFF_PP1_``
   mcs_top     SS      mc_clk   ``u_config.grant_q[11]$_DFFE_PP_``
   mcs_top     SS      noc_clk  ``u_slice_1.g_pc[0].u_ingress.u_write.write_ptr[18]$_DFFE_PP_``
   mcs_top     TT      mc_clk   ``u_slice_0.g_pc[1].u_ingress.u_read.u_step_sync.g_bit[0]``
                                ``.u_sync.stage_2$_DFF_P_``
   mcs_top     TT      noc_clk  ``u_slice_3.g_pc[0].u_ingress.u_write.write_ptr[12]$_DFFE_PP_``
   mcs_top     FF      mc_clk   ``u_cap_crossing.send_caps[26]$_DFFE_PP_``
   mcs_top     FF      noc_clk  ``u_slice_3.g_pc[0].u_ingress.u_write.write_ptr[11]$_DFFE_PP_``
   ==========  ======  =======  ==============================================================

Each file is read in OpenSTA (``sta``) with the hand-off netlist, SPEF and
Liberty views of its corner and nothing else. It must read without a
warning, source no file and define no procedure. The setup and hold slack
at every timing endpoint must then equal, within 10 fs, that of the
OpenROAD session on the source constraints and that of the sign-off run's
own timing at the same mode and corner. Both sessions time with on-chip
variation and with recovery, removal and clock gating checks on, as
sign-off does. Table 4 gives the result for release 1.1, and release 1.0's
twelve files passed the same check. ``make check-handoff-sdc`` runs the
twelve checks of a release. ``make test-handoff-sdc`` shows the check
rejecting a partition file whose reference pin is not in the layout and one
whose gclk input budgets count from the reference pin of mc_clk.

.. table:: Table 4. Timing check of the hand-off constraints, release 1.1

   ==========  ======  =====  =========  =============  ============  =============
   level       corner  mode   endpoints  worst setup    worst hold    largest gap
   ==========  ======  =====  =========  =============  ============  =============
   chan_sched  SS      func   26,190       30.232 ps      40.097 ps   0
   chan_sched  SS      shift  26,190     5080.233 ps      40.097 ps   0
   chan_sched  TT      func   26,190      313.283 ps      26.723 ps   0
   chan_sched  TT      shift  26,190     5363.283 ps      26.723 ps   4 fs
   chan_sched  FF      func   26,190      453.245 ps      17.573 ps   0
   chan_sched  FF      shift  26,190     5503.244 ps      17.573 ps   0
   mcs_top     SS      func   71,849      136.758 ps      37.830 ps   0
   mcs_top     SS      shift  71,849      286.051 ps      37.830 ps   0
   mcs_top     TT      func   71,849      356.132 ps      25.115 ps   0
   mcs_top     TT      shift  71,849      472.859 ps      25.115 ps   0
   mcs_top     FF      func   71,849      413.597 ps      14.488 ps   0
   mcs_top     FF      shift  71,849      572.116 ps      14.488 ps   0
   ==========  ======  =====  =========  =============  ============  =============

An endpoint counts once for setup and once for hold, and the largest gap is
the largest difference from the source session or the sign-off run. The two
endpoints with a gap are the enables of ``clockgate$_597`` and
``clockgate$_598``, whose cause was not traced. The sign-off runs behind
the table checked parasitics alone (``signoff run --only parasitics``), which
extracts and times every mode and corner but judges no slack, so their
verdict is PARTIAL. A whole run leaves the same files.

2.4 Views judged by sign-off
----------------------------

The sign-off command judges the partition's views where the top uses them,
and not the top's own abstract views, as Table 5 shows. The top's LEF and
Liberty views are written by the same commands as the partition's and are
judged by ``make check-top-views``, which ``make handoff`` runs before the
manifest. The LEF must match the routed DEF pin for pin and shape for
shape. Each Liberty setup, hold and clock-to-output arc, looked up at the
sign-off run's port slews and loads, must lie within 10% of the port's
reference clock latency plus 10 ps of the figure that the sign-off slack of
the port gives, since the run reports that latency as the midpoint of its
early and late times. Timing the top's netlist with its SPEF at the chip
level does not rest on these views.

The port's slack is that of its own pin in the hand-off session of the
top's ``func`` constraints at the corner (Section 2.3), whose endpoint
slacks equal the sign-off run's within 10 fs. The run's timing table gives
each endpoint the slack and startpoint of its worst path only, so a port
whose worst path ends where another startpoint is worse is named there
with a higher slack or not at all. The check therefore requires the pin's
slack to be no higher than the lowest endpoint line that names the port,
and equal to it where the port is itself the endpoint. In run R18, 23 of
the top's port sides at SS had their worst path hidden in this way, the
setup of ``desc_valid[1]`` by 71.7 ps behind the ``noc_clk`` reset
synchronizer at ``write_pending`` of pseudo-channel 1.

.. table:: Table 5. Views and the sign-off runs, R6 and R6b

   ===================================  ==================================================  ==========
   view                                 judged by                                           verdict
   ===================================  ==================================================  ==========
   partition GDS                        partition run, and top run as merged into the top   PASS
   partition LEF and Liberty, 3 views   top run, which reads them for the partitions        PASS
   partition constraints, both modes    partition run                                       PASS
   top GDS and constraints, both modes  top run                                             PASS
   SPEF of both levels                  extracted by the runs themselves                    --
   top LEF and Liberty, 3 views         not judged; ``make check-top-views``                --
   netlists of both levels              not judged as files. Both runs write their own      --
                                        netlists from the same layouts
   ===================================  ==================================================  ==========

The partition's run on R6 passed with the release bars, with 28 checks
passed and none failed. The top's run on R6 failed on its record check
alone, because three of its figures lay outside the tolerance of the values
recorded for run R5: cell area 14,360 um2 against 13,877 um2, worst setup
slack 136.8 ps against 103.6 ps and wire length 602,354 um against
584,845 um. Its other 29 checks passed. Once the sign-off command had
recorded R6's figures, the top's release run on the same layout (R6b)
passed all 30 checks.
2.5 DRC sample
--------------

The sign-off command's DRC deck reads a sample of windows of each layout,
36 of the partition's 128 and 332 of the top's 1,656, and each ``--seed``
value draws another sample. Every run that is listed in Table 6 found no
violation outside the rules that the kit's stock blocks also break. The
share of windows drawn at least once is counted by ``make
drc-window-share`` from the runs' window layouts. A window never drawn has
not been checked by the deck. The partition of run R12, and of release
1.2's run built from the same sources, has R11's routed DEF bit for bit
and a GDS that differs only in its header dates, so R11's draws are draws
of that layout. The partitions of releases 1.3 and 1.4 were drawn again on
the layouts of R14 and R15. R16 rebuilt release 1.4 from a clean clone
with R15's layout figures, and its top was drawn with seed 2. Release
1.5's layouts (R17) were drawn by both whole runs and the partition's seed
2; its seeds 3 to 9 were stopped for time.
At the top, seeds 2, 3 and 4 were run for
release 1.1 (about 2 h 20 min at 3 jobs, or 35 minutes at 14), and seed 5
was not. The top's draws overlap, so four draws read 562 windows, and two
thirds of its windows are unread.

.. table:: Table 6. DRC runs on the release 1.1 layouts and on runs R11 to R17

   ==========  ==================================  ==================  ==========================
   level       runs                                windows per run     drawn at least once
   ==========  ==================================  ==================  ==========================
   partition   whole run R8, seeds 2, 3, 4 and 5   36 of 128           95 of 128 (74.2%)
   top         whole run R8, seeds 2, 3 and 4      332 of 1,656        562 of 1,656 (33.9%)
   partition   R11 whole run, seeds 2 to 9         36 of 128           121 of 128 (94.5%)
   top         R11 whole run                       332 of 1,656        332 of 1,656 (20.0%)
   top         R13 whole run (release 1.2)         332 of 1,656        332 of 1,656 (20.0%)
   partition   R14 whole run, seeds 2 to 9         36 of 128           121 of 128 (94.5%)
   top         R14 whole run, seeds 2 and 3        332 of 1,656        496 of 1,656 (30.0%)
   partition   R15 whole run, seeds 2 to 9         36 of 128           119 of 128 (93.0%)
   top         R15 whole run (release 1.4)         332 of 1,656        332 of 1,656 (20.0%)
   top         R16 whole run, seed 2               332 of 1,656        428 of 1,656 (25.8%)
   partition   R17 whole run, seed 2               36 of 128           61 of 128 (47.7%)
   top         R17 whole run (release 1.5)         332 of 1,656        332 of 1,656 (20.0%)
   ==========  ==================================  ==================  ==========================


3 Clocks
========

3.1 Clocks to provide
---------------------

The chip provides the two clocks of Table 7. Limits are given at the SS
corner with OCV, and skew includes OCV on the unshared tree (Specification,
Section 9).

.. table:: Table 7. Clocks to provide

   ===========  =========  ====================================  ===============  =========
   clock        frequency  source                                insertion limit  skew limit
   ===========  =========  ====================================  ===============  =========
   ``mc_clk``   800 MHz    PHY PLL through the neighboring data  600 ps           100 ps
                           path, DFI 1:2 of the 1.6 GHz CK
   ``noc_clk``  1.0 GHz    mesh clock, asynchronous to           350 ps           80 ps
                           ``mc_clk``
   ===========  =========  ====================================  ===============  =========

The block assumes a setup uncertainty of 40 ps on ``mc_clk`` and 30 ps on
``noc_clk``, and a hold uncertainty of 10 ps. In the ``shift`` mode both
clocks run at 100 MHz. Inside the block ``mc_clk`` is gated per region into
``gclk_0`` to ``gclk_7``. These are the clock names of the constraints, and
the nets and partition pins keep the names ``gclk[0]`` to ``gclk[7]``.

3.2 Clock pins and insertion
----------------------------

The neighboring data path balances to an ``mc_clk`` insertion of 600 ps. The
block's tree is built to a window below it: every ``mc_clk`` flip-flop is to
arrive between 500 and 550 ps at SS without derates, and the insertion with
OCV is to lie between 560 and 600 ps (Specification, Section 9). In R17 the
insertion with OCV is 579.5 ps and the mean arrival 559.5 ps, but the
flip-flops spread over 50.1 ps nominal (501.8 to 551.9 ps) against the 50 ps
window, and the latest ends 1.9 ps late, which is a listed miss: the
partition's own tree spreads 17 to 22 ps, and the top's tree reaches the
eight copies' clock pins up to 19 ps apart.

Against a neighbor whose flip-flops arrive at 600 ps, the block's
registers clock 20 to 73 ps early at SS with OCV, 40 ps early on average.
That costs the neighbor as much hold margin on ``cmd_*``, which the block
launches early, and as much setup margin on ``cpl_*``, which the block
captures early. The block's own port budgets count from its mean arrival,
so its sign-off does not see this offset. The Liberty views carry each
clock pin's insertion as clock tree paths. Table 8 gives them at each
corner for a 0 ps input slope: the partition's from the views that the
top's sign-off run reads, and the top's from its hand-off views, with the
clock report's figure at SS with OCV beside them.

.. table:: Table 8. Clock pins and insertion, R15

   ===========  ==========  ===================  ================  ================  ================  ==================
   pin          level       position on south    SS, Liberty       TT, Liberty       FF, Liberty       SS with OCV,
                            edge (M5)                                                                  clock report
   ===========  ==========  ===================  ================  ================  ================  ==================
   ``mc_clk``   mcs_top     x = 356.78 um        452.6 to 543.5    334.4 to 407.3    266.3 to 330.4    523.8 to 582.5
   ``noc_clk``  mcs_top     x = 357.79 um        266.1 to 303.1    193.7 to 224.2    153.2 to 180.3    307.4 to 332.3
   ``gclk``     chan_sched  x = 38.50 um         177.1 to 219.3    130.7 to 160.5    103.7 to 127.5
   ``mc_clk``   chan_sched  x = 38.78 um         185.6 to 208.5    138.2 to 155.1    111.5 to 126.3
   ===========  ==========  ===================  ================  ================  ================  ==================

All values are in ps. The Liberty figures are the minimum and maximum clock
tree path of the view, and the clock report counts from the port to every
flip-flop with the constraints' driving cell. Within the top, the regional
clock gate feeds a partition's ``gclk`` pin and a matched free branch its
``mc_clk`` pin, which arrive within 20 ps of each other (Specification,
Section 5).

3.3 Clock report
----------------

``make clock-report`` times both routed levels flat at SS with OCV. Table 9
gives its groups on R17, with the limits of the Specification, Section 9.

.. table:: Table 9. Clock report, SS with OCV, R17

   =======================  ===========  =========  ==========  =========  =========  ==========
   group                    flip-flops   min (ps)   mean (ps)   max (ps)   skew (ps)  skew limit
   =======================  ===========  =========  ==========  =========  =========  ==========
   ``mc_clk``, block-wide   69,723       526.9      559.5       579.5      52.6       100 ps
   ``mc_clk``, u_chan_0     7,125        557.5      569.6       579.5      22.0       80 ps
   ``mc_clk``, u_chan_1     7,125        561.7      569.7       578.7      17.1       80 ps
   ``mc_clk``, u_chan_2     7,125        542.4      554.4       564.3      21.8       80 ps
   ``mc_clk``, u_chan_3     7,125        553.7      561.6       570.8      17.1       80 ps
   ``mc_clk``, u_chan_4     7,125        546.9      559.3       569.2      22.3       80 ps
   ``mc_clk``, u_chan_5     7,125        552.4      560.5       569.5      17.1       80 ps
   ``mc_clk``, u_chan_6     7,125        548.4      556.5       565.4      17.1       80 ps
   ``mc_clk``, u_chan_7     7,125        560.5      568.3       577.5      17.1       80 ps
   ``mc_clk``, top          12,723       526.9      545.9       561.8      34.9       100 ps
   ``noc_clk``              3,817        302.5      323.4       338.5      36.0       80 ps
   =======================  ===========  =========  ==========  =========  =========  ==========

Without derates the ``mc_clk`` flip-flops arrive between 501.8 and 551.9 ps,
against the window of 500 to 550 ps. Of the 69,723 ``mc_clk`` flip-flops,
62,344 (89.4%) are behind a regional clock gate, against at least 80%. No
flip-flop is unclocked, and every insertion and skew of the table is within
its limit.

4 Ports
=======

4.1 Pin placement
-----------------

The south edge carries one group of 248 pins per channel on M5, from
channel 0 in the west to channel 7 in the east, at a pitch of 0.24 um (five
M5 tracks). Groups start at x = 15.94 um and repeat every 89.04 um, and each
spans 59.28 um. Within a group the pins follow the order of the neighboring
data path (Specification, Section 8.4), as Table 10 lists from west to east.

.. table:: Table 10. Pins of channel group i, west to east

   =====  ======================================================  ====  ==================================
   order  ports                                                   pins  order of the data path it follows
   =====  ======================================================  ====  ==================================
   1      ``cpl_valid``, ``cpl_parity_err``, ``cpl_tag`` of       20    completions
          pseudo-channel 2i, then 2i+1
   2      ``cmd_row_*``, ``cmd_col_*`` of phase 0                 43    commands, phase 0
   3      ``cmd_row_*``, ``cmd_col_*`` of phase 1                 43    commands, phase 1
   4      ``credit_return`` of pseudo-channel 2i, then 2i+1       8     credits
   5      ``desc_valid``, ``desc_ready``, ``desc_data`` of        66    descriptors, pseudo-channel 0
          pseudo-channel 2i
   6      the same of pseudo-channel 2i+1                         66    descriptors, pseudo-channel 1
   7      ``scan_in[i]``, ``scan_out[i]``                         2     none, ends the group
   =====  ======================================================  ====  ==================================

``mc_clk`` and ``noc_clk`` enter between groups 3 and 4. The west edge
carries seven pins on M4 at a 1.0 um pitch, from y = 3.0 um upward:
``scan_en``, ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``,
``scan_out[9]``, ``mc_rst_n`` and ``noc_rst_n``. This makes 1,993 signal
pins, as in the Interface specification, Table 1. The LEF view gives every
position.

The partition's 190 pins are on its south edge on M5, at a pitch of 0.288 um
(six tracks) from x = 12.29 um. From west to east they are the scan ports,
the commands of phase 0 and 1, ``wake_busy`` and ``wake_refresh``, ``gclk``,
``mc_clk`` and ``rst_n``, ``cfg_*``, and the ``win_*`` ports of
pseudo-channel 0 and 1.

4.2 Port budgets
----------------

Table 11 gives the delay that the chip may spend outside the block on each
interface, by mode. Delays are counted from the mean arrival of the clock at
the block's registers, which the hand-off constraints name as the clock pin
of the register of Table 3 at each corner, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load
on each port, and the minimum delay is 0 on every port. No output depends
combinationally on an input (Interface specification, Section 2).

.. table:: Table 11. Port budgets

   =================  ===============================================  =========  ===========================  ==============
   interface          ports                                            clock      ``func``                     ``shift``
   =================  ===============================================  =========  ===========================  ==============
   descriptors        ``desc_valid``, ``desc_data`` in,                noc_clk    400 ps input and output      4,000 ps
                      ``desc_ready`` out
   credits            ``credit_return`` out                            noc_clk    450 ps output                4,000 ps
   commands           ``cmd_*`` out                                    mc_clk     550 ps output                4,000 ps
   completions        ``cpl_valid``, ``cpl_parity_err``, ``cpl_tag``   mc_clk     500 ps input                 4,000 ps
   scan, chains 0-8   ``scan_in[0]`` to ``[8]``, ``scan_out[0]``       mc_clk     500 ps input and output      4,000 ps
                      to ``[8]``
   scan, chain 9      ``scan_in[9]``, ``scan_out[9]``                  noc_clk    400 ps input and output      4,000 ps
   resets             ``mc_rst_n``, ``noc_rst_n``                      none       1,000 ps to every            1,000 ps
                                                                                  synchronizer, no hold
   scan enable        ``scan_en``                                      none       held at 0                    held at 1
   =================  ===============================================  =========  ===========================  ==============

In the ``shift`` mode every port keeps 40% of the 10 ns period outside the
block.

5 Power
=======

5.1 Supply and grid
-------------------

The block has one supply, ``VDD`` and ``VSS``, and no power switches. Static
IR drop within the block is held to 3% of the supply per rail, shared as
2.0% in the top and 1.0% in each partition and measured from the supply pins
of each level (Specification, Section 10.4). The drop of the chip grid up to
the block's pins is outside this budget. Table 12 gives the pins, the grid and
the drop of each level.

.. table:: Table 12. Supply pins, grid and drop, R6

   ==========  ================================  ==============================================  ======  ===================
   level       supply pins                       grid                                            drop    measured
                                                                                                 share
   ==========  ================================  ==============================================  ======  ===================
   mcs_top     ``VDD``, ``VSS`` on M7, 198       M1 and M2 rails 0.018 um wide. Straps on M5     2.0%    1.124% on VDD,
               shapes each                       0.12 um at 10.8 um pitch (1.152 um over the                     1.030% on VSS
                                                 SRAMs), M6 0.288 um at 5.4 um, M7 0.544 um at
                                                 10.8 um
   chan_sched  ``VDD``, ``VSS`` on M5, 17        M1 and M2 rails 0.018 um wide. Straps on M5     1.0%    0.375% on VDD,
               shapes each                       0.12 um at 10.8 um pitch                                0.397% on VSS
   ==========  ================================  ==============================================  ======  ===================

The chip connects to the top's M7 straps. The top's M6 and M7 straps cover
the whole die and join the partitions' M5 straps and the SRAMs' M4 pins.

5.2 Idle and full-load power
----------------------------

``make power-report`` simulates the routed netlists of both levels through
an idle window with refresh running (6,630 cycles of ``mc_clk``) and a
full-load window of the testbench (3,000 cycles), and measures power with
the activity of every cell pin from these runs. Table 13 gives the R6
figures. Cell power counts standard cells only, and macro power is given
beside it.

.. table:: Table 13. Idle and full-load power, R6

   ==========================  ==============  ==============  ===========
   figure                      SS              TT              limit
   ==========================  ==============  ==============  ===========
   cell power, idle            15.571 mW       16.958 mW
   cell power, full load       85.910 mW       106.217 mW
   idle over full load         18.1%, over     16.0%, over     15%
   macro power, idle           8.030 mW        8.030 mW        reported
   macro power, full load      106.574 mW      106.576 mW      reported
   awake share per region,     5.7% in each    5.7% in each    10%
   idle                        of 8 regions    of 8 regions
   annotated pins              1,906,581 of    1,906,581 of    95%
                               1,906,581       1,906,581
                               (100.0%)        (100.0%)
   ==========================  ==============  ==============  ===========

The idle ratio is over its limit in both corners and is an open item. The
power runs found 710 drivers without parasitics in the SPEF.

6 Resets
========

``mc_rst_n`` and ``noc_rst_n`` are active low and asserted asynchronously.
The block releases each through a synchronizer in its domain, and both clocks
must run while a reset is asserted, because all other flip-flops reset
synchronously. At power-up both resets are asserted together for at least 4
cycles of each clock (Interface specification, Section 10). They may be
released in either order, and ``desc_ready`` rises once both domains have
finished their sequences.

Either reset may later be asserted alone, with the outcome at the ports
given in Table 14 after the Interface specification, Table 6.

.. table:: Table 14. Reset of one domain at the ports

   =============  ===============================================================  ===============================
   reset alone    while asserted                                                   after release
   =============  ===============================================================  ===============================
   ``noc_rst_n``  ``desc_ready`` is 0 and ring contents are dropped. Requests      rings cleared on both sides,
                  in the windows and retry lists complete. No credit pulse         caps sent again, then
                  appears.                                                         ``desc_ready`` rises and each
                                                                                   ring receives up to 16 credits
   ``mc_rst_n``   ``desc_ready`` is 0 and no commands are sent. Ring contents      256 quiet cycles, then PRE and
                  are dropped and their credits returned. Completions are          REFpb to every bank, then
                  ignored. Configuration registers return to their defaults.       ``desc_ready`` rises, about
                                                                                   400 cycles (0.5 us) after release
   =============  ===============================================================  ===============================

The DRAM and the data path keep running through a reset of ``mc_clk`` alone,
and the data path must complete each command within the quiet period. After
such a reset the requester keeps its credits, and the chip must program the
timing registers and caps again before traffic (Section 9).

7 Scan
======

The block has ten scan chains with a shared ``scan_en``. Each chain stays in
one clock domain and has no lockup latches. The nine ``mc_clk`` chains are
of equal length: each of chains 0 to 7 runs through its partition and then
through the 642 flip-flops of the top that lie nearest the partition's scan
output, most of them in its own slice, to its scan output port. The
partition's scan input stays tied to its port, as in the synthesized
netlist. Chain 8 holds the rest of the top's ``mc_clk`` flip-flops.
Table 15 lists the chains with the lengths counted on the routed netlists of
RTL commit d6fc121; the order after the partition, from commit 22a53ca, keeps
these lengths.

.. table:: Table 15. Scan chains

   ========  ===================================  =========================  ====================  ===========  ===========  =========
   chain     ports                                pin edge                   domain                flip-flops   load time    output
   ========  ===================================  =========================  ====================  ===========  ===========  =========
   0 to 7    ``scan_in[i]``, ``scan_out[i]``      south, end of group i      ``mc_clk`` and        6,813 each   68.1 us      inverted
                                                                             ``gclk_0`` to
                                                                             ``gclk_7`` of the
                                                                             top, then
                                                                             ``u_chan_i``
   8         ``scan_in[8]``, ``scan_out[8]``      west                       ``mc_clk`` and        6,810        68.1 us      true
                                                                             ``gclk_0`` to
                                                                             ``gclk_7``, top
   9         ``scan_in[9]``, ``scan_out[9]``      west                       ``noc_clk``           3,042        30.4 us      true
   ========  ===================================  =========================  ====================  ===========  ===========  =========

The output column gives the polarity at ``scan_out`` of a bit shifted in at
``scan_in``, as ``make check-scan-mcs_top`` traced it. A bit shifted
through chains 0 to 7 leaves inverted, which the test patterns must take
into account.

In the ``shift`` mode ``scan_en`` is 1, it opens every clock gate through its
test enable, and both clocks run at 100 MHz, so a load takes 10 ns per bit.
In the ``func`` mode ``scan_en`` must be 0. The reset synchronizers are
outside the chains, so the resets are controlled from their ports during
test.

8 Outline and layers
====================

Table 16 gives the outline, the layers used and the obstructions of each
level, as written in the LEF views.

.. table:: Table 16. Outline, layers and obstructions

   ==========  ==================  ==============  =============  ====================================================
   level       outline (um)        routing         clock routing  obstructions in the LEF view
   ==========  ==================  ==============  =============  ====================================================
   mcs_top     714.636 x 220.32    M1 to M7        M4 to M7       whole outline on M1 to M7 and on the threshold
                                                                  voltage implant layers
   chan_sched  79.056 x 157.14     M1 to M5        M4 to M5       whole outline on M1 to M5 and on the threshold
                                                                  voltage implant layers
   ==========  ==================  ==============  =============  ====================================================

The chip may route over the block above M7 only. The obstruction covers the
pins as well, and the top's router reached the partition's pins through
such a view. On R6 the top's routing check found no rule violations, opens
or shorts, and its DRC check passed on the 332 of 1,656 windows that the
deck ran on. The 101,227 markers in 15 rules that the kit's own blocks
break as well were not judged.

Inside the top, the partitions stand 10 um apart along the north edge, above
a 3 um gap and the 58 um strip that holds the SRAMs, whose rows keep a
2.0 um halo.

9 Estimates
===========

Table 17 lists the figures that rest on estimates.

.. table:: Table 17. Estimates

   ===================================================  ===========================================================
   figure                                               rests on
   ===================================================  ===========================================================
   top Liberty views at SS, TT and FF, and every top    typical-only SRAM timing views with a 10% derate at every
   slack through an SRAM                                corner (Specification, Section 7). The files say so in
                                                        their first line.
   macro power in Table 13                              the SRAM models' own power figures
   IR drop of the top                                   the SRAM models' own power, which the drop analysis
                                                        of R6 took as 5.17 to 5.23 mW per
                                                        ``fakeregfile_64x64`` and 4.06 to 4.11 mW per
                                                        ``fakeram7_128x64``, above the 1.5 mW and 2 mW of
                                                        the Specification, Section 10.4
   cell power in Table 13                               activity of a simulation without cell delays, so
                                                        glitch power is left out
   SPEF at TT and FF                                    one extraction for every corner. The three files of a level
                                                        are the same.
   ===================================================  ===========================================================

10 Requester and data path
==========================

The mesh requester and the data path must keep the following rules of the
Interface specification:

* A descriptor is sent only with a credit for the ring that its bank group
  selects, and credits return as pulses on ``credit_return`` (Section 4).
* Two requests of one pseudo-channel to one address, one of them a write,
  may be outstanding together and issue in acceptance order. A requester
  that needs the result of the write waits for the earlier request's
  completion before it sends the later one, because a replay can otherwise
  return or leave the later request's data (Section 6.3).
* The data path reports each RD and WR once, with its tag (Section 6.1), and
  reports no more parity errors than Section 6.2 allows before the oldest
  replay has re-entered the window.
* To sustain the full command rate, the data path returns each completion
  within the latency derived in the Specification, Section 3.3.

11 Configuration
================

Timing parameters and credit caps are written in band, by descriptors with
opcode ``0xF`` sent on the pseudo-channel ports like requests (Interface
specification, Section 3.2). A configuration descriptor uses a credit and a
ring slot, and it takes effect for commands issued after its broadcast. The
registers cannot be read back. They should be written after power-up and
after each reset of ``mc_clk``, before traffic starts. A timing value longer
than the quiet period (``t_refi`` aside) is not covered after a reset of
``mc_clk`` alone (Specification, Section 6).
