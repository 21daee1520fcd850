..
   ----------------------------------------------------------------------
   rtl_refresh_power.rst
   Refresh activity after RTL freeze
   ----------------------------------------------------------------------

=================================
Refresh activity after RTL freeze
=================================

1 Reason
========

Idle cell power with refresh running was 21.5% of full-load cell power at
SS (20.1 of 93.5 mW) against the limit of 15%. By the per-cell breakdown of
run R3, 60% of the idle power was on free-running clocks, and the largest
share of it was the partitions' refresh busy timers and refresh state: 5,712
flip-flops on mc_clk, 6.8 mW at SS with their clock tree. The busy timers
loaded a zero into their count in every cycle once finished, and the debts
were rewritten in every cycle, so synthesis had no enable to turn into a
clock gate. The RTL was changed after the freeze at 001846f for this reason
alone.

2 Change
========

A finished timer now holds its count until a start loads it again. The
count is not read while the timer is finished, so done and ending are
unchanged at the ports. A proof of the timer's outputs against the frozen
version (k-induction, one and four sources) passed, and it fails as
expected when the hold ignores the start.

Synthesis was seen to gate an enable only when it is launched from the
clock of its own registers. The refresh event comes from the gated side
(the toggle from gclk), so the refresh unit now also registers it on mc_clk
and starts the busy timers from that copy. The pseudo-channel's next row
cycle is two cycles after the REFpb and sees the bank busy through the
registered event itself, and the timer starts one cycle later with
t_rfcpb - 3 (or t_rfcpb - 2 when a new value arrives in that cycle), so the
busy time still ends t_rfcpb cycles after the REFpb. Only when t_rfcpb is 2
or less at the REFpb and a larger value arrives one cycle later does the
bank now stay busy where it did not before.

The debts keep taking the event in the cycle after the pick. A first
version moved them to the registered event as well, which put 194 more
flip-flops per partition behind gates, but a debt then dropped one cycle
later and the workload run issued 128 REFpb in its steady window instead of
231, so the debts went back. Each bank still falls due once every
t_refi / 16 cycles in turn and keeps at most eight refreshes of debt, as
the Interface specification, Section 7, requires.

The timers started by the row pick (row, precharge, activate, four-activate
window and REFpb to REFpb) keep counting, since their start also depends on
refresh state from mc_clk. There the hold cost about 2,000 cells of enable
multiplexers without a single gate.

3 Results
=========

Table 1 compares the synthesized partition of the signed-off build with the
changed one. Flip-flops without a clock gate are counted in the netlist as
those whose clock pin is driven by the clock port itself.

.. table:: Table 1. Synthesis of chan_sched, before and after

   ==================================  ===========  ==========
   figure                              before       after
   ==================================  ===========  ==========
   cells                               35,934       35,297
   cell area (um2)                     5,118.7      5,081.2
   flip-flops                          6,161        6,171
   clock gates                         560          660
   flip-flops without a gate, mc_clk   716          324
   flip-flops without a gate, gclk     2,965        2,773
   ==================================  ===========  ==========

Over eight partitions the free-running mc_clk flip-flops go from 5,728 to
2,592. Of the 324 left in each partition, 196 hold the debts, due flags
and the reset sequence's flags, which load on the immediate event, 34 are
urgent and wake flags compared against levels that arrive from gclk, 32
are the busy timers' done flags (under a reset, which synthesis does not
gate), 24 hold the previous busy time, 16 are the interval counts, which
step in every cycle, and the rest are the event, bank pointer, row phase
and wake request registers.

Table 2 gives the setup slack at SS after placement, with ideal clocks,
against the same stage of the signed-off build.

.. table:: Table 2. Setup slack after placement at SS

   ======  ==========  =========
   clock   before      after
   ======  ==========  =========
   gclk    +58.8 ps    +91.4 ps
   mc_clk  +196.6 ps   +72.1 ps
   ======  ==========  =========

The worst mc_clk path now runs from the parameter copy through the busy
time's load into a busy timer's count. The partition was not routed again,
so the signed-off routed slack of +53.9 ps in the func mode has not been
measured on the change.

4 Benches
=========

The checks ran through the sign-off command on a copy of the committed
sources, without uncommitted work in progress. All 16 bench runs of the
partition pass, and each run prints the same results, cycle counts of both clocks
included, as the frozen RTL on the same testbench, the workload's column
command rate of 0.950 and its 231 REFpb among them. Table 3 gives the
sign-off checks.

.. table:: Table 3. Sign-off checks on the changed RTL

   ==========  ====================  ====================
   check       chan_sched            mcs_top
   ==========  ====================  ====================
   design      14 of 14              14 of 14
   bench       16 of 16              16 of 16
   coverage    3 of 3                4 of 4
   mutants     26 of 30, control     not finished
               18 of 20
   ==========  ====================  ====================

The top's coverage is 100% of lines and branches.

The top's mutant check was still running when this record was written,
so its bars are not yet shown to hold on the change. The partition's draw
meets both bars. Three of its four survivors also survived on the
signed-off build. The new one inverts bit 5 of a refresh busy count in its
decrement, which changes that bank's busy time by 32 cycles, and no bench
measures the time from a REFpb to the next ACT of the same bank. A control
survivor inverts the comparison of a busy timer's load with its count, as
on the signed-off build.

5 Not changed
=============

The request window writes its fields and age matrices only into the free
slot already, and its dependency matrix follows the column pick of the same
cycle. The open rows, bank flags and delayed column bank of the bank state
load on the row and column picks, which mix both clocks. The combined loads
and ceilings of the parameter copy (132 flip-flops) are rewritten in every
cycle on gclk and could load only after a write. They run only while the
region is awake, so they were left.

Idle power was not measured again on the change.
