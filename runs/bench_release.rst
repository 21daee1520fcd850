..
   ----------------------------------------------------------------------
   bench_release.rst
   Main bench at the release bars, and three exact checks
   ----------------------------------------------------------------------

==============================
Main bench at the release bars
==============================

1 Cause
=======

At a release only the design's own bench counts for the mutant bars. The
top's main bench alone caught 23 of 30 mutants (76.7%) against the bar of
26, since three were caught only by the extra bench (runs caps, ceiling,
replay and window). The main bench already held its limit of twelve runs.
Three weaknesses of the bench were also listed: the cap fairness check
passed with wrong caps before a reset of noc_clk, the replay hold was judged
only by its effect on same-address order, and the row-cycle alternation was
checked as two cycles between the row commands of one pseudo-channel.

2 Changes
=========

A run of the main bench may now chain tests, separated by commas, with a
reset of mc_clk between them that returns every register and cap to its
default. The four extra tests moved into the main bench and share its
traffic, reset and drain tasks. Two new tests were added for the survivors
of the last draw:

* slots holds the completions of 128 row hits in every pseudo-channel, so
  every retry slot is taken. Exactly 128 column commands must issue, none
  more while further requests wait, and a second round must again find all
  128 slots free.
* pairs fills window entries 0 to 13 with seven same-address WR and RD
  pairs per round. Every WR waits for ``t_rtw`` while its RD is ready. Over
  13 rounds every two entries are paired once, the older in the lower one.

A third new test followed the top's sign-off run of Section 4:

* senders raises ``t_rcd`` and restores it through every pseudo-channel in
  turn, idle itself while half of the others run row misses. Before it,
  configuration writes came through four pseudo-channels only.

The twelve runs are given in Table 1, with their time in Verilator on the
newest RTL (commit 5fbff2a), three at a time on a loaded machine.

.. table:: Table 1. Runs of the main bench

   ======================  ==========  ==============
   run                     simulated   wall time (s)
   ======================  ==========  ==============
   workload                6 us        1.35
   idle                    19 us       1.40
   noc_reset,pairs         9 us        1.61
   mc_reset                6 us        1.37
   parity,replay           18 us       3.42
   config,caps             17 us       1.96
   order,window            16 us       2.79
   latency,slots,senders   15 us       2.34
   random, seed 1          2 us        0.43
   random, seed 2          2 us        0.53
   timing,ceiling          10 us       1.82
   refresh                 15 us       1.33
   total                               20.4
   ======================  ==========  ==============

The total is within the budget of 40 seconds for all runs together. The
extra bench's own file is removed, and its entry now runs the main bench
with the partition checker of Section 3.2 (runs parity,replay, order,window
and refresh).

3 Exact checks
==============

3.1 Cap shares across a reset of noc_clk
----------------------------------------

After a reset of noc_clk with no traffic, the credits returned to each
channel are compared with the cap as the test wrote it (clamped to 8..128),
not with the bench's model of the caps. Every credit returned must still be
held, and no ring may get more than one credit above another, since all
eight rings open together and are served one each per cycle or in
round-robin order. The caps test applies it under its lowered caps, and the
config test under its caps 8, 10, 3, 4095 and 64.

It was seen to fail on top mutant 15 of the last draw (bit 3 of the clamped
cap inverted in the configuration unit), run config,caps::

   BENCH ERROR at 11960.535 ns: channel 0: 8 credits returned after a reset of noc_clk under lowered caps, written cap 9

A planted bug in the credit arbiter kept its round-robin mask at zero, so
single shared grants always went to the lowest ring (not committed). The
sums stay right and every earlier check passed, run config,caps::

   BENCH ERROR at 6845.425 ns: channel 1: rings got 1 to 3 credits after a reset of noc_clk with caps programmed under cap 10
   BENCH ERROR at 12035.610 ns: channel 5: rings got 11 to 13 credits after a reset of noc_clk under lowered caps under cap 90

3.2 Replay hold at the partition ports
--------------------------------------

A checker is bound into every ``chan_sched``. It records for each tag
whether the window entry that carried it had ``win_replay`` set, and fails
a column command launched two gclk edges after ``win_hold`` was seen high
unless its tag belongs to a replay entry. The two edges are the window's
registered column readiness and the output register.

A planted bug made the entries already in the window ignore ``win_hold``
(not committed), run parity,replay. The checker failed one edge before the
same-address check at the pins::

   BENCH ERROR at 1275.625 ns: mcs_tb.dut.u_chan_1.u_window_check...: PC 1 column command with tag 0x00 two edges after win_hold, not a replay
   BENCH ERROR at 1276.875 ns: PC 3 RD bank 2 row 0x123 col 17 tag 0x00 issued 6 cycles after the parity error of request 267 ..., before its replay

3.3 Row cycles
--------------

The same checker counts mc_clk edges from the first edge that sees the
partition's ``rst_n`` high. Pseudo-channel 0 must launch its row commands
at even edges and pseudo-channel 1 at odd ones, as the architecture states
(even cycles for pseudo-channel 0, odd for pseudo-channel 1). Each command
is judged by the gclk edge that launched it.

