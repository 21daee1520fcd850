..
   ----------------------------------------------------------------------
   p2_config_paths.rst
   Run P2, configuration paths and reserved credit
   ----------------------------------------------------------------------

===============================================
Run P2, configuration paths and reserved credit
===============================================

1 What was run
==============

Commit 8da0bc8 through placement of both levels, and the testbench with
mutants through the sign-off command.

2 Results
=========

The configuration unit's paths closed, and the top's worst paths moved to
the reset, as Table 1 shows.

.. table:: Table 1. Top placement before and after

   ============  ======  ======
   clock         P1      P2
   ============  ======  ======
   mc_clk        -554    -96
   gclk[6]       --      -43
   gclk[7]       -14     -67
   noc_clk       +32     +182
   ============  ======  ======

The remaining misses all start at the one reset synchronizer in the middle
of the strip::

   u_reset_ctrl.u_mc_reset.stage_2 -> u_slice_7.u_gate_ctrl.enable   -96 ps, 773 um, 9 gates
   u_reset_ctrl.u_mc_reset.stage_2 -> u_chan_7/rst_n                 -67 ps, 351 um

The mutant check's first run of the bench, on the RTL as Yosys reads it,
failed the config run: channels 1, 3 and 4 held 8 credits after a reset of
noc_clk with their caps programmed. The caps register held zeros for every
channel but 0. The cap write used a part-select at a variable offset, which
the netlist writer prints as a select at a negative offset that Verilator
misreads.

3 Fix
=====

Each channel's cap now has its own write enable at a constant offset, so
the netlist has no such select. The reset paths are handled in run P3.
The bench's fairness check passed with the wrong caps before the reset;
only the credit count after the reset caught them, which is listed as a
weakness of the bench.
