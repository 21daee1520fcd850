..
   ----------------------------------------------------------------------
   r11_rebuild.rst
   Run R11, rebuild of both levels for release 1.2
   ----------------------------------------------------------------------

========================================================
Run R11, rebuild of both levels for release 1.2
========================================================

1 What was run
==============

Run R11 builds both levels in the checkout from the sources of commit
04acb86 with ``make layout``: the RTL of the idle power revision with the
review fixes (commit 4a07611), the partition's window port branches and
placement demand target, and the top's scan segments ("Window port
branches and balanced scan chains"). Both sign-off runs were started side
by side, the partition's with ``--out build/signoff_r11/chan_sched`` and
the top's reading that run (``-D partition_run=build/signoff_r11/chan_sched``).
The project's own checks ran on the same layouts. The machine also ran a CI
dry run in the same hours, with loads of 25 to 33 on 15 cores.

2 Layout and own checks
=======================

Table 1 compares R11 with the first layouts of the revision, R10.

.. table:: Table 1. Layout figures and own checks

   ============================================  ==============  ==============
   figure                                        R10             R11
   ============================================  ==============  ==============
   partition flow setup SS / hold FF             +21.3 / +18.1   +37.6 / +18.1
   top flow setup SS / hold FF                   +123.9 / +14.9  +142.2 / +14.4
   global route overflow, partition / top        12 / 14         0 / 1
   partition utilization, routed                 51.0%           51.5%
   flat timing, func SS setup / FF hold          +25.5 / +14.9   +49.3 / +14.4
   flat timing, shift SS setup                   +247.4          +375.0
   mc_clk insertion / block skew                 459.9 / 63.1    451.0 / 59.9
   noc_clk insertion / skew                      334.1 / 34.8    339.1 / 36.5
   gated share of mc_clk flip-flops              88.1%           88.1%
   longest mc_clk scan chain                     11,946          6,813
   idle awake share, every region                5.7%            5.7%
   SLVT share, partition / top / flat            1.2 / 1.7 /     2.3 / 1.9 /
                                                 1.3%            2.2%
   idle cell power, SS                           10.401 mW       11.204 mW
   full-load cell power, SS                      81.350 mW       83.056 mW
   idle against full load, SS / TT               12.8% / 10.4%   13.5% / 10.6%
   ============================================  ==============  ==============

The report lines of the power check read::

    PASS power_ratio_ss: idle 11.204 mW (100.0% of pins annotated) over full 83.056 mW (100.0%) is 13.5% (limit 15%)
    PASS power_ratio_tt: idle 10.828 mW (100.0% of pins annotated) over full 101.918 mW (100.0%) is 10.6% (limit 15%)

The partition's new placement buys its setup slack partly with faster
cells. Its SLVT share doubled, and the leakage of other logic at SS rose
from 1.35 to 1.91 mW, which takes 0.56 mW of the 0.80 mW by which idle
power rose from R10 (the top rebuilt from commit 4a07611 alone measured
10.373 mW, 12.8%). The ratio keeps 1.5 points of margin at SS.

The scan chains pass the shift check: the nine ``mc_clk`` chains hold
6,811 to 6,813 flip-flops, each partition chain with 642 of the top's
flip-flops ahead of it, and the ``noc_clk`` chain 3,043.

3 Sign-off runs
===============

The partition's run (``signoff run signoff/chan_sched.toml -j 6 --out
build/signoff_r11/chan_sched``, 76 minutes) passes 27 checks and fails only
the record, whose figures moved from release 1.1's: 36,033 synthesized
cells against 35,297, 7.20 mW of workload power against 7.67 mW, and
287,030 um of wire against 259,880 um. Setup is +46.9 ps at SS and +336.9
ps at TT, hold +17.8 ps at FF, shift setup +5,111.9 ps. The bench took 36
s, coverage is 100% of lines and branches, 29 of 30 mutants and 18 of 20
control mutants are caught (survivors 13, 92 and 108, as in R10), the
static drop is 0.31%, and the DRC deck found no violation in its 36 of 128
windows. Its verdict line reads::

    SIGNOFF FAIL chan_sched (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's first run (``-j 8``, reading the partition's run) passed lock,
