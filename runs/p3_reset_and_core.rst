..
   ----------------------------------------------------------------------
   p3_reset_and_core.rst
   Run P3, reset distribution and partition core
   ----------------------------------------------------------------------

=============================================
Run P3, reset distribution and partition core
=============================================

1 What was run
==============

Both levels through placement with the partition core set from the placed
cell area, the configuration pick split over two cycles, and registered
resets for the partitions and gate controls. The testbench ran through the
sign-off command on the same sources.

2 Diagnosis
===========

In run P2 the synchronized reset crossed the die into each gate enable and
each partition pin in one cycle. A first try registered the reset for
every slice as well. Placement then met the reset paths, but the mc_reset
run failed, because the slice's command registers were cleared a cycle late
and a command left after the reset was asserted::

   BENCH ERROR at 1679.375 ns: channel 0: command during reset of mc_clk, cycle 1343

The same placement showed the configuration pick at -228 ps: the round
robin over sixteen requests and the gathering of the winner's descriptor
took 16 gates and 19 buffers over 884 um, since only the unit's registers
are held in the central fence and its gates spread out.

3 Fix
=====

The slices keep the direct synchronized reset, so no command leaves once
the reset is asserted. Only the partitions (one register each) and the gate
controls (a local register in each slice) take the reset a cycle later. The
configuration unit picks in one cycle and gathers in the next; a timing
write still reaches the partitions within the 8 cycles allowed.

4 Results
=========

Table 1 compares the top's placement with run P2.

.. table:: Table 1. Top placement, worst setup slack in ps

   ==========  ======  ======
   clock       P2      P3
   ==========  ======  ======
   mc_clk      -96     +57
   gclk[0:7]   -67     +104
   noc_clk     +182    +257
   ==========  ======  ======

The partition placed at 45.4% of its 12,758 um2 of rows, 50.0% with the
expected growth of the tree and repair, against 42.4% before. Its worst
slack is +72 ps on gclk and +226 ps on mc_clk, and its worst hold, with
ideal clocks, is -7 ps from scan_in, left to hold repair after the tree.
The testbench passes all ten runs with col_cmd_rate 0.950.

Not run: clock tree, routing, the partition's views from a routed layout,
IR drop, DRC and LVS.

5 Run P4
========

A four-state run of the testbench then showed the command registers
unknown in the third reset cycle: with the gate control on its local reset
register, a gated region opened its clock a cycle after the slice's reset.
The direct reset now joins the wake terms. Run P4 (commit 9a82a4d) placed
the top again with mc_clk at +57 ps, gclk at +110 ps and noc_clk at
+232 ps, and all ten testbench runs pass, as do the four-state runs.
