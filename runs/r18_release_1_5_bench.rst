..
   ----------------------------------------------------------------------
   r18_release_1_5_bench.rst
   Run R18, release 1.5 with the revised bench
   ----------------------------------------------------------------------

==============================================
Run R18, release 1.5 with the revised bench
==============================================

1 What was run
==============

Run R18 is one ``make release SIGNOFF_JOBS=8 PNR_THREADS=8`` in the
checkout at commit ea1b7bb, whose RTL, constraints and flow are those of
release 1.5 (commit 21a188f). It lays out both levels again, runs the
project's own checks beside the partition's sign-off run at the release
bars, then the top's run at the release bars, the gate-level power windows
and the hand-off. Against run R17 it changes the main bench, the project's
own benches and the check of the top's own views, and no file that the
layouts are built from. The layouts come out as R17's: the same clock
report, scan chains, utilization, slack and Liberty views.

The layout steps found both levels built from the same sources by a ``make
layout`` at commit 8ec8bb8 earlier in the session (287 s with 8 threads),
so they only checked their inputs. The steps ended as follows (times in
seconds)::

    pass layout-chan_sched, layout-mcs_top                       8, 35
    pass flat-timing                                             96
    open clock-report (latest nominal arrival, listed)           14
    pass scan-chan_sched, scan-mcs_top                           53, 116
    pass four-state, awake-share, slvt-share, layout-figures     2, 170, 4, 4
    pass signoff-chan_sched --release (28 checks)                1,762
    pass signoff-mcs_top --release (30 checks)                   3,458
    pass power                                                   1,076
    pass handoff (34 views and the manifest)                     618
    13 passed, 1 open, 0 failed of 14 steps
    rows of signoff/pending: clock-report drc-window-share test-partition

The whole run took 116 minutes. A CI dry run of ea1b7bb on a clean clone
with an empty HOME ran beside the top's sign-off run and passed all 22
steps in 1,090 s.

2 Main bench
============

The locked main bench was revised in two ways. Its package,
tb/mcs_tb_pkg.sv, now declares every size, descriptor field, opcode, row
command encoding, register address, default and cap limit that its checks
compare the design with, with the values of the Interface specification,
and no file of the bench imports the design's package. Before, a wrong
value in rtl/mcs_pkg.sv was shared by the design and by the checks: with a
default ``t_rp`` of 10 where Table 3 of the Interface specification gives
12, every group passed, because the DRAM checker read the same default. With
the revised bench, eleven of the twelve groups fail that fault; only
``idle,midround,saturate`` passes it::

    1 [+test=workload] BENCH FAIL: 1369 errors
    2 [+test=idle,midround,saturate] BENCH PASS
    6 [+test=config,caps,long_waits] BENCH FAIL: 480 errors
    12 [+test=refresh,gate_refresh,refbusy] BENCH FAIL: 8960 errors

The project's own benches followed. tests/chan_sched_tb.sv, the refresh
benches and the three directed benches of the extra bench lists write
their figures from the Interface specification too; only
tests/bank_state_equiv_tb.sv, which compares the bank state with release
1.4's, keeps the design's package. Before the change the partition bench
passed the ``t_rp`` fault in ``timing_ras``, ``refresh_urgent9`` and
``rate_turn``. The fault case tests/cases/bench_faults/def_t_rp.fault names
eleven runs of five benches, each of which must pass on the design and fail
with the fault, and ``make test-bench-faults`` runs it in CI.

The bench's new test ``long_waits`` writes ``t_rtp`` and ``t_wrpre`` as
1025 and 2049, then as 2049 and 1025, and in every pseudo-channel sends a
RD and a WR whose rows the next requests close, so every PRE must keep the
long wait. It runs in the group ``config,caps,long_waits`` at both levels.

3 Views of the top
==================

R17's hand-off stopped at the check of the top's own views, on the setup
arc of ``desc_valid[1]`` at SS: 14.2 ps in the Liberty view against
-42.5 ps derived from the sign-off run's slack of 312.5 ps. Timed on its
own (``report_checks -from``, on the routed layout with the run's
parasitics), the worst setup path of ``desc_valid[1]`` ends at
``write_pending`` of pseudo-channel 1 with 240.8 ps of slack. The run's
timing table gives that endpoint the slack of its own worst path, 210.1 ps
from the ``noc_clk`` reset synchronizer, and names ``desc_valid[1]`` only at
its input gate's enable, 312.5 ps. The check took the lowest line that names
a port as the port's slack, so it missed any path hidden behind another
startpoint. With the port's own slack the arc is 29.2 ps in sign-off terms,
15.0 ps from the view, which was right.

