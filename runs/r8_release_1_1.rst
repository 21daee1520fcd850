..
   ----------------------------------------------------------------------
   r8_release_1_1.rst
   Runs R8 to R8c, release 1.1
   ----------------------------------------------------------------------

============================
Runs R8 to R8c, release 1.1
============================

1 What was run
==============

Runs R8 to R8c sign off release 1.1 on the sources of commit bb6eca0: the
release 1.0 layouts rebuilt in the checkout from their own sources, the top
ECO of ``make eco-mcs_top`` on them, and the patched RTL and bench of
eco/. Each step of ``make signoff`` that concerns release 1.1 was run by
hand, because the whole ``make signoff`` (both releases) does not fit the
machine's memory with two top runs at once and was not run. Release 1.0's
sign-off runs were not repeated. Table 1 lists the steps.

.. table:: Table 1. Steps of runs R8 to R8c

   ===========================  ==========  ========  =========================================================
   step                         result      time (s)  notes
   ===========================  ==========  ========  =========================================================
   layouts and ECO              pass        ~900       release 1.0 layouts of both levels, then the top ECO
   partition, --record (R8)     PASS        ~2,290    figures written to runs/signoff.csv
   top, --record (R8)           FAIL        6,844     power, ir and levels could not run: the partition's report was not yet written
   top power and ir, --record   PARTIAL     ~800      the two checks again, alone, after the partition's run
   flat-timing                  pass        243
   clock-report                 pass        33
   scan-chan_sched              pass        90
   scan-mcs_top                 pass        215
   four-state                   pass        11
   awake-share                  pass        316
   slvt-share                   pass        9
   layout-figures               pass        8
   power                        FAIL        ~2,200    idle ratio 18.1% at SS, 16.0% at TT, against 15%
   partition, --release (R8b)   PASS                  SIGNOFF PASS at the release bars, 28 checks
   top, --release (R8b)         stopped               in DRC, after 27 checks passed and none failed
   top, --release (R8c)         PASS        7,752     SIGNOFF PASS at the release bars, 31 checks, alone
   handoff                      pass                  34 views from the runs R8, manifest passed, 12 SDC timed
   DRC seeds, partition         pass        605-891   seeds 2 to 5, 0 violations each
   DRC seeds, top               pass        2,069     seeds 2 and 4 at 3 jobs (~8,400 s), 3 at 14 jobs, 0 violations each
   function checks (R9)         pass        1,696     top, with the fourth bench patch, --record
   function checks (R9)         pass        5,188     partition, with the fourth bench patch, --record
   ===========================  ==========  ========  =========================================================

The top's first recorded run started beside the partition's, and its
power, IR drop and levels checks read the partition's report, which that
run had not yet written. These three checks errored, and the record then
held no power figure for the top. The power and IR checks were run again
alone with --record once the partition's run had ended, and the release
run R8b started after it. R8b was stopped in its DRC check, 252 of 332
windows read, before any verdict. R8c repeated the
top's release run alone on the same sources, after the partition's
recorded run had written its report, and ended on SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 7718 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcs_top_v1_1: 31 passed; not applicable: antenna, rebuilt, faults

It took 2 h 9 min at 6 jobs, with two DRC seed runs of the top and
bench runs of the partition beside it for its last hour, and its largest
process held 13.8 GB.

2 Frozen layout and goals
=========================

The top's frozen check compares the ECO layout with release 1.0's routed
top. Table 2 gives its figures in run R8, each within the goal set from
the size of the change (one OR term on each of the eight region gates).

.. table:: Table 2. Frozen figures of the top, run R8

   ==============  =====  =====
   figure          value  goal
   ==============  =====  =====
   cells_added     9      16
   cells_removed   1      8
   cells_resized   0      --
   cells_moved     0      0
   nets_rerouted   27     40
   ==============  =====  =====

Ports, pins, pin order, outline, clock tree and the placement of every
other cell are unchanged. The removed cell is the inverter ``_090059_``
named under the table's except list.

3 Figures
=========

Timing, power and IR drop of the partition equal those of run R6, since
its layout is R6's. At the top, the worst setup slack at SS is +136.8 ps in
func and +286.1 ps in shift, as in R6. In shift the worst path is the
recovery check of the mc_rst_n synchronizer's second stage under its 1 ns
maximum delay; the worst setup check at a flip-flop's data pin follows at
+396.3 ps (stage 1 of the win_ready synchronizer of slice 6); R6's record
gives only the worst slack of each mode. An earlier edition of this record compared that setup figure with
R6's recovery figure and called it a change. The worst hold slack at
FF is +14.5 ps in both modes. The main bench catches 26 of 30 mutants and
17 of 20 control mutants at the top, and 28 of 30 and 18 of 20 in the
partition, where refbusy and wakehold now catch mutants 18 and 7. Its
twelve runs take 43 s at the top and 47 s in the partition, above the 40 s
that the sign-off command advises. Idle cell power stays at 18.1% of full
load at SS and 16.0% at TT, as in release 1.0.

4 Not run
=========

``make signoff`` did not run whole, and release 1.0's sign-off runs were
not repeated. The top's DRC seed 5 was not run, and a first start of
seeds 3 and 5 at 7 jobs each was stopped for time. Seeds 2 and 4 took
about 2 h 20 min each at 3 jobs beside the other runs, seed 3 35 minutes
at 14 jobs alone. With the whole run's draw they read 562 of the top's
1,656 windows (33.9%), since the draws overlap::

   PASS  drc          3 of 3 items passed, 2063 s
           note: the deck ran on 332 of the die's 1656 windows; --seed draws others
   drawn at least once: 562 of 1656 windows (33.9%)

5 Bench after the release runs
==============================

A fourth bench patch (eco/tb-4-mutants.patch) came after the release runs
R8b and R8c, with three tests against surviving mutants ("Release 1.1
bench against the surviving mutants", Section 7). Its function checks,
run R9, passed at both levels with the sign-off command's bench,
coverage, gate-level and mutant checks, recorded (``--record --only
bench,coverage,mutants,gatesim``). The release runs themselves were not
repeated with it. Table 4 compares the figures.

.. table:: Table 4. Function checks before and after the fourth bench patch

   ==========  ===========================  ==============  ==============
   level       figure                       R8b / R8c       R9
   ==========  ===========================  ==============  ==============
   chan_sched  mutants, all / control       28 / 18         29 / 19
   chan_sched  bench time                   47 s            35.4 s
   mcs_top     mutants, all / control       26 / 17         27 / 17
   mcs_top     bench time                   42.7 s          36.1 s
   ==========  ===========================  ==============  ==============

The bench times depend on the machine's load: R9 ran beside the DRC seeds
and a CI run, R8c beside two DRC seeds. Both are under the sign-off
command's advice of 40 s in R9, and the top's was over it in R8c.
