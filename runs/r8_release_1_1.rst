..
   ----------------------------------------------------------------------
   r8_release_1_1.rst
   Runs R8 and R8b, release 1.1
   ----------------------------------------------------------------------

============================
Runs R8 and R8b, release 1.1
============================

1 What was run
==============

Runs R8 and R8b sign off release 1.1 on the sources of commit bb6eca0: the
release 1.0 layouts rebuilt in the checkout from their own sources, the top
ECO of ``make eco-mcs_top`` on them, and the patched RTL and bench of
eco/. Each step of ``make signoff`` that concerns release 1.1 was run by
hand, because the whole ``make signoff`` (both releases) does not fit the
machine's memory with two top runs at once and was not run. Release 1.0's
sign-off runs were not repeated. Table 1 lists the steps.

.. table:: Table 1. Steps of runs R8 and R8b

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
   partition, --release (R8b)   running
   top, --release (R8b)         running
   handoff                      running
   DRC seeds, partition         pass        605-891   seeds 2 to 5, 0 violations each
   ===========================  ==========  ========  =========================================================

The top's first recorded run started beside the partition's, and its
power, IR drop and levels checks read the partition's report, which that
run had not yet written. These three checks errored, and the record then
held no power figure for the top. The power and IR checks were run again
alone with --record once the partition's run had ended, and the release
run R8b started after it.
