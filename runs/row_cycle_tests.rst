..
   ----------------------------------------------------------------------
   row_cycle_tests.rst
   Row-cycle checks at the pins for release 1.1
   ----------------------------------------------------------------------

=========================================
Row-cycle checks at the pins, release 1.1
=========================================

1 Rule
======

The two pseudo-channels of a channel share the row slots, and their row
cycles alternate (Interface specification, Section 5.1). The partition
gives pseudo-channel 0 the even ``mc_clk`` edges and pseudo-channel 1 the
odd ones, counted from its own reset. Neither specification states which
edges these are at the pins relative to the release of ``mc_rst_n``, so the
parity is derived from the reset path and the command pipeline:

* ``mc_rst_n`` is released through a synchronizer (Specification, Section
  6), of two stages in the design, and each partition takes its reset from
  one register of the top, so the partition's first edge out of reset is
  edge 3.
* A row command leaves through the partition's output register and one
  register of the top (Specification, Section 3.1, Table 3, and Interface
  specification, Section 11).

These are four edges, an even number, so the rule at the pins is the
partition's rule. The main bench counts edges at the ports, edge 0 being
the first ``mc_clk`` edge that samples ``mc_rst_n`` high after a reset. A
row command of pseudo-channel 0 must be driven onto the pins by an even
edge and one of pseudo-channel 1 by an odd edge. The first PRE after reset
is driven by edge 260, which is the quiet period of 256 cycles (Interface
specification, Section 10) plus these four edges. The check replaces the
two-cycle spacing check at the pins, which it implies, and uses no
reference into the design, so it also runs on netlists and in mutant runs.

2 Tests
=======

A refresh command slips when the region's gate enable falls on the edge at
which the partition launches it. Requests cannot cause this, since a window
entry keeps the region awake until its command has left, so only the
refresh engine's REFpb and PRE are tested. Both tests make banks fall due
one step apart and sweep ``wake_hold`` so that the hold runs out on the
edge that launches the next bank's command. Each then sends a read to the
bank of a command that reached the pins outside its row cycle (else of the
last one watched), so that an ACT follows at the earliest legal cycle.
Table 1 gives the settings.

.. table:: Table 1. Directed tests

   ==============  ===================================  ==========  ===========================  ===============================
   test            registers                            hold swept  command on the closing edge  follow-up
   ==============  ===================================  ==========  ===========================  ===============================
   gate_refresh    t_refi 256, ref_wake 1, t_rfcpb 48   11 to 14    REFpb                        ACT at ``t_rfcpb``
   gate_precharge  t_refi 1024, t_rp 24                 36 and 37   refresh-driven PRE           ACT at ``t_rp``, ahead of the
                                                                                                 REFpb
   ==============  ===================================  ==========  ===========================  ===============================

In gate_precharge the debts stay below ``ref_wake``, so the hold alone
bridges one bank's refresh to the next. A hold of twice the step starts
that chain during the traffic that opens every bank, and the swept value
is set afterwards. Only the pseudo-channel that launches first after a
step can meet the closing edge, because the other one launches a cycle
later with the gate still held open by the first.

The main bench keeps its twelve runs. Table 2 gives the two runs that
carry the new tests in both release 1.1 benches, with their wall time in
the sign-off command's bench check (Verilator, load average about 25 on
15 cores).

.. table:: Table 2. Runs with the new tests

   ===========================  ===========
   run                          wall time
   ===========================  ===========
   refresh,gate_refresh         2.87 s
   mc_reset,gate_precharge      3.85 s
   all twelve runs              36.1 s
   ===========================  ===========

Run alone on the same machine, gate_refresh took 1.2 s and gate_precharge
1.1 s. The twelve runs stay within the budget of 40 s, with less margin
than on the quieter machine of the earlier bench record.

3 Results
=========

Table 3 gives each run's verdict on both releases. Release 1.0 is the
committed RTL and the routed netlists of both levels. Release 1.1 is the
patched RTL and the routed top after the ECO with release 1.0's partition.
Every run used the patched bench. The netlists ran in the simulator's
four-state mode from an unknown start, without timing.

