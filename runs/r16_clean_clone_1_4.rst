..
   ----------------------------------------------------------------------
   r16_clean_clone_1_4.rst
   Run R16, clean-clone rebuild of release 1.4
   ----------------------------------------------------------------------

============================================
Run R16, clean-clone rebuild of release 1.4
============================================

1 What was run
==============

Run R16 builds release 1.4 from a clean clone of commit 130579d, whose
RTL, constraints and flow are those of e0221cf (run R15), with a build
folder of its own. Both layouts ran in one ``make layout`` with 8 threads,
then the steps of ``make signoff`` one at a time at the release bars: the
partition's whole run beside the project's own checks, the top's whole run
with 8 jobs and seed 2 of the top's DRC draw beside it, then the power
windows and the hand-off. Other simulation work shared the machine, so the
sign-off times are longer than R15's.

The steps ended as follows (times in seconds)::

    pass layout, both levels                         464
    pass flat-timing                                 158
    OPEN clock-report (both ends of the nominal window, listed)   24
    pass scan-chan_sched, scan-mcs_top               67, 168
    pass four-state, awake-share, slvt-share         8, 272, 11
    pass layout-figures, pictures                    10, 75
    PASS signoff-chan_sched --release (28 checks)    3,083
    FAIL signoff-mcs_top --release (29 passed, mutants failed)   6,433
    pass power windows (idle 13.4% SS, 10.4% TT)     1,451
    pass handoff (34 views, manifest, SDC checks)     1,109
    pass top DRC seed 2, no violation                8,486

2 Results
=========

Every figure that R15 recorded came out the same. Table 1 gives the main
ones.

.. table:: Table 1. Runs R15 and R16

   ===================================  =====================  =====================
   figure                               R15 (checkout)         R16 (clean clone)
   ===================================  =====================  =====================
   partition setup / hold               +55.9 / +17.2 ps       +55.9 / +17.2 ps
   top setup / hold                     +78.1 / +14.3 ps       +78.1 / +14.3 ps
   flat setup / hold                    +37.8 / +13.7 ps       +37.8 / +13.7 ps
   partition / top synthesized cells    37,960 / 77,514        37,960 / 77,514
   top wire length                      607,475 um             607,475 um
   partition / top power (workload)     9.121 / 266.25 mW      9.121 / 266.25 mW
   mc_clk insertion with OCV            582.5 ps               582.5 ps
   mc_clk nominal arrivals              498.9 to 554.8 ps      498.9 to 554.8 ps
   partition mutants, all / control     27 / 16                27 / 16
   top mutants, all / control           25 / 18                25 / 18
   ===================================  =====================  =====================

The top's release run fails mutants alone, with the survivors of R15::

    FAIL  mutants      1 of 2 items passed, 4372 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

3 Benches for the survivors
===========================

Two directed benches of the project's own were added after R16's release
runs, as extra benches, which count outside a release only. Function runs
of each level with every bench give the figures of Table 2.

.. table:: Table 2. Mutants caught with the extra benches

   ==========  ==================  ===================  ===============================
   level       main bench alone    with extra benches   caught by the new bench
   ==========  ==================  ===================  ===============================
   chan_sched  27 / 16             27 / 18              92, 105 (tests/chan_survivor_tb.sv)
   mcs_top     25 / 18             27 / 18              11 (tests/mcs_survivor_tb.sv); 19
                                                        by tests/mcs_rule_tb.sv
   ==========  ==================  ===================  ===============================

Each new test was run on the design and on the mutated design with its
mutant selected, and failed only there, for example::

    t_ccd_s 60, t_ccd_l 2: row hit request 17 (PC 1, RD bank 3 row 0x531 col 6, accepted 1216 ns, user 18) took 48.70 cycles to its column command, limit 12
    PC 3 bank 9: no REFpb in the 70 cycles after the last WR, 518 cycles after the one before, at ref_wake 4 and t_refi 128

The survivors left and the reasons why no port shows them are listed in
the README. These reasons come from reading the design and the mutated
netlists, and no formal proof of them was run.

4 Open after this run
=====================

The top still fails mutants at the release bars, and the three rows of
signoff/pending stand. The top's whole run and
seed 2 read 428 of its 1,656 DRC windows (25.8%), with no violation; seeds
3 and 4 were started and stopped after about twenty windows, for time. Not
run: further DRC seeds, an ATPG.
