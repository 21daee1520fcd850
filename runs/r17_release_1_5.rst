..
   ----------------------------------------------------------------------
   r17_release_1_5.rst
   Run R17, release 1.5
   ----------------------------------------------------------------------

=====================
Run R17, release 1.5
=====================

1 What was run
==============

Run R17 lays out both levels from the RTL of release 1.5 (sources of
commit 21a188f) in the checkout, with 8 layout threads, and checks them step
by step: the gate-level power windows and the project's own checks, the
partition's ``--record`` run of the checks that give figures beside its
whole sign-off run at the release bars, then the top's ``--record`` run
(its power counts each partition from the partition's whole run) beside the
top's whole run at the release bars, and the partition's DRC seeds 2 to 9.
A run at the release bars refuses ``--record``, so the figures are written
in runs of their own, as in R15.

The steps ended as follows (times in seconds, with the runs side by side)::

    pass layout, both levels                                     about 420
    pass power windows (idle 14.4% of full load at SS)           about 1,500
    pass flat-timing                                             197
    OPEN clock-report (latest nominal arrival, listed)           30
    pass scan-chan_sched, scan-mcs_top                           62, 157
    pass four-state, awake-share, slvt-share                     5, 269, 10
    pass layout-figures, pictures                                11, 8
    pass partition --record run (8 checks)                       1,833
    PASS signoff-chan_sched --release (28 checks)                about 3,150
    pass top --record run (8 checks)                             about 5,000
    FAIL signoff-mcs_top --release (29 passed, mutants failed)   about 5,150
    pass partition DRC seed 2 (seeds 3 to 9 stopped for time)    about 1,500
    FAIL handoff: check of the top's own views                   985

2 What changed from release 1.4
===============================

Release 1.4 kept, for every timing rule of the bank state, a 12-bit count
of the cycles since the rule's earlier command, cleared at the command and
added to in every cycle up to 4,095 with no enable. All 1,848 flip-flops of
the partition's 154 counts took the clock in every cycle of the region's
clock. Release 1.5 keeps the same ages as time stamps:

* Each pseudo-channel has one free 13-bit count (``chan_free_count``). A
  rule loads a 13-bit stamp of it at its command and reads its age as the
  difference. A difference in the upper half of its range stands for the
  largest age; at three quarters of the range the stamp moves half the
  range back, once in 2,048 cycles of a long past command, so no flag is
  kept. The stamps' flip-flops take the clock only at a load, behind one
  clock gate per stamp (synthesis puts up to 16 of the partition's
  flip-flops behind a gate).
* The stamps of ACT, PRE and REFpb rules load in the cycle after the
  command from registered commands, since the pick gives these commands
  too late in the cycle for a gate's enable; in that cycle the rule reads
  the age as one.
* ``row_ending``, which the window reads one cycle ahead, is judged a cycle
  early from the age the row will have and the ``t_rcd`` reload of the next
  cycle, so the window reads a register. Read from the difference, it put
  a ripple subtraction and compare of some 900 ps ahead of the window's
  pick logic, and layout made the window fast with SLVT cells; the first
  layout of the stamps without this register had idle cell power at 15.7%
  of full load at SS.
* The reset clears a stamp's upper bit, and the cycle after a reset loads
  the other bits as a renewal from a registered reset, so that four-state
  simulation knows them; an earlier form left them unknown, and the bench's
  idle run found ``desc_ready`` unknown 1,500 cycles after reset, in RTL
  and on the routed netlists.

The ages that the rules read are those of release 1.4 in every cycle.
``make prove-age`` proves both kinds of stamp equal to the saturating
count by induction, and ``make test-bank-state`` drives the bank state and
release 1.4's with random commands, timing values, resets and quiet
stretches of up to 12,000 cycles: four seeds of two million cycles agree in
every output. ``make test-partition``, ``make test-refresh-busy``, the main
bench and the four-state runs pass as on release 1.4.

.. table:: Table 1. Power, releases 1.3 to 1.5, SS unless stated

   =====================================  =============  =============  =============
   figure                                 1.3 (R14)      1.4 (R15)      1.5 (R17)
   =====================================  =============  =============  =============
   full-load cell power                   83.711 mW      90.583 mW      75.273 mW
   idle cell power                        10.886 mW      12.153 mW      10.866 mW
   idle over full load, SS / TT           13.0% / 10.4%  13.4% / 10.4%  14.4% / 11.1%
   leakage, idle                          --             3.217 mW       3.064 mW
   partition power, sign-off workload     8.168 mW       9.121 mW       6.819 mW
   =====================================  =============  =============  =============

The bound on full-load cell power, release 1.1's 85.910 mW plus 2%
(87.628 mW), is now judged by ``make power-report`` (``power_full_ss``); on
run R16's reports of release 1.4 it fails with 90.583 mW. The idle ratio
rises from 13.4% to 14.4% because full load falls by more than idle.

3 Layout
========

The partition has 35,806 synthesized cells (release 1.4: 37,960) and
7,125 registers, 555 inferred clock gates (624), 40,765 placed cells and a
routed utilization of 52.0% (52.2%). Its scan chain keeps the flip-flops of
each clock gate together (flow/scan_stitch.tcl, ``scan_gate_group``), and
the routed partition has 1,400 hold buffers where release 1.4 had 2,174. The
partition's own clock tree spreads 17 to 22 ps (30 to 41 ps).

4 Results
=========

.. table:: Table 2. Releases 1.4 and 1.5

   ===================================  =====================  =====================
   figure                               release 1.4 (R15)      release 1.5 (R17)
   ===================================  =====================  =====================
   partition verdict, release bars      SIGNOFF PASS (28)      SIGNOFF PASS (28)
   top verdict, release bars            FAIL on mutants        FAIL on mutants
   partition setup / hold               +55.9 / +17.2 ps       +37.6 / +18.2 ps
   top setup / hold                     +78.1 / +14.3 ps       +120.9 / +14.3 ps
   flat setup / hold                    +37.8 / +13.7 ps       +44.4 / +14.4 ps
   mc_clk insertion with OCV            582.5 ps               579.5 ps
   mc_clk nominal arrivals              498.9 to 554.8 ps      501.8 to 551.9 ps
   SLVT share, flat                     3.4%                   3.9%
   partition mutants, all / control     27 / 16                27 / 19
   top mutants, all / control           25 / 18                25 / 18
   ===================================  =====================  =====================

The partition's setup margin falls from +55.9 to +37.6 ps at SS with OCV;
its worst paths run from the free count through a stamp's difference and
compare to the registered rule flags (``pre_done``, ``act_done``).

Partition survivors of the main bench: 10 (the busy timers' clock gate held
open by its test enable), 15 (the reset value of ``row_ending``, which
the next edge replaces, before any entry can reach the window), 18 (a
reset value of the window's oldest-miss flags) and, in control logic, 92
(the busy timers' gate held open through its enable). Each changes no
output at the ports by reasoning from the design; no proof was run.

The top's run at the release bars fails mutants alone, as release 1.4's
did::

    FAIL  mutants      1 of 2 items passed, 3802 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

It draws release 1.4's survivors under new numbers: 11 (a bit of the
refresh wake level), 17 (the test enable of a ring pointer gate), 20
(``t_rtp`` bit 10 in the test for a zero wait), 21 (the retry copy's chip
enable), 28 (an entry's dependence on itself) and, in control logic, 99
and 102. The project's benches tests/mcs_survivor_tb.sv and
tests/mcs_rule_tb.sv catch 11 and 20 outside a release. The top's
record check passed on the figures that its ``--record`` run wrote:
setup +120.9 ps at SS, hold +14.3 ps at FF, 247.912 mW in the sign-off
workload with each partition at 6.819 mW.

5 Open after this run
=====================

The clock report's latest nominal arrival (551.9 ps against 550 ps), the
DRC window share (partition 61 of 128, 47.7%, with the whole run and seed
2; top 332 of 1,656, 20.0%) and the column rate at window depths 12 and 13
stand in signoff/pending, and the top fails mutants at the release bars, so
the design is not signed off. The hand-off stops at the check of the top's
own views: the Liberty setup of ``desc_valid[1]`` from ``noc_clk`` at SS is
14.2 ps against -42.5 ps from the sign-off run's slack, 56.7 ps apart where
40.5 ps are allowed; every other arc at the three corners is within its
allowance. The cause was not examined, and no manifest of release 1.5 was
written. Not run: a clean-clone rebuild of these layouts, further DRC
seeds, ATPG.