.. table:: Table 3. Verdicts

   =========================  ==========  ==============  ==========  ==============
   run                        1.0 RTL     1.0 netlist     1.1 RTL     1.1 netlist
   =========================  ==========  ==============  ==========  ==============
   gate_refresh               FAIL (66)   FAIL (67)       PASS        PASS
   gate_precharge             FAIL (16)   FAIL (16)       PASS        PASS
   refresh,gate_refresh       FAIL (115)  FAIL (64)       PASS        PASS
   mc_reset,gate_precharge    FAIL (24)   FAIL (24)       PASS        PASS
   other ten runs             2 FAIL      not run         PASS        not run
   =========================  ==========  ==============  ==========  ==============

The figures in parentheses are the bench's error counts. The REFpb test
fails on the exact rule and on ``t_rfcpb``, on the RTL and the netlist
alike::

   BENCH ERROR at 1353.125 ns: PC 0 REFpb bank 1, cycle 1082: issued at edge 1071 after the release of mc_rst_n, a row cycle of PC 1
   BENCH ERROR at 1411.875 ns: PC 0 ACT bank 1, cycle 1129: REFpb to ACT, same bank (t_rfcpb) is 47 cycles, needs 48

The REFpb reaches the pins a cycle late, while its busy time counts on the
free-running clock from the launch, so the ACT that follows at the earliest
cycle comes one cycle short of ``t_rfcpb`` at the pins. The DRAM would see
a timing violation, not only a shifted row cycle.

The PRE test fails on the exact rule alone, on the RTL and the netlist
alike::

   BENCH ERROR at 1314.375 ns: PC 1 PRE bank 10, cycle 1051: issued at edge 1040 after the release of mc_rst_n, a row cycle of PC 0
   BENCH ERROR at 1554.375 ns: PC 1 PRE bank 13, cycle 1243: issued at edge 1232 after the release of mc_rst_n, a row cycle of PC 0

Its ACT arrives 25 cycles after the late PRE, against ``t_rp`` of 24. The
``t_rp`` timer sits in the gated region and misses the closed edge as the
output register does, so ``t_rp`` is still kept at the pins.

With the exact rule, two of the earlier runs fail on release 1.0 RTL. Run
order,window shows the slip already recorded for release 1.0, and run
config,caps a refresh-driven PRE of pseudo-channel 1::

   BENCH ERROR at 2503.125 ns: PC 0 REFpb bank 11, cycle 2002: issued at edge 1991 after the release of mc_rst_n, a row cycle of PC 1
   BENCH ERROR at 12973.125 ns: PC 7 PRE bank 3, cycle 10378: issued at edge 3712 after the release of mc_rst_n, a row cycle of PC 6

The sign-off command's function checks on release 1.1, run with four
jobs, passed design (14 of 14), bench (16 of 16, the twelve runs and the
extra bench), coverage (100% of lines and branches by the main bench alone)
and mutants. Table 4 gives the mutant figures, which are those of the main
bench alone, as at a release.

.. table:: Table 4. Mutants of the top, release 1.1

   =========  ========  ===  ==========================
   draw       caught    bar  survivors
   =========  ========  ===  ==========================
   all        26 of 30  26   15, 17, 19, 24
   control    17 of 20  14   91, 103, 105
   =========  ========  ===  ==========================

The survivors are those of the earlier bench record (a dependency bit of
one window, the power-up term of a ring read side, a ring write gate's
inverted clock, a retry copy's chip enable held on, a write timer bit, the
broadcast data load, and an error taken with 16 replays waiting). The new
tests catch none of them. The function run failed on its gate-level check
alone, which could not start without the synthesized 1.1 top and the
partition's views in this build.

4 Not run
=========

The ten other runs were not repeated on the netlists, and no run was
repeated with other seeds. The sign-off command's gate-level check and the
partition's own function checks (with the same bench and runs) were not
run. The hold values are set to the design's cycle timing, so
a change in wake or refresh latency can move the closing edge out of the
sweep, and the tests would then pass without meeting it. Each test
makes one pseudo-channel slip. Run alone, these are pseudo-channel 0 in
the REFpb test and pseudo-channel 1 in the PRE test. In the sign-off runs,
where the tests follow another one, both make pseudo-channel 0 slip, so no
sign-off run shows a late command of pseudo-channel 1 on release 1.0
except run config,caps.
