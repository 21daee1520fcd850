..
   ----------------------------------------------------------------------
   window_branches_scan_segments.rst
   Partition window branches and balanced top scan chains
   ----------------------------------------------------------------------

======================================================
Partition window branches and balanced top scan chains
======================================================

1 What was changed
==================

The partition ``chan_sched`` is laid out with the first fix of the record
"Partition setup from run R4 to run R6", Section 5. After the first global
placement each window input's port buffer drives two nets: one to the
window's entry registers and one to a ``BUFx6f`` of its own that feeds the
pick comparators. This applies to the 52 window inputs that feed both
(``win_bank``, ``win_row``, ``win_col``, ``win_replay``). The pick buffer is
kept by ``set_dont_touch``, because setup repair otherwise took it out and
built one tree again, and the wire from each window pin to its port buffer
is kept from hold repair, which otherwise padded it ahead of both branches.

Global route of the partition ended 12 to 15 tracks over the adjusted
capacity, mostly on M4 and M2 in gcells beside the M5 straps (x = 14.0,
24.8, 46.4 and 57.2 um), where the window entries crowd in front of their
pins. The timed
placement now spreads cells for a demand of 0.75 of capacity
(``-routability_target_rc_metric``), and the final congestion report of
global route totals 0 on every layer.

At the top, the 11,946 flip-flops of the ``mc_clk`` chain are shared out.
After the first global placement, the 642 of them nearest each partition's
scan input are stitched in bands from the south edge up to that pin, ahead
of the partition's chain, and the rest stay on ``scan_in[8]``. (From commit
22a53ca the segments follow each partition's scan output instead, because
the sign-off command's equivalence checks compare the partitions' scan
inputs; see "Run R11, rebuild of both levels for release 1.2".) No lockup
latch is added and the synchronizer stages stay out, as before.

2 Partition timing
==================

Both layouts below were built from the RTL of commit d6fc121 with the same
synthesis. The first uses the flow of release 1.1 and equals run R10 (flow
setup +21.3 ps, global route 12 tracks over). The sign-off figures are from
``signoff run --only slack,electrical``. Table 1 compares the two layouts.

.. table:: Table 1. Partition before and after, RTL d6fc121

   ======================================  ==========  ==========
   figure                                  before      after
   ======================================  ==========  ==========
   sign-off setup SS, func                 +37.5 ps    +46.9 ps
   sign-off hold FF, func and shift        +17.5 ps    +17.8 ps
   flow setup SS, routed repair            +21.3 ps    +37.6 ps
   flow hold FF, routed repair             +18.1 ps    +18.1 ps
   flow setup SS, global route stage       -0.3 ps     +13.3 ps
   global route, tracks over capacity      12          0
   hold buffers                            1,787       1,802
   routed utilization                      51.0%       51.5%
   router markers after fill               0           0
   ======================================  ==========  ==========

The electrical check passes on both layouts, with 13 of 13 items. Before,
the worst sign-off path ran from a bank's open flag into a bank row timer
(+37.5 ps), while the flow's worst was a window input (+21.3 ps). The worst
sign-off path now runs from the refresh step counter (``mc_clk``) into the
window's column state::

    setup/func/SS  0.046919 ns (at least 0),
    g_pc[1].u_refresh.step_count[0]$_SDFF_PP0_/QN to g_pc[1].u_window.col_static[11]$_SDFF_PP0_/D

Table 2 gives the worst setup path from each of the 74 window inputs, as
Table 1 of the record "Partition setup from run R4 to run R6" does, from the
routed layouts with the flow's extraction. The hold buffer delay is that on
each input's worst setup path.

.. table:: Table 2. Worst setup path from each window input at SS

   ================================================  ==========  ==========
   figure                                            before      after
   ================================================  ==========  ==========
   worst slack                                       +21.3 ps    +46.4 ps
   median slack                                      +63.1 ps    +109.2 ps
   inputs whose path passes a hold buffer            34          16
   hold buffer delay on the path, mean of 74         21.2 ps     18.8 ps
   hold buffer delay, mean of the 52 split inputs    13.6 ps     0.0 ps
   worst hold from a window input, FF                +23.1 ps    +24.7 ps
   ================================================  ==========  ==========

The 16 inputs that still pass a hold buffer are ``win_tag`` and ``win_op``,
which feed registers only, so their worst path is the padded one, with
over 600 ps of setup slack. No split input's worst path passes one.

3 What was tried and not kept
=============================

