..
   ----------------------------------------------------------------------
   bench_mutants_v1_1.rst
   Release 1.1 bench against the surviving mutants
   ----------------------------------------------------------------------

===============================================
Release 1.1 bench against the surviving mutants
===============================================

1 Cause
=======

On the release 1.1 sources (the top's region gate patch, no bench patch)
the sign-off command's function checks gave these survivors. The draw
follows the RTL text, which the bench patches do not touch, so the numbers
below hold for every run of this record.

.. table:: Table 1. Survivors before the new tests

   ==========  ======  =======  =========================================================================
   level       mutant  draw     place and change
   ==========  ======  =======  =========================================================================
   mcs_top     15      all      ring read side ``power_up``, ``!mc_rst_n`` stuck at 1 (slice 2, PC 0)
   mcs_top     17      all      clock of one ring write gate inverted (slice 7, PC 0)
   mcs_top     19      all      retry copy memory chip enable stuck at 1 (slice 0, PC 1)
   mcs_top     24      all      ``u_chan_3.g_pc[1].u_window.depends_on_next[105]`` stuck at 0
   mcs_top     91      control  ``u_chan_3.g_pc[1].u_bank_state.g_group[1].u_write.count[7]`` stuck at 0
   mcs_top     103     control  broadcast data register loads outside a launch
   mcs_top     105     control  completion with an error taken while 16 replays wait
   chan_sched  7       all      ``debt_clear`` of pseudo-channel 1 stuck at 1 in the refresh wake hold
   chan_sched  12      all      bit 12 of the reset value of ``oldest_miss`` inverted
   chan_sched  16      all      bit 2 of a debt index constant inverted
   chan_sched  18      all      bit 5 of busy timer 3 of pseudo-channel 0 inverted into its decrement
   chan_sched  90      control  ``pre_ceiling[9]`` stuck at 1 in a precharge timer update
   chan_sched  105     control  ``reload >= count`` inverted in a busy timer of pseudo-channel 1
   ==========  ======  =======  =========================================================================

2 Findings
==========

Top mutant 24 is a diagonal bit of the dependency matrix. The simulator
stores an unpacked array with element 0 in the most significant bits, so
bit 105 of the flattened ``depends_on_next`` is row 9, column 9: entry 9
waiting on itself. The bit is written only while entry 9 is the free slot,
when its own address match is 0 because the slot is not valid, and
otherwise it can only clear. It is 0 in every reachable state, so no legal
input shows the mutant. It is not the pair with the older request in the
higher entry that Section 5 of the previous bench record supposed. That
test is written anyway (refill), since the pairs test covered only the
older request in the lower entry.

Top control mutant 91 holds bit 7 of the write wait of bank group 1 in
pseudo-channel 7 at 0. Every load of that timer above 127 is cut by 128
cycles. Only ``t_rtw`` feeds it with such values, and no test set
``t_rtw`` above 60.

Partition mutant 18 inverts bit 5 of busy timer 3 before its decrement.
With the default ``t_rfcpb`` of 128 the count still ends on time, and the
refresh test runs at 16, so the busy time was never shortened. With 129
it ends 32 cycles early and with 41 after 5 cycles.

Partition mutant 7 lets the region's refresh wake fall once pseudo-channel
0 has no debt, while pseudo-channel 1 still owes refreshes below
``ref_wake``. The refresh test holds the odd pseudo-channels' banks open
at a ``t_refi`` of 320, where later steps raise a debt back to
``ref_wake`` before the hold ends, so the region stayed awake anyway.

3 New tests
===========

The tests are in the bench patches of release 1.1 and chain into existing
runs, so the main bench keeps its twelve runs.

.. table:: Table 2. New tests

   ===========  ========================  =================================================================
   test         run                       what it does
   ===========  ========================  =================================================================
   refill       noc_reset,pairs,refill    each younger RD takes a freed entry below the older WR to its
                                          address, over all 105 pairs of entries 0 to 14 in 21 rounds, in
                                          every pseudo-channel
   turnaround   mc_reset,turnaround,      ``t_rtw`` of 200, one RD ahead of WR row hits to all four bank
                rfclow                    groups of every pseudo-channel
   refbusy      refresh,refbusy           row misses to all banks while refresh falls due every 20 cycles
                                          at ``ref_urgent`` 2, ``t_rfcpb`` 129 and then 41; at least 4 ACT
                                          per pseudo-channel within 24 cycles of the end of the busy time
   wakehold     wakehold,timing,ceiling   WR to every bank of the odd pseudo-channels as a burst begins,
                                          ``t_refi`` 3200; every bank must see a REFpb within 800 cycles
   rfclow       mc_reset,turnaround,      ``t_rfcpb`` written to 2, 40, 1, 40, 0, 3 and 2 while row misses
                rfclow                    and refresh run (Section 4)
   ===========  ========================  =================================================================

Each new check was seen to fail once on a planted bug (not committed):

* refill, with the dependency on an older entry in a higher slot dropped
  in every window (the pairs test still passes)::

     BENCH ERROR at 1345.625 ns: PC 0 RD bank 0 row 0x100 col 32 tag 0x02 issued before the older request 96 (PC 0, WR bank 0 row 0x100 col 32, accepted 1250 ns, user 0) to the same address

* refbusy, with every busy count loaded 40 cycles long::

     BENCH ERROR at 4981.875 ns: PC 0: 0 ACT within 24 cycles of the end of t_rfcpb 129, expected 4 or more

* wakehold, with the wake hold reading pseudo-channel 0's debts alone (the
  same logic as partition mutant 7)::

     BENCH ERROR at 5755.625 ns: PC 1 bank 8: no REFpb in the 800 cycles after a burst began at cycle 3802

