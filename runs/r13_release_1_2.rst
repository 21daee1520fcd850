..
   ----------------------------------------------------------------------
   r13_release_1_2.rst
   Run R13, release 1.2
   ----------------------------------------------------------------------

=====================
Run R13, release 1.2
=====================

1 What was run
==============

Run R13 is one ``make release SIGNOFF_JOBS=10 PNR_THREADS=8`` in a clean
clone of commit a2c1926, with its build folder new and empty. It ran
scripts/signoff_steps.sh with the release bars: both levels from their
sources to GDS, the partition's sign-off run beside the project's own
checks, the top's sign-off run, the gate-level power windows and the
hand-off. It started at 15:10 and ran alone apart from one DRC draw of the
top at the lowest priority (Section 6). The clone has no locked copies
beside it, so both sign-off runs give the lock check as not applicable;
``signoff lock`` passes on the checkout at the same commit.

All fourteen steps passed, in 173 minutes 41 seconds::

    pass layout-chan_sched (257 s)
    pass layout-mcs_top (343 s)
    pass flat-timing (176 s)
    pass clock-report (17 s)
    pass scan-chan_sched (63 s)
    pass scan-mcs_top (198 s)
    pass four-state (9 s)
    pass awake-share (243 s)
    pass slvt-share (6 s)
    pass layout-figures (7 s)
    pass signoff-chan_sched (3027 s)
    pass signoff-mcs_top (4226 s)
    pass power (1593 s)
    pass handoff (975 s)
    14 passed, 0 failed

The partition's routed DEF is bit-identical to runs R11 and R12. The top
was built from the same synthesis, floorplan and placement as R12; its
clock tree stage is not bit-repeatable at 8 threads, so its tree differs
slightly from R12's (Section 6).

2 Sign-off runs
===============

The partition's run (50 minutes) ends::

    SIGNOFF PASS chan_sched: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup is +46.9 ps at SS and +336.9 ps at TT, hold +17.8 ps at FF, shift
setup +5,111.9 ps. The bench took 38.4 s; coverage is 100% of lines and
branches; 29 of 30 mutants and 18 of 20 control mutants are caught
(survivors 13, 92 and 108; mutants 8 and 98 proved equivalent); the
static drop is 0.31% on VDD and VSS; the DRC deck found no violation in
its draw; the record check passes 15 of 15 figures.

The top's run (70 minutes, reading the partition's run) ends::

    SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +154.6 ps at SS and +364.4 ps at TT, hold +13.5 ps at FF and
+24.4 ps at TT, shift setup +326.3 ps. Equiv and rtl pass (6 of 6 each),
the electrical check passes 13 of 13 with the worst slew at SS 190.2 ps on
a wire buffer's input, clocks pass 58 of 58, levels passes on the
partition's run, the record passes 16 of 16 (power 236.32 mW against the
recorded 240.46 mW, within 4.81 mW), and 27 of 30 mutants and 17 of 20
control mutants are caught (survivors 16, 19, 24, 91, 103 and 105). The
static drop is 1.03% on VDD and 1.00% on VSS.

3 Own checks
============

.. table:: Table 1. The project's own checks in R13

   ============================================  ==========================
   check                                         R13
   ============================================  ==========================
   flat timing, func SS setup / FF hold          +49.3 / +13.7 ps
   flat timing, shift SS setup / FF hold         +333.0 / +13.7 ps
   mc_clk insertion / block skew                 443.7 / 54.2 ps
   noc_clk insertion / skew                      312.3 / 25.6 ps
   gated share of mc_clk flip-flops              88.1% (54,712 of 62,091)
   scan shift, partition chain                   6,171 flip-flops
   scan shift, top's mc_clk chains               6,811 to 6,813 (nine)
   scan shift, noc_clk chain                     3,043
   four-state runs                               pass
   idle awake share, every region                5.7%
   SLVT share, partition / top / flat            2.3 / 2.1 / 2.3%
   partition utilization, routed                 51.5%
   channels between partitions                   9.98 to 10.03 um
   ============================================  ==========================

4 Idle power
============

The power step ran the idle and workload windows on the routed netlists
of both levels, with every one of 1,912,929 cell pins annotated from the
simulation. Its report lines read::

    PASS power_ratio_ss: idle 11.284 mW (100.0% of pins annotated) over full 83.231 mW (100.0%) is 13.6% (limit 15%), macros 8.030 and 106.584 mW beside
    PASS power_ratio_tt: idle 10.827 mW (100.0% of pins annotated) over full 102.013 mW (100.0%) is 10.6% (limit 15%), macros 8.030 and 106.586 mW beside

.. table:: Table 2. Idle and full-load cell power, release 1.1 and release 1.2

   ==========================  ==================  ==================
   figure                      release 1.1 (R8)    release 1.2 (R13)
   ==========================  ==================  ==================
   idle, SS                    15.571 mW           11.284 mW
   full load, SS               85.910 mW           83.231 mW
   idle against full, SS       18.1%               13.6%
   idle against full, TT       16.0%               10.6%
   ==========================  ==================  ==================

Idle power at SS fell by 4.29 mW. The estimates and measurements of each
change are in "Run R10, first layouts of the idle power revision", Table
2: the local gates on the refresh state saved 3.4 mW at idle, the gates
on the ring pointer synchronizers 1.0 mW, and the smaller tree ahead of
the regional gates 0.6 mW; R11's partition placement then added 0.56 mW
of leakage ("Run R11, rebuild of both levels for release 1.2", Section
2), and the top's changes since R11 (scan segments after each partition's
chain, and the sized scan enable tree) go with 0.08 mW more at idle
(11.204 to 11.284 mW). Full-load power at SS is 3.1% below release 1.1's.

5 Hand-off
==========

The hand-off step (16 minutes) wrote 34 views of both levels into
build/handoff/current/ with their manifest. The top's own views passed
the project's check (``PASS top views: LEF matches the routed DEF in 1995
pins; Liberty ss 3976 arcs, tt 3976 arcs, ff 3976 arcs within tolerance
of the sign-off run's func timing``), and each of the twelve resolved SDC
files timed every endpoint (26,194 in the partition, 72,059 at the top)
as the source constraints and the sign-off run did, within 10 fs.

6 DRC draws and repeatability
=============================

The partition's layout is R11's, whose whole run and seeds 2 to 9 read
121 of its 128 windows (94.5%). The top has R13's whole-run draw, 332 of
1,656 windows (20.0%). A draw with seed 2 on R13's top, started at the
lowest priority with 2 jobs beside the release run, had not ended after
2 h 20 min and was stopped before the work was landed.

The top's clock tree stage gave a slightly different tree in R12 and R13
from the same placed database at 8 threads (a skew figure differs by 0.1
ps and one repair count by one); the sign-off setup and hold of the two
tops agree within 1 ps.
