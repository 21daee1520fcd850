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

7 Remaining survivors traced in the RTL
=======================================

The nine survivors left open in Section 6 were traced through the release
1.1 RTL and checked against the Interface specification. Three can be
shown at the pins with legal input and are caught by new tests. The other
six change no output under any legal input. The new tests are in a fourth
bench patch of release 1.1, applied after the other three. Each mutant's
run was repeated with it in a mutant build of the same draw, which selects
the mutant by its number at run time.

.. table:: Table 4. Survivors of Section 6

   ==========  ======  ==============================  =========================================  ======================  ========
   level       mutant  place                           why it survived                            answer                  result
   ==========  ======  ==============================  =========================================  ======================  ========
   mcs_top     15      ring read side ``power_up``,    shows only when a reset of ``noc_clk``     test midround           caught
                       slice 2, PC 0                   alone falls inside a ring clear round,
                                                       which no test did
   mcs_top     17      clock of one ring write gate,   the memory write moves half a              cannot show (7.2)       survives
                       slice 7, PC 0                   ``noc_clk`` cycle earlier, same address
                                                       and data
   mcs_top     19      retry copy chip enable,         extra reads that no consumer samples       cannot show (7.2)       survives
                       slice 0, PC 1
   mcs_top     103     broadcast data register         reloads that no slice samples              cannot show (7.2)       survives
                       enable in the configuration
                       unit
   mcs_top     105     replay queue full guard,        needs a 17th parity error while 16         cannot show (7.2)       survives
                       slice 3, PC 0                   replays wait
   chan_sched  12      reset value of                  the bit lives only until the first         cannot show (7.2)       survives
                       ``oldest_miss[12]``, PC 0       ``gclk`` edge after reset
   chan_sched  16      debt index of bank 7 reads      shows only when a debt reaches its limit   test saturate           caught
                       bank 3, PC 0                    of 8, which no test let happen
   chan_sched  90      ``pre_ceiling[9]`` held at 1,   no test bounded the delay of a PRE after   test stretch            caught
                       PC 0 bank 3                     a timing write
   chan_sched  105     ``reload >= count`` inverted,   the comparison is read only while the      cannot show (7.2)       survives
                       PC 1 bank 4 busy timer          timer runs, when no REFpb can start it
   ==========  ======  ==============================  =========================================  ======================  ========

7.1 New tests
-------------

The three tests chain into existing runs, so the bench keeps its twelve
runs. Table 5 gives them.

.. table:: Table 5. Tests of the fourth bench patch

   ========  =====================================  ===================================================================
   test      run                                    what it does
   ========  =====================================  ===================================================================
   stretch   wakehold,timing,ceiling,stretch        every bank opened at ``t_ras`` 250, and once every row is open a
                                                    write of ``t_rtp`` sent with a row miss to every bank while the ACT
                                                    to PRE waits run. Every miss must issue within 600 cycles, twice
                                                    ``t_ras`` and 100
   saturate  idle,midround,saturate                 ``t_refi`` 16 with ``ref_wake`` 8 and ``t_rrefd`` 40, so every debt
                                                    reaches 8 before the region wakes and stays there until ``t_refi``
                                                    is set back. Every bank must then see 8 REFpb or more in 500 cycles
   midround  idle,midround,saturate                 a reset of ``noc_clk`` alone 4 cycles long, then a second one of
                                                    120 cycles after 10 to 20 ``noc_clk`` cycles, at ``t_refi`` 512 and
                                                    ``wake_hold`` 2 with no descriptors. Channels 1 to 7 must issue the
                                                    same REFpb in the same cycles
   ========  =====================================  ===================================================================

Partition mutant 90 holds bit 9 of the precharge ceiling at 1 in PC 0, bank
3. A running precharge wait that meets a write of ``t_ras``, ``t_rtp`` or
``t_wrpre`` is reloaded with the ceiling, the OR of the three loads (251
at ``t_ras`` 250), and the mutant adds 512 cycles. The ceiling test checks
that the PREs come, but not when, so the late PRE passed. The write is
sent once every opening read has issued, because in a first version,
which sent it a fixed 60 cycles after the reads, it reached bank 3 before
its ACT when the test ran after others, and the mutant passed.

Partition mutant 16 lets the debt of bank 7 in PC 0 grow only while the
debt of bank 3 is below 8. Bank 3 falls due four stagger steps ahead of
bank 7, so when all debts saturate, bank 7 stops at 7 and owes one REFpb
less. No earlier test let a debt reach 8. The Interface specification,
Section 7, gives 8 as the limit of a debt, and a ``ref_wake`` of 8 wakes
the region when the first bank reaches it.

