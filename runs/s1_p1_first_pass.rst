..
   ----------------------------------------------------------------------
   s1_p1_first_pass.rst
   Runs S1 and P1, first synthesis and placement
   ----------------------------------------------------------------------

=============================================
Runs S1 and P1, first synthesis and placement
=============================================

1 What was run
==============

Both levels were synthesized at full size from the first complete RTL
(the working tree that became commit 0ed0773), with the partition as a
black box at the top, and both were placed on their designed floorplans
with scan flip-flops swapped in and chains stitched.

2 Results
=========

The cell counts came in far above the plan, as Table 1 shows.

.. table:: Table 1. Cells against the plan

   ==========  ========  ========  =====================
   level       planned   S1        locked ceiling
   ==========  ========  ========  =====================
   chan_sched  24,000    38,945    48,000
   mcs_top     14,000    92,881    28,000
   ==========  ========  ========  =====================

The partition met timing at placement with about 100 ps to spare. The top
missed mc_clk by 554 ps. The worst paths ran from each slice's
configuration request to the configuration unit's pending registers::

   u_slice_6...cfg_request -> u_config.pending_data    slack -554 ps
   u_slice_2...cfg_request -> u_config.pending_addr    slack -489 ps
   u_config.pending_addr -> u_slice_2.u_gate_ctrl.hold_count   -140 ps

3 Diagnosis
===========

The configuration unit granted one of sixteen requests round-robin and
gathered the winner's 20 bits in the same cycle as the requests crossed
about 700 um of die. The wake-hold value crossed the die again into each
slice's hold counter in one cycle. At the top, sixteen retry lists hold
384 slot-state bits each with their decoders, which is most of the cell
count.

4 Fix
=====

The configuration requests and descriptors were registered at the unit's
input, and the wake and wake-hold values registered again in each slice
(run P2). The retry list lost its fetch buffer and configuration copies.
Window depth was left at 16: the workload's col_cmd_rate was 0.950, on
the limit, so a smaller window could not be taken without a measurement.