The second fix of Section 5, bank and refresh state next to the window, was
tried on the RTL of commit 53d9b31 with the branch split in. The placer
keeps every other cell out of a region of any type, inclusive and suggested
ones too, so a region either holds logic as well or pushes it out. Table 3
gives the setup slack of ``gclk`` after placement, with ideal clocks, where
the split alone gave +62.8 ps. The inclusive and suggested regions stopped
the placer, since the cells left outside filled 124% of the rest.

.. table:: Table 3. Placement of the bank state near the window

   =====================================================================  ==================
   form                                                                   gclk slack, place
   =====================================================================  ==================
   inclusive regions, two columns of the registers                        stopped, 124% full
   fences of each bank and refresh state, 30 x 26 um north of the window  -20.7 ps
   fences of each pseudo-channel with its own logic, west and east        -20.9 ps
   fences of each pseudo-channel with its own logic, south and north      -61.7 ps
   placement clusters of window, bank and refresh registers               +38.7 ps
   placement clusters of bank and refresh registers                       +43.6 ps
   bank and refresh state restarted at the window, then placed again      +39.8 ps
   =====================================================================  ==================

The west and east fences reached global route at +15.9 ps with 125 tracks
over capacity, against +16.5 ps and 14 tracks for the split alone. In the
free placement the bank state spreads over most of the core height, pulled
between the parameters in the north and the window, and the worst routed
paths run from the refresh state into the bank timers over 100 to 190 um of
wire. No form kept that arrangement's slack, so none is in the flow.

The demand target was set from the congestion report and checked at its
neighbours on the same RTL (53d9b31). Table 4 gives the global route
figures and, where routed, the flow's routed setup slack.

.. table:: Table 4. Demand target of the timed placement

   ======  =================  ===================  ============
   target  tracks over        setup, global route  setup, routed
   ======  =================  ===================  ============
   1.0     15                 +16.5 ps             +51.4 ps
   0.9     12                 +28.9 ps             --
   0.8     3                  +20.3 ps             --
   0.75    0                  +28.6 ps             +53.3 ps
   0.7     0                  +19.9 ps             +45.7 ps
   ======  =================  ===================  ============

A placement density of 0.55 gave 55 tracks over. A cap on cell density in
front of the window pins (``create_blockage -max_density``) stopped the
placement check, because the taps under it are fixed.

4 Scan chains
=============

Table 5 gives the chain lengths counted by ``make check-scan-mcs_top`` on
the routed netlists of commit d6fc121. The longest ``mc_clk`` chain is now
0.005% over the mean of the nine (6,812.7), so a load of every chain takes
6,813 shift cycles in place of 11,946.

.. table:: Table 5. Scan chain lengths

   ==============  ========================  ==============================
   chain           before (one chain 8)      after (segments)
   ==============  ========================  ==============================
   0 to 7          6,171 each                6,813 each (642 top + 6,171)
   8               11,946                    6,810
   9 (noc_clk)     3,042                     3,042
   ==============  ========================  ==============================

The before column was not stitched on this RTL. It is the same netlists'
flip-flops counted by chain as release 1.1's stitching takes them, with
every ``mc_clk`` flip-flop of the top on chain 8. The scan check now counts a level's own flops
on a partition chain towards the chain whose clocks they are on.
``check-scan-mcs_top`` passes on all ten chains (20,451 shift cycles),
``check-scan-chan_sched`` passes, and ``test-check-scan`` rejects both broken
partition chains. A copy of the top netlist with the scan input of the
segment's last flop ahead of ``u_chan_3`` tied low fails on chain 3, on
641 flops left off every chain, and on the count of chain 8's clocks.

Flat timing of the block (``make flat-timing``) passes in both modes,
setup and hold: func +26.9 / +12.3 ps, shift +285.7 / +12.3 ps (SS setup,
FF hold). The top's own flow ends at +164.1 ps setup and +12.3 ps hold
with 0 router markers.

5 What failed or was not checked
================================

* No full sign-off run was made at either level, and the top had no
  sign-off run at all. Hold of the new shift paths from the top's segments
  into the partitions was judged by flat timing only.
* The bank state was not brought next to its window (Section 3).
* The demand target was chosen from four draws on the RTL of commit
  53d9b31, and the routed slack moves by 8 ps between neighbouring targets,
  so part of its gain may be the spread between placements.
* The global placement of the CI flow (``place_global.tcl``) has neither
  the branch split nor the demand target, so CI's placed partition and its
  equivalence check do not see the pick buffers.
* The segment size is taken from the partition's routed netlist, which the
  top's placement reads but does not list among its inputs. It changes
  with the partition's views, which are listed.
* The top's broken-chain case was run by hand and is not a make target.
* The top's fence of the central units holds 32 of their 652 registers
  after the floorplan. It is made before the scan swap, which makes the
  620 scan flops anew outside the group. This was seen, not changed.