Top mutant 15 takes ``!mc_rst_n`` out of the power-up term of the ring read
side of slice 2, PC 0, so a reset of ``noc_clk`` alone clears the echo and
the read pointers. A normal round after such a reset ends as in the
design, because the write side waits eight ``noc_clk`` cycles after its
reset before it asks, and the read side has echoed again by then. Where
the reset falls while an odd clear step is out, the read side without its
echo asks for a ring clear in every second cycle of the reset, and this
keeps the region awake. An awake region refreshes every bank as it falls
due, while a sleeping one waits for ``ref_wake``, so the channel's REFpb
differ from those of the other channels. The sweep of the second reset
covers the odd step wherever the two clocks' phases put it.

7.2 Mutants that cannot show at an output
-----------------------------------------

Top mutant 17 inverts the clock pin of the ring write gate of slice 7, PC
0. The gate's latch then opens while ``noc_clk`` is high, and the gated
clock rises at the falling edge inside the cycle in which
``write_pending`` is 1. The write address and data come from registers
that change only at rising edges, so the memory is written with the same
descriptor at the same address half a cycle earlier. The read side reads
a slot only after the write pointer, which moves at the next rising edge,
has passed two synchronizer stages, and a slot is rewritten only after its
credit has come back through the read pointer. Every read therefore
returns the same data. The move of half a cycle is a timing matter for
the write port, not a function.

Top mutant 19 holds the chip enable of the retry copy memory of slice 0,
PC 1, at 1. The memory then reads at every edge without a write. Its
output is sampled only by the window register under ``replay_landing``,
which is the cycle after ``replay_start``, and the read at that edge uses
the same address in both designs. No write falls on that edge, since a
request enters only in a cycle without ``replay_start``.

Top control mutant 103 loads ``bcast_data`` in every cycle instead of only
at ``launch``. The slices take ``bcast_data`` only under ``bcast_valid``,
which is ``launch`` delayed one edge, and at that edge both designs load
the same value from ``pending_data``. ``pending_data`` cannot change at a
launch edge, because no grant is made while a write is pending.

Top control mutant 105 drops ``cpl_parity_err && replay_full`` from
``cpl_take`` in slice 3, PC 0. The two designs differ only for a
completion with a parity error that matches an issued slot while 16
replays wait, none of which has entered the window. The Interface
specification, Section 6.2, forbids a data path to report more than 16
errors before the oldest has re-entered, so no legal input reaches it.

Partition mutant 12 resets bit 12 of ``oldest_miss`` to 1. ``oldest_miss``
is loaded from ``oldest_miss_next`` at every ``gclk`` edge out of reset,
and ``oldest_miss_next[12]`` is 0 while entry 12 is not valid. The top
keeps the gate open through the reset and the reset sequence
(``wake_busy`` resets to 1 and stays up until ``sequence_done``), so the
bit is 1 only during the reset and in the first cycle after it. In that
time ``quiet_done`` is 0 for another 256 cycles, ``row_enable`` is 0, and
every use of ``oldest_miss`` in the pick is masked.

Partition control mutant 105 inverts ``reload[k] >= count`` in the busy
timer of bank 4, PC 1. That comparison is used only while the timer runs
(``done`` is 0), and only together with a start. A start reaches the timer
two cycles after the pick of a REFpb to that bank. The pick needs
``refresh_busy`` of the bank at 0, so ``done`` is 1 in the pick's cycle.
It stays 1 for the next two cycles. A start in the pick's own cycle comes
from a REFpb two cycles earlier, which the busy flag lets through only at
a ``t_rfcpb`` of 2 or less, whose load of 0 leaves the timer finished. A
start in the cycle after would need a pick outside the pseudo-channel's
row cycle. So every start meets a finished timer, where the mutant's
comparison is not read. This holds for every input once reset has acted,
but only as an invariant over several cycles, and the sign-off command's
proof left it undecided. An assertion of the invariant (no start while
``done`` is 0) in every busy timer of a copy of the RTL, not committed, held
over the twelve runs of the bench, where the mutant's timer saw from 2 to
70 starts per run. That is evidence from simulation, not a proof.

7.3 Results
-----------

The mutant builds were made with Verilator from the sign-off command's
mutated designs of the release 1.1 draw and this patch, and the runs used
the sign-off command's plusargs and seeds. Table 6 gives the outcome in the
runs as now listed.

.. table:: Table 6. New tests against their mutants

   ==========  ======  ======================================  ==================  ==================
   level       mutant  run                                     no mutant           mutant
   ==========  ======  ======================================  ==================  ==================
   mcs_top     15      test=idle,midround,saturate             BENCH PASS          FAIL, 4 errors
   chan_sched  16      test=idle,midround,saturate             BENCH PASS          FAIL, 8 errors
   chan_sched  90      test=wakehold,timing,ceiling,stretch    BENCH PASS          FAIL, 8 errors
   ==========  ======  ======================================  ==================  ==================

