..
   ----------------------------------------------------------------------
   r10_idle_power_revision.rst
   Run R10, first layouts of the idle power revision
   ----------------------------------------------------------------------

=====================================================
Run R10, first layouts of the idle power revision
=====================================================

1 What was run
==============

Run R10 lays out both levels of the current revision from the RTL of commit
d6fc121 with the flow of release 1.1, and measures idle and full-load cell
power from gate-level activity of the routed netlists as release 1.1 was
measured. The RTL change puts the registers outside the regions that only
hold their value in idle behind local clock gates (specification, Section
10.1, Table 12a). The layouts were built in a folder of their own
(``make BUILD_DIR=build/r12 layout``, then ``power-report``,
``power-breakdown``, ``clock-report``, ``awake-share``, ``slvt-share`` and
``layout-figures`` with the same folder), so that release 1.1's layouts
stayed in place for the record "Idle power by unit and kind, release 1.1".
The sign-off runs read them with ``-D layout=build/r12``.

The bench passes at both levels on this RTL (``signoff run --only
design,bench``). A first form of the change put the timers' done flag under
the count's enable. Synthesis then left the 192 bank timer counts of each
partition ungated and the partition grew by 2,200 cells, so the timer was
returned to release 1.1's form (commit d6fc121) before the layouts.

2 Power
=======

Idle cell power at SS fell from 15.571 to 10.401 mW, and full-load cell
power from 85.910 to 81.350 mW, so the ratio fell from 18.1% to 12.8%
against the limit of 15%. Table 1 compares the reports of ``make
power-report``.

.. table:: Table 1. Cell power before and after (mW, SRAMs beside)

   ==========================  ===========  ===========  ==========  ==========
   figure                      R8 idle SS   R10 idle SS  R8 full SS  R10 full SS
   ==========================  ===========  ===========  ==========  ==========
   sequential                  5.770        2.830
   combinational               3.667        3.578
   clock network               6.134        3.993
   cell total                  15.571       10.401       85.910      81.350
   ratio, SS                   18.1%        12.8%
   ratio, TT                   16.0%        10.4%
   SRAMs, idle / full          8.030        8.030        106.580     106.580
   ==========================  ===========  ===========  ==========  ==========

The report lines read::

    PASS power_ratio_ss: idle 10.401 mW (100.0% of pins annotated) over full 81.350 mW (100.0%) is 12.8% (limit 15%)
    PASS power_ratio_tt: idle 10.420 mW (100.0% of pins annotated) over full 100.425 mW (100.0%) is 10.4% (limit 15%)

Full-load power fell too, because the refresh state is now clocked only on
its events under load as well. A lower full load raises the ratio, so the
saving at idle is the larger term: 5.17 mW at idle against 4.56 mW at
full load.

Table 2 gives the saving of each change, from ``make power-breakdown`` on
both runs. The units are those of the release 1.1 record, Table 3. The
tree ahead of the gates shrank because fewer free-running sinks remain,
and is shared among the changes.

.. table:: Table 2. Saving by change at SS (mW)

   ===========================================  =======  =======  =======  =======
   change                                       idle R8  idle R10 full R8  full R10
   ===========================================  =======  =======  =======  =======
   refresh state on event, level and busy       4.802    1.427    4.741    1.595
   gates (partitions, refresh)
   read pointer synchronizers on noc_clk        0.745    0.129    0.714    0.933
   write pointer synchronizers on mc_clk        0.574    0.143    0.554    0.751
   top trees ahead of the regional gates        1.815    1.181    1.815    1.181
   configuration unit gate                      0.077    0.059    0.388    0.358
   cap crossing capture gate                    0.014    0.011    0.016    0.012
   all other units                              7.544    7.451    77.682   76.520
   total                                        15.571   10.401   85.910   81.350
   ===========================================  =======  =======  =======  =======

The gated synchronizers cost 0.42 mW more under load than before, in their
gates and the logic of their enables. The other units moved by 0.09 mW at
idle and 1.2 mW under load with the new placement, most of it in the bank
state and window (1.1 mW under load).