A planted bug reset the row-cycle parity to 1 instead of 0 (not
committed), which keeps two cycles between the row commands of each
pseudo-channel. Run refresh::

   BENCH ERROR at 338.125 ns: mcs_tb.dut.u_chan_0.u_window_check: PC 1 row command launched at edge 256 after reset, a row cycle of PC 0

The binding stays out of the main bench, whose design check fails a bench
that reaches inside the design (``bench/inside``). The checker therefore
runs only as the top's extra bench, which does not count at a release, and
the partition's sign-off does not run it.

4 Results
=========

Table 2 gives the mutants that the main bench alone catches. The first
draw is that of run R5 (commit 001846f), tried in a mutant build of that
draw. The second is the sign-off run on commit 42b017c, whose new clock
gating RTL moved the draw, and its after column adds the senders test,
tried in a mutant build of that draw.

.. table:: Table 2. Mutants caught by the main bench alone

   ==========================  ======  =====  ===
   draw                        before  after  bar
   ==========================  ======  =====  ===
   run R5, all                 23      26     26
   run R5, control             16      18     14
   42b017c, all                25      26     26
   42b017c, control            17      17     14
   ==========================  ======  =====  ===

On the first draw mutants 0, 11 and 15 fall to the runs taken in from the
extra bench, and control mutants 93 and 106 to the slots test. On the
second, the sign-off run gave 25 of 30, which fails the bar, and the
senders test catches mutant 11 (a register index bit of pseudo-channel
13's configuration request held at 1), first as::

   BENCH ERROR at 13000.625 ns: PC 4 RD bank 8, cycle 10400: ACT to RD or WR (t_rcd) is 24 cycles, needs 30

The sign-off command was run with lock, design, bench, coverage and
mutants. A release run cannot be limited to some checks, so the main
bench's own share is read from the report's notes. Table 3 gives the
figures.

.. table:: Table 3. Sign-off checks

   ==========================  ================  ================
   figure                      chan_sched        mcs_top
   ==========================  ================  ================
   commit                      df8d1ee           42b017c
   bench                       PASS, 12 runs     PASS, 12 runs
   run time of all runs        23.0 s            see Table 1
   lines                       100%, 354 of 354  100%
   branches                    100%, 100 of 100  100%
   mutants, all (bar 26)       26 of 30          25 of 30, FAIL
   mutants, control (bar 14)   18 of 20          17 of 20
   ==========================  ================  ================

Both runs predate the senders test. The extra bench's three runs, with
the checker bound, passed in the top's coverage check. The partition's
survivors are a refresh wake term (7), two constants (12, 16) and a bit
of one refresh busy timer's count (18), and in control a ceiling bit (90)
and a timer comparison (105). Its workload rate fell to 0.950 on commit
df8d1ee, from 0.971 on 42b017c.

5 Not met and not checked
=========================

Neither level has a margin on all mutants. The partition catches 26 of 30
on the newest RTL, and the top 26 of 30 on both draws with the senders
test, each against a bar of 26. The top's sign-off repeated with that
test on commit 080269d passed bench, coverage (100% lines and branches)
and mutants, 26 of 30 and 17 of 20 by the main bench alone. Its four survivors on the draw of 42b017c are the four below
(numbered 24, 15, 17 and 19 there):

* mutant 23, a bit of the window's dependency matrix of one partition.
  The pairs test places the older request of every pair in the lower
  entry, and the bit most likely belongs to a pair with the older one in
  the higher entry, which needs an entry freed below it. That test is not
  written.
* mutant 14, the power-up term of the ring read side's echo clear, which
  only changes the echo during a reset of noc_clk alone, when the write side
  restarts its steps at 0 anyway.
* mutant 17, the clock of one ring write gate inverted, which moves that
  write side by half a noc_clk cycle behind synchronizers. The bench has no
  delays, so no output differs.
* mutant 19, the chip enable of one retry copy memory held on, which only
  adds reads that no output uses.

Control mutants 102 and 103 of run R5 (103 and 105 on 42b017c) also
survive: the broadcast data register loading outside a launch, and a
completion with an error taken while 16 replays wait, which the data path
must never send. Neither shows at an output under legal inputs. Control
mutant 91 on 42b017c, bit 7 of a bank group's write timer held at 0, was
not examined.

The checker of Sections 3.2 and 3.3 binds into the partition, so it runs
only in the top's extra bench, which the sign-off command runs in its
coverage and mutant checks. It takes part in neither the release bars nor
the partition's own sign-off, and at the top's mutant runs the design is
flattened, so it binds nowhere.

The row cycles are judged exactly at the partition ports only. At the pins
the bench still checks two cycles between the row commands of one pseudo-
channel, because the exact rule fails there on the present RTL. In run
order, on commits 001846f and 42b017c, a REFpb of pseudo-channel 0 of
channel 0 appears at the pins in cycle 2002, a row cycle of pseudo-channel
1. The partition launched it in its own row cycle, and the region's gate
closed at that edge, so the top's output register took it one cycle late.
The DRAM sees the REFpb once, one cycle late and in the other pseudo-
channel's row cycle. This is open in the design, not in the bench.

In the simulator's four-state runs, latency,slots and parity,replay pass,
and parity,replay with the checker bound passes and fails on the planted
hold bug with the message of Section 3.2. Gate-level runs were not
repeated with the new runs.