The first failing line of each mutant run, and the lines that the new
tests print without a mutant::

   mcs_top 15:     BENCH ERROR at 22115.680 ns: PC 4: REFpb to bank 10 in cycle 16046, PC 2 to bank 10 in cycle 16122
   chan_sched 16:  BENCH ERROR at 25761.875 ns: PC 0 bank 7: 7 REFpb after every debt reached 8, expected 8 or more
   chan_sched 90:  BENCH ERROR at 25906.875 ns: PC 0 bank 3: row miss not issued 600 cycles after the t_rtp write

   midround: 51 REFpb of PC 2 compared with channels 2 to 7 from cycle 15996 to 17693
   saturate: PC 0 banks 3 and 7 saw 8 and 8 REFpb from cycle 20110
   stretch: 256 of 256 row misses issued within 600 cycles

The partition's mutant build places the mutated partition in all eight
channels, so the partition mutants fail in every even pseudo-channel.
Mutant 15 fails in channel 2 alone, and its neighbours differ from it.

The partition's mutant check was run again with the sign-off command
(``--only mutants``, 577 s at 4 jobs). It caught 16 and 90 in the runs
named above and left 12 and 105, and its report gives 96.7% of all
mutants (29 of 30) and 95.0% of control mutants (19 of 20)::

   PASS  mutants      2 of 2 items passed, 577 s
           note: survivor 12 (all): chan_window.sv:274: bit 12 of a constant inverted in 'if (!rst_n) begin', ...
           note: survivor 105 (control): chan_timer.sv:37: 'reload[k] >= count' inverted, ...

At the top the check was not run again. Counted from the single run above
and the figures of Section 5, the main bench catches 27 of 30 mutants over
all modules and 17 of 20 in control there.

7.4 Not run and open
--------------------

The whole release 1.1 bench was run with this patch on the RTL, with no
mutant, by the sign-off command's bench check. Table 7 gives the figures.

.. table:: Table 7. Bench with the fourth bench patch, no mutant

   ==============================  ==================  ==================
   figure                          chan_sched          mcs_top
   ==============================  ==================  ==================
   runs                            12, all BENCH PASS  12, all BENCH PASS
   simulated time of all runs      197.7 us            197.7 us
   the same before the patch       186.8 us            186.8 us
   run time of all runs            39.4 s              45 s
   the same before the patch       47 s                43 s
   ==============================  ==================  ==================

The run times were taken on a machine shared with a sign-off run of the
top, where one run varies by up to 3 s between runs, so only the simulated
time compares well. The three tests add 10.9 us of simulated time, 6% of
the bench. The top's bench stays above the advised 40 s, as the sign-off
command notes::

   PASS  bench        16 of 16 items passed, 178 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

The coverage, gate-level and top mutant checks with this patch are in
Section 7.4. The six mutants of Section 7.2 were judged by reading the RTL. No proof was
run, and partition mutant 105 in particular rests on an invariant that a
proof tool could confirm. The assertion that supports it was not seen to
fail on a planted bug.

The kills depend on timing that later bench changes could move. saturate
counts REFpb over 500 cycles at the default ``t_refi``, where a stagger
step falling on bank 7 while bank 3 is below 8 would give the mutant its
eighth REFpb. midround relies on channels 1 to 7 acting alike cycle for
cycle with no descriptors, and its sweep of 10 to 20 ``noc_clk`` cycles
was checked at the bench's clock periods only. The limit of stretch
follows from the design's ceiling rule, which the Interface specification
does not state, so a change of that rule needs a new limit.

Top mutant 17 moves a memory write by half a ``noc_clk`` cycle. The
functional bench cannot see that, and only the write port's timing, which
static timing checks, guards it.

7.4 Function checks with the patch, run R9
------------------------------------------

The sign-off command's bench, coverage, gate-level and mutant checks were
run with the patch at both levels and recorded (run R9). All passed, with
the counts of Table 7. The survivors left are those of Section 7.2.

.. table:: Table 7. Function checks of run R9

   ==========  ==========  ========  =====================  ================  ==========
   level       bench       coverage  mutants all / control  survivors         gate-level
   ==========  ==========  ========  =====================  ================  ==========
   chan_sched  12 runs     100%      29 / 19                12, 105           24 runs
   mcs_top     12 runs     100%      27 / 17                17, 19, 24, 91,   24 runs
                                                            103, 105
   ==========  ==========  ========  =====================  ================  ==========

The top's report::

   PASS  mutants      2 of 2 items passed, 1696 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The twelve runs took 36.1 s at the top and 35.4 s in the partition, with
no note from the sign-off command.
