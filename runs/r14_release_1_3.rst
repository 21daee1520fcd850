..
   ----------------------------------------------------------------------
   r14_release_1_3.rst
   Run R14, release 1.3
   ----------------------------------------------------------------------

=====================
Run R14, release 1.3
=====================

1 What was run
==============

Run R14 builds release 1.3 in a clean clone of commit d67afae, with its
build folder new and empty, in the order of scripts/signoff_steps.sh with
the release bars: both levels from their sources to GDS, the partition's
sign-off run beside the project's own checks, the top's sign-off run, the
gate-level power windows and the hand-off. One step was added between the
two sign-off runs. The recorded figures of d67afae held release 1.2's top
power, and the top counts each partition with the power of a whole
partition run on the same layout, so a ``--record --only power,record``
run of the top wrote the top's power from the partition's passing run.
That row, 258.42 mW against 240.456 mW, is the only difference between
d67afae and commit 875b1fc, at which the top's run and the rest ran and
the release is declared. The power windows ran beside the partition's
sign-off run, since they read only the layouts. The clone has no locked
copies beside it, so both sign-off runs give the lock check as not
applicable; ``signoff lock`` passes on the checkout.

The steps passed as follows (times in seconds)::

    pass layout-chan_sched (99 s)
    pass layout-mcs_top (159 s)
    pass flat-timing (92 s)
    pass clock-report (11 s)
    pass scan-chan_sched (42 s)
    pass scan-mcs_top (83 s)
    pass four-state (2 s)
    pass awake-share (132 s)
    pass slvt-share (4 s)
    pass layout-figures (4 s)
    pass signoff-chan_sched (1239 s)
    pass record-top-power (449 s)
    pass signoff-mcs_top (2682 s)
    pass power (887 s, beside the partition's run)
    pass handoff (595 s)

The clock report passes with one listed miss (Section 3). Both routed DEF
files are bit-identical to those of the layouts in the checkout from which
the recorded figures were written.

2 What changed from release 1.2
===============================

The RTL mends four faults and the flow a fifth, each with a test of the
project's own that fails on release 1.2:

.. table:: Table 1. Faults of release 1.2 and their tests

   ===========================================  ==============================================  ===============================
   fault                                        release 1.2                                     release 1.3
   ===========================================  ==============================================  ===============================
   column rate, banks in turn, locked workload  0.940 over 16,000 cycles                        1.000
   column rate, partition alone, depth 16       0.938 in turn, 0.978 at random                  1.000 in turn, 0.981 at random
   ``ref_wake`` 9, ``t_refi`` 800, no traffic   no REFpb in 9,600 cycles                        268 REFpb, 8 or more per bank
   ``ref_urgent`` 9, one bank under traffic     no REFpb in 6,400 cycles                        8 REFpb, 4 or more per bank
   ``t_ras`` raised to 60 after an ACT          PRE 16 cycles after the ACT                     64 cycles
   ``t_rrd_l`` raised to 11 after an ACT        next ACT of the group 4 cycles later            16 cycles
   ``t_faw`` raised to 23 after four ACT        fifth ACT 14 cycles after the first             36 cycles
   reset term of the ring read pointer gate     16 gates take the synchronizer's output         none
   mc_clk insertion with OCV, SS                443.7 ps, judged only against 600 ps            585.0 ps, in 560 to 600 ps
   ===========================================  ==============================================  ===============================

The refresh rows come from ``make test-partition`` and ``make
test-refresh-level``, the timing rows from ``make test-partition``, the gate
row from ``make check-gate-enables``, and the insertion from ``make
clock-report``. In the locked workload's steady window at depth 16 the
scheduler now sends 1,282 ACT for 1,282 REFpb, where release 1.2 sent
21,938 ACT for 1,263 REFpb: each bank precharged for refresh was activated
again for its next request, every 36 to 48 cycles, until its debt was
urgent.

3 Clock insertion
=================

After detailed routing the top reads the extracted arrivals at SS without
derates, with the partitions' registers seen through their clock pins and
the latency that the partition's abstract stage writes. It gives the leaf
drivers of its earliest registers the slower threshold voltage of the same
cell (45 of 58 drivers of registers before 398.4 ps), and adds four
buffers after the ``mc_clk`` port, sized for the middle of the spread to
land near 525 ps. The stage predicted 496.4 to 555.0 ps, and the clock
report reads::

    mc_clk                 62603    525.1    554.0    585.0     59.9
    mc_clk_nominal         62603    500.1    527.6    557.2     57.1
    PASS  mc_clk insertion              585.0 ps  at most 600 ps
    PASS  mc_clk insertion              585.0 ps  at least 560 ps
    PASS  mc_clk nominal earliest       500.1 ps  at least 500 ps
    MISS  mc_clk nominal latest         557.2 ps  at most 550 ps

The spread, 57.1 ps nominal, is wider than the 50 ps window. On release
1.2's partition, whose own tree spread about 25 ps, the same stage put
every flip-flop between 505.2 and 546.4 ps. Release 1.3's partition
spreads about 32 ps, and the top reaches the eight copies' clock pins up
to 20 ps apart. Two further tries were made on the routed top before R14:
the partition's tree at a skew limit of 25 ps (nominal spread 62.4 ps,
since the copies' spread grew with the slew at their pins), and a buffer
ahead of each early partition clock pin, sized by the same prediction
(68.1 ps, because the buffers changed the slew at the pins and with it the
partitions' latency). Neither was kept.

4 Sign-off runs
===============

The partition's run (21 minutes) ends::

    SIGNOFF PASS chan_sched: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup is +55.8 ps at SS and +333.3 ps at TT, hold +17.2 ps at FF and +31.2
ps at TT, shift setup +5,116.9 ps. The bench took 27.2 s; coverage is 100%
of lines and 98.2% of branches (the branch that takes a refresh level above
8 as 8 is not reached by the main bench); 29 of 30 mutants and 18 of 20
control mutants are caught (survivors 13, 91 and 108); the static drop is
0.44% on VDD and 0.58% on VSS; the DRC deck found no violation in its draw
of 36 of 128 windows; the record check passes 15 of 15 figures.

The top's run (45 minutes, reading the partition's run) ends::

    SIGNOFF PASS mcs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup is +158.8 ps at SS and +355.6 ps at TT, hold +13.1 ps at FF and
+21.4 ps at TT, shift setup +209.0 ps. Equiv and rtl pass (6 of 6 each),
the electrical check passes 13 of 13 with the worst slew at SS 145.3 ps
at a partition's scan enable pin, clocks pass 64 of 64, levels passes on
the partition's run, the record passes 16 of 16 (power 258.42 mW), and 26
of 30 mutants and 16 of 20 control mutants are caught (survivors 12, 16,
19, 24, 91, 92, 104 and 106), exactly the bar for all mutants. The static
drop is 1.08% on VDD and 1.10% on VSS. The bench took 32.2 s.

5 Own checks and power
======================

.. table:: Table 2. The project's own checks in R14

   ============================================  ==============================
   check                                         R14
   ============================================  ==============================
   flat timing, func SS setup / FF hold          +41.5 / +13.6 ps
   flat timing, shift SS setup / FF hold         +194.5 / +13.6 ps
   mc_clk insertion with OCV / block skew        585.0 / 59.9 ps
   mc_clk nominal arrival                        500.1 to 557.2 ps (listed miss)
   noc_clk insertion / skew                      328.2 / 36.1 ps
   gated share of mc_clk flip-flops              88.2% (55,224 of 62,603)
   scan shift, partition chain                   6,235 flip-flops
   scan shift, top's mc_clk chains               6,867 to 6,870 (nine)
   scan shift, noc_clk chain                     3,043
   four-state runs                               pass
   idle awake share, every region                5.7%
   SLVT share, partition / top / flat            2.0 / 1.6 / 1.9%
   partition utilization, routed                 51.5%
   channels between partitions                   9.98 to 10.03 um
   ============================================  ==============================

The power step annotated every one of 1,922,822 cell pins from the
simulation::

    PASS power_ratio_ss: idle 10.886 mW (100.0% of pins annotated) over full 83.711 mW (100.0%) is 13.0% (limit 15%), macros 8.030 and 108.157 mW beside
    PASS power_ratio_tt: idle 10.772 mW (100.0% of pins annotated) over full 103.101 mW (100.0%) is 10.4% (limit 15%), macros 8.030 and 108.159 mW beside

Against release 1.2 (R13), idle power at SS fell from 11.284 to 10.886 mW
and full-load power rose from 83.231 to 83.711 mW. The sign-off command's
workload power of the partition rose from 7.20 to 8.17 mW, and the top's
from 240.46 to 258.42 mW, since the workload now issues one column command
per cycle where it issued 0.95.

6 Hand-off
==========

The hand-off step (10 minutes) wrote 34 views of both levels into
build/handoff/current/ with their manifest. The top's own views passed
the project's check (``PASS top views: LEF matches the routed DEF in 1995
pins; Liberty ss 3976 arcs, tt 3976 arcs, ff 3976 arcs within tolerance
of the sign-off run's func timing``), and each of the twelve resolved SDC
files timed every endpoint (26,322 in the partition, 72,059 at the top)
as the source constraints and the sign-off run did.

7 DRC draws
===========

The partition's whole run and seeds 2 to 9, run on R14's layout beside the
top's sign-off run, read 121 of its 128 windows (94.5%), each draw
without a violation. The top's whole run and seeds 2 and 3, run at 5 jobs
each side by side after the hand-off (43 and 44 minutes), read 496 of its
1,656 windows (30.0%), each draw without a violation. The draws overlap
heavily, so the aim of 90% needs many more.

8 Not run
=========

The top's DRC draws beyond seed 3, the measurement of the top's
Liberty views against a timing session (last made on release 1.1), and an
ATPG of the block.