The check now takes each port's slack from the slack of its pin, which the
hand-off session of the top's ``func`` constraints writes at each corner and
which equals ``report_checks -from`` the port, and bounds it by the run's
lines: never above the lowest line that names the port, and equal to it
where the port is the endpoint. The allowance is unchanged. A new case of
``make test-check-top-views`` hides the worst path of ``desc_valid[0]`` in
release 1.1's excerpt behind another startpoint; the check before the
change fails it with +73.0 ps against 39.8 ps allowed, and the check now
passes it.

The check of the hand-off views passed at all three corners::

    ports    ss  23 port sides whose worst path the sign-off run's endpoint lines
                 name no slack for or a higher one, worst -71.7 ps at the max side of desc_valid[1]
    liberty  ss  setup    1210 arcs, Liberty less sign-off  -35.8 to -12.3 ps, allowed 40.5 to 61.2 ps, worst 58% of it
    liberty  ss  hold     1210 arcs, Liberty less sign-off  -44.2 to -27.4 ps, allowed 40.5 to 61.2 ps, worst 93% of it
    ports    tt  17 port sides ..., worst -26.1 ps at the max side of cpl_parity_err[12]
    ports    ff  15 port sides ..., worst -16.3 ps at the max side of cpl_parity_err[12]
    PASS top views: LEF matches the routed DEF in 1995 pins; Liberty ss 3976 arcs,
         tt 3976 arcs, ff 3976 arcs within tolerance of the sign-off run's func timing

The hold arcs at SS use 93% of their allowance, as they did under the
check before the change.

4 Results
=========

Both levels end on SIGNOFF PASS at the release bars::

    SIGNOFF PASS chan_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2895 s
    SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table:: Table 1. Runs R17 and R18 of release 1.5

   ===================================  =====================  =====================
   figure                               R17                    R18
   ===================================  =====================  =====================
   partition verdict, release bars      SIGNOFF PASS (28)      SIGNOFF PASS (28)
   top verdict, release bars            FAIL on mutants        SIGNOFF PASS (30)
   top mutants, all / control           25 / 18                26 / 18
   partition mutants, all / control     27 / 19                27 / 19
   line / branch coverage, partition    99.5% / 97.8%          99.5% / 97.8%
   line / branch coverage, top          99.8% / 99.1%          99.8% / 99.1%
   main bench time, partition / top     41 s / 44 s            35.5 s / 37.6 s
   partition setup / hold               +37.6 / +18.2 ps       +37.6 / +18.2 ps
   top setup / hold                     +120.9 / +14.3 ps      +120.9 / +14.3 ps
   flat setup / hold                    +44.4 / +14.4 ps       +44.4 / +14.4 ps
   mc_clk nominal arrivals              501.8 to 551.9 ps      501.8 to 551.9 ps
   full-load cell power, SS             75.273 mW              75.273 mW
   idle over full load, SS / TT         14.4% / 11.1%          14.4% / 11.1%
   hand-off                             stopped at top views   34 views, manifest
   ===================================  =====================  =====================

The top's survivors are 11 (a bit of the refresh wake level), 17 (the test
enable of a ring pointer gate), 21 (the retry copy's chip enable), 28 (an
entry's dependence on itself) and, in control logic, 99 and 102; the
draw is R17's. ``long_waits`` catches 20. Outside a release, the CI dry run
counts the extra benches and the top catches 27 of 30 (tests/mcs_survivor_tb.sv
catches 11). The partition's survivors are R17's: 10, 15, 18 and, in
control logic, 92. The bench times are the sign-off command's
``rtl_simulation_s`` of each run, each beside other runs.

5 Open after this run
=====================

The clock report's latest nominal arrival (551.9 ps against 550 ps), the
DRC window share (partition 61 of 128 and top 332 of 1,656, from R17's
draws; R18's whole runs drew 36 and 332 windows again, and the share was
not counted again) and the column rate at
window depths 12 and 13 stand in signoff/pending, so the design is not
signed off. The top meets the mutant bar exactly. The checkout held
uncommitted edits to documents while the run went on, so its manifest
marks commit ea1b7bb as dirty; no file that a view is made from differed
from that commit. Not run: a clean-clone rebuild of these layouts, further
DRC seeds, ATPG.