In the idle window 446,771 cells were classified, every one of them. The
flip-flops still clocked at the full rate in idle are the 24 interval
counter bits of each partition with its row phase and wake request, the
noc_clk valid, ready and busy registers, the wake path, the synchronizer
stages of the control levels, the 16 new ``ring_active`` registers and
registers with a synchronous reset outside their enable (``step_bank``,
``hold_count``): their clock pins take 0.61 mW at SS. The regions' wakes
for refresh take 1.41 mW of clock pin power, as in release 1.1.

3 Other figures
===============

Table 3 lists the other figures of the own checks on the R10 layouts.

.. table:: Table 3. Own checks on R10

   ======================================  ==============  ==============
   figure                                  R8              R10
   ======================================  ==============  ==============
   mc_clk insertion, SS                    473.6 ps        459.9 ps
   mc_clk skew, block                      57.0 ps         63.1 ps
   noc_clk insertion / skew                338.7 / 36.0    334.1 / 34.8
   gated share of mc_clk flip-flops        88.2%           88.1%
   idle awake share, every region          5.7%            5.7%
   SLVT share, flat                        1.4%            1.3%
   partition utilization                   51.0%           51.0%
   partition synthesized cells             35,297          36,033
   top synthesized cells                   76,987          77,412
   partition flow setup SS / hold FF       +17.7 / +18.4   +21.3 / +18.1
   top flow setup SS / hold FF             +131.4 / +14.6  +123.9 / +14.9
   global route overflow, partition / top  22 / 2          12 / 14
   ======================================  ==============  ==============

Global route of the partition still ends with 12 tracks over the adjusted
capacity on 12 gcell edges and the top with 14 on 14, none short of
tracks. Both routed in detail with 0 markers. The layout fixes of the
record "Partition setup from run R4 to run R6", Section 5, are not in R10.

4 Sign-off run of the partition
===============================

The partition's whole sign-off run on the R10 layout (``signoff run
signoff/chan_sched.toml -D layout=build/r12 -j 6``, 81 minutes) passes 27
checks and fails only the record, because its figures moved from release
1.1's: 36,033 synthesized cells against 35,297 (limit 2%) and 7.05 mW of
workload power against 7.67 mW. Setup at SS is +37.5 ps, hold at FF +17.5
ps, bench 41 s, line and branch coverage 100%, 29 of 30 mutants and 18 of
20 control mutants caught. Its verdict line reads::

    SIGNOFF FAIL chan_sched (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The surviving mutants are 13 (a constant bit in the reset of the window's
oldest-miss flags, as in release 1.1), 108 (the busy timer's comparison
with a running count, which no REFpb reaches, since a bank is never
refreshed while its busy time runs) and 92, which is new: the busy gate's
enable inverted on ``busy_update``. With it, a ``t_rfcpb`` written while
every timer is done reaches the timers only with the next REFpb, whose
busy time then comes out one cycle long. The main bench checks only that
no command comes early, so it passes. The unit test ``make
test-refresh-busy`` measures the exact busy time after such writes and
fails on that mutant (``FAIL refresh_busy: t_rfcpb 100 written 10 cycles
ahead gives 100 busy cycles, expected 99``). It runs in CI. The sign-off
command counts the main bench alone, so 92 still survives there.

The flat timing of both levels on R10 passes in both modes (func +25.5 ps
setup at SS, +14.9 ps hold at FF; shift +247.4 ps), and the scan shift
check passes every chain at both levels.

5 What was not run
==================

* The top's sign-off run was started on the top rebuilt from commit
  4a07611 (run R10b, the partition unchanged) and stopped by hand after 18
  minutes, when the layouts of run R11 were ready. By then lock, size,
  placement, design, structure, grid, equiv, crossings (9 of 9, the new
  ``ring_active`` crossing among them), parasitics, electrical, slack (42 of
  42), corners, rtl, coverage, routing, lvs, power, bench and macros had
  passed. The other checks
  were not run on R10b.
* The latency from a gated region was not measured apart from the bench's
  own latency check, which gives 8.50 cycles awake and 10.30 from a gated
  state, as in release 1.1.
