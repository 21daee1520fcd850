..
   ----------------------------------------------------------------------
   p5_partition_tree_route.rst
   Run P5, partition clock tree and global route
   ----------------------------------------------------------------------

===============================================
Run P5, partition clock tree and global route
===============================================

1 What was run
==============

The partition of commit ab8027a (the same partition sources as run P3)
from placement through the clock tree and global route, with timing repair
after each, at SS with one corner loaded.

2 Results
=========

Table 1 gives the two trees after global route, with 5% derates.

.. table:: Table 1. Partition clock trees

   ==========================  ===============  ===============
   figure                      gclk             mc_clk
   ==========================  ===============  ===============
   sinks                       5,445            716
   buffers added               742              39
   insertion, nominal          203 to 225 ps    151 to 153 ps
   nominal spread              22 ps            2.5 ps
   insertion, derated          179 to 241 ps    136 to 164 ps
   skew, derated, no CRPR      62 ps            29 ps
   ==========================  ===============  ===============

Both trees stay inside the specification's budget of 270 ps from the pin
to any flip-flop and 80 ps of skew within a partition. gclk flip-flops
arrive about 60 ps after mc_clk flip-flops, which the partition's own
timing covers and the top must balance from the partition's views.

Table 2 follows the worst slack through the stages.

.. table:: Table 2. Partition slack at SS in ps

   ==============================  ==============  ==============
   point                           setup WNS/TNS   hold WNS/TNS
   ==============================  ==============  ==============
   placement, ideal clocks         +72 / 0         --
   after the tree, before repair   +45 / 0         -57 / -8,206
   after the tree and repair       +38 / 0         +11 / 0
   global route, before repair     -26 / -32       +12 / 0
   global route, after repair      +24 / 0         +20 / 0
   ==============================  ==============  ==============

The miss before the second repair ran from
``g_pc[1].u_bank_state.bank_open[2]`` to ``u_window.col_static[1]``, 63 um
apart, over 140 um of routed wire (207 ps). Global route ends with 4 tracks
over on 4 gcell edges, within the real track count, and layer use of 21 to
36%. Cell area grew 2.9% from placement (5,795 to 5,961 um2), against the
10% that the core was sized for, so the rows are 46.7% used.

3 Consequences
==============

With 3% growth instead of 10%, the routed partition would sit just under
the 47% floor of its utilization window. The core is to be set again from
the first detailed-routed partition, as the specification plans for the
outline. Hold was checked at SS only; the fast corner is not yet run, and
the repair resized 16,059 cells, so the routed netlist needs its
equivalence proof again.
