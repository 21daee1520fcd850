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

4 What was not run
==================

* The flat timing and the scan shift check were not run on R10.
* The sign-off runs of R10 are listed in Section 5 as far as they ran.
* The latency from a gated region was not measured apart from the bench's
  own latency checks, which pass.
