..
   ----------------------------------------------------------------------
   ci_signoff_excerpt.rst
   Sign-off lines of a CI run from a clean clone
   ----------------------------------------------------------------------

================================================
Sign-off lines of a CI run from a clean clone
================================================

The CI entry point ran on a clean clone of commit 14dc9a1 with an empty
home folder and took 31 minutes. Every step passed::

   pass model-tests (4 s)
   pass function-chan_sched (335 s)
   pass function-mcs_top (614 s)
   pass four-state (4 s)
   pass flow (20 s)
   pass equivalence (13 s)
   pass floorplan (1 s)
   pass floorplan-rejects (0 s)
   pass flow-checks-reject (111 s)
   pass early (559 s)
   pass uncertainty (30 s)
   pass uncertainty-rejects (15 s)
   12 passed, 0 failed

The sign-off command's lines for the function checks of each level::

   chan_sched  PASS  bench     16 of 16 items passed
   chan_sched  PASS  mutants   2 of 2 items passed
   mcs_top     PASS  bench     16 of 16 items passed
   mcs_top     OPEN  mutants   1 of 2 items passed  (23 of 30 caught, pending)

The early runs, with ideal clocks and no parasitics::

   chan_sched  PASS  exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21, placement 2 of 2
   mcs_top     PASS  exceptions 2 of 2, constrained 12 of 12
   mcs_top     OPEN  sdc        19 of 21 items passed  (gclk uncertainty, a tool fault, pending)

No check of layout, timing with parasitics, DRC or LVS was run, and the
verdicts are SIGNOFF PARTIAL for both levels.