* rfclow, with a ``t_rfcpb`` of 2 or less taken as 3::

     BENCH ERROR at 1624.375 ns: t_rfcpb 2: shortest REFpb to ACT of its bank is 4 cycles, expected 2

turnaround is judged by the timing checker's existing ``t_rtw`` rule. With
bit 7 of every timer load held at 0 it failed as::

   BENCH ERROR at 925.625 ns: PC 0 WR bank 4, cycle 740: RD to WR (t_rtw) is 72 cycles, needs 200

4 Refresh busy time below t_rfcpb of 3
======================================

After the RTL freeze the refresh busy timers start one cycle later from a
registered event, and a bank is now held for the new value where
``t_rfcpb`` is 2 or less at a REFpb and a larger value reaches the
refresh unit two cycles after it. The frozen unit let the bank go after
two cycles. The reverse case, a value of 3 or more replaced by 2 or less,
now frees the bank one cycle earlier. Both designs agree wherever both
values are 3 or more.

The Interface specification allows the case: a timing value is 12 bits, 0
is taken as 1, and a register may be written while traffic runs. It is
therefore legal input. Neither design breaks a rule of the Interface
specification, Table 5, in it, because the DRAM sees a REFpb at least the
smaller of the old and the new value before the next command to its bank,
which is what the bench's timing checker holds during a write. The change
costs at most ``t_rfcpb`` + 1 cycles of one bank's time once per such
write. No RTL change is needed.

The specification now states the range of ``t_rfcpb`` (3 to 256), what a
value of 2 or less does (the bank is closed until the next row cycle, two
cycles later), and the rule for a write that meets a REFpb, with no quiet
period (Leticia-MCS specification, Section 13, decision 10). A bounded
proof of the refresh unit against the frozen one can assume both values
in that range, where the two are equal. That proof was not run again.

rfclow checks the stated handling at the pins. It printed, on the release
1.1 RTL::

   t_rfcpb written 2: shortest REFpb to ACT of its bank 2 cycles
   t_rfcpb written 40: shortest REFpb to ACT of its bank 40 cycles
   t_rfcpb written 1: shortest REFpb to ACT of its bank 2 cycles
   t_rfcpb written 0: shortest REFpb to ACT of its bank 2 cycles
   t_rfcpb written 3: shortest REFpb to ACT of its bank 4 cycles

A value of 3 gives 4 cycles because the pseudo-channel's row cycles come
every second cycle. With the frozen refresh unit (and the present timer)
in place of the release 1.1 one, rfclow and refbusy print the same
figures and pass, as the rule allows both. Whether the REFpb that meets a write keeps its bank
for the new value plus one cycle cannot be told at the pins, since the
next ACT also waits for traffic, so only the lower bounds are checked.

5 Results
=========

The function checks were run with the sign-off command on the release 1.1
sources with all bench patches, top at 3 cores and partition at 1. Both
benches passed every run and coverage stayed at 100% of lines and
branches. The gate-level check failed on missing netlists in every run.

.. table:: Table 3. Mutants caught by the main bench

   ==========  =========  ======  =====  ===
   level       draw       before  after  bar
   ==========  =========  ======  =====  ===
   mcs_top     all        26      26     26
   mcs_top     control    17      17     14
   chan_sched  all        26      27     26
   chan_sched  control    18      18     14
   ==========  =========  ======  =====  ===

Partition mutant 18 is caught::

   18,all,caught,"test=refresh,refbusy", ... g_pc[0].u_refresh.g_busy[3].u_rfcpb.count[5] inverted in 'count - 1'b1'
   BENCH ERROR at 17656.875 ns: PC 6 ACT bank 3, cycle 14125: REFpb to ACT, same bank (t_rfcpb) is 98 cycles, needs 129

Partition mutant 7 survived that run, where wakehold ran last in
timing,ceiling,wakehold: after the two earlier tests the odd
pseudo-channels no longer ended their burst late. With wakehold first in
the chain, the sign-off command's own mutant build fails the run::

   BENCH ERROR at 5755.625 ns: PC 1 bank 8: no REFpb in the 800 cycles after a burst began at cycle 3802

The function checks were not run again after this change, so the
partition's 28 of 30 is from that single run and not from the sign-off
command's report.

Top control mutant 91 survived turnaround. The failing run above holds
the loaded value, and it is caught, so the mutant must sit on the other
input of the hold multiplexer, the value kept while the timer has
finished. A finished timer's count is not read until a start loads it
again, so no legal input shows it. Mutant 24 survives for the reason of
Section 2.

6 Not met and not checked
=========================

Top mutants 24 and 91 cannot be caught, for the reasons of Sections 2
and 5, and stay survivors, since the sign-off command did not try survivors for unused
differences on a design of this size. Top mutants 15, 17 and 19 and
control mutants 103 and 105 are those of the previous bench record, with
the reasons given there, and were not examined again. The partition's
mutants 12 and 16 and control mutants 90 and 105 were not examined.

The twelve runs took 38.8 s together in Verilator during the top's
sign-off run on a loaded machine, against 31.5 s before the new tests in
the same conditions and a budget of 40 s. The simulated time grew from
135 us to 179 us. This margin is thin.

Whether a REFpb that meets a write of ``t_rfcpb`` holds its bank for the
new value plus one cycle is not checked at the pins (Section 4), and the
bounded proof against the frozen refresh unit was not repeated. The
gate-level runs, which need netlists that this build folder does not
hold, failed as missing files in both function runs and were not
counted. With the row-cycle bench patch applied first, the four runs that
hold the new tests passed on the release 1.1 RTL in a separate build,
outside the sign-off command.