size, placement, design, structure, grid, crossings (9 of 9), bench,
coverage, parasitics, slack (42 of 42) and corners, and failed the
electrical check on the scan enable's slew (Section 4). It was then killed
by the kernel for want of memory after 20 minutes, while the partition's
run, a CI dry run and trial layouts ran beside it, and wrote no verdict.
The run was started again alone at 10:09 with ``-j 12``. Beside the
electrical check it fails two more, both of which release 1.1 passed:

* equiv and rtl, item macros: the scan inputs of the eight partitions
  differ from the synthesized netlist and from the RTL, because the top's
  scan segments now drive them where the synthesized netlist ties them to
  the ports ``scan_in[0]`` to ``scan_in[7]``. The sign-off command accepts
  rewired ports under ``[[inserted]]``, but refuses a partition pin there
  (``[[inserted]] ports: u_chan_*/scan_in matches no port of the final
  netlist``). Commit 22a53ca stitches the segments after each partition's
  scan output instead, ahead of the ports ``scan_out[0]`` to
  ``scan_out[7]``, so the partitions' inputs stay as synthesized. On a copy
  of R11 rebuilt with it (its own build folder, partition and top
  synthesis bit-identical to R11) the nine ``mc_clk`` chains hold 6,811 to
  6,813 flip-flops and pass the scan shift check, the equiv check passes
  (``PASS  equiv        6 of 6 items passed``), and the routed top keeps
  +133.8 ps setup at SS and +13.9 ps hold at FF with 0 router markers. No
  whole sign-off run was made on that layout.
* rtl, item registers: the next states of 16 registers of the credit
  arbiters (``rotate_mask``, ``shared_return``) are undecided, which
  counts as a failure. The RTL of the credit arbiter did not change in
  this revision, and R10b's top passed the same check; the cause was not
  found.

The second run ended after 57 minutes with 25 checks passed and five
failed: electrical, equiv and rtl as above, levels (the partition's run
fails its record) and record (3,324 excepted endpoints against 3,260).
Setup is +150.2 ps at SS, hold +14.1 ps at FF, clocks pass 64 of 64, DRC
passes on its 332 windows, and 27 of 30 mutants and 17 of 20 control
mutants are caught (survivors 16, 19, 24, 91 and 103). Its verdict line
reads::

    SIGNOFF FAIL mcs_top (not signed off): 25 passed; failed: equiv, rtl, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

On the copy with the segments after the partitions, ``--only rtl`` also
passes (6 of 6), the credit arbiter registers included.

The partition's DRC deck passed on the whole run's draw and on seeds 2 to
7 of ``make drc-seeds``, which together read 113 of its 128 windows
(88.3%).

4 Scan enable slew at the top
=============================

The top's electrical check fails on 92 scan enable pins in slice 7 at SS:
a ``BUFx2`` of the scan enable tree, built by the placement's repair,
drives 48 loads (42 to 54 fF) at up to 414 ps against the flip-flops' input
limit of 320 ps. The flow's own checks report no slew violation, because
its repair judges a net by its driver's limit and leaves the nets of ports
under case analysis alone after placement. A timing session on the flow's
own parasitics shows the same 92 pins as the sign-off run, so the gap is
not one of extraction.

Two changes to the clock tree stage were tried on a copy of R11 (build
folder of its own, partition and top synthesis bit-identical to R11) and
judged by the same timing session: the scan enable's tree built again
after the clock tree with ``-case_ports`` and a 25% slew margin, and the
same with the flip-flops' input limit of 320 ps set on the whole design.
In both the repair found only 2 other nets and left this ``BUFx2`` as it
was, and the session still counted the same 92 pins at 414 ps, so neither
change was kept. The router's own timer shows the cause: with
``scan_en`` held at 0 by the functional constraints, it gives the pin a
slew of 18 ps and counts no violation, and with the case analysis lifted
it counts the same 92 pins at 417 ps. A third trial lifted the case
analysis around a design-rule repair after the clock tree (20% slew
margin); that repair still found only one violation, the routed top kept
the 92 pins, and the flow's setup slack fell from +142.2 to +35.1 ps, so it
was not kept either. A fanout limit on the whole design for the
placement's repair of the scan enable tree cut the count to 42 pins at
348 ps with 24 loads a buffer, and raised it to 221 pins at 403 ps with 12,
where the limit also rebuffered 2,008 other nets; neither was kept. The
next layout needs the scan enable tree buffered
by fanout, or mended after routing with the case analysis lifted for the
slew check alone, judged by a timing session before detailed routing.
